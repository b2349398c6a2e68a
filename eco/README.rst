Metal-only ECOs
===============

An ECO here changes the metal of a routed level and nothing else. The
frozen RTL and flow stay as they are, so make still rebuilds the level's
database, and the ECO is replayed on top of it: each folder ``eco/NAME``
holds the change list ``changes.toml`` and, where the function changes,
patches of the RTL and the bench that make applies to a copy of the
sources. ``flow/eco.mk`` has the rules, and each ECO has its own sign-off
configuration ``signoff/LEVEL_eco_*.toml`` with the level's locked limits,
goals and a ``[frozen]`` table against the start layout.

Both speed grades share the change lists, since their levels keep the same
module and instance names. ``make GRADE=sg2 ...`` replays them on speed
grade 2's routed levels into ``$(BUILD)/eco_sg2/NAME``, with the grade's
own configurations (``signoff/mceq_top_sg2_eco_revision.toml`` and the
like) and, where a patch touches a file that the grade replaces, the
grade's own patch (``rtl_sg2.patch``, ``bench_sg2.patch``).

========================  ============  ==============================================
folder                    level         change
========================  ============  ==============================================
``top_metal_revision``    mceq_top      metal revision 0 to 1 (REVISION reads 0x0201
                                        on base revision 2), with ``rtl.patch`` and
                                        ``bench.patch``, and 0x0301 on speed grade 2's
                                        base revision 3, with ``rtl_sg2.patch`` and
                                        ``bench_sg2.patch``
``carrier_inverters``     mceq_carrier  one register's output through two spare
                                        inverters, logic unchanged (a trial of the
                                        spare path)
``carrier_product_wrap``  mceq_carrier  release 2.1's product wrap fix, a functional
                                        ECO (below), with ``rtl.patch``,
                                        ``bench.patch`` and ``signoff.patch``
========================  ============  ==============================================

Release 2.1 is made of two of them: ``carrier_product_wrap`` on each grade's
partition and ``top_metal_revision`` on each grade's top, whose
``signoff.patch`` gives the tops' configurations their ``[frozen]`` tables.
``flow/release.mk`` builds it (below).

Change lists
------------

A change list is a TOML file with the level's module name, one reason, and
the changes in the order they are made. It names only objects that a new
synthesis of the same RTL keeps: registers, the cells that the RTL
instantiates by name, spare cells and ports. Gates and nets that synthesis
or the layout numbers (``_14333_``, ``net3144``, ``hold6981``) change with
every rebuild, so the script finds them from the kept objects and refuses
them in a list. The same list then applies to any rebuild of the level in
which its objects exist. This is the partition's trial:

.. code-block:: toml

   level = "mceq_carrier"
   reason = "the output of register u_canceller/y_stage6[89] runs through ..."

   [[change]]
   do = "use_spare"
   spare = "inv_0"
   near = "u_canceller/y_stage6[89]"
   new_nets = ["eco_y_stage6_89_inverted"]
   pins = { A = "u_canceller/y_stage6[89]/QN", Y = "eco_y_stage6_89_inverted" }

   # the second inverter, inv_1, from eco_y_stage6_89_inverted onto the new
   # net eco_y_stage6_89_restored, goes here

   [[change]]
   do = "move_loads"
   net = "u_canceller/y_stage6[89]/QN"
   to = "eco_y_stage6_89_restored"
   loads = "all"

Objects are written as follows:

==========  ==============================================  ==============================================
object      written as                                      found in the final netlist as
==========  ==============================================  ==============================================
register    its RTL name, ``u_dfe/first[3]``                the flop of that name with the synthesis
                                                            suffix, ``u_dfe/first[3]$_DFF_P_``
RTL cell    its instance path, ``u_sample_ram/u_ram``       the same instance: a tie, clock gate, SRAM or
                                                            partition that the RTL instantiates (``u_*``)
spare       ``spare_<cluster>_<kind>``, ``spare_05_inv_0``  the same instance
pin         ``OBJECT/PIN``, ``u_dfe/first[3]/QN``           that pin of the object
net         a pin on it, a port (``soft_valid``) or a new   the net on that pin or port, or the new net
            net that an earlier change created
==========  ==============================================  ==============================================

