# mceq_top detailed route, fill, and the final database, DEF and netlist

source flow/top/corners.tcl
source flow/top/clock_report.tcl
source flow/top/corner_timing.tcl
source flow/top/hold_report.tcl
set ::clock_tree_built 1
open_stage 5_1_grt
set_propagated_clock [all_clocks]

detailed_route -output_drc $stage_dir/reports/5_2_route_drc.rpt -verbose 1
set violations [finish_route]
if {$violations > 0} {
  error "drt: $violations routing violations are left, see $stage_dir/reports/5_2_route_drc.rpt"
}

# Every row is filled, so that each well reaches a tap.
filler_placement $fill_cells
check_placement -verbose

# The extraction below drops the router's patches, so the database is
# written first.
save_stage final
write_verilog -remove_cells $fill_cells $stage_dir/final.v

extract_parasitics -for_timing
clock_report 5_2_route_clock_tree [dict create ss $::env(PARTITION_LIB) ff $::env(PARTITION_FAST_LIB)]
corner_timing 5_2_route
hold_report 5_2_route_hold_buffers
