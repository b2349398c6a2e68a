# Setup and hold slack into every scan output, the partitions' through
# their pins, in env(MODE) at env(CORNER) on the flat routed design

source scripts/flat_design.tcl

set mode $::env(MODE)
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $constraints/${top_constraints}_$mode.sdc
source $constraints/mceq_carrier_common.sdc
set_propagated_clock [all_clocks]

proc slack_of {paths} {
  if {![llength $paths]} {
    return "no path"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set out [open $::env(REPORT) w]
puts $out [format "%-24s %-44s %9s %9s" "scan output" "last flop" setup hold]
set points {}
foreach instance $partitions {
  foreach pin [lsort -dictionary [lmap pin [get_pins $instance/scan_out*] {get_full_name $pin}]] {
    lappend points $pin
  }
}
foreach port [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]] {
  lappend points $port
}
foreach point $points {
  if {[string match */* $point]} {
    set object [get_pins $point]
    set setup [find_timing_paths -through $object -path_delay max]
    set hold [find_timing_paths -through $object -path_delay min]
  } else {
    set object [get_ports $point]
    set setup [find_timing_paths -to $object -path_delay max]
    set hold [find_timing_paths -to $object -path_delay min]
  }
  set start "none"
  if {[llength $setup]} {
    set start [get_full_name [get_property [get_property [lindex $setup 0] startpoint] instance]]
  }
  puts $out [format "%-24s %-44s %9s %9s" $point $start [slack_of $setup] [slack_of $hold]]
}
close $out
puts [exec cat $::env(REPORT)]
