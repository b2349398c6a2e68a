Corvina-MCEQ releases
=====================

Corvina-MCEQ is handed to chip integration as one hard macro, ``mceq_top``,
with four mirrored copies of the hardened partition ``mceq_carrier`` (two
``fakeram_256x64`` each), in ASAP7 at 1.0 GHz. A release is a commit on
which ``make signoff`` on a fresh clone gave SIGNOFF PASS at both levels
with every one of the project's own sign-off scripts passing, and on which
``signoff run --release`` passed at both levels with nothing open. Release
1.2 is the exception that its notes state: one own step, the power
breakdown, fails on the release's own power target, which it misses, and
the releases since keep that miss, so the 1.0 GHz grade is not signed off.
The miss stands in ``signoff/pending`` with its figure; ``make signoff``
counts it as a listed miss (*Sign-off scripts*, Running) and passes with
it, and any other failure of the step, or a figure above 110.4 mW, fails
it.

=======  ========  ===  ===================================================
release  commit    run  what it adds
=======  ========  ===  ===================================================
2.1.1    7020c51   r31  release 2.1's layouts from one commit with the
                        final equivalence settings and hand-off rule
2.1      0368ae5   r28  exact butterfly products in both grades, a
                        functional ECO on 2.0's partitions, REVISION
                        0x0201 and 0x0301
2.0      34a1309   r26  speed grade 2 at 0.9 ns beside the 1.0 GHz grade,
                        REVISION 0x0300
1.2      b76fbd9   r17  power recovery on 1.1's footprint, REVISION 0x0200
1.1      b79c66c   r13  REVISION register, spare-cell clusters, metal-only
                        ECO stage
1.0      ebef1b4   r10  first hand-off
=======  ========  ===  ===================================================

Release 2.1.1
-------------

Release 2.1.1 holds release 2.1's layouts byte for byte, built again from
one commit that carries the settings and the rule that release 2.1 took
after its own commit: the final equivalence of each partition with its own
hints and time, and the hand-off rule that finds the run's records. On a
fresh clone of 7020c51, ``make signoff RUN=r31 SIGNOFF_OPTIONS=--release``
ran from start to finish: SIGNOFF PASS at all four levels, every final DEF,
GDS and netlist of releases 2.0 and 2.1 as in run r28, and every own step
passed but the 1.0 GHz grade's power breakdown against release 1.2's
target (110.4 mW against 104.4 mW, as in 2.0 and 2.1). Both final
equivalences were decided in the run (433 and 436 compare points, 16 s
each). ``make release-handoff`` collected both grades' hand-off sets with
no step by hand, and ``.ci/run`` passed on the same commit (39 of 39 steps).

An integrator who holds release 2.1 has every file of 2.1.1 already. Of
the 33 files of each grade's hand-off set, only the manifest, the run's
insertion table and flat timing excerpt (which name run r31 and its commit)
and the SPEF files' date lines differ from release 2.1's. Release 2.1's known limits
stand, but for the two that 2.1.1 closes (the undecided equivalences and
the hand-off rule). The commit also holds outline W's first work, which
builds nothing of the released levels.

A first try on 9a67e00 (run r29) gave the same verdicts and layouts, but
``.ci/run`` failed there: outline W's limits were locked after that commit,
so the sign-off's ``lock`` found two locked files missing.

Release 2.1
-----------

Release 2.1 fixes one functional defect of release 2.0 in both grades, as a
change to the layouts that integration already holds. The butterfly kept
each complex product in 20 bits, and the imaginary part of ``h*x`` wraps
from +2^19 to -2^19 when both parts of the tap are -2048 and the input lane
is -128-128j. The sum of a lane's two products then reads -2048j, or -4096j
when both are at that corner, where the specification's exact sum gives
+2048j or +4096j, and the tentative decision, the neighbours' cancellers and
the soft symbols differ. Software can write such a tap, and the LMS engine
can reach it by saturation. The specification's table of arithmetic widths
(*Corvina-MCEQ specification*, Arithmetic widths) checks every stage of both
levels and grades against the exact arithmetic: this product and its sum are
the only stages that wrap. Speed grade 2's loop slicer would wrap at K = 4 or
5, which no built configuration has.

