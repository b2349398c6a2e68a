# mceq_carrier detailed route

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/clock_report.tcl
set ::clock_tree_built 1
open_stage_corners 5_1_grt
set_propagated_clock [all_clocks]

set markers $stage_dir/reports/5_2_drt_violations.rpt
detailed_route -output_drc $markers -verbose 1
set report [open $markers]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "drt: $violations violations left, $markers"

# The database is written before extraction, which drops the router's
# patches.
save_stage 5_2_drt

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
clock_report 5_2_drt_clock
corner_timing_report 5_2_drt_timing
