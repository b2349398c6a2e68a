r01: first synthesis of the partition for each CANCEL_TAPS
==========================================================

The partition's size parameter ``CANCEL_TAPS`` was set from its first
synthesis, as the specification asks. Each value from 2 to 5 was synthesized
at the SS corner with LVT and RVT cells, the partition's func constraints and
the registers kept, from the partition RTL as it stood just before its first
commit (b3d987e), with K set by parameter.

===  ======  =========  ========================  ===========================
K    cells   registers  area um2 (with 2 SRAMs)   synthesis timing estimate
===  ======  =========  ========================  ===========================
2    44,673  4,930      7,440                     misses 1.0 ns by 46 ps
3    49,304  5,306      8,054                     misses 1.0 ns by 46 ps
4    56,048  5,746      8,918                     misses 1.0 ns by 72 ps
5    63,498  6,106      9,783                     misses 1.0 ns by 51 ps
===  ======  =========  ========================  ===========================

No value comes near the planned 30,000 cells. K = 2 comes nearest and is the
partition's default. The split at K = 3 was about 19,000 cells in the decision
feedback (the 16 candidate sums and slicers of symbol 1 per polarization),
14,300 in the canceller, 7,500 in the LMS engine and 7,100 in the butterfly.
The feedback loop is the function's own cost, since the one-cycle loop across
both symbols needs every candidate in parallel. The cell area is above the
plan's 6,500 um2, so the partition outline at 54% utilization is larger than
100 x 120 um and is derived from the placed netlist instead.

Nothing was padded or cut. The counts move by about 10% between runs, because
synthesis stops pressing a clock that it misses and the other paths grow.

What went unchecked: these runs used a synthesis script written for the trial,
not the flow's; the flow's own count at K = 2 is in r02.
