r25: hand-off of both grades, and the chain inputs' view timing
===============================================================

This run hands off speed grade 2 beside the 1.0 GHz grade and traces why
the top's slow Liberty is off the flat timing at the chain inputs that
enter the partitions. It ran on the layouts of run r21 (release 1.2's for
the 1.0 GHz grade, and the grade's that run r20 built), copied into a
build folder of its own, at two threads:

::

  make handoff RUN=r17
  make handoff-view-timing handoff-view-timing-selftest handoff-check-selftest
  make GRADE=sg2 handoff RUN=r21
  make GRADE=sg2 handoff-view-timing handoff-view-timing-selftest handoff-check-selftest

A hand-off from the routed levels took 12 to 16 minutes, each view timing
and each self-test about 20 s.

The grade's hand-off set
------------------------

``make GRADE=sg2 handoff`` now writes into the grade's own folders
(``build/handoff_sg2``, ``build/handoff_checks_sg2``), takes the grade's
constraints for the hand-off SDC and for the flat side of the view timing,
and reads each level's sign-off back against
``build/signoff/mceq_carrier_sg2`` and ``build/signoff/mceq_top_sg2``. Before
this, the hand-off SDC and the flat view timing read the 1.0 GHz
constraints (core clock at 1.0 ns) for either grade, and the read-back
looked for the 1.0 GHz levels' reports.

It collected 32 files (463 MB) with the insertion table and flat timing
excerpt of run r21. Every view check and read-back passed, each within
0.001 ps of the sign-off:

=====  ======  ===============  ==============  ===============  ==============
mode   corner  partition setup  partition hold  top setup        top hold
=====  ======  ===============  ==============  ===============  ==============
func   SS      +15.307          +19.420         +40.197          +19.141
func   TT      +56.996          +8.178          +120.237         +12.079
func   FF      +73.874          +3.863          +160.669         +6.640
shift  SS      +5665.482        +19.420         +289.442         +19.141
shift  TT      +5765.068        +8.178          +495.629         +12.079
shift  FF      +5821.919        +3.863          +593.712         +6.640
=====  ======  ===============  ==============  ===============  ==============

The manifest of either grade now has a column that marks the items whose
figures can rest on the SRAM's typical-only view (every Liberty and SDC
file, the insertion table and the flat timing excerpt, 20 of 32). For the
1.0 GHz grade, the 32 files came out byte for byte as the head's
``make handoff`` gave them on the same layouts, and the manifest differs
only by that column.

The chain inputs
----------------

The view timing at SS, as the view's slack less the flat slack without the
common path's credit, at the port furthest off. The port groups not listed
agree within 1.8 ps in both grades and did not change.

==================  ===============  ===============  ===============  ===============
ports               1.0 GHz, setup   1.0 GHz, hold    grade, setup     grade, hold
==================  ===============  ===============  ===============  ===============
``scan_in``, built  -9.3             +8.0             -5.2             +5.5
with pin buffers    +0.8             -1.0             +0.9             -1.1
``adjw_dec_in``     -4.5             +3.8             -0.9             +0.7
==================  ===============  ===============  ===============  ===============

Per port, the gap is the delay of the port's driver. In the flat design
the budget's ``BUFx4_ASAP7_75t_L`` drives the real wire. In the macro it
drives the view's pin capacitance, which holds that wire lumped. At
``scan_in[4]`` of the 1.0 GHz top::

  flat:  1   22.29   81.31   19.98  782.31 ^ scan_in[4] (in)
              122.62   32.91  815.22 ^ rebuffer148/A (BUFx2_ASAP7_75t_L)
  view:  1   22.29   71.92   33.36  795.69 ^ scan_in[4] (in)

The driver's 13.4 ps more in the view account for the whole setup gap of
9.3 ps and 4.1 ps more, which the view gives back inside its arc. At the 16
partition chain inputs of the 1.0 GHz top the driver takes 2.6 to 13.4 ps
more in the view, and at the top's own three chains under 0.1 ps.

The 16 inputs have no buffer at the pin. Global placement (timing driven)
buffered each net part of the way to its partition (``rebuffer148`` appears
in ``3_1_gplace``), and ``buffer_ports`` in the next step buffered 281
inputs and left out the 50 whose nets already drove a buffer: these 16 and
the 34 adjacent-instance inputs. The adjacent inputs' buffers stand near
their pins (5 to 10 fF on the pin), the chain inputs' up to 22 fF away.
How far the gap goes follows where placement put those buffers, which is
why it grew from 1.1 to 1.2. The views themselves were written as intended:
written again from the routed databases, every view of both grades came out
byte for byte the same, and the partition's chain pins load 0.53 to 0.58 fF
behind their own input buffers in both grades.

To confirm it, a copy of each grade's routed top got a ``BUFx2_ASAP7_75t_R``
at each of the 16 pins, 3 um inside the edge, with the touched nets routed
again (0 violations). Its slow view against its own flat timing then passed
at every port group (``PASS handoff view-timing``), and the chain inputs
agreed within 1.1 ps. The buffer cost the chain inputs 58 ps of setup slack
in the 1.0 GHz grade (131.1 to 73.5 ps) and 53 ps in the grade (105.8 to
52.9 ps), and a ``BUFx4f_ASAP7_75t_R`` 31 ps in the grade (to 75.1 ps).

The grade's top rebuilt for run r23 (new tree and chain ends) first had the
same pattern: ``buffer_ports`` again buffered 281 inputs, the 16 chain
inputs started at placement's buffers, and ``make GRADE=sg2
handoff-view-timing`` failed at ``scan_in[1]`` alone (setup -5.2 ps, hold
+4.6 ps), with every other port group within 1.5 ps.

The cause is therefore in the top's layout, not in the view generation, and
no view changed. The 1.0 GHz grade keeps its layout, so its view stays off
at the chain inputs. For the grade, the top's flow now puts a
``BUFx4f_ASAP7_75t_L`` at every input pin that ``buffer_ports`` leaves out
(50 pins), before repair, which sizes it (run r23). On that top the grade's
view timing passed at every port group, ``scan_in`` within +0.9 ps in setup
and -1.1 ps in hold, and every group within 1.6 ps (run r23).

Self-test
---------

``make handoff-view-timing-selftest`` times a copy of the top's slow view
whose setup arc at ``smp_valid[0]`` is 20 ps longer (16 table rows), and
the check must fail at that port alone. It failed as it should in both
grades::

  FAIL  smp_valid setup slack of the view: 1 of 4 ports off by more than 5.0 ps, the most smp_valid[0]: view 288.4 ps, flat 308.1 ps
  FAIL  smp_valid setup slack of the view: 1 of 4 ports off by more than 5.0 ps, the most smp_valid[0]: view 218.7 ps, flat 238.4 ps
  pass  smp_valid hold slack of the view

``make handoff-check-selftest`` failed on its two bad views in both grades
as before.

What failed or went unchecked
-----------------------------

* ``make handoff-view-timing`` fails in the 1.0 GHz grade at ``scan_in``, a
  listed miss: 5 and 6 of 19 ports, as in release 1.2.
* The grade's hand-off and read-back here ran on the layouts of run r20;
  on the final layouts they ran in the release run (run r26).
* The top's sign-off report that the grade's read-back compared with here
  was the newest in the build folder, whose verdict was FAIL at ``sdc``.
  The read-back compares slacks and the layout's hash, not the verdict.
* The view timing covers ``func`` at SS only, the mode and corner of the
  slow view.
