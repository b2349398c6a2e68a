# Power of every leaf cell in one window, for the breakdown by group and unit

source scripts/window_activity.tcl
puts "core_clk period_ns [format %.6g [expr {[get_property [get_clocks core_clk] period] * [sta::unit_scale time] * 1e9}]]"

# the window's totals, for the breakdown to add up to
tee -file $::env(POWER).annotation -quiet {report_activity_annotation}
report_power -format json -digits 6 > $::env(POWER)

set corner [sta::cmd_corner]
set leaves {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    lappend leaves $cell
  }
}

# cells that drive the clock network: tree buffers, gates, the partitions' trunks
set clock_cells {}
foreach pin [get_pins -of_objects $leaves -filter "direction == output"] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [get_property $pin instance]] 1
  }
}

proc sequential {cell} {
  set master [get_property $cell ref_name]
  if {![dict exists $::sequential_masters $master]} {
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    dict set ::sequential_masters $master \
      [expr {[llength $library_cell] ? [get_property $library_cell is_sequential] : 0}]
  }
  return [dict get $::sequential_masters $master]
}
set sequential_masters {}
set registers {}
set still {}
foreach cell $leaves {
  if {[sequential $cell]} {
    lappend registers $cell
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne "CLK" && [get_property $pin direction] ne "internal"} {
        lappend still $pin
      }
    }
  }
}

set handle [open $::env(INSTANCES) w]
puts $handle "instance\tmaster\tclock\tsequential\tinternal\tswitching\tleakage"
foreach cell $leaves {
  set name [get_full_name $cell]
  lassign [sta::instance_power $cell $corner] internal switching leakage
  puts $handle [join [list $name [get_property $cell ref_name] [dict exists $clock_cells $name] \
    [sequential $cell] $internal $switching $leakage] \t]
}
close $handle

# Register clock pins alone: every other pin of a sequential cell is held
# still, so what is left of its internal power is the clock's. This changes
# the activity, so it comes after every other figure of the session.
set_power_activity -pins $still -activity 0 -duty 0
set handle [open $::env(INSTANCES).clock_pins w]
puts $handle "instance\tinternal"
foreach cell $registers {
  puts $handle "[get_full_name $cell]\t[lindex [sta::instance_power $cell $corner] 0]"
}
close $handle
puts "power breakdown: [llength $leaves] cells, [dict size $clock_cells] on the clock network, [llength $registers] registers"
