# Timing of the loaded stage at the slow corner, into reports/NAME.txt.
proc timing_report {name} {
  estimate_parasitics -placement
  set file $::stage_dir/reports/$name.txt
  tee -file $file -quiet {report_tns}
  tee -file $file -append -quiet {report_wns}
  tee -file $file -append -quiet {report_worst_slack -max}
  tee -file $file -append -quiet {report_worst_slack -min}
  tee -file $file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout}
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 20 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
  tee -file $file -append -quiet {report_checks -path_delay min -group_path_count 5 \
    -format full_clock_expanded -digits 1}
  puts "timing_report: [format %.1f [worst_slack -max]] ps worst setup slack, $file"
}
