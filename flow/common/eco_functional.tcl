# Functional ECO of a partition on its routed start database. The new
# unit's cells are placed beside their logic with every other cell locked,
# and only the nets that the edits touch are routed again.

set ::clock_tree_built 1
source flow/common/stage.tcl
source flow/common/corners.tcl
open_stage_corners start
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}
set touched [read_lines $::env(TOUCHED)]
set new_cells [read_lines $::env(CELLS)]
set eco_setup_margin [expr {[info exists ::env(SETUP_MARGIN_PS)] ? $::env(SETUP_MARGIN_PS) : 40}]

# Worst setup and hold slack over both corners at each pin of the touched
# nets, on extracted wires, into reports/eco_touched_slack.txt
proc touched_slack {label} {
  extract_parasitics -for_timing -ext_model_file $::kit_dir/rcx_patterns.rules
  set out [open $::stage_dir/reports/eco_touched_slack.txt a]
  foreach name $::touched {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $net]} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      puts $out [format "%-6s %-32s %-56s setup %10s hold %10s" $label $name [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  close $out
}
file delete $stage_dir/reports/eco_touched_slack.txt
touched_slack start

# the start's cells, where they stand
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
}

# No start cell may move: each is compared with its place in the start.
proc check_unmoved {} {
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::places $name]} continue
    lassign [dict get $::places $name] x y orient
    if {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $x $y $orient]} {
      incr moved
      puts "eco: $name moved"
    }
  }
  if {$moved} {
    error "eco: $moved start cells moved"
  }
}

# Legalization in which only the new cells move: every start cell is
# locked for it and takes its own status back after.
proc legalize_new_cells {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::places $name]} {
      $inst setPlacementStatus [lindex [dict get $::places $name] 3]
    }
  }
}

global_route -start_incremental
source flow/common/eco_edits.tcl
source $::env(EDITS)
global_connect

# Fill goes only around the new cells, so that they find free sites beside
# their logic while the rest of the fill stays. Filling again after routing
# closes the gaps they leave.
set window [expr {3.0 * $dbu}]
set areas {}
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  lappend areas [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
    [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
}
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} continue
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict unset places [$inst getName]
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "eco: $cleared fill cells cleared around the new cells"

legalize_new_cells
# Setup repair on the new cells alone: every start cell and net is held
# with dont_touch, so the repair can only size the new cells and buffer
# their own nets. The adder's sign that the new cells read leaves little
# slack at the grade's sum registers.
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize_new_cells
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] && [string map {\\ ""} $name] ni $new_cells} {
    lappend repaired $name
  }
}
puts "eco: setup repair added [llength $repaired] cells: $repaired"
check_unmoved
set handle [open $stage_dir/reports/eco_repair_cells.txt w]
puts $handle [join $repaired \n]
close $handle
foreach name [concat $new_cells $repaired] {
  set inst [$block findInst $name]
  lassign [$inst getOrigin] x y
  puts [format "eco: %-48s %-24s at %8.3f %8.3f" $name [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the touched nets lose their wires
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the touched net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set markers $stage_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $markers -verbose 1
set violations [finish_route]
if {$violations > 0} {
  error "eco: $violations routing violations are left, see $markers"
}

# fill as the level's finish step places it
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage final
write_verilog -remove_cells $fill_cells $stage_dir/final.v

# timing on extracted wires, as the level's last step reports it
touched_slack final
corner_timing_report eco_final_timing

# clock arrival at each new register, latest at SS and earliest at FF
set out [open $stage_dir/reports/eco_new_registers.txt w]
puts $out [format "%-48s %-20s %-28s %10s %10s" register cell "clock net" "SS ps" "FF ps"]
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  set pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
  puts $out [format "%-48s %-20s %-28s %10.1f %10.1f" $name [[$inst getMaster] getName] \
    [[[$inst findITerm CLK] getNet] getName] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $out
