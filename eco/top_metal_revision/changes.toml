# Metal revision 0 to 1: REVISION steps from 0x0200 to 0x0201, and on speed
# grade 2 from 0x0300 to 0x0301.
level = "mceq_top"
reason = "bit 0 of the metal revision: the net that the bit's low tie drives moves to the high tie beside it"

[[change]]
do = "move_tie"
from = "u_top_regs/g_metal_revision[0].u_bit/u_tie_low/L"
to = "u_top_regs/g_metal_revision[0].u_bit/u_tie_high/H"
