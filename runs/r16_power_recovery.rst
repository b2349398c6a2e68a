r16: power recovery on the partition, four attempts
===================================================

Run r15 put 94% of the full-load power (116.0 mW) in the four partitions,
and in each partition 38% in the decision feedback, 22% in the canceller
and 15% in the butterfly. Three groups lead: combinational logic (67.0 mW,
of which 11.9 mW are repair buffers), the registers' data (18.6 mW) and
their clock pins (15.3 mW). The clock tree took 12.5 mW, about 10.6% of
each partition, and hold buffers only 1.4 mW. Nearly every register loads
in every cycle of the full-load window (the partition's pipelines are
already gated by their valids), so gating registers that load rarely can
win at most 0.69 mW of clock-pin power: the offset taps, the register
block's read data, the LMS pass count and a few valids. That was left for
the RTL's next revision. We went after the tree and the repair cells, which
the flow can change without touching function, synthesis or the outline.

Every variant below is a partition layout from the 1.1 netlist (or, in
attempt 3, a new synthesis of the same RTL), linked flat with one fixed top
layout and measured by the sign-off's idle-power script: gate-level
simulation of the workload on the routed netlists, power at TT with the
extracted parasitics. On that top the 1.1 partition gives 116.9 mW at full
load, 1.67 mW idle and 53.9 mW in the 100G mode, so the differences come
from the partition alone. Timing is the partition level's own report
(SS setup, FF hold).

Attempt 1: the tree to the skew target
--------------------------------------

The partition's tree was built to a skew bound of 15 ps, which took 456
SLVT buffers, many of them BUFx12f and BUFx16f that balance the gated
branches. The block's limit is 100 ps over both levels, and r13 measured
33.6 ps. At the clock-tree stage, with the 1.1 activity, the tree's own
power per partition was:

============================================  =============  =================
tree variant                                  clock network  hold buffers
============================================  =============  =================
skew 15 ps, SLVT buffers (1.1)                3.16 mW        -
skew 40 ps                                    2.67 mW        688
skew 40 ps, LVT buffers                       2.67 mW        854
skew 60 ps                                    3.01 mW        784
skew 40 ps, sink clusters of 40 within 60 um  2.65 mW        755
============================================  =============  =================

A bound of 40 ps keeps most of the gain with the fewest hold buffers. LVT
buffers save no power here, because the tree needs more of them. The
routed tree spreads 19.3 ps at SS (13.6 in 1.1) with 174 ps of mean
insertion (185).

At the top, r13 traced the 472 hold buffers to hold repair padding sample
inputs that already met their 5 ps margin. The repair does so by design: it
pads ends that meet the margin narrowly, for coupling and variation, unless
it is told to repair only the ends that miss. With the new partition views
we tried that at global route:

=====================================  ============  ========================
top hold repair at global route        hold buffers  top sign-off, FF hold
=====================================  ============  ========================
missed ends only, 5 ps margin          281           -1.1 ps at smp_valid[2]
missed ends only, 12 ps margin         345           -1.1 ps at smp_valid[2]
missed ends only, 15 ps margin         440           +3.7 ps
missed ends only, 20 ps margin         713           passes (figure not kept)
default, 5 ps margin (1.1's)           340           +7.4 ps
=====================================  ============  ========================

The step's estimate reads the sample inputs about 10 ps better than the
sign-off's extracted timing, whose launch reference is a monitor register
in the south band. The padding covers that gap, so the default repair
stays. On the new views it takes 340 buffers, which cost 0.1 mW at most.

Attempt 2: placement and repair priced by the workload
------------------------------------------------------

The layout tool can price power in placement and repair by a test of the
ports. The partition's ports are dumped from an RTL run of the workload,
from reset to the end of the full-load window, and each placement and
repair step sets that test, 1% of power as worth 1% of area, and lets
setup repair spend slack beyond its margin on power.

=======================================  ======  =====  =====  ========  =======  ======  =======  =======
partition variant (tree 40 ps)           full    idle   100G   SS setup  FF hold  SLVT    hold     clock
                                         mW      mW     mW     ps        ps               buffers  buffers
=======================================  ======  =====  =====  ========  =======  ======  =======  =======
1.1 partition                            116.9   1.67   53.9   +25.1     +6.3     20.8%   1,314    456
priced, 1% area per 1% power             111.1   1.45   51.1   +28.3     +6.4     15.2%   1,174    302
priced, and slack spent on power         110.3   1.45   50.7   +27.1     +5.8     15.7%   1,233    269
priced at 3% area per 1% power           110.4   1.38   50.7   -19.4     +4.9     11.4%   1,236    270
=======================================  ======  =====  =====  ========  =======  ======  =======  =======

The third row of attempt 2 went into the flow: 6.6 mW less at full load,
5.6%, with SLVT down from 20.8% to 15.7% of the partition's cells, 603 more
cells than 1.1's (46,785 against 46,182 routed, hold buffers included) and
the same outline. The steeper price missed setup by 19.4 ps and was
dropped.

Attempt 3: synthesis priced by the workload
-------------------------------------------

Synthesis can read the same port dump and price switching (``-power``).
Its own estimates, without a clock tree, were:

======================  ==========  ===========  =============
power weight            estimate    cell area    worst slack
======================  ==========  ===========  =============
none (1.1)              25.15 mW    7,120.1 um2  -238 ps
0.25                    23.73 mW    7,262.2 um2  -300 ps
0.5                     22.96 mW    7,165.4 um2  -261 ps
1                       22.80 mW    7,170.7 um2  -194 ps
3                       21.93 mW    7,223.0 um2  -464 ps
10                      21.21 mW    7,090.5 um2  -745 ps
======================  ==========  ===========  =============

A weight of 1, with clock gating left off and the tree at 40 ps, routed at
+31.0 ps SS setup and +6.7 ps FF hold and gave 110.5 mW at full load. It
was not taken, because its 0.7% more cell area moves the partition off its
outline: at the specification's 54% the floorplan came out 108.486 x
130.140 um (14,118.4 um2), over the locked goal of 14,090.3 um2, and on
1.1's outline the utilization would be 54.4%, outside the 54% that the
outline was frozen at. Only the heaviest weight saves area, and it misses
the clock by far before layout.

Attempt 4: sizes and thresholds on the routed design
----------------------------------------------------

``repair_timing -recover_power`` is the tool's recovery of power on paths
with slack. On the partition's tree and global-route stages, at SS with
both corners or SS alone, it changed no cell: the 17 to 27 ps of setup
slack were inside the margin it keeps for the wires to come. At TT it
resized 31,573 cells (27,391 threshold swaps) and removed 703 buffers,
but with a TT margin of 140 ps the partition then missed SS setup by
87.7 ps after the tree and still by 18.1 ps after setup repair at global
route, so that was dropped too.

Where this leaves release 1.2
-----------------------------

The best of the four is attempt 2 with attempt 1's tree, and it recovers
about 6.6 mW of the 11.6 mW asked for. The rest of the power is the
function itself: the decision feedback forms all 16 candidates of its
second symbol in every cycle so that its loop closes in one cycle, and its
1,088 candidate registers and their adders are 28% of the partition's
register power and most of its combinational power; every register of the
pipelines loads in every cycle at full load. Both are set by the
architecture and the RTL, which this release keeps. The release's own
figure is measured in its sign-off run.

What was not run: the variants were measured with one top layout, not the
release's; attempt 3 was not signed off; glitch power is not counted,
because the activity is zero-delay.
