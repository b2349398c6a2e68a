r13: release 1.1
================

The release run took a fresh clone of commit b79c66c and ran ``make
signoff RUN=r13`` at eight threads, then ``make scripts-selftest``, then
``signoff run --release`` at both levels, each into its own folder, and
``make handoff``. ``make signoff`` took 37 minutes. Both levels came out
byte for byte as the r11 layout (SHA-256 of the final DEFs ``0666882e...``
for the top and ``76acddb4...`` for the partition), so the ECO trials of
r12 start from the released databases, and the pictures of r11 show the
released layouts.

.. image:: r11_top_routed.png
   :width: 320
   :alt: mceq_top of release 1.1, routed (drawn in r11)

.. image:: r11_carrier_routed.png
   :width: 240
   :alt: mceq_carrier of release 1.1, routed (drawn in r11)

A first ``make signoff`` on a fresh clone of 1be8676 gave SIGNOFF PASS at
both levels but failed the scan shift step at both: it counted every scan
flop in a netlist against the chain order, and the spare flops (17 in the
partition, 16 at the top) are scan flops off the chains by design::

  FAIL  every partition scan flop on a chain: 4947 scan flops in the netlist, 4930 in the order file
  FAIL  every top scan flop on a chain: 1696 scan flops in the netlist, 1680 in the order file

Commit b79c66c matches the flops by name, needs every spare flop off the
chains and every other scan flop on one, and adds a self-test that lists a
spare on chain 1. The chains themselves flushed in that run as in this one.

::

  PASS  signoff-mceq_carrier
        SIGNOFF PASS mceq_carrier: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  signoff-mceq_top
        SIGNOFF PASS mceq_top: 31 passed; not applicable: frozen, antenna, rebuilt
  PASS  spares_carrier         spare cells in place: 170 as on the floorplan
  PASS  spares_top             spare cells in place: 160 as on the floorplan
  PASS  revision_ties
  PASS  scan_shift_carrier     4930 scan flops and 17 spare flops in the netlist, 4930 in the order file
  PASS  scan_shift_top         1680 scan flops and 16 spare flops in the netlist, 1680 in the order file
  ...
  signoff: 22 passed, 0 failed

All 12 steps of the scripts' self-test saw their script fail on
its planted fault, the new ``scan_order`` among them::

  PASS  scan_order: failed as it should: FAIL  every partition scan flop on a chain: 4930 scan flops
        and 17 spare flops in the netlist, 4930 in the order file; not on a chain:
        u_lms/field[1]$_DFF_P_; spares on a chain: spare_03_flop

Then the release bars:

::

  signoff run signoff/mceq_carrier.toml --release -j 8 --out build/release_mceq_carrier
  SIGNOFF PASS mceq_carrier: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  signoff run signoff/mceq_top.toml --release -j 8 --out build/release_mceq_top
  PASS  drc          3 of 3 items passed, 1393 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mceq_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports say ``release: true``, and the ``record`` check found this
run's figures equal to ``signoff.csv``, which whole runs with ``--record``
had written from the same layouts before commit 0fa1ae7.

=========================================  =====================  =====================
figure                                     r10, release 1.0       r13, release 1.1
=========================================  =====================  =====================
flat setup WNS, func, SS                   +28.6 ps               +25.1 ps
flat hold WNS, func, SS / FF               +19.7 / +5.5 ps        +22.7 / +6.3 ps
flat setup WNS, shift, SS                  +284.0 ps              +289.1 ps
partition setup / hold (own run)           +30.7 / +6.8 ps        +28.1 / +6.1 ps
top setup / hold (own run)                 +99.9 / +5.5 ps        +64.1 / +7.4 ps
clock skew over both levels, SS / FF       28.1 / 28.4 ps         33.6 / 25.9 ps
insertion from core_clk, SS                372.0 ps               392.1 ps
hold buffers, partition / top / block      1.80 / 1.68 / 1.79%    1.61 / 2.69 / 1.67%
SLVT, partition / top / block              21.0 / 5.9 / 20.3%     20.8 / 8.2 / 20.2%
idle power against full load, TT           1.4% (1.67 of 116.9)   1.4% (1.64 of 116.0)
100G mode, TT                              53.8 mW                53.3 mW
partition utilization, defined / routed    54.01 / 57.35%         54.06 / 57.33%
spine, channel, bands                      11.99, 11.88, 11.88    11.99, 11.88, 11.88
static IR drop, partition / top            0.37 / 0.86%           0.35 / 0.88%
power, workload, TT, partition / all       33.6 / 139.7 mW        33.4 / 139.0 mW
latency, throughput                        13 cycles, 64.0 Gb/s   13 cycles, 64.0 Gb/s
mutants caught, partition and top          29/30, 19/20           29/30, 19/20
outlines, partition / die                  13,996.8 / 67,220.0    14,017.8 / 67,315.5
spare clusters, partition / top            none                   17 / 16
=========================================  =====================  =====================