What changed
~~~~~~~~~~~~

* RTL (``eco/carrier_product_wrap/rtl.patch``): the unit
  ``mceq_butterfly_corner`` in ``u_butterfly`` registers one flag for each
  product at the corner, beside the product registers and on their gate, and
  adds 4096 for each flag to the imaginary y through the sign of the 21-bit
  sum. Eight registers, and the 2.0 logic stays as it was built.
* Each grade's partition takes the unit as a functional ECO on its released
  routed database (``make GRADE=... release-levels``, ``flow/release.mk``):
  the unit synthesized alone from the fixed RTL, its cells placed beside the
  registers they read with every start cell locked, the new registers
  stitched into the nearest chain, and only the touched nets routed again.
  Speed grade 2 also takes its canceller's first stage gate in SLVT, because
  the new registers' clock wires moved the mean register arrival and took
  the 0.4 ps that its nlo_valid budget path had.
* The tops keep their 2.0 layouts, but for the metal revision: ``REVISION``
  reads 0x0201 on the 1.0 GHz grade and 0x0301 on the grade
  (``eco/top_metal_revision``). Software tells a part with exact products by
  a metal revision of 1 or more (*Corvina-MCEQ interface*, Top registers).
* Bench: the run ``wrap_corners`` reaches the corner on every output lane,
  polarization and symbol slot of every carrier, with one product and with
  both. Release 2.0's RTL fails it with 296 mismatches.
* Proofs: the fixed butterfly equals 2.0's wherever no product is at the
  corner, and equals the specification's arithmetic
  (``make corner-equivalence``, in SymbiYosys since the equivalence tool
  takes no such assumption).

ECO figures
~~~~~~~~~~~

Figures from the ECO stage's reports and the sign-off's ``frozen`` check
(run r28). Setup and hold are the level's own, on extracted wires, before
and after the ECO.

=======================================  ====================  ====================
figure                                   1.0 GHz grade         speed grade 2
=======================================  ====================  ====================
cells added (the unit, 8 registers)      96                    96
start cells moved or removed             0                     0
start cells resized                      0                     1 (the clock gate)
fill cells removed, added                565, 178              586, 198
nets routed again (of them untouched     286 (9)               293 (16)
by the edits, moved by the router)
scan chains, flops before and after      1232, 1233, 1232,     1233, 1230, 1234,
                                         1233 to 1236, 1237,   1234 to 1241, 1230,
                                         1232, 1233            1234, 1234
new registers' clock arrival, SS / FF    188.0 to 190.9 /      186.6 to 189.2 /
                                         102.8 to 104.5 ps     106.7 to 109.3 ps
setup at SS, before and after            +27.1, +25.9 ps       +2.6, +5.7 ps
hold at SS, before and after             +19.4, +19.4 ps       +10.1, +10.1 ps
hold at FF, before and after             +5.8, +5.8 ps         +5.2, +5.2 ps
=======================================  ====================  ====================

The flow's own timing of the grade reads +2.6 ps before the ECO where the
sign-off read +0.4 ps on the same path, since the sign-off counts the port
budget from the mean register arrival as the SDC's helper gives it.

What stayed frozen
~~~~~~~~~~~~~~~~~~

Each partition's outline, pins, pin order, power grid, every start cell and
its place, and its clock tree but for the eight new sinks (and the grade's
one gate in SLVT), as each level's ``[frozen]`` table in its sign-off
configuration checks them against 2.0's routed database, with only the ECO's
registers, the eight sum registers whose D pins the unit takes and the eight
chain flops that now follow a new register as exceptions. The tops' cells,
places, pins and outlines are 2.0's, and only the metal of one revision bit
differs. The LEF views of both levels are byte for byte 2.0's.

What an integrator must read again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS of both levels, the netlists, SPEF and Liberty views of both levels,
and ``REVISION``. The LEF views, SDC, pins and port budgets are unchanged
(*Corvina-MCEQ integration notes*, Release 2.1).

