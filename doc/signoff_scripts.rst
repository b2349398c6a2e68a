Sign-off scripts
================

The sign-off command judges each level on its own: timing, layout, power
grid, the testbench and the rest. A few targets of *Corvina-MCEQ
specification* lie across both levels or outside what the command measures,
and the scripts in ``scripts/`` cover them. Each prints its figures as
``FIGURE name value`` lines and its checks as ``pass`` or ``FAIL`` lines, and
ends with ``PASS name`` or ``FAIL name``. A missing or empty input, a line
that does not parse, a tool that stops on an error or a run that leaves no
result fails the script, never passes it.

Running
-------

``make signoff`` builds both levels to GDS, runs the sign-off command on the
partition and then on the top, and then every script below. Each step writes
its log to ``build/reports/``, and ``build/reports/signoff_summary.txt``
collects every result with its figures. The target fails at the end if any
step failed, after all of them have run. A level counts as passed only with
the verdict ``SIGNOFF PASS``, since ``SIGNOFF OPEN`` still has misses on the
pending list.

A target that a released level misses stands in ``signoff/pending``, in a
row whose key is the step's name, which the sign-off command leaves to the
project, and whose reason reads *grade, releases: check figure unit against
... target of target unit, cause*. The summary marks such a step ``MISS``
and counts it apart, with the pending row, the failed check line, its
figure and its target, only when the row names the grade, the step ran to
its own verdict, every check that failed has a row, the check's target is
the row's, and its figure is at most the row's; any other failure of the
step fails the target as before, and so does a pending list that can't be
read or a step's row that is not in that form. A step that passes while a
row of its grade stands is printed with the row marked out of date. The
summary's last line counts passed steps, listed misses and failures, and
``make signoff`` passes with 0 failed. One miss is listed: the 1.0 GHz grade's full-load
standard-cell power, 110.4 mW against release 1.2's target of 104.4 mW
(*Corvina-MCEQ releases*, Release 1.2), so that grade is not signed off.
The check and its target stay in the power breakdown, which still ends
``FAIL power_breakdown`` on that grade. ``make signoff-summary-selftest``
runs the summary on a listed miss and a met target, each with a pending
list in that form, and on nine planted faults (the figure above the row's,
another target, a second failed check, a step stopped on an error, a check
line without its figure, another grade, no row for the step, a row not in
the form, no pending list), and passes only where each planted fault fails;
CI runs it.

The steps run without echoing their commands, so that the output names a
failure only where one happened; ``make -n`` prints them.

The scripts that time or simulate the block flat read each level's netlist
and its parasitics, which ``scripts/level_parasitics.tcl`` extracts from the
level's final database into ``build/scripts/flat/``. The gate-level runs use
cell models that ``scripts/cell_models.py`` writes from the kit's Liberty
functions. Their registers update 1 ps after the clock edge, so a clock
tree of zero-delay buffers cannot race the data it launches.

``make scripts-selftest`` shows that each script fails on a bad input. It
plants one fault in a copy of a real input (``scripts/plant_faults.py``,
into ``build/scripts/selftest/``), runs the script on the copy and passes
only if the script fails with the expected ``FAIL`` line.

Scripts
-------

===========================  ==============================================  ======================  ==========================================
script                       reads                                           limit                   planted fault that it fails on
===========================  ==============================================  ======================  ==========================================
``utilization.py``           partition floorplan, placed and final DEF;      54% within the          east partitions moved 2 um, so the
                             top's final DEF; partition abstract             outline's rounding;     spine is 13.99 um; the partition's
                                                                             spine, channel, bands   floorplan one row pair taller (53.78%)
                                                                             12 um
``cell_mix.py``              final DEF of both levels                        SLVT 32% of cells;      every LVT cell of the partition made
                                                                             hold buffers under 8%   SLVT (55.5%)
                                                                             of cell area
``latency.py``               the workload run's log and vectors              13 cycles, at most 17   the first taken block of carrier 0
                                                                                                     unmarked
