# mceq_carrier_w: what outline W changes in the partition's settings

set level_sdc constraints/mceq_carrier_w_func.sdc
set level_shift_sdc constraints/mceq_carrier_w_shift.sdc

# floorplan: 188 row pairs (101.52 um). Two partitions, the channel and two
# bands share the slot's 240 um, and 188 row pairs with 11.88 um gaps put
# every partition pin on a top M4 track, where 189 pairs do not
# (specification, Outline W, Height). The width follows from the
# utilization.
set core_row_pairs 188

# scan: each chain ends at the flop nearest its scan output pin, from any
# band, since the path from the last flop to the port is timed in func
set scan_end_at_pin 1

# placement regions, for global placement only: the exchange's port
# registers within a few microns of their pins, and the butterfly, the
# canceller and the decision feedback toward the pin edge, since the
# datapath between the SRAMs and the pins is about 30 um longer than in the
# 1.0 GHz grade. With the butterfly and canceller alone there, the placer
# pushed the decision feedback west to the LMS engine (-12.8 ps placed);
# from 45% of the width the datapath overflowed global routing at 54 places,
# and from 38% it routed clean at +14.9 ps.
set exchange_ports {dec_* nlo_* nhi_*}
set exchange_reach 6.0
set datapath_cells {u_butterfly/* u_canceller/* u_dfe/*}
set datapath_from 0.38

# pins: every third M4 track, since at the 1.0 GHz grade's 0.192 um the 268
# pins and their group gaps take 53.8 um, past the middle of the 101.52 um
# edge, and the pins belong at its inner end
set pin_pitch 0.144
