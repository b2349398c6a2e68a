# mceq_carrier fill and the final database, DEF and netlist

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/clock_report.tcl
source flow/common/cell_report.tcl
set ::clock_tree_built 1
open_stage_corners 5_2_drt
set_propagated_clock [all_clocks]

# Every gap in the rows is filled, and the taps stay where they are.
filler_placement $fill_cells
check_placement -verbose

# ASAP7's LEF has no antenna rules, so this count is zero by construction.
puts "finish: [check_antennas -report_file $stage_dir/reports/final_antennas.txt] antenna violations"

save_stage final
write_verilog -remove_cells $fill_cells $stage_dir/final.v

# reports on extracted wires
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules
clock_report final_clock
corner_timing_report final_timing
cell_report final_cells
