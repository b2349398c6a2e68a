r20: speed grade 2, first full pass
===================================

The grade's RTL (the DFE, the LMS and the register file in ``rtl/sg2/``),
constraints and flow settings were built with ``make GRADE=sg2`` at eight
threads in the working tree from commit 79127e4 on: the partition to GDS and
views in 11 minutes, the top in 2. Each level was then judged by a whole
``signoff run`` and by the project's own scripts on the grade
(``make GRADE=sg2 script-*``). Two faults at the top were fixed and the top
rebuilt (commits b09ecad, 4d0e218, 6d07abe); the partition did not change.
The figures of both grades from a fresh clone are in run r21.

.. image:: r20_top_sg2_routed.png
   :width: 320
   :alt: mceq_top_sg2 routed, four partitions around the spine

.. image:: r20_carrier_sg2_routed.png
   :width: 240
   :alt: mceq_carrier_sg2 routed

Partition
---------

The first synthesis gave 43,736 cells (43,738 with the two SRAMs' wrappers
counted as the synthesis log counts them) against the plan's estimate of
45,000, and 4,931 registers. With 90 ps of setup margin the synthesis
estimate still missed 0.9 ns by 152 ps on a ``dec_data`` port path, but the
stages after it met:

=====================  ===========  ==========  ========  =========
stage                  setup (SS)   hold (SS)   hold (FF) cells
=====================  ===========  ==========  ========  =========
detailed placement     +5.6         -           -         -
clock tree             +2.9         +15.2       +6.1      -
global route           +3.3         +20.7       +5.1      -
routed, final          +11.7        +20.2       +4.2      48,846
=====================  ===========  ==========  ========  =========

At placement the worst endpoints were the DFE loop (+5.6 ps, 477 endpoints
under +60 ps), the canceller (+8.8), the butterfly (+13.2), and the
``dec_*`` and ``scan_out`` ports (+13.3 and +20.0). No LMS endpoint was
under +60 ps. The loop's cells were placed by the timing-driven placer with
no region of their own. The outline from 54% of the placed netlist is
109.512 x 131.220 um (14,370.2 um2, 54.06% on the floorplan, 57.62% routed).

The partition's whole sign-off passed::

  PASS  slack        36 of 36 items passed, 173 s
  PASS  equiv        6 of 6 items passed, 121 s
  PASS  gatesim      22 of 22 items passed, 457 s
  PASS  mutants      2 of 2 items passed, 509 s
  PASS  ir           2 of 2 items passed, 621 s
  SIGNOFF PASS mceq_carrier_sg2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

with setup +15.3 ps and hold +3.9 ps (FF), 0.35% of IR drop against the
grade's 1.0%, 36.9 mW with its SRAMs, 71.111 Gb/s in the workload, mutants
29 of 30 and 18 of 20 (control 90%), and full line and branch coverage.

Top
---

The first top layout (setup +54.4 ps, hold +21.5 and +5.6 ps in the flow)
failed three checks of its sign-off:

* ``electrical``: two revision read nets had 334 and 321 ps of input slew at
  SS against 320 ps. An INVx1 in the north band drove 102 um of wire to the
  first stop of its buffer chain, since the grade's narrower bands (10.260
  um against 11.880) moved the loads. The grade's top now puts a stop every
  40 um (47 buffers on 19 nets), and the check passes.
* ``power`` and ``ir``: the workload runs at 0.9 ns, and the locked bench
  drives ``ring_clk`` at ten core periods, 9 ns, while ``func`` signs the
  ring off at 10 ns, so the sign-off could not take the run's activity. Power
  is now read in a third mode, ``workload``, which is ``func`` with the ring
  at 9 ns and the same port budgets. ``func`` keeps 10 ns. Both checks pass.

