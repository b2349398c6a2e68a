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

# placement regions, by instance name
set north_band_cells {u_in_station/* u_carrier_gate* u_ring_node/* u_cfg_bridge/*}
set south_band_cells {u_out_station/* u_monitor/*}
set centre_pins {nlo_valid nhi_valid}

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
set strap_width_m8 1.6
set strap_pitch_m8 21.6
set strap_offset_m8 5.4
set strap_width_m9 1.6
set strap_pitch_m9 21.6
set strap_offset_m9 5.4

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan: two core chains and the ring chain, with the synchronizers off them
set scan_chains {core_clk {16 17} ring_clk {18}}
set scan_enable scan_en
set scan_exclude {u_core_reset/* u_ring_reset/* u_cfg_bridge/u_*_sync/*}

# placement
set place_density 0.45
