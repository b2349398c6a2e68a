r23: speed grade 2, closure of both levels
==========================================

Run r21 left the grade's flat setup 4.8 ps short at the core reset's
asynchronous stage to ``adje_dec_out_valid`` and ``adjw_dec_out_valid``, and
four of its seven scan chains ending 20 to 288 um from their ``scan_out``
pins. This run rebuilt both grade levels with ``make GRADE=sg2`` at eight
threads (the partition in 5.5 minutes, the top in 1.6), at commit 1614682,
and ran the project's own scripts on them (``make GRADE=sg2 RUN=r23
signoff-scripts``). The RTL did not change, and the 1.0 GHz grade's files
and layouts were not touched. The top was built six times on the same
partition while its tree, pins and revision buffers were fixed (below).

.. image:: r23_top_sg2_routed.png
   :width: 320
   :alt: mceq_top_sg2 routed, four partitions around the spine

.. image:: r23_carrier_sg2_routed.png
   :width: 240
   :alt: mceq_carrier_sg2 routed

The top's tree
--------------

``scripts/clock_branches.tcl`` counts the cells between ``core_clk`` and
each register and reads its late arrival at SS on the flat routed design.
Run r21's top against r20's first top, whose flat setup had passed, shows
what changed. The builder sized the run from the root, beside the
``core_clk`` pin at the north edge, to the die's centre and back out to the
bands for its load: a BUFx4 and a BUFx8 there in r21 where r20's first top
had a BUFx8 and a BUFx10. That run is 107 um long, and it put the top's
registers 36 to 48 ps later, about 30 ps after the partitions' registers.
The reset stage sat on a leaf behind a single-fanout buffer, eight cells
down, at 396.2 ps.

