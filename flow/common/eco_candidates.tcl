# Partition nets that a spare cluster can take: those whose driver, a
# register, lies nearest to it, with setup and hold slack to spare at both
# corners

source flow/common/stage.tcl
source flow/common/corners.tcl
set ::clock_tree_built 1
open_stage_corners $::env(STAGE)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(REACH_UM)] ? $::env(REACH_UM) : 10.0}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]
set setup_floor [expr {[info exists ::env(SETUP_PS)] ? $::env(SETUP_PS) : 100.0}]
set hold_floor [expr {[info exists ::env(HOLD_PS)] ? $::env(HOLD_PS) : 20.0}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# clusters by their tie cell
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> cluster]} {
    dict set clusters $cluster [centre $inst]
  }
}
if {![dict size $clusters]} {
  error "eco candidates: no spare_<cluster>_tie cell in the database"
}

# Signal nets of one register output and up to three loads, with no port,
# clock, scan or spare on them. Only a register keeps its name through a new
# synthesis, so a change list can name the net by the register's pin.
set found {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set terms [$net getITerms]
  if {[llength $terms] < 2 || [llength $terms] > 4} continue
  set driver ""
  set skip 0
  foreach term $terms {
    set inst [$term getInst]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
      set skip 1
    }
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] in {SI SE CLK}} {
      set skip 1
    }
  }
  if {$skip || $driver eq ""} continue
  set register [string map {\\ ""} [[$driver getInst] getName]]
  if {![regexp {^(.+)\$_[A-Z]+_[A-Z0-9]+_$} $register -> register]} continue
  set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {[llength $pin] != 1 || [get_property $pin is_clock]} continue
  lassign [centre [$driver getInst]] x y
  set nearest ""
  set best 1e9
  dict for {cluster place} $clusters {
    lassign $place cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set nearest $cluster
    }
  }
  if {$best > $reach} continue
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup < $setup_floor || $hold < $hold_floor} continue
  lappend found [list $nearest $best [$net getName] [expr {[llength $terms] - 1}] $setup $hold \
    $register/[[$driver getMTerm] getName]]
}

puts [format "%-8s %8s %9s %9s %5s  %s" cluster "um" "setup ps" "hold ps" loads "register pin (net)"]
dict for {cluster place} $clusters {
  set rows [lsort -real -index 1 [lsearch -all -inline -index 0 $found $cluster]]
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row cluster distance net loads setup hold driver
    puts [format "%-8s %8.1f %9.1f %9.1f %5d  %s (%s)" $cluster $distance $setup $hold $loads $driver $net]
  }
}
