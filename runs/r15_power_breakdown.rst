r15: where the standard-cell power goes, on release 1.1's databases
===================================================================

Release 1.2 is to bring the full-load standard-cell power to 104.4 mW or
less, 90% of the 116.0 mW of release 1.1 (run r13), by the same script on
the same activity windows. Before anything is changed we want to know where
those 116.0 mW go. ``scripts/power_breakdown.py`` splits the power of the
flat routed design of both levels by group of cells and by unit, with the
idle and 100G windows beside full load. This run applied it to r13's
databases: the flat netlists and parasitics that r13's ``make signoff``
extracted on its fresh clone of b79c66c, and the SAIFs and pin lists that
its idle-power step wrote from them. The activity is therefore the one
behind the README's figure, and nothing was simulated again. The script ran
from the working tree on dbd330a, with the layout tool's command line of
``tools/tools.mk`` at four threads, in 1 min 30 s (about 25 s a window):

::

  python3 scripts/power_breakdown.py --pnr "$PNR" --activity $R13/scripts/idle_power \
    --partition-netlist $R13/scripts/flat/mceq_carrier.v --top-netlist $R13/scripts/flat/mceq_top.v \
    --partition-spef $R13/scripts/flat/mceq_carrier.spef --top-spef $R13/scripts/flat/mceq_top.spef \
    --out FOLDER

Here ``$R13`` is r13's build folder. Every figure below is of r13's
databases, measured in run r15.

How it counts
-------------

One layout session a window links both levels flat at TT with the window's
activity, as the idle-power script does, writes the power report and then
every leaf cell's internal, switching and leakage power. A cell is on the
clock network when one of its outputs carries a clock. For the register
clock pins the session then holds every pin of each register but CLK still,
and what is left of the register's internal power is its clock pin's. The
rest of a register's internal and switching power is "rest of the
registers". Groups hold internal and switching power, and leakage stands
apart by the threshold class of the master. Note that a clock net's
switching power, wire and CLK pin capacitance included, counts in the
buffer or gate that drives it, so the clock-pin group is the flops' own internal
power only. In every window the cells add up to the power report's
standard-cell total (116.031 mW against 116.031 at full load), and the
script fails on a gap over 0.1%.