Rebuilding and handing off
~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clone of the release's commit, ``make signoff RUN=r28
SIGNOFF_OPTIONS=--release`` builds release 2.0's levels of both grades,
replays both ECOs on them into ``build/release_2_1``, and runs the sign-off
against the release bars and the project's scripts in the release's sources
there. ``make release-handoff`` and ``make GRADE=sg2
release-handoff`` collect the hand-off of each grade from those sources, and
``make release-view-timing`` checks its views against the flat timing.
Release 2.0 is rebuilt from its own commit, 34a1309, with ``make signoff``
there (``make signoff-2.0`` on this commit builds and judges the same
levels).

Known limits of 2.1
~~~~~~~~~~~~~~~~~~~

* Both grades keep every known limit of 2.0 below that this list does not
  close, the 1.0 GHz grade's power miss (110.4 mW against 104.4 mW) and its
  top view's chain inputs among them.
* The grade's flat setup is +5.7 ps at SS, on the new path into bits 13:12
  of the imaginary sums, where 2.0's worst was the decision loop at +18.3 ps.
  The 1.0 GHz grade's is +25.9 ps, against +27.1 ps.
* The partitions' sign-off takes release 2.0's synthesis with the unit added
  as the fixed RTL's synthesis (``1_synth_eco.v``). A new whole synthesis of
  the fixed RTL comes out 1,500 cells smaller, and the equivalence between
  it and the layout did not finish on the grade.
* In the release run the project's final equivalence of each partition's
  routed netlist against the fixed RTL ended undecided: the 1.0 GHz grade's
  with release 2.0's stages and the merged synthesis as extra hints, the
  grade's at the default 600 s. The same netlists prove equal in 19 s with
  the fixed RTL's synthesis stages alone and in 9.5 minutes with all three
  hints, and the build after the release commit (57e8fd9) gives each grade
  its own (run r28).
* The fixed butterfly is proved against release 2.0's and against the
  specification in SymbiYosys, since the equivalence tool takes no relation
  between inputs as an assumption.
* The hand-off rule of the release commit does not find the run's records,
  which the run writes into ``runs/``: the release's hand-off was collected
  in its clone with the rule fixed after the commit (68486ce, run r28). The
  1.0 GHz grade's view timing still fails at the chain inputs, as since 1.2.
* The new registers joined the nearest chains: on the grade all eight went
  into chain 0 (1,241 flops against 1,230 to 1,234 in the others), on the
  1.0 GHz grade four each into chains 0 and 1.
* The release's sources carry no lock beside them, so the sign-off's ``lock``
  was not applicable there. Their limits, bench and locked test files are
  the checkout's unchanged, which the checkout's own lock check compares.
* Speed grade 2's loop slicer holds z only for K up to 3. No built
  configuration has more, and a build at K = 4 or 5 needs it widened.
* ``REVISION``'s metal revision names a change that kept the top's base
  layers, while 2.1 changed the partitions' cells. The register section
  states that rule, and the base revision stays 2 and 3.
* The ECO trials of 2.0 (``make eco-trials``) are not part of 2.1 and were
  not run again on it.

Release 2.0
-----------

Release 2.0 adds speed grade 2, the same block with ``core_clk`` at 0.9 ns
(1.11 GHz) in ``func``, for 71.1 Gb/s a block, as a part of its own beside
the 1.0 GHz grade. The 1.0 GHz grade is release 1.2 unchanged: its RTL,
vectors, netlists and layouts are byte for byte those of b76fbd9, and its
sign-off verdicts are 1.2's, the power breakdown's miss included. The grade
keeps the function, latency, ports, pin order, modes, clock entry, port
budgets and targets of the 1.0 GHz grade, and reads ``REVISION`` 0x0300.
Its levels are ``mceq_carrier_sg2`` and ``mceq_top_sg2``, with the modules
``mceq_carrier`` and ``mceq_top``.

What changed
~~~~~~~~~~~~

* Three units have the grade's own RTL (*Corvina-MCEQ specification*, Speed
  grade 2): the decision feedback loop decides each slice from its
  carry-save sum and selects its candidate one-hot (proved equal to the
  1.0 GHz unit), the LMS engine reads each decision row a cycle ahead into
  a register and keeps row 0 from its capture write (held to the 1.0 GHz
  unit by a lockstep bench), and the register file reads 0x0300.
