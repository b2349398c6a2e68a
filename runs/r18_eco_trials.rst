r18: the two ECO trials on the 1.2 layouts, whole sign-off
===========================================================

Both trials of run r12 were made again on release 1.2's layouts, in the
release run's own clone of b76fbd9 after its hand-off (run r17), with
``make eco-trials ECO_RECORD=1`` at eight threads. They are not released.
The change lists now name only what a new synthesis keeps: registers by
their RTL names, the revision ties, spares and ports (*Metal-only ECOs*).
Each ECO configuration ran whole once, every check and not ``--only``,
with ``--record``, and its figures went into ``runs/signoff.csv``.

The lists resolved on the new netlists without a change. 1.2's synthesis
numbers the nets differently from 1.1's, which the old lists named:

::

  eco_edit: change 1 (move_tie): the net at u_top_regs/g_metal_revision[0].u_bit/u_tie_low/L is _03259_
  eco_edit: change 1 (use_spare): nearest cluster to u_canceller/y_stage6[89]: 05, 9.234 um, next cluster 09 at 17.55 um
  eco_edit: change 3 (move_loads): the net at u_canceller/y_stage6[89]/QN is _03203_; 2 loads to
            eco_y_stage6_89_restored: _50252_/A hold6520/A

In 1.1 the revision bit's net was ``_03262_``. The register of trial (b)
now sits 9.2 um from its nearest cluster (0.7 um in 1.1), so the trial
routes a longer detour. Neither trial moved or added a cell, and the level's
own timing was the same before and after:

=====================================  =============================  =============================
figure                                 (a) top, metal revision 0->1   (b) partition, spare inverters
=====================================  =============================  =============================
nets touched                           2                              4
level, SS setup / SS hold / FF hold    +72.0 / +27.3 / +8.9 ps,       +27.1 / +19.4 / +5.8 ps,
                                       before and after               before and after
flat timing, four runs                 PASS                           PASS (FF hold +5.8 ps)
start layout's slack                   PASS                           PASS
whole sign-off                         FAIL: 29 passed, ``levels``    SIGNOFF PASS: 30 passed
                                       failed
=====================================  =============================  =============================

Trial (a) passed every check that applies but one, ``frozen``, ``equiv``,
``rtl``, ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``drc`` and
``lvs`` among them. It failed ``levels``::

  FAIL  levels       0 of 1 items passed, 0 s
        fail mceq_carrier: .../build/signoff/mceq_carrier/report.json says PASS, but changed since: rtl/mceq_top_regs.sv

The partition's sign-off records the top's RTL, because its bench runs
through the top, and the trial patches that file. Passing it needs a whole
partition run from the patched copy under a configuration of its own, which
was not made. The trial runs from that copy, which has no
``../shared/lock`` beside it, so its ``lock`` check had nothing to compare
(N/A). Its mutant draw, on the patched RTL, left one survivor that release
1.2's draw did not: ``u_cfg_bridge.ring_rst`` stuck at 0 as the condition
that clears ``error_pending_q``. The bench is locked, so that survivor stays
a listed weakness of the bench: no run checks that a ring reset clears a
pending error.

Trial (b) passed its whole sign-off, ``frozen``, ``equiv``, ``rtl`` and
``bench`` included.

What was not run: ``make signoff`` does not rebuild the trials, and the
trials' layouts were not handed off.
