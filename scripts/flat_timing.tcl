# Flat timing of both levels in env(MODE) at env(CORNER)

source scripts/flat_design.tcl

set mode $::env(MODE)
set report $::env(REPORT)
file delete -force $report
# Ideal clocks serve a placed design, before its tree is built.
set ideal [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}]

# The top's constraints of the mode, then the partition's shared settings,
# which add the SRAM's corner derate that the top's own file leaves to the
# partition. The rest of that file repeats the top's margins and port loads.
set ::SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $constraints/${top_constraints}_$mode.sdc
source $constraints/mceq_carrier_common.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# annotation: every net of both levels that reaches a load has parasitics
set unannotated [unannotated_loaded $report.annotation]

set checks {hold min}
if {$corner eq "SS"} {
  set checks {setup max hold min}
}
set tag [string tolower "${mode}_$corner"]
set failed 0

# Where a path starts or ends: a port, the top or a partition
proc path_side {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name $pin]
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# the five worst paths of each check, for the hand-off excerpt
set excerpt {}
if {[info exists ::env(EXCERPT)]} {
  set excerpt [open $::env(EXCERPT) w]
}
foreach {check side} $checks {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set line [format "flat timing %s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $corner $check $wns $tns]
  puts $line
  puts "FIGURE flat_${check}_wns_${tag}_ps [format %.1f $wns]"
  puts "FIGURE flat_${check}_tns_${tag}_ps [format %.1f $tns]"
  if {$wns < 0} {
    puts "FAIL  $line"
    incr failed
  } else {
    puts "pass  $line"
  }
  if {$excerpt ne ""} {
    puts $excerpt [join [list summary $mode $corner $check [format %.1f $wns] [format %.1f $tns]] \t]
    set rank 0
    set paths [find_timing_paths -path_delay $side -group_path_count 20 -sort_by_slack]
    foreach path [lrange $paths 0 4] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      puts $excerpt [join [list path $mode $corner $check [incr rank] \
        [format %.1f [get_property $path slack]] [get_full_name $start] [path_side $start] \
        [get_full_name $end] [path_side $end]] \t]
    }

    # the worst path through a partition's boundary, wherever it ranks
    set boundary [get_pins -of_objects [get_cells $::partitions] -filter "direction != inout"]
    set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
    if {![llength $crossing]} {
      error "flat timing: no $check path crosses a partition's boundary"
    }
    set path [lindex $crossing 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $excerpt [join [list crossing $mode $corner $check 0 \
      [format %.1f [get_property $path slack]] [get_full_name $start] [path_side $start] \
      [get_full_name $end] [path_side $end]] \t]
  }
  tee -file $report -append -quiet [list report_checks -path_delay $side -group_path_count 10 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
}
if {[llength $unannotated]} {
  puts "FAIL  parasitics: [llength $unannotated] loaded nets without parasitics, first driver [lindex $unannotated 0]"
  incr failed
} else {
  puts "pass  parasitics: every loaded net annotated"
}
if {$ideal} {
  puts "note: clocks are ideal, so the figures leave out the clock tree"
}

if {$excerpt ne ""} {
  close $excerpt
}

if {$failed} {
  puts "FAIL flat_timing $mode $corner: $failed misses, report $report"
  exit 1
}
puts "PASS flat_timing $mode $corner, report $report"
