# mceq_top: flops to scan flops, then the placement regions, which take the
# new instances

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/top/partition.tcl
open_stage 2_3_pdn

scan_swap $kit_scan_twins $scan_enable $scan_exclude
source flow/top/regions.tcl
report_design_area

save_stage 2_4_scan
