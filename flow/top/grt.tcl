# mceq_top global route, and timing repair on the routed wires

source flow/top/corners.tcl
source flow/top/clock_report.tcl
source flow/top/corner_timing.tcl
source flow/top/hold_report.tcl
source flow/common/vt_limit.tcl
set ::clock_tree_built 1
open_stage 4_1_cts
set_propagated_clock [all_clocks]

# Without -allow_congestion the route stops the step on any overflow.
global_route -congestion_report_file $stage_dir/reports/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
corner_timing 5_1_grt_routed

# The tree is evened out again on the routed wires, then timing is
# repaired, and the changed nets are routed again.
set views [dict create ss $::env(PARTITION_LIB) ff $::env(PARTITION_FAST_LIB)]
clock_report 5_1_grt_clock_tree_routed $views
global_route -start_incremental
repair_clock_tree -max_skew $routed_max_skew
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
limit_slvt $slvt_share $slvt_margin
unset_dont_use [get_lib_cells $hold_buffers]
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_buffers]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/reports/5_1_grt_congestion.rpt

estimate_parasitics -global_routing
clock_report 5_1_grt_clock_tree $views
corner_timing 5_1_grt
hold_report 5_1_grt_hold_buffers
save_stage 5_1_grt