The changes are:

==============  ===============================  ==================================================
``do``          keys                             what it does
==============  ===============================  ==================================================
``disconnect``  ``pin``                          takes the pin off its net
``connect``     ``pin``, ``net``                 puts an open pin on an existing net
``move_tie``    ``from``, ``to``                 moves the net of one tie pin to another tie pin;
                                                 a net of the target with no load goes
``use_spare``   ``spare``, ``pins``,             takes an unused spare, clears its dont_touch and
                ``new_nets``, ``near``           puts the listed pins on the listed nets; inputs
                                                 not listed stay on the cluster's tie net
``move_loads``  ``net``, ``to``, ``loads``       moves loads of a net onto another: ``"all"`` that
                                                 the net had in the start netlist, or a list of pins
==============  ===============================  ==================================================

``spare`` is either a spare cell or a kind (``inv_0``, ``nand2``). A kind
takes that spare of the cluster nearest to the cell named by ``near``, so
the cluster follows the register when a rebuild places it elsewhere. The
distance is measured between cell centres in the start DEF, from the
cluster's ``spare_<cluster>_tie``, as ``make eco-candidates`` measures it.
With a named spare, ``near`` is a check that its cluster is the nearest.
Any change may carry a ``note``. A spare counts as unused only while each
input is on its cluster's ``spare_<cluster>_tie_lo`` and each output is
open.

``scripts/eco_edit.py`` reads the list, the level's final netlist and the
start DEF, and checks every change before it writes anything: each named
object is a register, RTL cell, spare or port of the netlist, each
instance has the pin, a register name matches exactly one flop, a spare is
unused, no output joins a driven net, and every touched net is left with
exactly one driver. A fault stops it with a line that starts with
``eco_edit:`` and names the change, for example::

  eco_edit: change 1 (use_spare): no register u_canceller_renamed/y_stage6[89] in .../start.v
  eco_edit: change 2 (use_spare): use_spare: spare_05_inv_0 is in use, its input A is on _03203_, not on spare_05_tie_lo

Each change prints the nets and cells that its names resolve to, into
``$(BUILD)/eco/NAME/eco_edit.log``, for example::

  eco_edit: change 3 (move_loads): the net at u_canceller/y_stage6[89]/QN is _03203_; 2 loads to eco_y_stage6_89_restored: _50252_/A hold6981/A

