# Timing of the loaded stage at each corner, into reports/NAME_timing.txt

proc corner_timing {name} {
  set file $::stage_dir/reports/${name}_timing.txt
  set out [open $file w]
  set summary {}
  foreach corner {ss ff} {
    set line [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    puts $out $line
    lappend summary $line
  }
  close $out

  # tee takes the command as a list, so the corner goes in by value.
  foreach corner {ss ff} {
    tee -file $file -append -quiet [list report_check_types -scenes $corner \
      -max_slew -max_capacitance -max_fanout -violators]
    foreach side {max min} {
      tee -file $file -append -quiet [list report_checks -scene $corner -path_delay $side \
        -group_path_count 10 -format end]
      tee -file $file -append -quiet [list report_checks -scene $corner -path_delay $side \
        -format full_clock_expanded -fields {slew cap fanout}]
    }
  }
  puts "corner_timing: [join $summary {; }], $file"
}
