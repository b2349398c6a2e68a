Run r31: release 2.1.1 from a fresh clone
=========================================

A fresh clone of commit 7020c51 ran ``make signoff RUN=r31
SIGNOFF_OPTIONS=--release THREADS=8`` from start to finish on that commit,
then ``make release-handoff`` and ``make release-view-timing`` of each
grade. ``.ci/run`` passed on a second fresh clone of the same commit (39 of
39 steps, 50 minutes at six threads beside the release run). The commit
holds release 2.1's final equivalence settings and fixed hand-off rule, and
outline W's first work, which builds none of the released levels.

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

``lock`` is not applicable in the release's sources, as in run r28, and
``antenna``, ``rebuilt`` and the partitions' ``levels`` as in release 2.0.

Own steps
---------

24 of 25 steps passed on the 1.0 GHz grade and all 24 on speed grade 2, and
``release-unit-checks`` passed (the grade's DFE proof, the LMS lockstep
bench, ``PASS compare_cases`` with 0x0201 and 0x0301). The one miss is the
1.0 GHz grade's listed power target, as in releases 1.2, 2.0 and 2.1::

  FAIL  full-load standard-cell power: 110.395 mW, target 104.4 mW

Both final equivalences were decided in the run::

  mceq_carrier      EQUIVALENT, 433 of 433 points, hints: the fixed RTL's stages, 600 s budget, 16 s
  mceq_carrier_sg2  EQUIVALENT, 436 of 436 points, three hints, 1800 s budget, 16 s

Layouts
-------

Every final DEF, GDS and netlist of release 2.0's four levels and of
release 2.1's four levels came out byte for byte as in run r28 (compared by
SHA-256). The run's insertion tables, flat timing excerpts and spare tables
(``r31_*``) equal r28's but for the run's name and commit, so every figure
of release 2.1 stands for 2.1.1.

Hand-off
--------

``make release-handoff`` collected both grades' sets (32 files each, built
by 7020c51) with no step by hand: ``PASS views`` and ``PASS handoff
readback`` at all four levels and ``PASS handoff collect`` for each grade.
``make release-view-timing`` passed on speed grade 2 and fails on the
1.0 GHz grade at the chain inputs, as it has since release 1.2::

  FAIL  scan_in setup slack of the view: 5 of 19 ports off by more than 5.0 ps,
        the most scan_in[4]: view 138.1 ps, flat 147.4 ps
  FAIL  scan_in hold slack of the view: 6 of 19 ports off by more than 5.0 ps,
        the most scan_in[4]: view 233.5 ps, flat 225.5 ps
