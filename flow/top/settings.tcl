# mceq_top layout settings

set level_top mceq_top
set level_sdc constraints/mceq_top_func.sdc
set level_shift_sdc constraints/mceq_top_shift.sdc

# partitions, by instance and orientation, west column first
set partition_master mceq_carrier
set partition_places {u_carrier0 NW R0 u_carrier1 SW MX u_carrier2 SE R180 u_carrier3 NE MY}

# floorplan widths in um, the specification's limits
set spine_width_max 12.0
set channel_width_max 12.0
set band_width_max 12.0
set partition_halo_x 1.08
set partition_halo_y 0.54
set tap_distance 25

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
set spare_clock core_clk
set spare_sites flow/top/spare_sites.tsv

# revision tie pairs, by instance name
set revision_ties {u_top_regs/g_base_revision* u_top_regs/g_metal_revision*}
set revision_buffer BUFx4_ASAP7_75t_R
set revision_buffer_step 60.0

# placement regions, by instance name
set north_band_cells {u_in_station/* u_carrier_gate* u_ring_node/* u_cfg_bridge/*}
set south_band_cells {u_out_station/* u_monitor/*}
set centre_pins {nlo_valid nhi_valid}
set readback_registers {u_cfg_bridge/result_*}
set monitor_cells {u_monitor/*}

# pins
set pin_layer_north M5
set pin_layer_south M5
set pin_layer_west M4
set pin_layer_east M4
set pin_pitch 0.192

# power grid: straps in VDD and VSS pairs, one pair a pitch
set grid_top_layer M9
set strap_width_m7 0.544
set strap_pitch_m7 10.8
# M8 and M9 at the M7 pitch. At twice that, the static drop on VDD was
# 1.19%, over the top's share of 1.0%.
set strap_width_m8 1.6
set strap_pitch_m8 10.8
set strap_offset_m8 5.4
set strap_width_m9 1.6
set strap_pitch_m9 10.8
set strap_offset_m9 5.4

# routing
set signal_layers M2-M7
set clock_layers M5-M7

# scan: two core chains and the ring chain, with the synchronizers off them
set scan_chains {core_clk {16 17} ring_clk {18}}
set scan_enable scan_en
set scan_exclude {u_core_reset/* u_ring_reset/* u_cfg_bridge/u_*_sync/*}

# placement
set place_density 0.45

# clock tree: carrier gates near the core_clk port, trunk stops and LVT
# buffers (um, ps)
set carrier_gates {u_carrier_gate0/u_icg u_carrier_gate1/u_icg u_carrier_gate2/u_icg u_carrier_gate3/u_icg}
set carrier_gate_reach 20.0
set input_station_gates {u_in_station/*/u_icg}
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_stops 3
set trunk_inset 2.2
set trunk_gate_gap 4.0
set trunk_pin_gap 5.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 30
set routed_max_skew 20

# repair after the tree and after global routing (ps)
# The top keeps 50 ps of setup in hand in the flow's estimate, about 85 ps
# at sign-off, so that the partition's paths stay the block's worst and
# the ports keep room for a new budget.
set setup_margin 50
set hold_margin 5
# The kit's hold buffers give twice the delay of a BUFx4 of the same area
# (34 against 18 ps at FF), so hold repair may use them. The other repairs
# keep them barred with the other xp sizes.
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set slvt_share 0.29
set slvt_margin 40

# fill after detailed routing, in each threshold's implant
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
