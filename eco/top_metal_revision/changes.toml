# Metal revision 0 to 1, so that REVISION reads 0x0101.
level = "mceq_top"
reason = "bit 0 of the metal revision: the net into the bit's drive buffer moves from its low tie to the high tie beside it"

[[change]]
do = "move_tie"
net = "_03262_"
from = "u_top_regs/g_metal_revision[0].u_bit/u_tie_low/L"
to = "u_top_regs/g_metal_revision[0].u_bit/u_tie_high/H"
