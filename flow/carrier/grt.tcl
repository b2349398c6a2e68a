# mceq_carrier global route, with repair on its parasitics

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/clock_report.tcl
source flow/common/cell_report.tcl
source flow/common/vt_limit.tcl
set ::clock_tree_built 1
open_stage_corners 4_1_cts
set_propagated_clock [all_clocks]
price_power

# route
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $stage_dir/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
corner_timing_report 5_1_grt_timing_routed

# repair on the routes' parasitics
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_vt_swap -setup_margin $setup_margin
limit_slvt $slvt_share $slvt_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# No antenna repair: ASAP7's LEF has no antenna rules and the kit has no
# diode cell. The final step counts violations on the routed wires.

# reports
estimate_parasitics -global_routing
clock_report 5_1_grt_clock
corner_timing_report 5_1_grt_timing
cell_report 5_1_grt_cells

save_stage 5_1_grt
