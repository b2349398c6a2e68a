# mceq_carrier electrical repair and detailed placement

source flow/common/stage.tcl
source flow/common/timing_report.tcl
source flow/common/vt_limit.tcl
open_stage 3_2_stitch
price_power

# The scan enable is timed as data here, so that repair buffers its net,
# which both modes hold constant.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
buffer_ports
repair_design

# Speed grade 2 holds it again for setup repair. Its 650 ps budget leaves
# 220 ps to reach some 5,000 scan pins, a path that func never times and
# that would otherwise stay the worst endpoint the repair chases.
if {[info exists scan_enable_held_in_setup_repair] && $scan_enable_held_in_setup_repair} {
  set_case_analysis 0 [get_ports $scan_enable]
}

# Setup repair at placement. The second pass makes up by sizing what the
# return of SLVT cells to LVT cost, and may not swap thresholds itself.
repair_timing -setup -skip_pin_swap
limit_slvt $slvt_share $slvt_margin
repair_timing -setup -skip_pin_swap -skip_vt_swap
limit_slvt $slvt_share $slvt_margin

# legalize
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# reports, functional mode
set_case_analysis 0 [get_ports $scan_enable]
timing_report 3_3_dplace_timing_ss
tee -file $stage_dir/reports/3_3_dplace_area.txt -quiet {report_design_area}

save_stage 3_3_dplace
write_verilog $stage_dir/3_3_dplace.v
