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

======================  ============  ==============================================
folder                  level         change
======================  ============  ==============================================
``top_metal_revision``  mceq_top      metal revision 0 to 1 (REVISION reads 0x0101),
                                      with ``rtl.patch`` and ``bench.patch``
``carrier_inverters``   mceq_carrier  one net through two spare inverters, logic
                                      unchanged (a trial of the spare path)
======================  ============  ==============================================

Change lists
------------

A change list is a TOML file with the level's module name, one reason, and
the changes in the order they are made:

.. code-block:: toml

   level = "mceq_carrier"
   reason = "net _14333_ through the inverter pair of cluster 01"

   [[change]]
   do = "use_spare"
   spare = "spare_01_inv_0"
   new_nets = ["eco_14333_inverted"]
   pins = { A = "_14333_", Y = "eco_14333_inverted" }

   # the second inverter, onto the new net eco_14333_restored, goes here

   [[change]]
   do = "disconnect"
   pin = "_61393_/A"
   net = "_14333_"

   [[change]]
   do = "connect"
   pin = "_61393_/A"
   net = "eco_14333_restored"

==============  ====================================  ==================================================
``do``          keys                                  what it does
==============  ====================================  ==================================================
``disconnect``  ``pin``, ``net``                      takes the pin off the net it is on now
``connect``     ``pin``, ``net``                      puts an open pin on an existing net
``move_tie``    ``net``, ``from``, ``to``             moves the net from one tie cell's output to
                                                      another's; a net of the target with no load goes
``use_spare``   ``spare``, ``pins``, ``new_nets``     takes an unused spare, clears its dont_touch and
                                                      puts the listed pins on the listed nets; inputs
                                                      not listed stay on the cluster's tie net
==============  ====================================  ==================================================

Pins are written ``INSTANCE/PIN`` with the instance's name as the final
netlist has it, without the escape (``u_top_regs/g_metal_revision[0].u_bit/u_tie_low/L``).
Any change may carry a ``note``. Spares are the cells ``spare_<cluster>_<kind>``
placed with each level, and a spare counts as unused only while each input
is on its cluster's ``spare_<cluster>_tie_lo`` and each output is open.

``scripts/eco_edit.py`` reads the list and the level's final netlist and
checks every change before it writes anything: the instance, pin and net
exist, a spare is unused, no output joins a driven net, and every touched
net is left with exactly one driver. A fault stops it with a line that
starts with ``eco_edit:`` and names the change, for example::

  eco_edit: change 2 (use_spare): use_spare: spare_01_inv_0 is in use, its input A is on _14333_, not on spare_01_tie_lo

It writes the edited netlist, the database edits as OpenROAD Tcl (calls
of the procedures in ``flow/common/eco_edits.tcl``, each of which checks
the pin's net in the database first) and the list of touched nets. ``make eco-selftest`` shows it failing on a spare used
twice and on a pin that the cell lacks.

The stage
---------

``flow/common/eco_route.tcl`` opens the level's start database as the
level's own routing step does, sources the edits inside an incremental
global route, removes the wires of the touched nets and routes them again
in detail. It adds no cell, so the fill is left alone. It writes
``final.odb``, ``final.def`` and ``final.v`` under ``$(BUILD)/eco/NAME``,
and make then checks that the written netlist holds exactly the edited
connections, counts moved cells and changed wires against the start DEF,
and writes the GDS and the level's views there.

==============================  ==========================================================
command                         what it does
==============================  ==========================================================
``make eco-top-revision``       the top's ECO, its patched sources and their synthesis,
                                GDS and views
``make eco-carrier-inverters``  the partition's ECO, GDS and views
``make eco-trials``             both, each with its sign-off (``--only``), the sign-off's
                                slack of the start layout and the flat timing
``make eco-selftest``           the change-list checks on two bad lists
``make eco-candidates``         partition nets near each spare cluster, with their slack
==============================  ==========================================================

To pick a partition net for a spare, ``make eco-candidates`` lists the nets
whose driver lies nearest to each cluster, with their worst setup and hold
slack over both corners (``flow/common/eco_candidates.tcl``), into
``$(BUILD)/eco/carrier_candidates.txt``.
