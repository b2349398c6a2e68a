# Skew and insertion of core_clk across both levels, and the insertion table

source scripts/flat_design.tcl

set report $::env(REPORT)
set skew_limit 100.0
set insertion_limit 600.0
# A leaf buffer of the tree drives a few dozen sinks. A net that drives more
# register clock pins than this was never buffered.
set untreed_fanout 100

set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $constraints/${top_constraints}_func.sdc
source $constraints/mceq_carrier_common.sdc
set_propagated_clock [all_clocks]

set out [open $report w]
proc say {text} {
  puts $text
  puts $::out $text
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock table: no $side arrival at [get_full_name $pin]"
  }
  return $value
}

# sinks: every core flop and every SRAM clock pin
set flops {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {![get_property [get_property $pin instance] is_clock_gate]} {
    lappend flops $pin
  }
}
set srams {}
foreach macro [get_cells -hier -filter "ref_name =~ [join $kit_macros |]"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend srams $pin
    }
  }
}
if {[llength $srams] != 8 || [llength $flops] == 0} {
  error "clock table: [llength $flops] core flops and [llength $srams] SRAM clock pins found, 8 SRAM pins expected"
}

# a built tree: no clock net drives a whole block of registers
set fanout {}
foreach pin [concat $flops $srams] {
  dict incr fanout [get_full_name [get_nets -of_objects $pin]]
}
set widest [tcl::mathfunc::max {*}[dict values $fanout]]
set unannotated [unannotated_loaded $report.annotation]

# Skew is taken midway between the early and late arrival, so that the
# derates do not count as skew, and insertion as the late arrival.
set first {}
set last {}
set insertion 0.0
foreach pin [concat $flops $srams] {
  set early [arrival $pin min]
  set late [arrival $pin max]
  set middle [expr {($early + $late) / 2}]
  if {$first eq "" || $middle < [lindex $first 0]} {
    set first [list $middle [get_full_name $pin]]
  }
  if {$last eq "" || $middle > [lindex $last 0]} {
    set last [list $middle [get_full_name $pin]]
  }
  if {$late > $insertion} {
    set insertion $late
    set deepest [get_full_name $pin]
  }
}
set skew [expr {[lindex $last 0] - [lindex $first 0]}]
set tag [string tolower $corner]

say "clock table at $corner: [llength $flops] core flops and [llength $srams] SRAM clock pins"
say [format "earliest %.1f ps at %s" {*}$first]
say [format "latest %.1f ps at %s" {*}$last]
say [format "deepest late arrival %.1f ps at %s" $insertion $deepest]
say "FIGURE clock_skew_${tag}_ps [format %.1f $skew]"
say "FIGURE clock_insertion_${tag}_ps [format %.1f $insertion]"
set failed 0
foreach {name good text} [list \
    "parasitics" [expr {![llength $unannotated]}] "[llength $unannotated] loaded nets without parasitics" \
    "clock tree built" [expr {$widest <= $untreed_fanout}] "widest clock net drives $widest sinks, at most $untreed_fanout" \
    "clock skew" [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.0f ps" $skew $skew_limit] \
    "clock insertion" [expr {$insertion <= $insertion_limit}] [format "%.1f ps, limit %.0f ps" $insertion $insertion_limit]] {
  if {$good} {
    say "pass  $name: $text"
  } else {
    say "FAIL  $name: $text"
    incr failed
  }
}

# insertion table: partition clock pins, gated branches, SRAM clock pins
if {$corner eq "SS" && [info exists ::env(TABLE)]} {
  set rows {}
  foreach instance $partitions {
    set loads [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input && is_hierarchical == 0"]
    if {![llength $loads]} {
      error "clock table: nothing inside $instance is clocked from its clk pin"
    }
    set late [tcl::mathfunc::max {*}[lmap pin $loads {arrival $pin max}]]
    set early [tcl::mathfunc::min {*}[lmap pin $loads {arrival $pin min}]]
    lappend rows [list "partition clock pin" $instance/clk $early $late]
  }
  foreach gate [lsort -dictionary [lmap cell [get_cells -hier -filter "is_clock_gate == 1"] {get_full_name $cell}]] {
    set pin [get_pins -of_objects [get_cells $gate] -filter "direction == output"]
    lappend rows [list "gated branch" [get_full_name $pin] [arrival $pin min] [arrival $pin max]]
  }
  foreach pin [lsort -dictionary [lmap pin $srams {get_full_name $pin}]] {
    lappend rows [list "SRAM clock pin" $pin [arrival [get_pins $pin] min] [arrival [get_pins $pin] max]]
  }

  set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 1]}] 5]
  set rule "[string repeat = 19]  [string repeat = [expr {$width + 4}]]  ========  ========"
  set table [open $::env(TABLE) w]
  puts $table "Clock insertion table"
  puts $table "====================="
  puts $table ""
  set origin ""
  if {[info exists ::env(RUN_NOTE)]} {
    set origin " during $::env(RUN_NOTE)"
  }
  puts $table "Generated by scripts/clock_table.tcl$origin, from the flat routed design at the slow corner; do not edit."
  puts $table "Arrivals of core_clk in ps from the core_clk port, early and late, with the 5% derates."
  puts $table "Netlists: $partition_netlist, $top_netlist. Parasitics: $partition_spef, $top_spef."
  puts $table ""
  puts $table $rule
  puts $table [format "%-19s  %-*s  %8s  %8s" kind [expr {$width + 4}] point early late]
  puts $table $rule
  foreach row $rows {
    lassign $row kind point early late
    puts $table [format "%-19s  %-*s  %8.1f  %8.1f" $kind [expr {$width + 4}] "``$point``" $early $late]
  }
  puts $table $rule
  puts $table ""
  puts $table [format "Skew over %d core flops and %d SRAM clock pins: %.1f ps. Deepest late arrival: %.1f ps." \
    [llength $flops] [llength $srams] $skew $insertion]
  close $table
  say "insertion table: [llength $rows] rows in $::env(TABLE)"
}

close $out
if {$failed} {
  puts "FAIL clock_table $corner: $failed misses"
  exit 1
}
puts "PASS clock_table $corner"
