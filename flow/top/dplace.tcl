# mceq_top electrical repair and detailed placement

source flow/common/stage.tcl
source flow/common/timing_report.tcl
source flow/top/partition.tcl
open_stage 3_2_stitch

# The scan enable and test mode are timed as data here, so that repair
# buffers their nets, which the modes hold constant.
unset_case_analysis [get_ports [list $scan_enable test_mode]]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]

# setup repair on the placed wires, with ideal clocks
estimate_parasitics -placement
repair_timing -setup

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

timing_report 3_3_dplace_timing_ss
tee -file $stage_dir/reports/3_3_dplace_endpoints_ss.txt -quiet {report_checks -path_delay max \
  -group_path_count 20 -sort_by_slack -format end}
tee -file $stage_dir/reports/3_3_dplace_area.txt -quiet {report_design_area}

save_stage 3_3_dplace
