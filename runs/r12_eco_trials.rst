r12: two trials of the metal-only ECO stage
===========================================

Release 1.1 makes the block ready for metal-only fixes: each level carries
spare-cell clusters, and the top carries the REVISION register, whose bits
are tie pairs. The ECO stage (``flow/eco.mk``, ``scripts/eco_edit.py``,
``flow/common/eco_route.tcl``) replays a change list on a level's routed
database, routes the touched nets again and writes the level's final
database, GDS and views under ``$(BUILD)/eco/NAME``. We tried it twice on
the 1.1 layouts, and released neither result:

* (a) ``top_metal_revision``: bit 0 of the metal revision flipped at the top,
  against the RTL with ``METAL_REVISION`` at 1 and the bench expecting
  REVISION = 0x0101;
* (b) ``carrier_inverters``: one partition net run through the two spare
  inverters of its nearest cluster, with the RTL unchanged.

Each trial ran ``make eco-trials``: the stage, GDS and views, then one
sign-off run with ``--only frozen,equiv,rtl,bench,placement,macros,grid,routing,antenna,drc,lvs,parasitics,slack,clocks,electrical,sdc,constrained,goals``
(every check of the changed level that a metal change can move, and the
goals of its locked limits), the sign-off's ``slack`` on the start layout,
and the flat timing of both levels (``scripts/flat_timing.tcl``, four runs).
The levels' routed folders were copies in a build folder of our own, and
make got ``-o`` for each copied file, since the checkout's sources are newer
than the copies and make would otherwise have rebuilt the levels.

========================  =======================================================
layout                    final.def, SHA-256 (first 16 digits)
========================  =======================================================
partition                 ``76acddb4bb67e1dd``, built before commit 6e49574
top, attempt 1            ``61730df9eccada5a``, before commit cfb3df2
top, attempt 2            ``1f9ef3455670502d``, flow of cfb3df2
top, attempt 3 (kept)     ``0666882e94200c37``, flow of 6e49574
========================  =======================================================

Change lists
------------

Trial (a), ``eco/top_metal_revision/changes.toml``, with ``rtl.patch``
(``METAL_REVISION`` 8'd0 to 8'd1) and ``bench.patch`` (the model's
``METAL_REVISION`` 0 to 1), which make applies to a copy of the sources
before it generates the vectors and synthesizes the copy::

  [[change]]
  do = "move_tie"
  net = "_03262_"
  from = "u_top_regs/g_metal_revision[0].u_bit/u_tie_low/L"
  to = "u_top_regs/g_metal_revision[0].u_bit/u_tie_high/H"

Trial (b), ``eco/carrier_inverters/changes.toml``: ``use_spare``
``spare_01_inv_0`` (A on ``_14333_``, Y on the new ``eco_14333_inverted``),
``use_spare`` ``spare_01_inv_1`` (A on ``eco_14333_inverted``, Y on the new
``eco_14333_restored``), then ``disconnect`` and ``connect`` of each load,
``_61393_/A`` and ``_61395_/A``, from ``_14333_`` to ``eco_14333_restored``.
The net came from ``make eco-candidates``: its driver ``_56084_/Y`` lies
0.5 um from cluster 01, its nearest, with 182 ps of setup and 120 ps of hold
slack at worst over both corners. Of that cluster's candidates we took the
one with two loads, so that the change moves more than one pin.

Results
-------

Both trials passed every check that ran, on the kept layouts. The level's
own worst slack did not move, since neither change lies on a worst path.

=========================================  ====================  ====================
figure                                     (a) top, attempt 3    (b) partition
=========================================  ====================  ====================
cells moved / added / resized              0 / 0 / 0             0 / 0 / 0
nets touched by the edits                  2                     4
nets rerouted (start against final DEF)    1                     4
nets rerouted that no edit touched         0                     0
level report, SS setup before / after      +58.8 / +58.8         +25.1 / +25.1
level report, SS hold before / after       +27.8 / +27.8         +22.7 / +22.7
level report, FF hold before / after       +7.4 / +7.4           +6.3 / +6.3
sign-off slack, setup before / after       +64.1 / +64.1         +28.1 / +28.1
sign-off slack, hold before / after        +7.4 / +7.4           +6.1 / +6.1
the changed net, setup before / after      constant              +182.5 / +158.2
the changed net, hold before / after       constant              +119.6 / +128.6
flat, func SS setup / hold                 +25.1 / +22.7         +25.1 / +22.7
flat, func FF hold                         +6.3                  +6.3
flat, shift SS setup / hold                +289.1 / +22.7        +289.1 / +22.7
flat, shift FF hold                        +6.3                  +6.3
=========================================  ====================  ====================

Slacks are in ps. The level reports are those of each level's last routing
step, on the layout tool's extraction. The flat figures of both unchanged
levels together are the same in every row. In (a) the revision net is a
constant, so no path runs through it, and the tie-low left behind keeps its
place with its output open. The sign-off's ``frozen`` check counts that
cell as removed (``cells_removed=1``, ``nets_rerouted=1``), while the DEF
comparison still finds it placed. In (b) the inverter pair cost 24.3 ps of
setup on the changed net at SS and added 9 ps of hold.

