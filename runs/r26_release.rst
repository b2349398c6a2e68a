r26: release 2.0
================

The release run cloned commit 436ce2e into a folder of its own with the
installed tools, built both grades' levels side by side at eight threads
each (10.5 minutes) and started ``make signoff RUN=r26`` at eight threads.
CI on that commit then failed one step, the partition's floorplan check on
the grade, whose chains the new chain ends leave 1230 to 1234 flops long
against a bound of one flop (fixed in c6e8aa3). While ``make signoff`` was
in the 1.0 GHz top's sign-off, the clone was fast-forwarded to 34a1309,
which differs from 436ce2e in that check, its self-test in the Makefile and
documents only: no layout, constraint, configuration or sign-off script
changed, and the layouts already built stayed up to date. Release 2.0 is
commit 34a1309. On it the run then made:

::

  make signoff RUN=r26 THREADS=8             # both grades, four levels, 76 minutes
  make scripts-selftest                      # and with GRADE=sg2
  signoff run signoff/LEVEL.toml --release -j 8 --out build/release_LEVEL   # all four levels
  make handoff RUN=r26; make handoff-view-timing
  make GRADE=sg2 handoff RUN=r26; make GRADE=sg2 handoff-view-timing

and ``.ci/run`` on a fresh clone of 34a1309 passed (34 minutes at six
threads, beside the release run).

.. image:: r23_top_sg2_routed.png
   :width: 320
   :alt: mceq_top_sg2 of release 2.0, routed

The layouts
-----------

Every layout came out as before. The 1.0 GHz grade's DEF, GDS and netlists
of both levels have release 1.2's SHA-1 (run r17), and the grade's DEF have
those of run r23::

  996b87aced200b320b7cd76a6c38d5624fa1bb11  mceq_carrier/final.def
  65c43a52f6db8037ea5de330225ec7946c17a79b  mceq_top/final.def
  d1089da6ce5e9725682ecf2f6d4dad5c56eda8d8  mceq_carrier_sg2/final.def
  9c299dc2b204a1dd9818da93d9beda8b2f7823a0  mceq_top_sg2/final.def

make signoff
------------

::

  PASS  signoff-mceq_carrier
        SIGNOFF PASS mceq_carrier: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  signoff-mceq_top
        SIGNOFF PASS mceq_top: 31 passed; not applicable: frozen, antenna, rebuilt
  FAIL  power_breakdown: exit 1, see build/reports/power_breakdown.log
        FAIL  full-load standard-cell power: 110.250 mW, target 104.4 mW
  signoff: 24 passed, 1 failed

  PASS  signoff-mceq_carrier_sg2
        SIGNOFF PASS mceq_carrier_sg2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  signoff-mceq_top_sg2
        SIGNOFF PASS mceq_top_sg2: 31 passed; not applicable: frozen, antenna, rebuilt
  signoff: 24 passed, 0 failed

The 1.0 GHz grade's verdicts and figures are release 1.2's (run r17), the
power breakdown's miss on 1.2's own target included. The grade's levels
passed every check that applies, ``goals`` (the locked outlines and the
throughput) and ``record`` against run r23's figures among them, and every
one of its own scripts passed, with the figures of run r23:

=========================================  ===============  ========================
figure                                     limit            speed grade 2 (r26)
=========================================  ===============  ========================
flat setup, func, SS                       >= 0             +18.3 ps
flat hold, SS / FF, both modes             >= 0             +10.1 / +6.0 ps
partition level, setup / hold              >= 0             +0.4 / +5.8 ps
top level, setup / hold                    >= 0             +59.8 / +7.5 ps
skew, SS / FF                              <= 100 ps        54.6 / 40.5 ps
insertion, SS                              <= 600 ps        378.4 ps
hold buffers, partition / top              < 8%             1.63 / 2.27%
SLVT, block                                <= 32%           21.1%
idle against full load, TT                 <= 18%           1.4% of 128.7 mW
IR drop, partition / top                   1.0 / 1.5%       0.36 / 0.96%
throughput, latency                        71.1 Gb/s, 17    71.111 Gb/s, 13 cycles
mutants, partition                         85 / 70%         29 of 30, 19 of 20
mutants, top                               85 / 70%         28 of 30, 19 of 20
=========================================  ===============  ========================

The 1.0 GHz grade's flat timing excerpt, insertion table and spare tables
came out as release 1.2's below their header lines (``runs/r17_*``), so
their copies were not committed. The grade's are ``runs/r26_sg2_*``.

The grade's mutant survivors were 12 and 100 in the partition and 7, 31 and
105 at the top. Each of them now has a project test outside the locked
bench that fails on it (*Reference model and bench vectors*).

Release bars
------------

``signoff run --release`` passed at all four levels, each report saying
``release: true`` with nothing open::

  SIGNOFF PASS mceq_carrier: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mceq_top: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS mceq_carrier_sg2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS mceq_top_sg2: 31 passed; not applicable: frozen, antenna, rebuilt

The four release runs took 13, 22, 12 and 22 minutes at eight threads.

Self-tests and hand-off
-----------------------

``make scripts-selftest`` passed for the 1.0 GHz grade. For the grade it
passed every step but the footprint comparison's, which compares with
release 1.1's layout, a comparison that only the 1.0 GHz grade's sign-off
makes: its planted pin moved the grade's wider die's pins anyway, so the
step failed without its expected line. The grade's self-test now leaves
that step out (commit after the release); its other 14 steps failed as they
should on their planted faults.

``make handoff`` and ``make GRADE=sg2 handoff`` each collected 32 files
(``build/handoff/``, ``build/handoff_sg2/``), 20 of them marked as
estimates, built by 34a1309, and every view check and read-back passed, the
read-back within 1 ps of each level's sign-off at every mode, corner and
check::

  PASS handoff readback mceq_top_sg2
  32 files into build/handoff_sg2, built by 34a13092be46, 20 marked as estimates
  PASS handoff collect

View timing of the top's slow Liberty against the flat timing passed at
every port group of the grade (``scan_in`` +0.9 ps in setup and -1.1 ps in
hold). In the 1.0 GHz grade it fails at the chain inputs, as in release
1.2, since that layout is 1.2's and has no pin buffers (run r25)::

  FAIL  scan_in setup slack of the view: 5 of 19 ports off by more than 5.0 ps, the most scan_in[4]: view 137.9 ps, flat 147.2 ps
  FAIL  scan_in hold slack of the view: 6 of 19 ports off by more than 5.0 ps, the most scan_in[4]: view 233.3 ps, flat 225.2 ps

Not run here: the ECO trials, which ``make signoff`` does not rebuild and
which for the grade did not land (see the README's open items).
