# mceq_carrier layout settings

set level_top mceq_carrier
set level_sdc constraints/mceq_carrier_func.sdc
set level_shift_sdc constraints/mceq_carrier_shift.sdc

# floorplan
set core_utilization 0.54
set core_aspect 1.2
set tap_distance 25
set macro_halo 2.16
set macro_orientation MY
set macro_edge west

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