======================  ======================================================  =====================================================
check                   (a) top, attempt 3                                      (b) partition
======================  ======================================================  =====================================================
frozen                  PASS, base_layers, pins, outline, placement: 0 changes  PASS, the same and logic: 0 changes
equiv                   PASS, 1707 of 1707 registers' next states proved         PASS, 4930 of 4930 proved
                        equal to the synthesised netlist
rtl                     PASS, 1707 of 1707 proved                               PASS, 3518 of 4930 proved, the rest on
                                                                                random cycles, which passed
bench                   PASS, 15 of 15, on the patched copy                     PASS, 14 of 14
placement, macros,      PASS                                                    PASS
grid, routing,
parasitics, clocks,
sdc, constrained, lvs
electrical              PASS, 13 of 13                                          PASS, 13 of 13
slack                   PASS, 42 of 42, setup 0.064063 ns, hold 0.007418 ns     PASS, 36 of 36, setup 0.028063 ns, hold 0.006136 ns
drc                     PASS, 138 of 690 windows                                PASS
antenna                 N/A, the kit has no antenna rules                       N/A
goals                   PASS, 2 of 2 (throughput 64, die area)                  PASS, 1 of 1 (die area)
======================  ======================================================  =====================================================

The proofs show the change itself. The same final top netlist against the
unchanged RTL fails ``rtl`` at the one register that takes REVISION's bit 0::

  FAIL  rtl          5 of 6 items passed, 36 s
          fail registers: 1 of 1707 registers' next states differ from the RTL: u_cfg_bridge.result_data_q[0]

Time each step took, with four threads:

==================================================  =========  ==========
step                                                (a) top    (b) partition
==================================================  =========  ==========
change list check and edits                         1 s        4 s
stage session (edits, route, writes, reports)       5 s        11 s
netlist comparison and figures                      5 s        15 s
GDS                                                 25 s       37 s
views, three corner sessions                        7 s        13 s
copy, patches, vectors and synthesis                10 s       -
sign-off run (drc most of it)                       35 min     12 min
start layout's slack                                1 min      3 min
flat timing, four runs with both extractions        30 s       30 s
==================================================  =========  ==========

The stage gave the same final DEF when run again on the same start.

Checks of the stage's own scripts
---------------------------------

``make eco-selftest`` runs ``eco_edit.py`` on two bad change lists made from
the trials' own, and the netlist comparison on the unedited netlist. Each
failed as it should::

  eco_edit: change 2 (use_spare): use_spare: spare_01_inv_0 is in use, its input A is on _14333_, not on spare_01_tie_lo
  eco_edit: change 1 (move_tie): u_top_regs/g_metal_revision[0].u_bit/u_tie_low (TIELOx1_ASAP7_75t_R) has no pin Lx
  FAIL  eco netlist: 6 differences between .../carrier_inverters/edited.v and .../carrier_inverters/start.v

Misses of the stage
-------------------

* Trial (a), attempt 1: the planned change list was refused, because the
  top's placement repair had moved the read logic off the revision ties.
  Repair gives each far load of a tie a tie cell of its own, so bit 0's read
  gate ``_08700_`` (A2, A3) sat on two new tie-low cells beside it, 275 um
  from the fixed pair, and the pair's outputs drove nothing::

    eco_edit: change 1 (move_tie): u_top_regs/g_metal_revision[0].u_bit/u_tie_low/L is open, so it cannot leave _03262_

  A second change list that moved both pins to the spare inverter
  ``spare_08_inv_0`` (input tied low, 8 um away) passed all 17 checks and the
  flat timing, but it changed a bit that no tie pair held any more. The flow
  now keeps each pair on its read logic (commit cfb3df2).
* Trial (a), attempt 2: the planned change list applied and routed, and
  every check passed but ``electrical``. The start layout failed it the
  same way, so the change was not the cause::

    FAIL  electrical   7 of 13 items passed, 57 s
            fail slew/func/SS: 33 pins over; worst _08787_/A2 1.35 ns (at most 0.32), _08787_/A3 1.35 ns (at most 0.32)

  Every pin over the limit lay on a revision read net, and these ran about
  270 um from the pairs at the north band to the read logic at the south.
  Repair leaves constant nets alone. The flow now places each pair beside
  its read logic and buffers the longer constant nets (commit 6e49574), and
  attempt 3 passed on that layout.

What was not run or is weak
---------------------------

* Not run: ``structure``, ``crossings``, ``gatesim``, ``power``, ``ir``,
  ``coverage`` and ``mutants`` of the ECO configurations, and ``levels``,
  so neither final netlist was simulated. The bench ran on the RTL.
* ``make signoff`` does not rebuild the ECOs yet. The change lists name
  nets and cells that synthesis numbers (``_03262_``, ``_14333_``,
  ``_61393_``), so a new synthesis can rename them. ``eco_edit.py`` then
  refuses the list where a pin is not on the named net, but a list should be
  read again after every rebuild.
* The partition layout predates commit 6e49574, which changes how spare
  clusters find free rows. A partition rebuilt with it may put cluster 01
  elsewhere, and trial (b)'s list would then need another check.
* The stage ends with the router's marker cure at both levels, which the
  partition's own routing step does not call. No marker was left in either
  trial before it ran.
* The sign-off's ``frozen`` figures and the DEF comparison disagree on the
  revision tie that is left open in (a): 1 cell removed against 0.
