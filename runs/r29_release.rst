Run r29: release 2.1 built again on 9a67e00
============================================

A fresh clone of commit 9a67e00, the first commit with release 2.1's final
equivalence settings and the fixed hand-off rule, ran ``make signoff RUN=r29
SIGNOFF_OPTIONS=--release THREADS=8`` from start to finish, then the
hand-off and view timing of each grade. It was meant as release 2.1.1, but
``.ci/run`` on a second fresh clone of the same commit failed, so 9a67e00 is
not a release and 2.1.1 was taken from a later commit (run r31).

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

The project's own steps: 24 of 25 passed on the 1.0 GHz grade, all 24 on
speed grade 2, and ``release-unit-checks`` passed. The one miss is the 1.0
GHz grade's listed power target::

  FAIL  full-load standard-cell power: 110.395 mW, target 104.4 mW

Both final equivalences, undecided in run r28, were decided in this run::

  mceq_carrier      EQUIVALENT, 433 of 433 points, hints: the fixed RTL's stages, 600 s budget, 18 s
  mceq_carrier_sg2  EQUIVALENT, 436 of 436 points, three hints, 1800 s budget, 17 s

Every final DEF, GDS and netlist of release 2.0's levels and of release 2.1's
came out byte for byte as in run r28, and the run's insertion tables, flat
timing excerpts and spare tables equal r28's but for the run's name and
commit, so they are not kept again.

The hand-off of both grades was collected by ``make release-handoff`` with
no step by hand (``PASS views``, ``PASS handoff readback`` of all four
levels, ``PASS handoff collect``). ``make release-view-timing`` passed on
speed grade 2 and fails on the 1.0 GHz grade at the chain inputs, as since
release 1.2 (``scan_in[4]``: view 138.1 ps, flat 147.4 ps of setup slack).

CI
--

``.ci/run`` on 9a67e00 failed ``lock`` in every sign-off step (bench and
early sign-off of both grades)::

  FAIL  lock  2 of 3 items passed
          fail files: 2 of 11 locked files are missing or changed:
          signoff/mceq_carrier_w.limits.toml, signoff/mceq_top_w.limits.toml

The limits of outline W's two levels were locked after that commit, which
therefore lacks them. Every other step that had run passed (bench checks,
flows, linked, unit and bridge tests, speed grade 2's vectors, lockstep and
DFE proof); the rest was stopped.