* The grade's flow: 90 ps of setup margin in the partition's synthesis, the
  scan enable held at 0 for setup repair, each scan chain ending at the
  flop nearest its ``scan_out`` pin, a buffer at every input pin of the top,
  the top's register tree sized to the partitions' register arrival, and
  early clock branches for the core reset's stages, the registers that
  launch to the adjacent outputs and the decision loop's valid register
  (runs r20, r23).
* Outlines: the partition 109.512 x 131.220 um and the die 231.012 x
  294.840 um, 2.7 um wider than 1.2's, locked as goals of the grade. The
  pins keep their names, layers, edges and order.
* The partition's port budgets are split again at 0.9 ns. The top's budgets
  keep their absolute values, so the windows outside the block move with
  the period (*Corvina-MCEQ integration notes*, Speed grade 2).
* IR drop is shared 1.0% in the partition and 1.5% at the top, and the top's
  power and IR drop are read in a third mode, ``workload``, with the ring
  clock at the bench's 9 ns.
* New checks beside the sign-off: the grade's DFE proof, the LMS lockstep
  bench, the grade's vectors against the 1.0 GHz grade's, the bridge's ring
  reset test, the power comparison with 1.2 scaled to 0.9 ns, and the
  hand-off of the grade with its view timing.

Rebuilding and handing off
~~~~~~~~~~~~~~~~~~~~~~~~~~

From a clone of the release's commit:

.. code-block:: sh

   make signoff RUN=r26            # both grades, four levels, sign-off and own scripts
   make handoff RUN=r26            # the 1.0 GHz grade's set into build/handoff/
   make GRADE=sg2 handoff RUN=r26  # the grade's set into build/handoff_sg2/

A level of either grade alone is ``make GRADE=sg2 carrier-gds carrier-views``
and ``make GRADE=sg2 top top-views`` (without ``GRADE`` for the 1.0 GHz
grade).

Known limits of 2.0
~~~~~~~~~~~~~~~~~~~

* The 1.0 GHz grade keeps every known limit of 1.2 below, its power miss
  and its top view's chain inputs included. Its layout cannot take the pin
  buffers that fixed the grade's view without changing.
* The grade's full-load standard-cell power has no target: 128.7 mW, 6.3 mW
  above 1.2's scaled to 0.9 ns (run r23; split by cause in runs r22 and
  r23). Idle is 1.4% of it.
* The partition's own setup slack is +0.4 ps in its sign-off, on a port
  budget path into the canceller's first stage gate. Flat, that path has
  ample slack, and the flat worst is the decision loop at +18.3 ps.
* The LMS unit is held to the 1.0 GHz unit by a random lockstep test and the
  locked bench, not by a proof.
* Top mutant 31 of the grade (a butterfly tap saturated to a wrong low
  value) is caught only by the LMS lockstep bench, top mutant 7 (a ring
  reset that no longer clears a pending bridge error) only by the bridge's
  own test, and the release draw's survivors 12, 100 and 105 only by the
  unit tests, since the sign-off's mutant check runs the locked bench alone.
* The ECO trials came after the release commit (run r24, ``make GRADE=sg2
  eco-trials``): both passed their whole sign-off on the grade, ``levels``
  included. The 1.0 GHz top trial's whole run was not repeated; its
  ``levels`` passed alone.
* The butterfly's 20-bit products wrap when both parts of a tap are -2048
  and an input lane is -128-128j. The grade keeps it, so that its function
  stays the 1.0 GHz grade's.
* Flat skew over both levels is 54.6 ps at SS, of which the early branches
  take 17 ps by design (37.2 ps without them, against 31.6 ps on run r20's
  first top, run r23).
* The grade's full-load figures rest on the SRAM's typical view, as the
  1.0 GHz grade's do, and the top's power and IR drop are read with the ring
  clock at the bench's 9 ns.

Release 1.2
-----------

