# mceq_top_w: what outline W changes in the top's settings

set level_sdc constraints/mceq_top_w_func.sdc
set level_shift_sdc constraints/mceq_top_w_shift.sdc

# scan: each chain ends at the flop nearest its scan output pin, from any
# band, since the path from the last flop to the port is timed in func
set scan_end_at_pin 1

# the slot that the second chip's floorplan leaves for the block (um)
set slot_height_max 240.0
set slot_width_max 320.0

# clock tree: the carrier gates stay at the north end of the spine, within
# 25 um of the core_clk port. Global placement spreads the north band's
# cells over a die 55 um wider than the 1.0 GHz grade's, and put one gate
# 21.0 um from the port.
set carrier_gate_reach 25.0
