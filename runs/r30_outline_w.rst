Run r30: outline W's first full pass
====================================

``make GRADE=w signoff-grade RUN=r30 THREADS=8`` on commit 7020c51 judged
outline W's two levels, built from a clean folder by ``make GRADE=w``: the
sign-off command on ``mceq_carrier_w`` and ``mceq_top_w`` in both modes,
then W's own steps. It was the first whole pass, and it was not clean. The
top's two misses were fixed in 84b7a94 and checked by the sign-off command's
own checks (below); run r32 signs off the fixed top.

First synthesis and floorplan
-----------------------------

The partition's first synthesis has 40,383 cells (the 1.0 GHz grade's
41,820) and the top's 6,985. ``make GRADE=w carrier-equivalence-synth``
proved the partition's synthesis equal to its RTL before any floorplan
work, in 18 s with its own stages as hints (433 of 433 points, budget
600 s). At 54% the partition is 135.648 x 101.520 um (188 row pairs), and
the top's floorplan found 11.880 um for the channel and both bands and
11.988 um for the spine, so the die is 283.284 x 238.680 um
(67,614.2 um2) inside the slot's 320 x 240 um. ``make GRADE=w
top-check-slot`` holds all 268 pins of each copy on the top's M4 tracks,
and its self-test fails on a copy 0.012 um off and on a die 240.048 um
tall.

Placement
---------

Two regions steer the partition's global placement: the 53 exchange port
registers within 6 um of their pins, and the butterfly, canceller and
decision feedback with their fan-in logic east of 38% of the width. Four
settings were placed, two of them taken through routing, before the
flow's value was chosen (pins still at 0.192 um):

==================================  ==========  ===========  ============================
partition regions                   placed      routed (SS)  global route
==================================  ==========  ===========  ============================
none                                +1.7 ps     not routed   not routed
butterfly, canceller east of 45%    -12.8 ps    not routed   decision feedback pushed west
all three east of 45%               +6.3 ps     +6.6 ps      54 overflows left to reroute
all three east of 38% (kept)        +1.5 ps     +14.9 ps     clean
==================================  ==========  ===========  ============================

With pins at the 1.0 GHz grade's 0.192 um pitch the pins reached 53.8 um of
the 101.52 um edge and the floorplan check failed "pins at the inner end".
At 0.144 um they end at 40.3 um, and the partition routed at +12.5 ps.
Placed setup at SS, with scan flops, clock gates, 5% OCV and uncertainty, is
+2.9 ps in the partition and +71.8 ps at the top.

The top's side of the adjacent crossings at placement (``make GRADE=w
top-crossings``), against what the partition's budgets leave it:

==========  ==========  =======
crossing    top's side  allowed
==========  ==========  =======
west in     138.4 ps    165 ps
east in     137.0 ps    165 ps
west out    178.4 ps    195 ps
east out    181.4 ps    195 ps
==========  ==========  =======

The channel's decisions run 153 to 164 um a bit, 63 to 76% of it on M6,
with one or two repeaters a bit (``make GRADE=w top-crossing-routes``).
Every partition chain ends 1.5 to 3.3 um from its scan output, and the
top's within 10.4 um.

Sign-off
--------

::

  SIGNOFF FAIL mceq_carrier_w (not signed off): 28 passed; failed: record
  SIGNOFF FAIL mceq_top_w (not signed off): 27 passed; failed: ir, electrical, levels, record
    fail slew/func/SS: 10 pins over; worst revision_chain_1_23149/A 0.4184 ns (at most 0.32)
    fail drop/VDD: 1.0249 % (at most 1), 7.17 mV at u_carrier3 (171.082, 180.84)
    fail drop/VSS: 1.027 % (at most 1), 7.19 mV at u_carrier0 (111.653, 180.469)
    fail mceq_carrier: build/signoff/mceq_carrier_w/report.json says FAIL
    error run: runs/signoff.csv has no row for mceq_top_w: run once with --record

``record`` fails on both levels because ``runs/signoff.csv`` had no row for
W yet, and the top's ``levels`` fails because the partition's run did. Of
W's own steps 22 of 26 passed: the two level verdicts above, and the two
footprint comparisons, whose references are written at the freeze, after
this run. Latency, scan flush, reset X checks, revision ties (0x0400),
utilization, bands, cell mix, the slot, the final netlist's equivalence and
the bench checks all passed.

================================  ==================  ==================
figure                            outline W (r30)     1.0 GHz, 2.1 (r28)
================================  ==================  ==================
flat setup at SS, func / shift    +12.5 / +226.6      +25.9 / +288.7
flat hold at SS / FF              +21.7 / +6.7        +19.4 / +5.8
partition setup / hold            +16.0 / +6.7        +29.6 / +5.7
top setup / hold                  +95.4 / +8.4        +76.2 / +7.4
skew at SS / FF                   29.6 / 36.0         33.2 / 27.8
insertion at SS / FF              364.6 / 231.0       380.3
hold buffers, block               1.43%               1.55%
SLVT, block                       22.6%               15.3%
partition utilization, routed     57.43%              57.20%
IR drop, partition / top          0.53% / 1.03%       0.41% / 0.91%
full-load standard cells          110.6 mW            110.4 mW
idle against full load            1.5%                1.3%
latency                           13 cycles           13 cycles
mutants, partition and top        29/30, 19/20 each   29/30, 19/20 each
================================  ==================  ==================

The flat worst setup path is the LMS engine's read of the decision memory
(``u_decision_ram`` to ``u_lms/gradient``), in every copy. Flat timing
excerpt, insertion table and spare tables: ``r30_w_*``.

The fixes
---------

The ten slew misses are the revision read nets in the north band, which is
55 um wider than the 1.0 GHz grade's. As speed grade 2 did, W now stops them
every 40 um and fixes the stops. The drop at the north partitions'
datapath, next to the spine, came down with an M7 to M9 grid at 8.64 um
in place of 10.8 um. Two other tries failed first: wider M7 straps (0.816
um) took tracks from the spine, whose global route overflowed where it
meets the channel, and M8 and M9 at the kit's widest, 2.0 um, left VSS at
1.003%. On the fixed top (84b7a94) ``signoff run --only
ir,electrical,grid`` and ``--only drc,lvs,routing`` passed, and the top's
routed setup and hold came to +86.4 and +9.4 ps (flow estimate).

Pictures: ``r30_carrier_w_placed.png`` and ``r30_carrier_w_routed.png``.
The top's picture is run r32's.
