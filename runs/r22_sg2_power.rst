r22: where speed grade 2's extra power goes
============================================

Speed grade 2 draws 127.7 mW of standard-cell power at full load (TT, SRAMs
left out), against release 1.2's 110.3 mW at 1.0 ns. Both grades run the
workload's vectors cycle for cycle, so we scale 1.2 to 0.9 ns by multiplying
its internal and switching power by 1.0 / 0.9 and leaving its leakage as it
is. That gives 122.5 mW, and the grade stands 5.3 mW above it. The grade has
no power target of its own beyond idle at most 18% of full load, which it
meets at 1.4%. This run splits the 5.3 mW by cell class and unit and puts it
on its causes.

The breakdowns come from ``scripts/power_breakdown.py`` on each grade, and
the comparison from a new script, ``scripts/power_compare.py``, which also
prices each grade's SLVT cells against their LVT twins in a session of its
own (``scripts/power_threshold.tcl``). The 1.0 GHz side is release 1.2's
layouts as make signoff extracted and simulated them in run r21 (flat files
and activity in ``build/scripts``). For the grade, the flat files of the
build folder still held run r20's first top, so run r21's levels (the
partition the same as r20's cell for cell) were copied aside, extracted and
simulated again at 0.9 ns. That run gave 127.732 mW full, 1.750 mW idle and
58.719 mW in the 100G mode, as r21 did. Every session ran at two threads.

How the difference is split
---------------------------

Cells keep the unit that the breakdown gives them. A class is the
breakdown's group with the repair buffers (``rebuffer``, ``even``,
``load_slew``) and port buffers taken out of the combinational logic, which
is split by threshold. For the attribution each cell counts once, in the
first item that takes it: the LMS read-ahead register (``decision_ahead``
and its gate), the clock buffers and gates, the repair, hold and port
buffers, then its unit. The SLVT premium of a cell is its power as built
less its power with every SLVT cell of the design on its LVT twin (same
layout, parasitics and activity, timing not rechecked). The premium of an
item therefore also holds what the twins change in the cells around them.

By class
--------

Power in mW, both levels, all four partitions:

=====================  ======  ======  =======  =======  =======  ==========
class                  cells   cells   1.2      1.2      grade    difference
                       1.2     grade   1.0 ns   scaled
=====================  ======  ======  =======  =======  =======  ==========
register clock pins     21507   21511   15.148   16.831   17.071      +0.241
rest of the registers   21507   21511   17.899   19.888   20.269      +0.381
clock buffers            1239    1352    9.628   10.697   11.743      +1.046
clock gates               259     263    0.764    0.849    0.795      -0.053
repair buffers          17072   16690   11.110   12.345   13.300      +0.956
hold buffers             5272    6069    1.370    1.522    1.645      +0.122
port buffers             1636    1636    1.311    1.457    1.348      -0.109
combinational, LVT      57554   63873   22.891   25.434   27.047      +1.613
combinational, RVT      69450   58663   18.718   20.798   15.843      -4.955
combinational, SLVT     23166   35725   11.013   12.237   18.090      +5.853
leakage, LVT            65865   71313    0.055    0.055    0.064      +0.008
leakage, RVT           101020   89792    0.012    0.012    0.011      -0.000
leakage, SLVT           30270   44677    0.331    0.331    0.509      +0.178
standard cells         197155  205782  110.250  122.456  127.736      +5.281
=====================  ======  ======  =======  =======  =======  ==========

SLVT cells are 21.7% of the grade's standard cells against 15.4% in 1.2.

By unit
-------

=============================  =======  =======  =======  ==========
unit                           1.2      1.2      grade    difference
                               1.0 ns   scaled
=============================  =======  =======  =======  ==========
decision feedback               43.644   48.474   48.982      +0.507
canceller                       24.116   26.791   28.477      +1.686
butterfly                       17.321   19.243   20.496      +1.253
partition clock tree             9.433   10.476   11.480      +1.004
LMS engine                       5.760    6.391    6.701      +0.310
rest of the partition            2.917    3.239    3.432      +0.193
four partitions                103.191  114.614  119.568      +4.954
top, all units                   7.059    7.842    8.169      +0.327
standard cells                 110.250  122.456  127.736      +5.281
=============================  =======  =======  =======  ==========

The partition rows hold all four copies. Of the top's 0.33 mW, the output
stations take 0.22 and the monitor 0.09, in buffers, and the top's clock
tree is unchanged (-0.003 mW).

Attribution
-----------

==============================  =======  =======  ==========  =======  ======
item                            1.2      grade    difference  SLVT     rest
                                scaled                        premium
==============================  =======  =======  ==========  =======  ======
LMS read-ahead register           0.000    0.298      +0.298   +0.001  +0.296
clock buffers and gates          11.592   12.583      +0.991   +0.187  +0.805
repair, hold and port buffers    15.389   16.383      +0.994   +0.130  +0.865
decision feedback                42.726   43.520      +0.795   +0.771  +0.023
LMS engine                        5.930    5.689      -0.241   -0.004  -0.238
butterfly                        18.182   19.290      +1.108   +0.050  +1.059
canceller                        23.580   24.748      +1.168   +0.218  +0.950
rest of the partition             1.561    1.745      +0.184   +0.041  +0.143
top                               3.496    3.480      -0.017   +0.009  -0.026
standard cells                  122.456  127.736      +5.281   +1.403  +3.878
==============================  =======  =======  ==========  =======  ======

