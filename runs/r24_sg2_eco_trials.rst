r24: the two ECO trials on speed grade 2, whole sign-off with levels
====================================================================

Both trials of run r18 were made on speed grade 2's routed levels with
``make GRADE=sg2 eco-trials ECO_RECORD=1 SIGNOFF_LOCK=FILE`` at four
threads, in a clone of commit 436ce2e that held this run's ECO changes in
its working tree. The levels were those that ``make signoff`` built from
436ce2e, copied into the run's own build folder. The whole target took 88
minutes and passed every step. The trials are not released.

=========================  =======================================================
layout                     final.def, SHA-256 (first 16 digits)
=========================  =======================================================
``mceq_carrier_sg2``       ``d5970a772bc6f964``
``mceq_top_sg2``           ``945727d13bf4d3bf``
``mceq_carrier``           ``c5904807619f51d8`` (release 1.2, for the levels fix)
``mceq_top``               ``e0abfae3b69f8904`` (release 1.2)
=========================  =======================================================

The grade uses the 1.0 GHz grade's change lists, since its levels keep the
module and instance names. Trial (a) has patches of its own, because the
grade replaces the top's register file: ``rtl_sg2.patch`` steps
``METAL_REVISION`` in ``rtl/sg2/mceq_top_regs.sv`` from 0 to 1, and
``bench_sg2.patch`` steps the model's ``SG2_METAL_REVISION``, so REVISION
reads 0x0301. The patched copy's vectors, made again with ``--grade sg2``,
differ from the grade's own in two REVISION reads of
``ring_burst/ring_out.hex`` and nowhere else.

The top trial's levels check
----------------------------

In r18 the top trial failed ``levels``, because the partition's sign-off
records the top's register file (its bench runs through the top) and the
trial patches that file::

  fail mceq_carrier: .../build/signoff/mceq_carrier/report.json says PASS, but changed since: rtl/mceq_top_regs.sv

``make eco-trials`` now first runs the partition's whole sign-off from the
patched copy (``make eco-signoff-partition-revision``, configuration
``signoff/mceq_carrier_sg2_eco_revision.toml``, or
``mceq_carrier_eco_revision.toml`` at 1.0 GHz), and the top trial reads that
run in ``levels``. The first attempt of this run still failed, with another
message::

  fail mceq_carrier: no run of its own has judged this GDS; see 'signoff help levels'

The sign-off records only files inside the folder that it runs from. The
partition's layout lay in the build folder, outside the patched copy, so
its run recorded no GDS. make now copies the partition's layout and views
into the patched copy's own ``build`` folder, and both runs read them
there. The partition's run keeps the partition's name and never records,
so its ``record`` check compares it with the partition's own rows in
``runs/signoff.csv``.

The same attempt failed the partition's ``faults`` check at
``cfg_ack_reset_high`` with the other fault's message. Each fault runs
``make GRADE=sg2 bench-checks-runs`` in a copy of the project, and that
make took the calling make's command line from ``MAKEFLAGS``, with this
run's absolute ``BUILD``, so both faults wrote their bench runs into one
folder of the real build at once. The ECO's sign-off runs now start
without ``MAKEFLAGS``, and the check then passed 2 of 2.