Release 1.2 spends less power on the same function, clocks, outlines and
pins as 1.1, so that it can take 1.1's place in the chip unchanged. The RTL
differs only in the base revision that ``REVISION`` reads (0x0200), and the
bench is the locked one. Every target of the requirements and both locked
outline goals hold as in 1.1. The full-load target of the release, 104.4 mW
of standard-cell power (90% of 1.1's), is missed: 1.2 draws 110.3 mW.

What changed
~~~~~~~~~~~~

* The partition's placement, clock tree and repair price power by the
  workload's activity at the partition's ports, taken from an RTL run of
  the workload up to the end of its full-load window, and spend setup slack
  beyond their margins on it. Its tree is built to a skew bound of 40 ps
  instead of 15. This removed 187 of the 456 clock buffers and brought the
  SLVT share from 20.8% to 15.7% of the partition's cells (runs r16, r17).
* The top's flow is unchanged, and on the new partition views its hold
  repair left 340 hold buffers, against 472 in 1.1. Why 1.1's repair padded
  sample inputs that met their margin is now known: the repair pads ends
  that meet the margin narrowly, for coupling and variation, unless told to
  repair only the ends that miss it. Repairing to the 5 ps margin alone
  left ``smp_valid[2]`` 1.1 ps short of hold at FF in the top's sign-off,
  because the step's estimate reads the sample inputs about 10 ps better
  than the extracted timing. The padding is what covers that, so it stays
  (run r16).
* ``REVISION`` reads base revision 2, metal revision 0.
* Two own sign-off steps: the power breakdown by group and unit, held to
  the 104.4 mW target, and the footprint comparison with 1.1.
* The ECO change lists name only what a new synthesis keeps: registers by
  their RTL names, RTL instances, spares and ports. Both trials were run
  again on the 1.2 layouts (run r18).

Power
~~~~~

The breakdown of 1.1 (run r15) and of 1.2 (run r17), at full load, TT:

================================  ===========  ===========
group                             1.1 (r15)    1.2 (r17)
================================  ===========  ===========
clock buffers                     12.49 mW     9.63 mW
clock gates                       0.74 mW      0.76 mW
register clock pins               15.30 mW     15.15 mW
rest of the registers             18.58 mW     17.90 mW
hold buffers                      1.37 mW      1.37 mW
combinational logic               67.01 mW     65.04 mW
leakage                           0.55 mW      0.40 mW
standard cells, full load         116.03 mW    110.25 mW
idle                              1.64 mW      1.43 mW
100G mode                         53.35 mW     50.61 mW
================================  ===========  ===========

Four attempts went after the causes that the breakdown shows (run r16):
the tree built to the skew target and no tighter, placement and repair
priced by the workload, synthesis priced by the workload, and recovery of
sizes and thresholds on the routed design. The first two are in the
release. Synthesis priced by the workload would have saved about as much
again, but its 0.7% more cell area moves the partition's outline, which the
release must keep. Recovery on the routed design changed nothing at SS
within the margins, and at TT broke SS setup. What limits the figure is the
function: the decision feedback forms all 16 candidates of its second
symbol in every cycle so that its loop closes in one (40% of the
partition's power), and at full load every pipeline register loads in every
cycle. Registers that load rarely hold only 0.69 mW of clock-pin power.

Footprint
~~~~~~~~~

``scripts/footprint.py`` compares each level's outline, pins (name, layer,
shape, place, in the DEF and the LEF view), clock entry, power grid and
spare cells with references written from 1.1's layout
(``signoff/footprint/``). Both levels of 1.2 are identical to 1.1 in all of
them (run r17), and the comparison fails on the top's ``core_clk`` pin moved
by one track, its planted fault. The revision tie pairs are placed beside
their read logic after global placement and may move with a new
placement. They are not part of the footprint.

Known limits of 1.2
~~~~~~~~~~~~~~~~~~~

* Full-load standard-cell power is 110.3 mW against the release's target of
  104.4 mW, 5.9 mW over (run r17), so the sign-off's power breakdown step
  fails on that figure. The causes are above.
* The partition's hold at FF is +5.7 ps in its own sign-off and +5.8 ps
  flat, against +6.1 and +6.3 in 1.1.
* The top's slow Liberty is 2.3 to 9.3 ps off the flat timing at the 16
  chain inputs into the partitions (five by more than 5 ps at setup, six
  at hold), so ``make handoff-view-timing`` fails on that port group; the
  top's own three chain inputs agree within 1 ps (run r17). In 1.1 four
  inputs were off by 5.2 to 6.2 ps. Those paths keep over 128 ps of slack
  either way.
* The ECO trials ran whole in the release run's clone (run r18). Trial (b)
  passed its sign-off. Trial (a) failed only ``levels``, because it patches
  the top's RTL, which the partition's sign-off records. Its ``lock`` had no
  lock to compare from the patched copy, and its mutant draw left one
  survivor that release 1.2's did not: a ring reset that no longer clears
  a pending bridge error, which the locked bench does not check.
  ``make signoff`` does not rebuild the trials.
* Found after the release, by reading the RTL: the butterfly's 20-bit
  products wrap when both parts of a tap are -2048 and an input lane is
  -128-128j, so that lane's y reads -2048j where the specification's
  arithmetic gives +2048j, and its tentative decision differs. The locked
  bench never drives that input. A 21-bit product fixes it, but speed grade
  2 keeps the wrap, since its function must stay the 1.0 GHz grade's.
* The other limits of 1.1 stand, except its hold padding at the top and its
  synthesis-numbered ECO change lists: the partition's size against the
  plan, the SRAM estimates, DRC on sampled windows, LVS without device
  extraction, IR drop from ideal M9 sources, the mutant survivors that only
  the bound checks catch, and zero-delay activity.

Release 1.1
-----------

Release 1.1 makes the block ready for fixes in metal alone after tape-out.
Both levels were rebuilt, and the partition's RTL is unchanged. Every
target of the requirements and both locked outline goals hold as in 1.0,
and the figures of run r13 stand in the README's target table.

What changed
~~~~~~~~~~~~

* ``REVISION``, a read-only top register at ``0x0005``, reads the base
  revision in bits 15:8 and the metal revision in bits 7:0: 0x0100 in 1.1.
  Each bit is a pair of tie cells kept through synthesis, and the read
  logic takes the net of the tie of the bit's value, so a bit changes by
  moving that net to its twin (*Corvina-MCEQ interface*, Top registers;
  *Corvina-MCEQ integration notes*, Metal fixes). A write to it changes
  nothing and answers the error status, which the bench checks.
* Spare cells: 17 clusters in the partition and 16 at the top, each two
  INVx1, a NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1, BUFx2 and SDFHx1 with
  a TIELOx1 on every input, fixed on the floorplan before placement. The
  flops take the level's clock and stay off the scan chains. The cluster
  tables are in the integration notes.
* The partition is three sites wider, 108.162 x 129.600 um, and the die
  228.312 x 294.840 um (67,315.5 um2, under its goal of 67,379.2 um2).
* A metal-only ECO stage for either level (below), tried twice in run r12
  and not part of the release's databases.
* The scan shift step of ``make signoff`` now matches scan flops to the
  chain order by name and needs every spare flop off the chains.

Spare budget
~~~~~~~~~~~~

The die's outline goal binds first. At the partition's height the die may
widen by ten sites, so each partition by five, and the partition must still
hold 54% utilization within its rounding. Seventeen clusters (18.8 um2,
0.3% of the partition's cell area) took three of those sites, and the
partition reads 54.06% on the floorplan. The top's spine, channel and bands
keep their widths and are filled to about 45%, so room does not limit the
top's 16 clusters (17.7 um2, 1.2% of its cell area), which are spread by
the logic's density as the partition's are (*Corvina-MCEQ specification*,
Spare cells).

Metal-only ECOs
~~~~~~~~~~~~~~~

A fix in metal is replayed on top of the level's routed database, which
make rebuilds unchanged from the frozen RTL and flow:

#. Pick the spare and the nets. ``make eco-candidates`` lists the partition
   nets nearest each cluster with their slack.
#. Write the change list ``eco/NAME/changes.toml`` (disconnect, connect,
   move a tie, use a spare), and where the function changes, patches of the
   RTL and the bench.
#. Run the stage. ``scripts/eco_edit.py`` checks every change against the
   final netlist and writes the edited netlist and the database edits, and
   the router takes only the touched nets again, into ``$(BUILD)/eco/NAME``
   with the level's GDS and views.
#. Sign off the result with a configuration of its own that includes the
   level's locked limits and a ``[frozen]`` table against the start
   layout, so that base layers, pins and outline must be unchanged.

*Metal-only ECOs* gives the change-list format and the make targets. In run
r12 the stage moved the net of metal revision bit 0 to its twin tie at the
top (REVISION then reads 0x0101) and ran one partition net through two spare
inverters. Both moved and added no cell, rerouted one and four nets, left
the level's worst slack unchanged, and passed ``frozen``, ``equiv``,
``rtl``, ``bench`` and the checks of layout and timing, and in run r14 on
the released layouts ``gatesim``, ``structure``, ``crossings``, ``power``
and ``ir`` as well. The top's changed
netlist fails ``rtl`` against the unchanged RTL at exactly the register
that takes the bit.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

* The partition holds about 42,000 cells (41,820 logic cells after
  synthesis) against the 30,000 that the requirements estimate, so its
  outline is 108.162 x 129.600 um rather than the plan's 100 x 120 um
  (runs r01, r13).
* Every figure that rests on the SRAM is an estimate, since
  ``fakeram_256x64`` has a typical view only and no layout. Its timing is
  derated at the slow and fast corners, its power comes from that view
  (11.0 mW of the partition's 33.4 mW), and the IR drop counts 3 mW an SRAM.
* The sign-off's DRC runs on a sample of windows (138 of the top's 690),
  and its LVS traces metal to the cells' pins without device extraction.
* The IR drop (0.35% in a partition, 0.88% at the top, run r13) treats every
  M9 strap of the top as a source, not the DSP's bumps.
* The top has 472 hold buffers (2.69% of its cell area, against 275 and
  1.68% in 1.0, under the limit of 8%). The routed clock-tree repair kept a
  retune of ``core_clk`` in 1.1 that it undid in 1.0, which moved the
  reference register of the sample inputs' budget 5.5 ps earlier at FF.
  Every sample end still met the hold margin, yet hold repair padded all
  256 by about 14 ps, for a reason that was not pinned down. Repairing only
  the ends below the margin gave 277 buffers and +5.4 ps of hold in the
  flow's own timing, in a replay that was not taken into the release (run
  r13).