The SLVT premium grows from 2.839 mW (1.2, scaled) to 4.242 mW, 1.403 mW
more: 1.109 mW of internal power, 0.134 mW of switching and 0.160 mW of
leakage. The larger SLVT share is therefore the largest single cause, and
most of it is internal power rather than leakage.

**The butterfly and the canceller**, +2.0 mW beyond their SLVT cells, are
the next. Their RTL is shared, but the grade synthesizes the partition with
90 ps of setup margin. Their adders come out with fewer full adders and
more XOR and majority cells (butterfly: FA 5,636 to 5,080, XOR2 720 to
1,420, MAJ 276 to 844 over four copies; canceller: FA 5,980 to 5,524, MAJ
348 to 704), and their combinational power rises by 1.0 mW each.

**The clock tree** takes 1.0 mW more: 1,352 clock buffers against 1,239,
all of it in the partitions (the partition's tree has 73 BUFx12f against
45), while the clock gates draw slightly less. **Repair, hold and port
buffers** take another 1.0 mW, mostly in the canceller (+0.52 mW) and at
the top's output stations and monitor.

**The LMS read-ahead register** (59 flops a copy and their gate, 240 cells)
draws 0.298 mW. Without it and its buffers, the LMS engine draws 0.241 mW
less than 1.2's scaled. The grade drops the 1.0 GHz unit's ``kept_sample``,
``field`` and ``kept_error`` (352 flops, -0.438 mW), and its registers
decoded a cycle ahead (``sample_pair``, ``update_armed``, the regressor
selects and three more) add 0.478 mW. The kept rows (``kept_row``) draw
0.33 mW less. They now load from the read-ahead register instead of the
memory's output, which we take to be the reason but did not trace. This
figure was counted from the breakdown's cell tables by hand and is not in
the comparison's report.

**The decision feedback loop** costs nothing beyond its SLVT cells: 0.795
mW more, of which 0.771 mW is SLVT premium. Its new slicing logic (AO33
cells 272 to 1,800, OA331 500 to 1,856) replaces about as much in full
adders and majority cells as it adds.

Idle against full load
----------------------

=========================  ========  =======  ============
grade                      full      idle     idle of full
=========================  ========  =======  ============
release 1.2, 1.0 ns        110.250   1.428    1.3%
speed grade 2, 0.9 ns      127.736   1.750    1.4%
=========================  ========  =======  ============

The limit is 18%, and the grade's idle-power step passed at 1.4%.

Checks
------

From the comparison's log::

  pass  grade sg2: activity and session at the grade's clock: core_clk 0.9 ns in the session and 0.9 ns in the simulation, 0.9 ns in the design file
  pass  grade sg2: breakdown and threshold session agree: 0 cells in only one of them, 0.000 uW apart cell by cell
  pass  grade sg2: every SLVT cell on an LVT twin: 0 masters without one
  pass  grade sg2: classes add up: 127.736 mW, the power report 127.736 mW (0.000%)
  pass  grade sg2: LMS read-ahead register found: 240 cells in the grade, 0 in the 1.0 GHz grade
  FIGURE power_compare_difference_mw 5.281
  FIGURE power_compare_slvt_premium_difference_mw 1.403
  PASS power_compare

The same checks passed on the 1.0 GHz side. With one spare flop's internal
power doubled in a copy of the grade's breakdown, the script failed with
``FAIL  grade sg2: breakdown and threshold session agree: 0 cells in only
one of them, 1.341 uW apart cell by cell``. The breakdown script now takes
the grade (``--grade``, or ``GRADE`` as make gives it) and checks that its
sessions and the activity's simulation ran at the grade's clock. On release
1.2's files it gave the same cell tables, byte for byte, and the same
figures as run r21, and given ``--grade sg2`` with 1.2's activity it failed
with ``FAIL  full window at the grade's clock: core_clk 0.9 ns in the
session and 1 ns in the simulation, 0.9 ns for sg2``.

``make GRADE=sg2 power-compare`` repeats the whole chain on the grade's
current layouts: flat files, the three gate-level windows, the breakdown
and the comparison, into ``build/scripts_sg2/power_compare``. It is also a
step of the grade's ``make signoff``, beside the power breakdown.

Not run, and weak points
------------------------

* These figures are of run r21's levels. The levels were rebuilt in run
  r23 (top clock tree, pin buffers, scan chain ends, the loop's valid
  register), where the same comparison, run by ``make GRADE=sg2
  signoff-scripts``, gives 128.7 mW, 6.3 mW above release 1.2 scaled. Its
  split is in run r23.
* The make targets and the self-test step were not run through make here.
  Their commands ran by hand on copies in a build folder of their own, as
  listed above. The make target ran in run r23.
* The SLVT premium is a pricing, not a design: the LVT twins would miss
  timing, and only LVT twins were priced, not RVT.
* The attribution depends on the order of its items, and the premium of an
  item includes changes in neighbouring cells.
* Activity is zero-delay, so glitch power is not counted. The SRAMs are left
  out, and their view is typical only.
* The project's power scripts read the grade in ``func``, with the ring
  clock at 10 ns, while the sign-off command reads the top's power in the
  ``workload`` mode at 9 ns. Every pin takes its activity from the
  simulation, so we expect little difference, but it was not measured.
* The breakdown's table of clock buffers ("most used") listed ties in a
  different order from run to run. It now lists them in name order, which
  changes no figure.
