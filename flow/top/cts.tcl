# mceq_top clock trees, then timing repair against them

source flow/top/corners.tcl
source flow/top/clock_report.tcl
source flow/top/corner_timing.tcl
source flow/top/hold_report.tcl
source flow/common/vt_limit.tcl
open_stage 3_3_dplace
set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]

# carrier gates at the north end of the spine
set port [[$block findBTerm core_clk] getBBox]
foreach name $carrier_gates {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "cts: no carrier gate $name"
  }
  set box [$gate getBBox]
  set distance [expr {(abs([$box xCenter] - [$port xCenter]) + abs([$box yCenter] - [$port yCenter])) / $um}]
  if {$distance > $carrier_gate_reach} {
    error [format "cts: %s stands %.1f um from the core_clk port, over %.1f" $name $distance $carrier_gate_reach]
  }
  $gate setPlacementStatus LOCKED
}

# Trunks of our own, evenly down each side of the spine and ending just
# short of the partition's clock pin, kept out of the tree builder and the
# repairs. Left to itself, the builder drove each 130 um trunk with two
# buffers and reached the pins with 80 ps edges, and with a buffer distance
# set it hung the gates deep in the register tree.
foreach {name corner orient} $partition_places {
  dict set edges $corner [[$block findInst $name] getBBox]
}
set spine_left [expr {[[dict get $edges NW] xMax] / $um}]
set spine_right [expr {[[dict get $edges NE] xMin] / $um}]
set trunk_cells {}
foreach gate_name $carrier_gates {name corner orient} $partition_places {
  set gate [$block findInst $gate_name]
  lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
  set x [expr {$corner in {NW SW} ? $spine_left + $trunk_inset : $spine_right - $trunk_inset}]
  set top [expr {[[$gate getBBox] yCenter] / $um - $trunk_gate_gap}]
  set bottom [expr {$pin_y / $um + $trunk_pin_gap}]
  set load [list $name/clk]
  for {set stop 0} {$stop < $trunk_stops} {incr stop} {
    set y [expr {$bottom + ($top - $bottom) * $stop / ($trunk_stops - 1)}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $load -location [list $x $y] \
      -buffer_name ${name}_trunk -net_name ${name}_trunk]
    lappend trunk_cells [get_full_name $buffer]
    set load [list [get_full_name $buffer]/A]
  }
}
detailed_placement
set trunk_nets {}
foreach name $trunk_cells {
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  lappend trunk_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
}
set trunk_nets [lsort -unique [lmap net $trunk_nets {$net getName}]]
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
set_cts_config -skip_nets $trunk_nets
puts "cts: [llength $trunk_cells] trunk buffers on [llength $trunk_nets] nets"

# The tree builder balances each partition's clock pin against the top's
# registers by the insertion that the partition's view states, so that the
# partitions' registers and the top's see the clock together. The estimate
# prices the trunks on M5 to M7, the clock layers, by the extraction rules,
# in place of the kit's clock wire value of 51 ohm/um, against M5's 19.
# Built for timing, the tree spent skew on setup paths, which left 33 ps
# over both levels after routing against 14 ps built for skew alone.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -useful_skew 0 -may_skew 0 -no_gate_clones -no_timing

# Input stations one level nearer the root. The samples' hold budget counts
# from the mean arrival with no minimum delay, and the builder hung the
# stations' gates behind a delay buffer, so that their flops came about 5 ps
# late against the mean at FF and each sample bit needed three hold buffers.
# The gates now take the clock from that delay buffer's input.
set moved 0
foreach gate [get_cells $input_station_gates] {
  set clock_pin [[sta::sta_to_db_inst $gate] findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf_driver [lindex [lmap pin [$leaf_net getITerms] {
    if {[$pin isOutputSignal]} { $pin getInst } else { continue }
  }] 0]
  if {$leaf_driver eq "" || [$leaf_driver findITerm A] eq "NULL"} {
    error "cts: the clock of [get_full_name $gate] comes from no buffer"
  }
  set parent_net [[$leaf_driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $parent_net
  puts "cts: [get_full_name $gate] from [$leaf_net getName] to [$parent_net getName]"
  incr moved
}
if {$moved != 4} {
  error "cts: $moved input station gates moved, expected 4"
}

# port budgets against the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $level_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set views [dict create ss $::env(PARTITION_LIB) ff $::env(PARTITION_FAST_LIB)]

# Trimmed tree and early branch, where the level's settings ask for them.
# The budgets then count from the new mean arrival.
if {[info exists tree_balance_sizes]} {
  source flow/top/tree_balance.tcl
  set target [partition_register_arrival $views]
  set resized [balance_tree $target $tree_balance_sizes $tree_balance_slew]
  set early [lsort -unique [concat [launching_registers $early_clock_ports] [get_pins $early_clock_sinks]]]
  set moves [early_branch $early ss core_clk [expr {$target - $early_clock_lead}] $target]
  puts [format "cts: target %.1f ps, %d tree buffers resized, %d registers %d nets up the tree" \
    $target $resized [llength $early] $moves]
  read_sdc $level_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
clock_report 4_1_cts_clock_tree_built $views

# setup, then hold at both corners
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
limit_slvt $slvt_share $slvt_margin
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffers]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_report 4_1_cts_clock_tree $views
corner_timing 4_1_cts
hold_report 4_1_cts_hold_buffers
save_stage 4_1_cts
