Run r28: release 2.1 from a fresh clone
=======================================

A fresh clone of commit 0368ae5 ran ``make signoff RUN=r28
SIGNOFF_OPTIONS=--release THREADS=8`` from start to finish on that commit,
then the hand-off and view timing of each grade (below), and ``.ci/run`` passed on a second fresh clone of the same commit (24 of 24
steps, 34 minutes at six threads beside the release run).

What the run did
----------------

For each grade, make built release 2.0's levels from the clean checkout, and
they came out byte for byte as released (the 1.0 GHz grade's final DEF, GDS
and netlists those of run r17, the grade's those of run r23). It then made
the release's sources (the checkout with the ECOs' patches, vectors
generated again), the fixed RTL's synthesis, the unit's synthesis and the
partition's ECO on its released database, the GDS and views, the top with
its metal revision, the ECO script's self-test, and ran the sign-off of both
levels against the release bars and the project's scripts in the release's
sources. The ECO'd layouts are byte for byte those of run r27's last build.

Verdicts
--------

===========================  =========================================
level                        verdict (``signoff run --release``)
===========================  =========================================
``mceq_carrier``             SIGNOFF PASS, 30 passed
``mceq_top``                 SIGNOFF PASS, 31 passed
``mceq_carrier_sg2``         SIGNOFF PASS, 30 passed
``mceq_top_sg2``             SIGNOFF PASS, 31 passed
===========================  =========================================

``lock`` was not applicable in the release's sources, which have no lock
beside them: their limits files, bench and locked test are the checkout's,
unchanged by the patches. ``antenna`` (no rules in the kit), ``rebuilt`` and
the partitions' ``levels`` are not applicable, as in release 2.0.

Own scripts
-----------

Of the 25 steps of the 1.0 GHz grade and the 24 of the grade, all passed
but these:

=======================  ===============  ==============================================
step                     grade            result
=======================  ===============  ==============================================
``power_breakdown``      1.0 GHz          110.4 mW against release 1.2's target of
                                          104.4 mW, as in 2.0
``equivalence_final``    1.0 GHz          undecided: 437 points, with release 2.0's
                                          stages and the merged synthesis as hints
                                          beside the fixed RTL's
``equivalence_final``    speed grade 2    undecided at its 600 s budget
=======================  ===============  ==============================================

Both final equivalences were run again after the release run on the run's
own inputs, from the folders it left::

  1.0 GHz, hints: the fixed RTL's stages         EQUIVALENT (exit 0), 19 s
  speed grade 2, all three hints, 1800 s budget  EQUIVALENT (exit 0)

The build after the release commit gives each grade those settings
(57e8fd9). ``release-unit-checks`` passed on the release's sources: the
grade's DFE proved equal to the 1.0 GHz unit, the LMS lockstep bench at four
seeds of 500,000 cycles, and the grade's vectors against the 1.0 GHz
grade's (``PASS compare_cases``, with 0x0201 and 0x0301).

Figures
-------

Flat timing over both levels, both modes (own scripts), the levels' own
slack and the rest (sign-off), ps unless given:

======================================  ===================  ===================
figure                                  1.0 GHz grade        speed grade 2
======================================  ===================  ===================
flat setup at SS, func                  +25.9 (2.0: +27.1)   +5.7 (2.0: +18.3)
flat hold at SS / FF, both modes        +19.4 / +5.8         +10.1 / +6.0
flat setup at SS, shift                 +288.7               +260.6
partition setup / hold                  +29.6 / +5.7         +4.3 / +5.5
top setup / hold                        +76.2 / +7.4         +59.6 / +7.5
skew at SS / FF                         33.2 / 27.8          54.6 / 40.6
insertion at SS                         380.3                378.4
hold buffers, block                     1.55%                1.65%
SLVT, block                             15.3%                21.1%
partition utilization, routed           57.20%               57.89%
IR drop, partition / top                0.41% / 0.91%        0.36% / 0.96%
idle against full load                  1.3% of 110.4 mW     1.4% of 128.9 mW
mutants, partition and top              29/30, 19/20 each    29/30, 19/20 each
======================================  ===================  ===================

The grade's flat worst path is the ECO's new one, from a product register
through the 2.0 adder's sign into bit 13 of an imaginary sum, in every
partition copy. The 1.0 GHz top's own setup moved from +98.8 ps because
``REVISION`` bit 0, now tied high, opens the bridge's read path through it
(run r27).

Mutants on the fixed RTL
------------------------

Each level's draw kept its bars, 29 of 30 and 19 of 20 at all four levels.
The survivors are the faults that earlier draws left, under new numbers:
``cfg_rdata`` outside a read (partition 12 on the 1.0 GHz grade, 13 on the
grade) and ``cfg_ack`` after reset (99 and 100), which ``make unit-tests``
catches; the bridge's pending error after a ring reset (top 7 on both),
which ``make bridge-ring-reset-test`` catches; and carrier 3's clock enable
through a core reset (top 106 and 105), which ``make unit-tests`` catches.
The draws put two mutants into the new unit at each grade (partition mutant 5, a count bit stuck in the correction, and top mutant 14, a flag stuck at 1), and every one was caught. The sign-off's mutant
check runs only the locked bench, so these stay listed as survivors.

Hand-off and view timing
------------------------

``make release-handoff`` at 0368ae5 stopped at the collection in both
grades: the hand-off looks for the run's insertion table and flat timing
excerpt under the copy's reports, and the run had written them into the
checkout's ``runs/``. The rule was fixed after the release run (68486ce), and
the copy's own ``make handoff`` then ran in the release clone with the run's
records, as the fixed rule passes them. Both grades' sets were collected,
and every view and read-back passed (``PASS views``, ``PASS handoff
readback`` of both levels, ``PASS handoff collect``).

``make handoff-view-timing`` passed on the grade. On the 1.0 GHz grade it
fails at the chain inputs, as it has since release 1.2, whose top layout 2.1
keeps (5 of 19 ``scan_in`` ports off by more than 5 ps, the most at
``scan_in[4]``: view 138.1 ps, flat 147.4 ps of setup slack).

Pictures: ``r28_carrier_routed.png`` and ``r28_carrier_sg2_routed.png``, the
partitions after the ECO.