* The read logic of a REVISION bit at 0 is constant, and the layout tool's
  repair leaves constant nets alone, so the flow buffers those nets itself
  every 60 um (51 buffers on 15 nets). The sign-off's slew check is what
  holds them.
* The ECO change lists name synthesis-numbered nets and cells, which a new
  synthesis can rename (the edit script then stops with the change's
  number). ``make signoff`` does not rebuild the ECO trials. Their
  checks ran in two parts (runs r12 and r14), and ``coverage``,
  ``mutants`` and ``levels`` were not run on them. In the top trial, the sign-off's ``frozen`` counts the tie
  left open as one removed cell, while the DEF comparison finds it placed.
* The sign-off's mutant check counts three survivors that only the bench's
  bound checks catch, and a fourth that changes no defined value
  (*Reference model and bench vectors*, Mutants that no port shows).
* The top's slow Liberty is up to 6.2 ps off the flat timing at four of
  the 19 chain inputs (run r13), so ``make handoff-view-timing`` fails on
  that port group. Every other group agrees within 2.5 ps.
* Idle power comes from zero-delay activity, so glitch power is not counted.

Rebuilding a release
--------------------

From a clone of the release's commit, with the installed tools that
*Tools* lists and the machine's ``signoff`` command:

.. code-block:: sh

   make signoff RUN=r17     # both levels to GDS, their sign-off, the own scripts
   make handoff RUN=r17     # the hand-off set into build/handoff/

