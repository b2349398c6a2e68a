# Depth and arrival of core_clk at the top's port-facing register groups,
# from the flat routed design at env(CORNER)

source scripts/flat_design.tcl

set report $::env(REPORT)
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $constraints/${top_constraints}_func.sdc
source $constraints/mceq_carrier_common.sdc
set_propagated_clock [all_clocks]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock branches: no arrival at [get_full_name $pin]"
  }
  return $value
}

# Cells between the core_clk port and a clock pin: buffers, inverters and
# clock gates, across the partition boundary
proc depth {pin} {
  set count 0
  while {1} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $drivers]} {
      return $count
    }
    if {[llength $drivers] != 1} {
      error "clock branches: [llength $drivers] drivers reach [get_full_name $pin]"
    }
    set cell [get_property [lindex $drivers 0] instance]
    set pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
    if {![llength $pin]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    if {[llength $pin] != 1} {
      error "clock branches: [get_full_name $cell] has [llength $pin] clock inputs"
    }
    if {[incr count] > 40} {
      error "clock branches: no port within 40 cells of [get_full_name $pin]"
    }
  }
}

set core_flops {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![get_property [get_property $pin instance] is_clock_gate]} {
    lappend core_flops $pin
  }
}
proc flops_in {pattern} {
  set found {}
  foreach pin $::core_flops {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# registers that launch into the adjacent and soft outputs
proc launching {ports} {
  set found {}
  foreach cell [get_fanin -to [get_ports $ports] -startpoints_only -only_cells -flat] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1 && direction == input"] {
      if {[lsearch -exact $::core_flops $pin] >= 0} {
        lappend found $pin
      }
    }
  }
  return $found
}

# the early branches: the core reset's stages, the top's registers that
# launch to the adjacent outputs, and each partition's loop valid register
set early {}
foreach pin [concat [flops_in u_core_reset/u_async_stage/*] [flops_in u_core_reset/u_sync_stage/*] \
    [launching {adje_dec_out* adjw_dec_out*}]] {
  if {![string match u_carrier* [get_full_name $pin]] && [lsearch -exact $early $pin] < 0} {
    lappend early $pin
  }
}
set loop_launch [flops_in u_carrier*/u_dfe/loop_valid*]

set groups [list \
  "top's early branch" $early \
  "partitions' loop valid" $loop_launch \
  "core reset stages" [flops_in u_core_reset/*] \
  "adjacent output registers" [launching {adje_dec_out* adjw_dec_out*}] \
  "soft output registers" [launching {soft_valid* soft_data*}] \
  "monitor" [flops_in u_monitor/*] \
  "other top registers" {} \
  "partition registers" [flops_in u_carrier*]]
set named {}
dict for {name pins} $groups {
  foreach pin $pins {
    dict set named [get_full_name $pin] 1
  }
}
set others {}
foreach pin $core_flops {
  if {![dict exists $named [get_full_name $pin]]} {
    lappend others $pin
  }
}
dict set groups "other top registers" $others

set arrivals [lmap pin $core_flops {arrival $pin}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# skew midway between early and late, as the clock table takes it, with and
# without the early branch
proc middle {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
set all_middles [lmap pin $core_flops {middle $pin}]
proc skew_without {pins} {
  set middles {}
  foreach pin $::core_flops {
    if {[lsearch -exact $pins $pin] < 0} {
      lappend middles [middle $pin]
    }
  }
  return [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
}
set skew_all [expr {[tcl::mathfunc::max {*}$all_middles] - [tcl::mathfunc::min {*}$all_middles]}]
set skew_top [skew_without $early]
set skew_rest [skew_without [concat $early $loop_launch]]

set out [open $report w]
puts $out [format "%-28s %6s %7s %7s %8s %8s %8s" group flops "depth" "" "late" "" ""]
puts $out [format "%-28s %6s %7s %7s %8s %8s %8s" "" "" min max min mean max]
dict for {name pins} $groups {
  if {![llength $pins]} {
    error "clock branches: no registers in the group $name"
  }
  set depths [lmap pin $pins {depth $pin}]
  set late [lmap pin $pins {arrival $pin}]
  puts $out [format "%-28s %6d %7d %7d %8.1f %8.1f %8.1f" $name [llength $pins] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [tcl::mathfunc::min {*}$late] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
}
puts $out [format "mean late arrival over %d core registers: %.1f ps" [llength $core_flops] $mean]
puts $out [format "skew over the core registers: %.1f ps; %.1f ps without the top's early branch, %.1f ps without the loop valid registers too" \
  $skew_all $skew_top $skew_rest]
foreach pin [flops_in u_core_reset/*] {
  puts $out [format "%-60s depth %2d late %.1f" [get_full_name $pin] [depth $pin] [arrival $pin]]
}
close $out
puts [exec cat $report]