``scan_shift.py``            final netlists, ``scan_chains.tsv`` of each     every chain flushed     scan input of the middle flop of
                             level                                           without a mismatch;     partition chain 2 tied low; a spare
                                                                             every scan flop but     flop listed on chain 1 in place of
                                                                             the spares on a chain   its middle flop
``reset_xcheck.py``          RTL or final netlists,                          no control output       ring node's ``line_sop`` left out of
                             ``tests/reset_xcheck_tb.sv``                    unknown after reset     the reset, in a copy of the RTL
``flat_timing.tcl``          flat netlists and parasitics, the top's         no negative slack       a setup margin of 700 ps on the core
                             constraints per mode                                                    clock, after every other setting
``clock_table.tcl``          flat netlists and parasitics                    skew 100 ps, insertion  one flop of each partition hung on the
                                                                             600 ps                  partition's clock pin
``idle_power.py``            flat netlists and parasitics, workload          idle at most 18% of     idle window set to the full-load one
                             vectors                                         full load
``power_breakdown.py``       flat netlists and parasitics, the idle-power    cells add up to the     the LMS engine's cells renamed into a
                             step's activity                                 power report within     unit that the script does not know
                                                                             0.1%; full load at
                                                                             most 104.4 mW
``footprint.py``             final DEF and LEF of each level, the            no difference in        the top's ``core_clk`` pin one M5 track
                             references from release 1.1                     outline, pins, clock    east
                                                                             entry, grid, spares
``flat_timing_excerpt.py``   the five worst paths of each flat timing run    every run and check     (none: it judges nothing, and fails
                                                                             present                 on a missing or unparsed list)
``bench_checks.py``          RTL, bench and vectors, ``tb/mceq_checks.sv``   every run passes with   each of the three changes that the
                                                                             the bound checks        checks were written for
equivalence, final           the partition's final netlist and the RTL       proved equal            (the equivalence tool's own verdict)
===========================  ==============================================  ======================  ==========================================

Utilization is taken as *Corvina-MCEQ specification* (Sizes and margins)
defines it: the partition's standard cells, taps and SRAMs over its outline,
on the floorplan after the scan swap, fill and decap cells left out. The
band is the outline's rounding to whole row pairs and sites, about 0.13
points. The script prints the placed and routed figures beside it, with the
area that placement, the clock tree, hold buffers and later repair add, and
the floorplan check in CI holds the same figure. The four copies share one
layout, so one figure serves all of them. The top's widths are the gaps
between the partitions' outlines and from them to the die's edges.

The SLVT share counts standard cells by threshold, per level and for the
block, where the partition counts four times. Hold buffers are the cells that
hold repair inserts, which it names ``hold`` and a number. Their area is
taken against all standard-cell area of the level, taps left out.

The latency script takes the bench's verdict and figures from the workload
run's log, then pairs every block taken at the input with the next
``soft_valid`` of its carrier in the vectors. The bench has already checked
that the design's outputs equal the vectors. The throughput figure is
printed for the record only, because the sign-off's goal check judges it.

The scan shift run holds ``scan_en`` and ``test_mode`` high, clocks both
clocks at 10 ns and shifts a random pattern, starting 0011, into every chain
for its length plus 256 cycles. Each scan output must show the pattern
delayed by the chain's length, inverted where the length is odd, since every
ASAP7 scan flop stores its input inverted behind QN. At the top the partition
chains run through the partitions' own netlists. Before it simulates, the
script matches the scan flops of each netlist by name against the order
file. The spare flops (``spare_<cluster>_flop``) must be on no chain, and
every other scan flop on one.

``tests/reset_xcheck_tb.sv`` runs ``mceq_top`` in four states from unknown
registers. Both resets are applied at their minimum length, then every
carrier is enabled over the ring, samples arrive at random and registers are
read, and the core and the ring are each reset alone in mid-traffic. From
the fourth edge of a reset on, ``soft_valid``, both adjacent output valids,
``ring_out_valid`` and ``ring_out_sop`` must be known in every cycle, and
each partition's ``soft_valid``, ``dec_valid`` and ``cfg_ack`` from the
second edge of its own ``rst``. The run must carry traffic to every output
for its checks to count.