``make handoff`` takes the insertion table and flat timing excerpt from
where ``make signoff`` wrote them, so both get the same ``RUN``. The same
two commands on ``b79c66c`` (with ``RUN=r13``) rebuild release
1.1, and on ``ebef1b4`` (with ``RUN=r10``) release 1.0. ``make
eco-trials`` then replays the two ECO trials on the release's layout.

Since speed grade 2 was added, the sign-off's lock check also expects the
grade's two limits files, ``signoff/mceq_carrier_sg2.limits.toml`` and
``signoff/mceq_top_sg2.limits.toml``, which no older commit holds. To run an
older release's sign-off again, copy those two files from the head into the
release's clone before ``make signoff``. They are limits that the release's
configurations do not include, so its checks and verdicts are unchanged, and
nothing else is copied. From the head itself, ``make signoff`` builds and
signs off both grades, the 1.0 GHz grade first.

``make signoff`` rebuilds every database from the committed files and fails
at the end if any step failed. ``make handoff`` builds only missing views,
parasitics and constraints, checks them, and refuses to run on a level that
is older than its sources.

The hand-off set
----------------

=====================================  =============================================
item                                   file in ``build/handoff/``
=====================================  =============================================
GDS of each level                      ``LEVEL/LEVEL.gds``
LEF abstract                           ``LEVEL/LEVEL.lef``
Liberty, slow, typical and fast        ``LEVEL/LEVEL_slow.lib`` and so on
netlist                                ``LEVEL/LEVEL.v``
SPEF per corner                        ``LEVEL/LEVEL_slow.spef`` and so on
SDC per mode and corner                ``LEVEL/LEVEL_func_slow.sdc`` and so on
insertion table                        ``insertion_table.rst``
flat timing excerpt                    ``flat_timing_excerpt.rst``
manifest                               ``manifest.tsv`` (size, SHA-256, commit)
=====================================  =============================================