Units come from names. A cell that the RTL or the floorplan names belongs
to a unit by its prefix (``u_dfe/`` is the decision feedback,
``u_cfg_bridge/`` the bridge), and a named cell that fits no unit fails the
script. A cell that a tool named (``_12345_``, ``rebuffer123``, ``hold45``)
takes the unit of the nearest named cell that it feeds, searched level by
level back from the named cells. Where several units reach it at the same
distance, it takes the one that most of them belong to. A cell that feeds
nothing named, such as an output buffer, takes the unit of the nearest cell
that drives it. Clock buffers and gates count in their level's clock tree,
while a gate's enable logic goes to the unit that the gate is named in. The
exchange has no registers (``mceq_exchange`` is wiring and the valid
gating), so its cells are those whose nearest sinks are the partitions'
neighbor inputs (``nlo_*``, ``nhi_*``) or the adjacent-instance outputs.
There are 149 of them, 103 repair buffers on the crossings, 34 output
buffers and 12 cells from synthesis. Left without a unit are 93 top cells
(0.123 mW, 0.11%, under the script's limit of 1%): a tie cell and the 92
buffers that carry the partitions' scan outputs to the top's ``scan_out``
ports, which are driven by the partitions alone and feed only ports.

Results
-------

Power in mW. Groups:

===========================  ======  =======  =====  ======  =======
group                         cells     full   idle    100G  of full
===========================  ======  =======  =====  ======  =======
clock buffers and inverters    1996   12.493  0.346   6.156    10.8%
clock gates                     259    0.742  0.015   0.335     0.6%
register clock pins           21507   15.296  0.160   7.387    13.2%
rest of the registers         21507   18.575  0.106   8.091    16.0%
hold buffers                   5728    1.368  0.079   0.688     1.2%
combinational logic          165827   67.005  0.091  29.982    57.7%
leakage, LVT                  67483    0.056  0.103   0.081     0.0%
leakage, RVT                  88454    0.011  0.015   0.013     0.0%
leakage, SLVT                 39380    0.485  0.727   0.615     0.4%
standard cells               195317  116.031  1.642  53.349   100.0%
SRAMs, left out                   8   22.691  1.031  11.822
===========================  ======  =======  =====  ======  =======

Units. A partition row is one copy, the mean of the four, and its share
counts all four:

===========================  =====  =======  =====  ======  =======
unit                         cells     full   idle    100G  of full
===========================  =====  =======  =====  ======  =======
butterfly                     7256    4.429  0.018   2.129    15.3%
canceller                    10111    6.369  0.028   2.436    22.0%
decision feedback            19398   11.029  0.093   5.455    38.0%
LMS engine                    7019    1.488  0.035   0.419     5.1%
register block                 978    0.068  0.004   0.036     0.2%
memory interface               442    0.343  0.001   0.162     1.2%
partition input                298    0.344  0.003   0.173     1.2%
clock tree                     512    3.065  0.025   1.472    10.6%
spares                         170    0.021  0.000   0.010     0.1%
one partition, mean of four  46184   27.155  0.206  12.292    93.6%
four partitions                     108.622  0.826  49.168    93.6%
input stations                1733    1.969  0.224   1.125     1.7%
output stations               1331    2.056  0.010   1.041     1.8%
exchange                       149    0.164  0.001   0.082     0.1%
monitor                       3574    1.879  0.048   1.002     1.6%
bridge                        1401    0.030  0.029   0.032     0.0%
ring                          1559    0.038  0.039   0.049     0.0%
carrier control                205    0.054  0.054   0.054     0.0%
top registers                  132    0.014  0.014   0.014     0.0%
resets                          45    0.013  0.013   0.013     0.0%
clock tree                     207    1.050  0.362   0.692     0.9%
spares                         160    0.019  0.019   0.019     0.0%
without a unit                  93    0.123  0.002   0.057     0.1%
top                          10589    7.410  0.816   4.181     6.4%
standard cells                      116.031  1.642  53.349   100.0%
===========================  =====  =======  =====  ======  =======

The three largest groups
------------------------

**Combinational logic**, 67.0 mW (57.7%). 88% of it is the partitions'
datapath: the decision feedback takes 29.3 mW over the four
copies, the canceller 17.4 and the butterfly 12.5, against 2.5 in the LMS
engine and 2.7 in the top's stations. By cell kind the full adders of the
sums and products lead (FAx1, 22,563 cells, 13.5 mW, 20% of the group,
2,596 of each copy's 5,536 in the decision feedback), then the
inverters (INVx1, 33,450 cells, 6.9 mW). The buffers that the layout's
repair inserted (``rebuffer<N>``, 14,305 cells) take 11.9 mW, 18% of the
group. The largest single cells are such buffers on register outputs of
high fanout: ``rebuffer3376`` (BUFx16f, 8 uW in each copy) carries the
decision feedback's loop register ``loop_decision[1]`` to 43 gates, and
``rebuffer4962`` a canceller neighbor register to 45.

**Rest of the registers**, 18.6 mW (16.0%), and **register clock pins**,
15.3 mW (13.2%). The two groups are the same 21,507 registers, 33.9 mW in
all, 45% of it in the clock pins. An SDFHx1, 85% of the registers, spends
0.73 uW at its clock pin. That is of the order of the CLK pin energy that
the kit's TT Liberty gives for the cell (0.25 to 0.55 fJ an edge in the
tables we read), though we did not work it out from them. The decision
feedback holds 42 to 44% of each group. Its 16 precomputed symbol-1 candidates
(``u_dfe/candidates``, 1,088 flops a copy) take 9.5 mW, 28% of all
register power, followed by the butterfly's products (320 flops a copy,
3.0 mW) and the canceller's side sums (240 a copy, 2.5 mW). The LMS
engine holds almost a third of the flops (1,735 a copy) but spends only
3.3 mW. Its clock pins cost 0.20 uW a flop on average, which fits its tap
registers sitting behind one clock gate a tap.

