# mceq_carrier: flops to scan flops

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 2_3_pdn

scan_swap $kit_scan_twins $scan_enable $scan_exclude
report_design_area

save_stage 2_4_scan
