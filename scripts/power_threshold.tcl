# Power of every leaf cell at full load, as built and with each SLVT cell on
# its LVT twin

source scripts/window_activity.tcl
puts "core_clk period_ns [format %.6g [expr {[get_property [get_clocks core_clk] period] * [sta::unit_scale time] * 1e9}]]"

report_power -format json -digits 6 > $::env(POWER)

set corner [sta::cmd_corner]
set leaves {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    lappend leaves $cell
  }
}
set built {}
foreach cell $leaves {
  dict set built [get_full_name $cell] [list [get_property $cell ref_name] {*}[lrange [sta::instance_power $cell $corner] 0 2]]
}

# The twin keeps the function and size, so only the threshold changes. Fill
# and decap cells have no Liberty view and stay.
set twins {}
set lacking {}
set swapped 0
foreach cell $leaves {
  set master [get_property $cell ref_name]
  if {![regexp {^(\w+)_ASAP7_75t_SL$} $master -> kind] || [regexp {^(FILLER|DECAP|TAPCELL)} $kind]} continue
  if {![dict exists $twins $master]} {
    dict set twins $master [get_lib_cells -quiet */${kind}_ASAP7_75t_L]
  }
  set twin [dict get $twins $master]
  if {[llength $twin] != 1} {
    lappend lacking $master
    continue
  }
  replace_cell $cell $twin
  incr swapped
}
report_power -format json -digits 6 > $::env(POWER).lvt

set handle [open $::env(INSTANCES) w]
puts $handle "instance\tmaster\tinternal\tswitching\tleakage\ttwin\ttwin_internal\ttwin_switching\ttwin_leakage"
foreach cell $leaves {
  set name [get_full_name $cell]
  puts $handle [join [list $name {*}[dict get $built $name] [get_property $cell ref_name] \
    {*}[lrange [sta::instance_power $cell $corner] 0 2]] \t]
}
close $handle
puts "SLVT cells on their LVT twins: $swapped"
puts "SLVT masters without an LVT twin: [llength [lsort -unique $lacking]] [lsort -unique $lacking]"