The rebuilt top's sign-off, with every check but ``drc`` (left to run r21),
gave setup +40.2 ps, hold +6.6 ps, 0.85% of IR drop against the grade's
1.5%, 153.6 mW for the block with the four partitions' own runs, 38.7 ps of
clock skew over its own registers, and mutants 28 of 30 and 19 of 20. The
die is 231.012 x 294.840 um (68,111.6 um2).

Two of the top's 30 mutants survived. Survivor 7, a ring reset that no longer
clears the bridge's pending error, is the one that release 1.2's ECO trial
met (run r18). Survivor 31 is new: a butterfly tap saturated low to a value
with bit 19 inverted, in the grade's LMS. The same line is in the 1.0 GHz
unit, whose draw did not take it. The locked bench never drives a butterfly
tap to its low bound. The LMS lockstep bench catches it at cycle 92,634, and
its self-test now plants it (``make sg2-lms-lockstep-selftest``). The
sign-off's mutant check does not run that bench, so the survivor stays
counted.

Scan chains end at the flop of their band nearest their ``scan_out`` pin,
which the flow now picks in the grade. Measured on the routed DEFs, from the
last flop's origin to the pin:

=========  ======  ============================================  ========
level      chain   last flop                                     distance
=========  ======  ============================================  ========
partition  0       ``u_butterfly/sums[47]``                      24.4 um
partition  1       ``u_regs/cfg_rdata[30]``                      6.5 um
partition  2       ``u_canceller/side_sums[162]``                20.8 um
partition  3       ``u_dfe/common[2]``                           46.4 um
top        16      ``u_monitor/g_carrier[0].symbol_power_q[2]``  288.4 um
top        17      ``u_cfg_bridge/result_data_q[6]``             12.1 um
top        18      ``u_ring_node/line_data[50]``                 1.8 um
=========  ======  ============================================  ========

A chain takes its flops from one horizontal band of the level, and a band
need not reach the height of its pin, so the review's "beside its scan pins"
(row S5) is met for chains 1, 17 and 18 only. The paths still meet
``func`` timing: the partition's ``scan_out`` ports were at +20.0 ps and
over at placement, and every flat endpoint had +11.7 ps or more. Picking
each chain's last flop from all flops before the bands are cut is the fix,
left for the grade's closure.

Flat and own scripts
--------------------

On the first top layout, flat timing of both levels at 0.9 ns gave setup
+11.7 ps (the DFE loop, ``loop_valid`` to ``loop_decision``) and hold +20.2
ps at SS and +5.1 ps at FF, shift setup +177.9 ps. The clock table gave
31.6 ps of skew and 373.1 ps of insertion at SS (231.4 ps at FF). Every own
script passed on the grade: utilization (54.06%, spine 11.988, channel
11.880, bands 10.260 um), SLVT (22.3% of the partition, 21.9% of the
block), hold buffers (1.65% of the partition, 2.29% of the top), spares,
revision ties (0x0300), scan shift at both levels, reset X checks on RTL
and netlist, latency (13 cycles, every block), bench checks, the routed
partition's equivalence, idle power and the power breakdown.

=========================  ==================  ==================
standard cells, TT         1.2 (r17), 1.0 ns   grade (r20), 0.9 ns
=========================  ==================  ==================
full load                  110.3 mW            127.9 mW
idle                       1.43 mW             1.78 mW (1.4%)
100G mode                  50.6 mW             58.8 mW
=========================  ==================  ==================

Release 1.2 at 0.9 ns would spend about 110.3 / 0.9 = 122.5 mW. By unit,
a partition copy's decision feedback takes 12.25 mW against 1.2's 10.91
scaled to 12.12 (+1%), even with the sign detectors' extra cells (21,103
cells against 19,949), while the butterfly (+6.5%), the canceller (+6.3%)
and the partition's clock tree (+9.5%) take more than their scaled figures,
from larger cells and a larger SLVT share (22.3% against 15.4%). The breakdown has no target for the grade.

Not checked here: the top's DRC (run r21), the hand-off views' timing
against flat, and every figure that rests on the SRAM's typical-only view,
which are estimates.
