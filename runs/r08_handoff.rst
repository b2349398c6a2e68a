r08: hand-off views, constraints and make handoff
=================================================

This run builds the hand-off set of both levels from the routed databases
that r06 signed off (make signoff on commit 3ddb820, unchanged up to
2cf00a2), checks that the views agree with each other and with the flat
design, and collects everything with ``make handoff``. The hand-off changes
were not committed when it ran, so the make calls ran in an export of
2cf00a2 with those changes on top, against a copy of r06's build folder.
The sign-off figures compared below are r06's ``report.json`` of each level.

::

  make handoff INSERTION_TABLE=runs/r06_insertion_table.rst \
    FLAT_TIMING_EXCERPT=build/reports/flat_timing.rst
  make handoff-check-selftest
  make handoff-view-timing

The flat timing excerpt was written by ``scripts/flat_timing_excerpt.py``
from the flat timing of the same databases (func SS setup +24.5 ps, as in
r06).

The top's timing views
----------------------

``make top-views`` now reads the top's constraints without the port driver,
as the partition's views do, and writes SPEF with each corner's Liberty,
one corner a session. The slow, typical and fast Liberty came out byte for
byte the same as those written with the driver. The layout tool's view writer
does not count the SDC's driving cell into the arcs, at the top or in the
partition (a partition view written with the driver was also identical), so
the views that r06 judged were already free of it.

Hand-off parasitics and constraints
-----------------------------------

Each level gets SPEF per corner and one SDC per mode and corner, written
from a session set up as the sign-off's timing (the same corner's cells and
partition view, the sign-off's variables, a built tree) and read back in a
fresh session on the hand-off netlist and SPEF. The SDC is corner specific
because the partition's SRAM derate and the port budgets' reference
registers differ between corners. Each file starts with ``current_design``
and holds only resolved SDC commands (no variable, no ``source``).

Three things had to be the sign-off's for the read-back to agree within
1 ps, and the first attempts show each of them:

* Parasitics. The layout tool's extraction gives 9% more wire capacitance
  on the partition (45.19 against 41.32 pF) and 4% more on the top, which
  took the partition's func SS setup to +24.46 ps against the sign-off's
  +26.66 ps. The hand-off SPEF is now extracted by OpenROAD from the final
  DEF with the kit's via resistances, and is identical to the sign-off's
  below the header.
* Reference registers. The port budgets count from the register nearest the
  mean clock arrival. In the layout tool the sign-off's ``at_mean_arrival`` picked
  another register at the top, 31 ps later at FF, and the top's func FF
  setup read +215.6 ps against +238.0 ps. The SDC is now written in
  OpenROAD.
* Clock gates in shift. With the kit's own sequential Liberty the timer
  passes no edge through a clock gate whose enable input is held at 1, and
  the partition's shift read-back had 6,555 unconstrained endpoints and
  shift SS setup +5,729 ps against +5,666 ps. The sessions now read
  run-time copies whose clock gates pass the clock unconditionally.

The read-back runs in OpenROAD too. The layout tool's timer takes the
reference register's early arrival for an output budget, and read the same
top SDC at +90.9 ps (SS) and +215.9 ps (FF) func setup.

With these, every read-back equals the sign-off within 0.001 ps, and
``check_setup`` is clean apart from the two asynchronous reset ports, which
have no input delay by design and are bounded by ``set_max_delay``. Every
loaded net has parasitics. Slacks in ps:

=====  ======  ===============  ==============  ===============  ==============
mode   corner  partition setup  partition hold  top setup        top hold
=====  ======  ===============  ==============  ===============  ==============
func   SS      +26.658          +20.838         +93.248          +21.427
func   TT      +129.928         +11.436         +195.633         +12.914
func   FF      +157.303         +5.697          +238.019         +3.415
shift  SS      +5666.381        +20.838         +273.900         +21.427
shift  TT      +5773.993        +11.436         +512.693         +12.914
shift  FF      +5835.181        +5.697          +638.979         +3.415
=====  ======  ===============  ==============  ===============  ==============

``make handoff`` repeats this comparison against the last sign-off run, and
first checks that the run timed the same final DEF by its hash. Given the
partition's DEF in place of the top's, the comparison failed as it should:

::

  FAIL  mceq_top: the sign-off run timed this layout: .../mceq_carrier/final.def against build/mceq_top/final.def

Views that agree
----------------

``scripts/check_views.py`` compares each level's LEF, netlist and Liberty at
the three corners: 268 port bits in 10 buses on the partition, 656 bits in
13 buses on the top, with the same directions and bus ranges, and the same
supply pins in the LEF and the Liberty. ``make handoff-check-selftest`` runs
it on two bad copies of the top's views, and it failed on both:

::

  FAIL  LEF gives the netlist's directions: adje_dec_out_valid input, netlist output
  FAIL  Liberty slow has the netlist's buses, in their order: smp_data (254, 0), netlist (255, 0)