Release 1.0
-----------

Release 1.0 was the first hand-off: ``mceq_top`` of 227.988 x 294.840 um
with partitions of 108.000 x 129.600 um, no spare cells and no REVISION
register. ``make signoff`` and ``signoff run --release`` gave SIGNOFF PASS
for both levels, and every one of the project's own sign-off scripts
passed, on a fresh clone of ``ebef1b4`` (run r10, whose record holds its
figures).

What 1.0 contains
~~~~~~~~~~~~~~~~~

* The RTL of both levels (``rtl/``), frozen since the outlines were first
  derived, with ``CANCEL_TAPS`` at 2.
* The specification, interface, design review and integration notes
  (``doc/``), the reference model (``model/``) and the self-checking bench
  with eleven runs, its bound checks and the linked-instance test (``tb/``,
  ``tests/``).
* The constraints of both levels by mode (``constraints/``), the flow of
  both levels from synthesis to GDS (``flow/``, ``tools/``), the sign-off
  configuration with the specification's locked limits (``signoff/``) and
  the project's own sign-off scripts (``scripts/``).
* The run records (``runs/``), among them the insertion table and the flat
  timing excerpt of the release run.

Known limits of 1.0
~~~~~~~~~~~~~~~~~~~

* The partition holds about 42,000 cells (41,820 logic cells after
  synthesis, 45,900 routed) against the 30,000 that the requirements
  estimate, at the smallest number of canceller taps that the architects
  accept (run r01). Its outline is therefore 108.0 x 129.6 um rather than the
  plan's 100 x 120 um.
* Every figure that rests on the SRAM is an estimate: the kit's
  ``fakeram_256x64`` has a typical view only and no layout. Its timing at
  the slow and fast corners is derated by the cells' delay ratios, its power
  comes from that view (11.0 mW of the partition's 33.6 mW), and the IR drop
  counts 3 mW an SRAM.
* The sign-off's DRC runs on a sample of windows, and its LVS traces metal
  to the cells' pins without device extraction.
* The IR drop (0.37% in a partition, 0.86% at the top) treats every M9 strap
  of the top as a source, not the DSP's bumps.
* Three of the sign-off's mutant survivors break rules inside the block that
  no top port shows. The bench's bound checks catch all three, but the
  sign-off's bench may not hold them, so it still counts them as survivors.
  A fourth changes no defined value (*Reference model and bench vectors*, Mutants
  that no port shows).
* The top's slow Liberty is up to 6.5 ps off the flat timing at two of the
  19 chain inputs (run r10).
* Idle power comes from zero-delay activity, so glitch power is not counted.
