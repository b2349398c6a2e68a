# Sessions that time the slow and the fast corner together, for the steps
# that repair hold. Each corner is a scene of its own whose constraints are
# read in that corner's role, so that the SRAM's derates follow the corner
# as they do at sign-off. Sourced after stage.tcl, which has read the first
# corner's Liberty.

set corner_roles {SS slow TT typical FF fast}
set stage_corners {SS FF}
if {[info exists ::env(CORNERS)]} {
  set stage_corners $::env(CORNERS)
}
if {[lindex $stage_corners 0] ne $stage_corner} {
  error "corners: stage.tcl loaded $stage_corner, but the first of the corners is [lindex $stage_corners 0]"
}
foreach corner [lrange $stage_corners 1 end] {
  foreach lib [kit_liberty $corner] {
    read_liberty $lib
  }
}

# Reads one constraints file into every corner's mode.
proc read_corner_sdc {sdc} {
  foreach corner $::stage_corners {
    set ::env(SIGNOFF_ROLE) [dict get $::corner_roles $corner]
    read_sdc -mode $::env(SIGNOFF_ROLE) $sdc
  }
  unset ::env(SIGNOFF_ROLE)
}

# The scenes come before the constraints, since a port budget that follows
# the tree reads the clock's arrival in every scene.
proc open_stage_corners {name} {
  read_db $::stage_dir/$name.odb
  foreach corner $::stage_corners {
    set role [dict get $::corner_roles $corner]
    set_mode $role
    define_scene $corner -mode $role -liberty [kit_liberty $corner]
  }
  read_corner_sdc $::level_sdc
  source $::kit_dir/setRC.tcl
  set_dont_use $::kit_dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Timing of the loaded design at each corner, on whatever parasitics the
# step has set, into reports/NAME.txt.
proc corner_timing_report {name} {
  set file $::stage_dir/reports/$name.txt
  set summary {}
  set out [open $file w]
  foreach corner $::stage_corners {
    set line [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $out $line
    lappend summary $line
  }
  close $out
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  # tee takes the command as a list, so the corner goes in by value.
  foreach corner $::stage_corners {
    foreach side {max min} {
      tee -file $file -append -quiet [list report_checks -scenes $corner -path_delay $side \
        -group_path_count 10 -format end]
    }
  }
  foreach corner $::stage_corners {
    tee -file $file -append -quiet [list report_checks -scenes $corner -path_delay max \
      -group_path_count 3 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
    tee -file $file -append -quiet [list report_checks -scenes $corner -path_delay min \
      -group_path_count 3 -format full_clock_expanded -digits 1]
  }
  puts "timing: [join $summary {; }], $file"
}
