r10: release 1.0
================

The release run took a fresh clone of commit ebef1b4, with the sign-off
record renewed in r09 and the three fault patches of the bound checks in the
sign-off configuration, and ran ``make signoff RUN=r10`` and then ``signoff
run --release`` at both levels. ``make signoff`` took 43 minutes with CI
running beside it. Both levels came out byte for byte as in r09 (equal
SHA-256 of both final DEFs), so every figure equals r09's.

::

  PASS  signoff-mceq_carrier
        SIGNOFF PASS mceq_carrier: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  signoff-mceq_top
        SIGNOFF PASS mceq_top: 31 passed; not applicable: frozen, antenna, rebuilt
  ...
  PASS  equivalence_final
  PASS  bench_checks
  signoff: 19 passed, 0 failed

Then the release bars, each in its own folder:

::

  signoff run signoff/mceq_carrier.toml --release
  SIGNOFF PASS mceq_carrier: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  signoff run signoff/mceq_top.toml --release
  SIGNOFF PASS mceq_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports say ``release: true`` with no check left out.

Since r09 the sign-off also runs its ``faults`` check, which plants each
patch of ``tests/cases/faults/`` in a copy of the project and needs the
bench's bound checks to catch it:

::

  faults clock_on_lost_in_reset  the command exited with 2 and printed 'carrier 3 clock gave 0 pulses'
  faults cfg_ack_reset_high      the command exited with 2 and printed 'cfg_ack 1 at'
  faults cfg_rdata_every_cycle   the command exited with 2 and printed 'outside the acknowledge of a read'

The equivalence of the routed partition with the RTL proved all 433 compare
points with the registers free, so the proof reaches from the RTL to the
routed netlist of the partition without the random cycles that the
sign-off's register-by-register comparison needs for the butterfly's 1,404
product registers. The top's own comparison with the RTL proves every
register. The verdict lines are kept in ``tools/README.rst``.

=========================================  =======================================
figure                                     r10
=========================================  =======================================
flat setup WNS, func, SS                   +28.6 ps
flat hold WNS, func, SS / FF               +19.7 / +5.5 ps
flat setup WNS, shift, SS                  +284.0 ps
partition setup / hold (own run)           +30.7 / +6.8 ps
top setup / hold (own run)                 +99.9 / +5.5 ps
clock skew over both levels, SS / FF       28.1 / 28.4 ps
insertion from core_clk, SS                372.0 ps
hold buffers, partition / top / block      1.80 / 1.68 / 1.79% of cell area
SLVT, partition / top / block              21.0 / 5.9 / 20.3% of cells
idle power against full load, TT           1.4% (1.67 of 116.9 mW); 100G 53.8 mW
partition utilization                      54.01% defined, 57.35% routed
spine, channel, bands                      11.99, 11.88, 11.88 um
static IR drop, partition / top            0.37 / 0.86% (estimate)
power, workload, TT                        33.6 mW a partition, 139.7 mW in all
latency, throughput                        13 cycles, 64.0 Gb/s
mutants caught, partition and top          29/30 and 19/20 at each level
outlines                                   13,996.8 um2 and 67,220.0 um2
=========================================  =======================================

The insertion table and the flat timing excerpt of this run are
``r10_insertion_table.rst`` and ``r10_flat_timing.rst``. No path of the
five worst of any check runs between a partition and the top; the worst
that crosses a partition's boundary is ``adjw_dec_in[12]`` into carrier 0's
canceller at +33.8 ps (FF hold).

``make handoff RUN=r10`` then collected the hand-off set in the same clone
in 11 minutes: 32 files and the manifest, every read-back within 1 ps of
this run's sign-off, and the views of both levels in agreement. The top's
slow Liberty timed as a macro against the flat timing (``make
handoff-view-timing``) agrees within 4.4 ps at every port group but the
chain inputs, where two of the 19 ports are 5.0 to 6.5 ps off (the most
``scan_in[11]``, setup 182.7 ps in the view against 189.2 ps flat). On the
r06 layout ten ports were off by up to 14.5 ps (r08). The check fails on
that group, which stays listed.

=================  ====  ==========  ==========  =====  =========  =========  =====
ports              bits  flat setup  view setup  off    flat hold  view hold  off
=================  ====  ==========  ==========  =====  =========  =========  =====
smp_data           256   +337.3      +337.5      +0.3   +44.8      +44.5      -0.4
soft_data          256   +132.6      +126.1      -0.8   +89.6      +83.5      -0.4
adjw_dec_in        16    +131.1      +132.4      +2.1   +83.8      +81.8      -2.4
adje_dec_out       16    +153.9      +144.5      -3.8   +115.3     +111.8     +2.7
adjw_dec_out       16    +149.8      +140.5      -4.0   +112.1     +108.5     +2.6
ring_in_data       8     +5832.7     +5833.3     +0.6   +34.2      +33.3      -0.8
ring_out_data      8     +5642.6     +5622.2     -1.1   +195.4     +182.9     +0.6
scan_in            19    +151.4      +149.4      -6.5   +34.7      +33.9      +5.0
scan_out           19    +94.2       +85.0       -4.4   +135.1     +121.8     +2.5
=================  ====  ==========  ==========  =====  =========  =========  =====

The slacks are each group's worst, and ``off`` is the view's slack less the
flat slack without the common clock path's credit, at the port furthest off
(the full table of every port group is in the run's
``build/handoff_checks/view_timing/view_timing.txt``).

What stays unchecked: the SRAM's figures rest on its typical view and are
estimates, DRC ran on 138 of the top's 690 windows, LVS traced metal without
device extraction, the IR drop takes the top's M9 pins as ideal sources, and
the top's slow Liberty is up to 6.5 ps off the flat timing at two chain
inputs.
