# Clock arrivals and edges of the loaded design, scene by scene, into
# reports/NAME.txt. Arrivals are midway between the early and the late
# reading, so the derates cancel. Flops and macro clock pins are the sinks;
# clock gates are left out, since they are meant to be early.
proc clock_report {name} {
  set file $::stage_dir/reports/$name.txt
  set out [open $file w]
  set sinks [get_pins -hierarchical -filter "is_register_clock == 1" *]
  set clock_pins [get_pins -hierarchical -filter "is_clock == 1" *]
  set summary {}

  # The slew property is the worst over the scenes.
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "slowest clock pin edge %.1f ps at %s" $worst_slew $worst_pin]

  foreach scene [get_scenes] {
    set scene_name [get_name $scene]
    set arrivals {}
    set macros {}
    foreach pin $sinks {
      with_output_to_variable text {report_arrival -scene $scene_name -digits 3 $pin}
      if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_report: no rising arrival at [get_full_name $pin] in scene $scene_name"
      }
      set time [expr {($early + $late) / 2.0}]
      lappend arrivals $time
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend macros [get_full_name $pin] $time
      }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    puts $out [format "scene %s: %d sinks, arrival %.1f to %.1f ps, mean %.1f, spread %.1f" \
      $scene_name [llength $arrivals] $first $last $mean [expr {$last - $first}]]
    foreach {pin time} $macros {
      puts $out [format "  %s at %.1f ps, %+.1f from the mean" $pin $time [expr {$time - $mean}]]
    }
    lappend summary [format "%s %.0f to %.0f ps" $scene_name $first $last]
  }
  close $out
  tee -file $file -append -quiet {report_clock_latency}
  tee -file $file -append -quiet {report_clock_skew}
  tee -file $file -append -quiet {report_clock_skew -hold}
  puts [format "clock_report: %s, clock pin slew at most %.1f ps, %s" [join $summary {, }] $worst_slew $file]
}
