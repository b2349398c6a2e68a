# mceq_carrier layout settings

set level_top mceq_carrier
set level_sdc constraints/mceq_carrier_func.sdc
set level_shift_sdc constraints/mceq_carrier_shift.sdc

# floorplan
set core_utilization 0.54
set core_aspect 1.2
set tap_distance 25
set macro_halo 2.16
# Abutted SRAMs put one's corner pin 0.048 um from the other's M4
# obstruction, under the 0.072 um that wide M4 needs, so we leave a gap of
# six M4 tracks between them.
set stack_gap 0.288
set macro_orientation MY
set macro_edge west

# spare cells: one cluster's mix by name, its tie and the cluster sites.
# The kit has no two-input multiplexer, so AO22 with a spare inverter on
# the select stands in for one.
set spare_cells {
  inv_0 INVx1_ASAP7_75t_R inv_1 INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_clock clk
set spare_sites flow/carrier/spare_sites.tsv

# pins, on the spine-facing edge from its inner corner
set pin_edge east
set pin_layer M4
set pin_pitch 0.192

# power grid
set grid_top_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan: chain port indices by clock
set scan_chains {core_clk {0 1 2 3}}
set scan_enable scan_en
set scan_exclude {}

# placement and repair. The SLVT share leaves room under the limit of 32%
# for the clock tree and hold repair.
set place_density 0.62
set slvt_share 0.29
set slvt_margin 40

# clock tree. LVT buffers gave 240 ps of insertion at SS against the plan's
# 200, so the tree is built of SLVT buffers, about 1% of the cells. A skew
# bound of 15 ps took 456 buffers and 12.5 mW in the four partitions; at
# 40 ps the tree needs about 300, still well inside the block's 100 ps.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 40

# power: the workload's activity at the ports, from the RTL (the Makefile's
# workload_ports.vcd), prices placement and repair
set power_activity workload_ports.vcd
set power_scope mceq_tb/dut/u_carrier0
set area_per_power 1

# repair after the tree and after global routing (ps)
set setup_margin 10
set hold_margin 5

# global route: capacity kept back on every signal layer
set route_adjustment 0.25

# fill, plain filler cells only, since decap cells placed after routing
# can break spacing to the wires. The filler takes its neighbours'
# threshold implant, so every flavour is offered.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
