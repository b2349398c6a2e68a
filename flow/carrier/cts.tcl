# mceq_carrier clock tree, repair at both corners and legalization

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/common/clock_report.tcl
source flow/common/cell_report.tcl
source flow/common/vt_limit.tcl
open_stage_corners 3_3_dplace
price_power

# The platform prices clock wires at 51 ohm/um, but the trunks will be
# routed on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The tree builder hangs both SRAM clock pins on leaves of the register
# tree, where they arrive within a few ps of the flops' mean, so they stay
# connected.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_corner_sdc $level_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report 4_1_cts_clock
corner_timing_report 4_1_cts_timing_tree

# Registers that launch into the decision loop from outside its gated
# branch, where the settings name them, clocked ahead of the loop. The
# budgets then count from the new mean.
if {[info exists loop_launch_registers]} {
  source flow/common/early_branch.tcl
  set arrivals [lmap pin [get_pins $loop_capture_registers] {clock_arrival_at [get_full_name $pin] SS core_clk}]
  set latest [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $loop_launch_lead}]
  set moves [early_branch [get_pins $loop_launch_registers] SS core_clk $latest]
  puts [format "cts: loop launch registers no later than %.1f ps, %d nets up the tree" $latest $moves]
  read_corner_sdc $level_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# setup, then hold at both corners
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
limit_slvt $slvt_share $slvt_margin
repair_timing -setup -skip_pin_swap -skip_vt_swap -setup_margin $setup_margin
limit_slvt $slvt_share $slvt_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin

# legalize
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
clock_report 4_1_cts_clock_repaired
corner_timing_report 4_1_cts_timing
cell_report 4_1_cts_cells

save_stage 4_1_cts