Two steps now follow the tree builder at the top (*Speed grade 2*, Flow, in
the specification). Each buffer below the root takes the clock buffer size
that brings its registers nearest the partitions' register arrival (76
buffers resized). Then the registers that launch to the adjacent outputs
(the reset's asynchronous stage and the link enables) are moved up the
tree until the clock reaches them at least 5 ps before that arrival, a step
back where a move overshoots by more than the register was late and the
register would still be no later than the arrival. The partition got one
such move: its decision loop's valid register, which selects every
candidate and is not on the loop's gated branch, now clocked 10 ps before
the loop's decision registers, one net up.

Late arrival at SS in ps, flat, with depth in cells from the ``core_clk``
port:

=============================  =====  ============  ======================  ======================  ======================
group                          flops  depth         r20, first top          r21                     r23
                                      r21 / r23     min / mean / max        min / mean / max        min / mean / max
=============================  =====  ============  ======================  ======================  ======================
core reset stages              10     8 / 9-10      347.4 / 352.1 / 360.3   396.1 / 406.0 / 411.3   332.8 / 351.4 / 357.6
top's early branch             6      8 / 9-10      -                       396.1 / 403.1 / 410.3   316.1 / 335.4 / 357.6
adjacent output registers      39     6-8 / 6-10    347.6 / 355.3 / 360.8   356.9 / 369.6 / 410.2   316.1 / 358.1 / 368.0
soft output registers          261    8-9 / 9-10    347.2 / 352.1 / 360.4   383.7 / 395.1 / 400.1   332.8 / 358.0 / 365.4
monitor                        543    8-9 / 10-11   346.9 / 355.2 / 365.5   383.5 / 395.8 / 401.0   336.8 / 357.4 / 366.2
other top registers            384    8 / 9-10      340.1 / 349.2 / 373.1   373.1 / 392.9 / 412.0   336.8 / 358.1 / 378.4
partition registers            19844  6-8 / 5-10    346.5 / 355.5 / 365.1   351.9 / 364.5 / 411.7   332.2 / 363.9 / 376.0
partitions' loop valid         4      6 / 5         -                       351.9 / 358.9 / 366.3   332.2 / 337.6 / 341.1
=============================  =====  ============  ======================  ======================  ======================

The adjacent output registers include the partitions' decision registers,
which the top's tree does not reach. The top's early branch holds the
reset's two asynchronous flops at 332.8 ps and the link enables, one of
which overshot to 316.1 ps; the reset's synchronous stage stays on the
tree at 357.6 ps. The reset's asynchronous stage now has 66.8 ps to
``adje_dec_out_valid`` and 58.7 ps to ``adjw_dec_out_valid``, from -4.8 and
-3.6 ps. Its place stayed where the placer put it, beside ``core_rst_n`` on
the north band: the ports that it masks lie on the west and east edges and
in the south band, 115 to 230 um apart, and with the clock fixed its paths
keep 58 ps, so it was not moved.

Skew midway between early and late, as the clock table takes it:

==================================================  =======  =======
skew over the core registers                        SS       FF
==================================================  =======  =======
r20, first top                                      31.6     -
r21                                                 60.0     27.4
r23, all                                            54.6     40.5
r23, without the top's early branch                 42.6     31.1
r23, without both early branches                    37.2     29.7
==================================================  =======  =======

Without the early branches the skew is within 6 ps of r20's. What is left
is the partitions' own spread, 332.2 to 376.0 ps, the same in every copy.
Tree insertion is 378.4 ps at SS (412.0 in r21).

Scan chain ends
---------------

Each chain now ends at the flop nearest its ``scan_out`` pin from any band.
In the partition all four come from one band (the configuration read data
registers beside the pins), at the top from the chains' own bands::

  scan_stitch: chain 0 ends at u_regs/cfg_rdata[14]$_SDFF_PP0_, 6.6 um from scan_out[0], from the band of chain 1
  scan_stitch: chain 1 ends at u_regs/cfg_rdata[30]$_SDFF_PP0_, 6.5 um from scan_out[1], from the band of chain 1
  scan_stitch: chain 2 ends at u_regs/cfg_rdata[31]$_SDFF_PP0_, 6.7 um from scan_out[2], from the band of chain 1
  scan_stitch: chain 3 ends at u_regs/cfg_rdata[16]$_SDFF_PP0_, 7.1 um from scan_out[3], from the band of chain 1
  scan_stitch: chain 16 ends at u_in_station/g_carrier[0].data_q[63]$_DFF_P_, 9.0 um from scan_out[16], from the band of chain 17
  scan_stitch: chain 17 ends at u_in_station/g_carrier[0].data_q[62]$_DFF_P_, 9.5 um from scan_out[17], from the band of chain 17
  scan_stitch: chain 18 ends at u_ring_node/line_data[27]$_DFF_P_, 0.9 um from scan_out[18], from the band of chain 18

Slack at each chain's output at SS, flat (``scripts/scan_out_slack.tcl``),
worst of the four partition copies, in ps:

=====================  ===========  ==========  ===========  ==========
chain                  func setup   func hold   shift setup  shift hold
=====================  ===========  ==========  ===========  ==========
partition 0            92.4         137.7       5642.4       137.7
partition 1            68.0         127.6       5618.0       127.6
partition 2            86.9         156.3       5636.9       156.3
partition 3            37.3         158.1       5587.3       158.1
top 16                 195.5        92.3        5745.5       92.3
top 17                 190.4        101.3       5740.4       101.3
top 18 (ring)          5794.4       117.4       5794.4       117.4
=====================  ===========  ==========  ===========  ==========

Pin buffers at the top
----------------------

The top's slow Liberty read the partitions' chain inputs up to 9.3 ps off
the flat timing in release 1.2 (``make handoff-view-timing``). Those 16
inputs, and 34 more, had no buffer at the pin: global placement had buffered
each net part of the way, and ``buffer_ports`` passes by a port that drives a
buffer. The view holds the bare wire as pin capacitance, which a chip timer
drives more slowly than the wire. The grade's top now puts a BUFx4f at each
of those 50 pins before repair, and its view agrees with the flat timing at
every port group (``scan_in`` +0.9 ps in setup, -1.1 ps in hold).

Results
-------

Partition, by stage (the flow's own reports, ps):

=====================  ===========  ==========  ========  =========
stage                  setup (SS)   hold (SS)   hold (FF) cells
=====================  ===========  ==========  ========  =========
clock tree             -11.5        +13.1       +6.4      -
global route           -9.7         +15.9       +6.5      -
routed, final          +2.6         +10.1       +5.2      49,580
=====================  ===========  ==========  ========  =========

The partition's worst path is a port budget: ``nlo_valid``, given 700 ps
after the mean register clock, to the enable of the canceller's first stage
gate, which is clocked early at the root of its branch. Flat, that path
comes from the neighbour's decision register through the exchange and has
ample slack. The decision loop's paths from its valid register went from
+6.8 ps (same flow without the early branch) to +18.3 ps flat.

The partition's whole sign-off passed, ``--record``, with ``goals`` (the
locked outline of 14,370.2 um2) now among its checks::

  PASS  slack        36 of 36 items passed, 184 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 748 s
  SIGNOFF PASS mceq_carrier_sg2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with setup +0.4 ps and hold +5.8 ps (its own figures), IR drop 0.36%
against 1.0%, 37.0 mW with its SRAMs, mutants 29 of 30 and 18 of 20, and
full line and branch coverage.

The top's whole sign-off ran once on the top before its revision buffers
were fixed and failed only ``electrical``::

  FAIL  electrical   16 of 19 items passed, 120 s
        fail slew/func/SS: 7 pins over; worst revision_chain_1_32959/A 0.4191 ns (at most 0.32), _08787_/Y 0.4027 ns (at most 0.32)
  SIGNOFF FAIL mceq_top_sg2 (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, record

Setup repair after the grade's tree had removed 363 buffers, 49 of them
from the revision read logic's chains, which left runs of 100 um on those
constant nets. The chain buffers are now fixed once placed (121 of them),
and on the rebuilt top ``electrical`` passed. The final top was then judged
with ``--only`` in two parts, the figures renewed with ``--record``::

  PASS  electrical   19 of 19 items passed
  PASS  slack        63 of 63 items passed
  PASS  power        4 of 4 items passed
  SIGNOFF PARTIAL mceq_top_sg2 (not signed off): 10 passed

and in a second part ``lock``, ``placement``, ``structure``, ``grid``,
``equiv``, ``crossings``, ``macros``, ``corners``, ``rtl``, ``clocks``,
``sdc``, ``ir``, ``lvs``, ``drc`` and ``levels`` passed, the IR drop at
0.96% against the top's 1.5%. Its ``goals`` stopped on the throughput goal,
since ``bench`` was in the first part and not in this one; the outline goal
passed. ``drc`` and ``lvs`` ended after the release commit was made.

Its level figures are setup +59.8 ps and hold +7.5 ps. The top's whole
sign-off on these layouts is in the release run (run r26).

The project's scripts passed all 22 steps (``make GRADE=sg2
signoff-scripts``):

=========================================  ==================  ==================
figure                                     r21                 r23
=========================================  ==================  ==================
flat setup, func, SS                       -4.8 ps, missed     +18.3 ps
flat hold, SS / FF                         +11.3 / +5.1 ps     +10.1 / +6.0 ps
shift setup, SS                            +272.7 ps           +260.6 ps
skew, SS / FF                              60.0 / 27.4 ps      54.6 / 40.5 ps
insertion, SS                              412.0 ps            378.4 ps
SLVT, block / partition / top              21.7 / 22.3 /       21.1 / 21.7 /
                                           10.2%               9.9%
hold buffers, partition / top              1.65 / 2.39%        1.63 / 2.27%
full load / idle / 100G, TT                127.7 / 1.75 /      128.7 / 1.85 /
                                           58.7 mW             59.2 mW
latency, throughput                        13, 71.111 Gb/s     13, 71.111 Gb/s
partition utilization, floorplan / routed  54.06 / 57.62%      54.06 / 57.81%
=========================================  ==================  ==================

Power
-----

The grade draws 128.7 mW at full load, 6.3 mW above release 1.2 scaled to
0.9 ns (122.5 mW), and idles at 1.4% of it. The comparison that run r22 made
on r21's levels, now a step of the grade's scripts, splits it so (mW):

=============================  =======  =======  ==========  ============  ======
item                            1.2      grade   difference  SLVT premium  rest
                                scaled
=============================  =======  =======  ==========  ============  ======
LMS read-ahead register          0.000    0.301      +0.301        +0.001  +0.300
clock buffers and gates         11.592   13.167      +1.575        +0.315  +1.260
repair, hold and port buffers   15.389   18.144      +2.755        -0.035  +2.791
decision feedback               42.726   42.879      +0.154        +0.832  -0.679
LMS engine                       5.930    5.665      -0.265        +0.006  -0.271
butterfly                       18.182   19.088      +0.906        +0.050  +0.857
canceller                       23.580   24.363      +0.783        +0.239  +0.544
rest of the partition            1.561    1.682      +0.121        +0.038  +0.083
top                              3.496    3.449      -0.048        -0.010  -0.038
standard cells                 122.456  128.738      +6.282        +1.436  +4.847
=============================  =======  =======  ==========  ============  ======

Against r21's levels the rebuilt partition carries about 1,500 more repair
buffers a copy (23,114 in all four against 16,690), from setup repair that
had more to do after the tree: repair, hold and port buffers went from
+1.0 to +2.8 mW. The clock buffers, the SLVT premium and the read-ahead
register stand as in run r22.

Not run here
------------

The scripts' self-tests on the grade (they were seen to fail on the 1.0 GHz
grade's inputs, and the power comparison's self-test was run in run r22),
the grade's hand-off and ``signoff run --release``, which the release run
makes. The tables ``runs/r23_sg2_*`` were written by the scripts on the
final layouts, at commit 1614682 with only documents uncommitted.