Flat timing reads both levels flat, each copy of the partition with its own
parasitics, and the top's constraints of the mode. It adds the partition's
SRAM derates, which the top's file leaves to the partition. Setup is judged
at SS and hold at SS and FF, in ``func`` and ``shift``, and every net that
reaches a load must have parasitics.

The clock table takes every core flop and SRAM clock pin of both levels.
Skew is the spread of their arrivals, each taken midway between its early and
late arrival so that the derates do not count as skew, and insertion the
latest late arrival from the ``core_clk`` port. A clock net that drives more
than 100 register clock pins means that no tree was built, which fails the
script. At SS it also writes ``build/reports/insertion_table.rst``, with the
arrival at each partition clock pin, each clock gate's output and each SRAM
clock pin.

Idle power runs the workload on the flat netlists three times, recording the
switching activity of the full-load, idle and 100G windows that the vectors'
meta file gives, and times power at TT with the extracted parasitics. The
half run goes to the end, so the bench judges the netlists against the
vectors on the way. The SRAMs' power is left out, since the target is about
standard cells. The SAIF reader cannot name instances whose names keep a
``/`` from the RTL hierarchy, so the script gives those pins their simulated
activity one by one.

The power breakdown takes the idle-power step's activity of each window
and times every leaf cell's internal, switching and leakage power in one
session a window. A register's clock-pin share is what its internal power
comes to with every other pin held still. Groups are the clock network's
buffers, the clock gates, the registers' clock pins and the rest of the
registers, hold buffers, the other logic, and leakage by threshold. A cell
that a tool named takes the unit of the nearest named register or SRAM that
it feeds. The cells must add up to the power report's standard-cell total
within 0.1%, every named cell must fall in a known unit, and at most 1% of
the power may stay without one. The full-load figure is held to release
1.2's target of 104.4 mW (90% of release 1.1's).

The footprint comparison extracts each level's outline, pins (name, layer,
shape and place, from the DEF and the LEF view), clock entry, power grid and
spare cells, and compares them with the references in
``signoff/footprint/``, which it wrote from release 1.1's layout. The clock
entry is each clock port of the level's constraints and, at the top, each
partition's clock pin where its copy is placed. Any difference fails.

The flat timing runs also list the five worst paths of each check, and
``flat_timing_excerpt.py`` makes the hand-off excerpt of them, with the worst
slack and TNS of each mode and corner and the paths that run between a
partition copy and the top marked. With ``make signoff RUN=NAME`` the excerpt
and the insertion table are written into ``runs/`` under the run's name.

``make bench-checks`` runs every bench run with the bound checks of
``tb/mceq_checks.sv`` in the four-state simulator, then writes each of the
three changes that the checks stand for into a copy of the RTL and passes
only if ``reset_core`` fails on it with the check's message (*Testbench*,
Bound checks). ``make carrier-equivalence-final`` proves the partition's
final netlist equal to the RTL at every output and SRAM pin, with the
registers free. The sign-off's own comparison with the RTL goes register by
register and leaves the butterfly's product registers to random cycles, so
this step closes the proof from the RTL to the routed netlist.

What is not measured
--------------------

* The activity comes from a zero-delay simulation, so glitch power is not
  counted.
* The SRAM's view is typical only, and the fakeram model's power stands in
  for the memory. Both are estimates, and idle power leaves the SRAMs out.
* The latency is derived from the reference model's vectors, which the
  bench compares with the design's outputs. A block the vectors do not mark
  as taken is not followed.
* The scan shift run checks shifting only. Capture and the test patterns of
  a tester are not simulated.
* The reset run drives the inputs to known values. An unknown input during
  reset is not tried.