Idle and 100G power are in mW and estimates, as every power figure that
rests on the SRAM's view. The insertion table and the flat timing excerpt
of this run are ``r13_insertion_table.rst`` and ``r13_flat_timing.rst``,
and the cluster tables ``r13_spare_clusters_carrier.rst`` and
``r13_spare_clusters_top.rst``, the same as r11's. The worst path through a
partition's boundary is ``adjw_dec_in[1]`` into carrier 0's canceller at
+41.2 ps (FF hold).

``make handoff RUN=r13`` then collected the hand-off set in the same clone
in 15 minutes: 32 files and the manifest, the views of both levels in
agreement, and every read-back of the hand-off SDC on the hand-off netlist
and SPEF equal to this run's sign-off slack (0.000 ps apart at every mode,
corner and check). The top's slow Liberty timed as a macro against the flat
timing (``make handoff-view-timing``) agrees within 2.5 ps at every port
group but the chain inputs, where four of the 19 ports are 5.2 to 6.2 ps
off, so the check fails on that group, as it did on release 1.0's layout
(two ports, up to 6.5 ps, run r10)::

  FAIL  scan_in setup slack of the view: 4 of 19 ports off by more than 5.0 ps, the most scan_in[10]: view 126.3 ps, flat 132.5 ps
  FAIL  scan_in hold slack of the view: 2 of 19 ports off by more than 5.0 ps, the most scan_in[3]: view 141.4 ps, flat 136.1 ps

Top hold buffers
----------------

The top holds 472 hold buffers (2.69% of its cell area) against 275
(1.68%) in release 1.0, still under the limit of 8%. Replays of the top's
clock-tree and global-route stages from the stage databases of r10 and of
this layout (at four threads, the flow's own scripts, its own timing on
estimated wires) give exactly those counts and show where the rise comes
from:

===============================================  ==============  ==============
figure, FF, means over the 256 sample ends       r10             r11 = r13
===============================================  ==============  ==============
hold buffers after the clock tree                262             274
hold buffers added at global route               13              198
reference register's early arrival, before /     188.3 / 188.4   194.5 / 189.0
after the routed clock-tree repair
station capture clock, before / after            207.2 / 207.2   215.4 / 216.2
need before hold repair                          32.8 ps         41.4 ps
slack before hold repair, worst / mean           +3.1 / +11.5    +6.25 / +13.1
ends below the 5 ps margin before hold repair    13              0
slack after hold repair, worst / mean            +8.45 / +11.95  +20.1 / +26.1
===============================================  ==============  ==============

Arrivals are in ps. The routed clock-tree repair at global route kept a
retune of ``core_clk`` on this layout, where on r10's it undid the retune
because it cost hold. The retune moves the sample inputs' reference
register (``u_monitor``, in the south band) 5.5 ps earlier and the
stations' capture 0.8 ps later, so the need grows from 34.6 to 41.4 ps.
Every sample end still met the 5 ps margin, yet hold repair padded all 256
of them: it added 152 buffers after the clock-tree chains and resized 239
input buffers, about 13.9 ps an end. On r10 it added 13 buffers for the 13
ends below the margin. Why the repair padded ends that already met the
margin on this layout, and not on r10's where the slack was smaller, was not
pinned down. A replay that repairs only the ends below their margin added 3
buffers (277 in all) and left +5.4 ps at FF, and a replay without the
clock-tree retune added 51 (325). Neither was taken into the release: the
padding costs area under the limit and gives the samples margin, and each
change needs a new sign-off. The partition's timing views do not reach
these paths. They are written one corner a session and without the port
driver, and the stations capture the top's own sample ports.

What stays unchecked: the SRAM's figures rest on its typical view and are
estimates, DRC ran on 138 of the top's 690 windows, LVS traced metal without
device extraction, the IR drop takes the top's M9 pins as ideal sources, and
the top's slow Liberty is up to 6.2 ps off the flat timing at four chain
inputs (above).
The top's 472 hold buffers are padding of sample ends that already met
their margin (*Corvina-MCEQ releases*, Known limits of 1.1).