The fourth group, **clock buffers**, takes 12.5 mW (10.8%): 1,996 buffers
and no inverters, 456 in each partition copy (BUFx6f 285, BUFx16f 57,
BUFx12f 45, BUFx4 38, BUFx8 31) and 172 at the top. A partition register
sits 6 to 8 clock cells (buffers and gates) below the partition's
``clk`` pin, and a top register or partition pin 3 to 11 below its clock
port. This group carries the switching of every clock net. The 259 clock
gates add 0.7 mW.

Idle and 100G
-------------

The idle window draws 1.642 mW, half of it leakage (0.845 mW, 0.727 of it
SLVT). With every carrier off, the top's ungated trunk and the ring clock
still run (0.36 mW in the top's clock tree). The input stations draw
0.22 mW because the sample inputs still toggle: their input and hold
buffers draw the same 0.15 mW as at full load, and the stations' gated
flops 0.07 mW at their data pins. Leakage reads higher in the idle window
than at full load (0.845 against 0.552 mW). The Liberty gives leakage by input state, and the idle window leaves
the nets in other states, which is the likely cause. We did not look into
it further. In the 100G window carriers 0 and 1 draw 26.1 and 22.6 mW and
carriers 2 and 3 0.2 mW each, 53.3 mW in all.

Against r13's figure
--------------------

r13's idle-power step gave 116.029, 1.642 and 53.348 mW for the three
windows (``FIGURE power_full_mw 116.029``), and the README rounds the first
to 116.0. This run gives 116.031, 1.642 and 53.349 mW. The 0.002 mW comes
from rounding alone: the idle-power script reads the power report at four
digits and subtracts the SRAMs, where this script adds up the cells. The
netlists, parasitics, activity and constraints are the same.

Checks
------

From the run's log:

::

  pass  full window adds up: cells 116.031 mW, the power report 116.031 mW (0.000%)
  pass  full window clock pins within register power: 15.296 of 27.765 mW internal
  pass  full window power with a unit: 0.123 mW without one (0.11%)
  FIGURE power_breakdown_full_mw 116.031
  FIGURE power_group_combinational_logic_mw 67.005
  FIGURE power_group_rest_of_the_registers_mw 18.575
  FIGURE power_group_register_clock_pins_mw 15.296
  PASS power_breakdown

The self-test copy of the partition netlist has the LMS engine's 1,773
cells renamed ``u_lmx/`` (``plant_faults.py power_breakdown``). On it the
script failed as it should, with ``FAIL  every named instance in a known
unit: 1773 cells of the partition and 0 of the top fit no unit``. Its three
activity checks failed too, since 35,308 of 769,647 pins lost their
activity. With ``--target-mw 104.4`` the script fails on r13's databases
with ``FAIL  full-load standard-cell power: 116.031 mW, target 104.4 mW``,
which is where release 1.2 starts.

Not run, and weak points
------------------------

* The script is not yet a step of ``make signoff`` or ``make
  scripts-selftest``. The runs above called it directly with the arguments
  that those steps give, and the self-test step's make lines ran once, on
  r13's files, from a makefile outside the repository.
* The activity is zero-delay, so glitch power is not counted. The SRAMs'
  22.7 mW rest on the typical-only fakeram view and are an estimate.
* Units are found from the netlist's structure, because synthesis
  flattened the hierarchy. A cell shared by several units goes to the one
  with the most sinks at the nearest distance, a tie to the unit listed
  first, so the reset and scan-enable trees land in whichever unit holds
  most of their sinks.
* The clock-pin share rests on the Liberty's internal power by pin state.
  For the four flops with an asynchronous reset the figure with the other
  pins held still is slightly above the toggling one, so their rest reads
  -0.000 mW.
* A partition row of the unit table is the mean of the four copies. In the
  100G window that mean averages two running and two stopped copies, so
  the per-copy figures above are the ones to read there.