For the 1.0 GHz grade the partition's run on the patched RTL gave SIGNOFF
PASS (29 passed, ``record`` 22 of 22 against ``mceq_carrier``'s rows), and
the top trial's ``levels`` then passed, in a run with ``--only
levels,frozen,equiv``. The 1.0 GHz top trial's whole run was not repeated.

Results
-------

The change lists resolved on the grade's netlists without a change::

  eco_edit: change 1 (move_tie): the net at u_top_regs/g_metal_revision[0].u_bit/u_tie_low/L is _03287_
  eco_edit: change 1 (use_spare): nearest cluster to u_canceller/y_stage6[89]: 09, 6.642 um, next cluster 05 at 18.252 um
  eco_edit: change 3 (move_loads): the net at u_canceller/y_stage6[89]/QN is _03158_; 2 loads to eco_y_stage6_89_restored: _51769_/A hold22552/A

Neither trial moved, added or resized a cell, and no net that the edits did
not touch was routed again. Slacks are in ps.

=========================================  =============================  =============================
figure                                     (a) top, REVISION 0x0301       (b) partition, spare inverters
=========================================  =============================  =============================
nets touched / rerouted                    2 / 1                          4 / 4
level report, SS setup / SS hold /         +35.2 / +19.7 / +7.5,          +2.6 / +10.1 / +5.2,
FF hold, before and after                  unchanged                      unchanged
the changed net, setup / hold              constant                       +690.5 / +21.0 before,
                                                                          +642.8 / +38.3 after
sign-off slack, setup / hold, start        +59.8 / +7.5                   +0.4 / +5.8
sign-off slack, setup / hold, final        +59.8 / +7.5                   +0.4 / +5.5
flat timing, four runs                     PASS: func SS +18.3 / +10.1,   PASS, the same figures
                                           FF hold +6.0, shift SS +260.6
partition's run on the patched RTL         SIGNOFF PASS, 29 passed        -
whole sign-off                             SIGNOFF PASS, 30 passed        SIGNOFF PASS, 30 passed
=========================================  =============================  =============================

Both whole runs passed ``frozen``, ``equiv``, ``rtl``, ``bench``,
``gatesim``, ``coverage``, ``mutants``, ``drc`` (144 of 720 windows at the
top) and ``lvs``. The top passed ``levels``, with each partition counted at
its run's 37.03 mW, and ``goals`` at 71.111 Gb/s. Its mutant draw left the
survivors of the grade's own top run: 7 (``u_cfg_bridge.ring_rst`` stuck
at 0 as the condition that clears ``error_pending_q``, caught outside the
locked bench by the bridge's ring reset test), 31 and 105. The partition's
runs left 12 and 100, as the partition's own run does. As in r12, the top's
``frozen`` counts the tie-low left open as one removed cell
(``cells_removed=1``), while the DEF comparison finds it placed.

The partition trial's final hold of +5.5 ps is at ``nlo_data[7]``, an input
whose budget counts from the register that the sign-off's SDC procedure finds
nearest the mean clock arrival. The start's worst hold, +5.8 ps from
``u_lms/g_tap[4].g_other.accumulator[34]`` to a scan input, did not move.
The net at ``u_canceller/y_stage6[89]/QN`` feeds a hold buffer on a scan
input in this layout, so the inverter pair now lies on a chain. It keeps
the polarity, and the trial's ``gatesim`` and ``rtl`` passed.

Time each step took, with four threads:

==================================================  =========  ==========
step                                                (a) top    (b) partition
==================================================  =========  ==========
change list check and edits                         1 s        8 s
stage session (edits, route, writes, reports)       4 s        14 s
netlist comparison and figures                      1 s        18 s
GDS                                                 30 s       38 s
copy, patches, vectors and synthesis                12 s       -
views, three corner sessions                        12 s       19 s
partition's whole run on the patched RTL            21 min     -
whole sign-off (drc most of it at the top)          42 min     19 min
start layout's slack                                2 min      4 min
flat timing, four runs with both extractions        40 s       30 s
==================================================  =========  ==========

On r21's levels
---------------

Before the grade's closure the stages and flat timing ran on run r21's
levels (``94e609ef...``, ``ccc0b8cd...``). Flat setup at func SS was
-4.8 ps in trial (a), r21's miss at the top's reset stage, and -6.6 ps in
trial (b). The 1.8 ps was not the inverter pair's: with the changed
partition the budgets' reference was ``u_carrier0/u_lms/kept_row[63]`` (1210.25 ps)
as the adjacent outputs' reference in place of
``u_carrier0/u_butterfly/y[6]`` (1212.03 ps), and both registers' arrivals
were the same in the two designs.

What was not run or is weak
---------------------------

* ``lock`` was not applicable in the two runs from the patched copy, which
  has no copy of the locked limits beside it. The partition trial's run compared
  it and passed.
* ``record`` of both trials only wrote their figures, into the clone and
  into the patched copy, not into the checkout. ``runs/signoff.csv`` has
  no rows yet for ``mceq_top_sg2_eco_revision`` and
  ``mceq_carrier_sg2_eco_inverters``.
* A budget that counts from the mean clock arrival can move by 1 to 2 ps
  when a change elsewhere in the level moves that mean by less, as seen on
  r21's levels. The partition's setup slack of +0.4 ps leaves no room for
  such a move.
* ``make signoff`` does not rebuild the trials, and their layouts were not
  handed off.