``make handoff-view-timing`` times the top's slow Liberty as a macro with
the top's func port budgets, each shifted by the clock arrival of its
reference register in the flat design, and compares every port with the
flat design of both levels at SS. A macro can't take the common clock path
credit that the flat timer gives between a port's reference register and
the register behind the port, so the view is held to the flat slack without
that credit, within 5 ps. The table gives the worst slack of each port group
with the credit, and the view's offset at the port furthest off:

==================  ===  ====  ==========  ==========  =====  =========  =========  =====  ======
ports               dir  bits  flat setup  view setup  off    flat hold  view hold  off    credit
==================  ===  ====  ==========  ==========  =====  =========  =========  =====  ======
samples             in   260   +328.8      +329.1      +0.3   +39.7      +39.2      -0.5   0.0
west decisions in   in   17    +117.6      +117.1      -2.4   +68.4      +69.3      +1.9   0.0
east decisions in   in   17    +104.8      +104.2      -1.4   +89.8      +91.1      +1.3   0.0
ring in, node ID    in   14    +5755.9     +5756.6     +0.7   +49.0      +48.1      -0.9   0.0
scan in             in   19    +118.5      +112.6      -14.5  +71.9      +71.1      +12.3  0.0
soft symbols        out  260   +132.2      +125.6      -0.9   +75.1      +69.5      -0.4   5.7
west decisions out  out  17    +89.9       +82.5       -1.7   +134.5     +128.7     +0.7   5.7
east decisions out  out  17    +82.4       +76.1       -1.6   +141.5     +135.8     +0.5   5.7
ring out            out  10    +5614.6     +5606.3     -1.3   +129.4     +122.8     +0.8   7.3
scan out            out  19    +103.3      +96.3       -1.9   +136.2     +130.2     +0.8   34.9
==================  ===  ====  ==========  ==========  =====  =========  =========  =====  ======

The check fails on ``scan_in``, a listed miss: 10 of the 19 ports are more
than 5 ps off in setup and 9 in hold, the most ``scan_in[7]`` (setup: view
+153.7 ps, flat +168.2 ps; hold: view +234.0 ps, flat +221.8 ps). The chain
inputs of the partitions run long top wires (35 fF on ``scan_in[7]``), which
the view holds as a lumped pin capacitance. The port's driver then takes
41.9 ps in the macro against 19.6 ps on the real RC net, so the view is
pessimistic in setup and optimistic in hold on those ports. Their margins
are large (worst flat hold on the partitions' chain inputs +131.2 ps). The reset ports are left out
of the comparison, since their ``set_max_delay`` ignores clock latency and
counts from the port. Their arcs agree when timed by hand: 251.8 ps in the
view against 251.6 ps flat from ``ring_rst_n`` to ``ring_out_valid``, and
307.7 against 307.3 ps from ``core_rst_n`` to ``soft_valid[0]``.

make handoff
------------

``make handoff`` first asks make whether both levels' final database, DEF,
netlist and GDS are up to date, and stops if not, so that it never starts the
flow or the sign-off. It then builds only what is missing of the views,
hand-off SPEF and SDC and the read-backs, runs the view check and the
read-back comparison, and copies 32 files (437 MB) into ``build/handoff/``
with ``manifest.tsv``: file, size, SHA-256, the commit of the checkout that
built them, and the source path. The GDS hashes equal those in the sign-off
reports. It took 3 min 40 s with four jobs. Without the two records named it
failed, and kept nothing:

::

  FAIL  every hand-off item is built: insertion_table (no file named); flat_timing_excerpt (no file named)

With everything built, ``make -n handoff`` lists only the view check, the
read-back comparison and the copy, with no synthesis, layout or timing
session. On the working tree after 6c9a9aa and f2abde3, which change the
partition's floorplan and the top's clock tree, the same call stops at
once with ``handoff: a routed level is missing or out of date; run make
signoff first``.

What is weak or unchecked
-------------------------

* The Liberty views are still timed on the layout tool's extraction, which
  reads 4 to 9% more wire capacitance than the sign-off's. The views are
  therefore slightly pessimistic against the hand-off SPEF.
* The top's view is off on the chain inputs as above, and the view
  comparison covers only the func mode at SS, in which the views are
  written.
* The manifest's commit names the checkout that ran ``make handoff``. The
  insertion table and the flat timing excerpt name their own run inside.
* The read-back agrees with the sign-off's timer. A timer that takes the
  reference register's early arrival for output budgets, as the layout
  tool's does, reads the top's func setup up to 22 ps lower.
* In the layout tool, the sign-off's ``at_mean_arrival`` picks other reference registers
  than in OpenROAD, so the flow's own port budgets at the top can differ from
  the sign-off's by up to 31 ps at FF. Nothing here changes the flow.