It writes the edited netlist, the database edits as OpenROAD Tcl (calls
of the procedures in ``flow/common/eco_edits.tcl``, each of which checks
the pin's net in the database first, with the resolved names as comments)
and the list of touched nets. ``make eco-selftest`` shows it failing on a
spare used twice, a register that the netlist lacks, a pin that the cell
lacks and a gate that synthesis numbered, and the netlist comparison
failing on the unedited netlist.

The stage
---------

``flow/common/eco_route.tcl`` opens the level's start database as the
level's own routing step does, prints the resolved edits into
``eco_route.log``, sources them inside an incremental global route,
removes the wires of the touched nets and routes them again in detail. It
adds no cell, so the fill is left alone. It writes ``final.odb``,
``final.def`` and ``final.v`` under ``$(BUILD)/eco/NAME``, and make then
checks that the written netlist holds exactly the edited connections,
counts moved cells and changed wires against the start DEF, and writes the
GDS and the level's views there. The slack at every pin of the touched
nets, before and after, is in ``reports/eco_touched_slack.txt``.

=======================================  ==========================================================
command                                  what it does
=======================================  ==========================================================
``make eco-candidates``                  register outputs near each spare cluster, with their slack
``make eco-top-revision``                the top's ECO, its patched sources and their synthesis,
                                         GDS and views
``make eco-carrier-inverters``           the partition's ECO, GDS and views
``make eco-signoff-partition-revision``  the partition's whole sign-off on the top's patched RTL
``make eco-signoff-top-revision``        the top's ECO and its whole sign-off
``make eco-signoff-carrier-inverters``   the partition's ECO and its whole sign-off
``make eco-trials``                      both ECOs with their whole sign-off, the sign-off's slack
                                         of each start layout and the flat timing
``make eco-selftest``                    the change-list checks on four bad lists
=======================================  ==========================================================

``ECO_ONLY=CHECKS`` narrows each sign-off to those checks while a list is
tried. ``SIGNOFF_LOCK=FILE`` makes each whole run wait for that lock file,
for a machine where whole runs must go one at a time.

The top's run goes from the patched copy of the sources, whose design,
bench and vectors are those of the changed RTL. Its ``levels`` check needs
a whole run of the partition on that same RTL, because the partition's
bench runs through the top and its sign-off records the top's register
file. ``make eco-signoff-partition-revision`` makes that run, and ``make
eco-trials`` runs it ahead of the top's: the partition's own configuration
(``signoff/mceq_carrier_eco_revision.toml``, or
``mceq_carrier_sg2_eco_revision.toml``) runs whole from the patched copy,
into ``top_metal_revision/signoff_partition``. The sign-off records only
files inside the folder that it runs from, so make copies the partition's
unchanged layout and views into the patched copy's own ``build`` folder,
and both runs read them there. The partition's run keeps the partition's
name and never records, so its ``record`` check holds it to the
partition's own figures in ``runs/signoff.csv``.

To pick a register for a spare, ``make eco-candidates`` lists the register
outputs whose flop lies nearest to each cluster, with one to three loads
and no scan, clock or port on the net, and their worst setup and hold slack
over both corners (``flow/common/eco_candidates.tcl``), into
``$(BUILD)/eco/carrier_candidates.txt``. After a rebuild the list should be
read again for the register of a change list, since its slack moves with
the layout, while the list itself still applies.

Functional ECO
--------------

The product wrap fix adds logic, so it is not metal-only. Its RTL change
adds one unit, ``mceq_butterfly_corner`` (instance ``u_butterfly/u_corner``),
whose inputs are registers and the sign of the imaginary 21-bit sums that
the 2.0 adders already give to the sum registers' D pins, and whose outputs
take those D pins. The unit alone is synthesized from the fixed RTL and its
cells are added to the released routed partition, so the 2.0 logic stays
exactly as it was built. ``changes.toml`` binds each bit of the unit's ports
to the partition:

======================  =====================================================
key                     the port bit is
======================  =====================================================
``register``            the output net of that register (Q, or QN with the
                        bit inverted in the wrapper)
``register_input``      the net now on that register's D pin
``register_input_new``  an output that takes that register's D pin
``clock_of``            for each new register, the clock net of the nearest
                        register whose name matches the pattern
======================  =====================================================

Bit ``i`` of a port is written with fields ``{i ...}`` of integer arithmetic,
such as ``u_lms/g_tap[{i // 24}].g_butterfly.accumulator[{i % 24 // 12 * 24 +
12 + i % 12}]``. ``delay_pct`` gives a port's input or output delay as a share
of the period for the unit's synthesis, so that the late sign passes only the
fastest gates.

``scripts/eco_patch.py wrapper`` writes a wrapper of the unit with each port
in the polarity of its net, and its SDC. The unit is synthesized from it as
the flow synthesizes a level. ``scripts/eco_patch.py edits`` then writes the
database edits: the new nets and cells, named under the unit's instance and
each placed at the centre of what it connects to, the registers' D pins, the new registers on the clock net of
their nearest neighbour and the scan twin of their cell, each stitched into
the chain where it lengthens the wiring least, ahead of the flop whose SI and
SE it takes. The new registers keep the names that the full synthesis of the
fixed RTL gives them, so that the sign-off pairs them with the RTL. It writes
the new chain order too.

``flow/common/eco_functional.tcl`` runs the stage on the start database.
Fill goes only around the new cells, the new cells are legalized with every
start cell locked, and a setup repair may size the new cells and buffer their
own nets while every start cell and net is held with dont_touch. The stage
stops if a start cell moved. The touched nets lose their wires and are
routed again, the fill comes back, and the slack at every pin of the touched
nets is written before and after.

``flow/release.mk`` takes each grade's released levels as the start, the
copy of the sources with every patch of the release, the fixed RTL's
synthesis in that copy, the stage, the GDS and the views, and the top with
its metal revision beside the new partition. The copy's own make then runs
the sign-off and the project's scripts on them (``make GRADE=... release-judge``),
and ``make signoff`` runs all of it for both grades.
