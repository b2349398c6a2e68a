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

# placement: a stop every 40 um on the revision read logic's long nets, fixed
# once placed. At the 1.0 GHz grade's 60 um, W's 283 um wide north band left
# ten read pins at up to 418 ps of slew at SS, against the kit's 320 (run
# r30), as speed grade 2's narrower bands did.
set revision_buffer_step 40.0
set revision_buffer_fixed 1

# power grid: M7 to M9 straps at 8.64 um, in place of the 1.0 GHz grade's
# 10.8 um. With that grid the top's static drop was 1.025% on VDD and 1.027%
# on VSS (run r30), over its 1.0% share, at the north partitions' datapath
# next to the spine, and M8 and M9 at the kit's widest (2.0 um) still left
# VSS at 1.003%. Wider M7 straps took tracks from the spine, whose global
# route then overflowed where it meets the channel; at this pitch the spine
# still holds exactly one strap pair.
set strap_pitch_m7 8.64
set strap_pitch_m8 8.64
set strap_offset_m8 4.32
set strap_pitch_m9 8.64
set strap_offset_m9 4.32
