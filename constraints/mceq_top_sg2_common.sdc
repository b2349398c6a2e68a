# mceq_top, speed grade 2, settings shared by both modes (ps, fF)

# clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ports: a BUFx4 drives every input, 10 fF loads every output.
# The top's timing views are written without the driver, which the view
# writer would otherwise count into every input arc.
if {![info exists ::partition_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation. The partitions are timed by their own per-corner views,
# so they take the same 5% as the kit's cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Asynchronous reset ports, with no clock of their own. Each clears its
# synchronizer's first stage and, through it, masks the output valids at
# once, and the release is synchronized before any other register sees it.
# core reset port: one core period of the mode to every endpoint
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# ring reset port: the ring output's 4 ns budget plus one core period
set_max_delay [expr {4000 + $core_period}] -ignore_clock_latency -from [get_ports ring_rst_n]
# reset ports: no hold or removal check on an asynchronous input
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Bridge, ring half to core half. The request toggle and the ring reset go
# through two-flop synchronizers, and the held fields are stable while the
# toggles disagree. One core period bounds every such path, so the fields
# settle at least a cycle before the synchronized toggle lets the core half
# take them.
# The bound is the functional period of the grade's core clock, 900 ps, in
# shift as well, where the 1.0 GHz grade keeps its own 1000 ps.
set bridge_period 900
set ring_to_core [get_cells {u_cfg_bridge/access_*
  u_cfg_bridge/u_request_sync/meta_q*
  u_cfg_bridge/u_ring_alive_sync/meta_q*}]
# ring to core: toggle, reset and held fields bounded by one core period
set_max_delay $bridge_period -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
# ring to core: no hold check across the asynchronous crossing
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# Bridge, core half to ring half: the acknowledge toggle and the core reset
# into their synchronizers, and the held result that the ring node reads
# once the acknowledge is seen.
set core_to_ring [get_cells {u_cfg_bridge/u_acknowledge_sync/meta_q*
  u_cfg_bridge/u_core_alive_sync/meta_q*}]
set held_result [get_cells u_cfg_bridge/result_*]
# core to ring: toggle and reset into their synchronizers, one core period
set_max_delay $bridge_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
# core to ring: no hold check across the asynchronous crossing
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
# core to ring: held result into the ring node, one core period
set_max_delay $bridge_period -ignore_clock_latency -from $held_result -to [get_clocks ring_clk]
# core to ring: no hold check on the held result
set_false_path -hold -from $held_result -to [get_clocks ring_clk]
