r21: make signoff of both grades
================================

A fresh clone of commit 6d07abe ran ``make signoff RUN=r21`` at eight
threads, with the 1.0 GHz grade's levels built first by ``make
carrier-final carrier-gds carrier-views top-route top-gds top-views`` in the
same clone (10 minutes). The first attempt stopped when the machine's disk
filled; the run below started again from the built levels, with the reports
emptied. ``make signoff`` then built speed grade 2's levels (its DFE file had
changed since an earlier build in the clone) and judged both grades.

The 1.0 GHz grade
-----------------

Both levels came out byte for byte as release 1.2's (run r17): both final
DEFs and the top's GDS have the same SHA-1 as in r17's clone, and the
synthesized netlists, the partition's GDS and its slow view the same as the
build that r17 judged. Its sign-off and own steps gave what r17 gave::

  PASS  signoff-mceq_carrier
        SIGNOFF PASS mceq_carrier: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  signoff-mceq_top
        SIGNOFF PASS mceq_top: 31 passed; not applicable: frozen, antenna, rebuilt
  FAIL  power_breakdown: exit 1, see build/reports/power_breakdown.log
        FAIL  full-load standard-cell power: 110.250 mW, target 104.4 mW
  ...
  signoff: 24 passed, 1 failed

with skew 33.0 ps and insertion 380.2 ps at SS, full load 110.251 mW, and
flat timing, insertion table and spare tables equal to r17's but for their
header lines (``runs/r17_*``; the r21 copies were not committed).

Speed grade 2
-------------

Both grade levels passed their whole sign-off, ``record`` included against
the figures of run r20, and ``drc`` now run at the top::

  PASS  signoff-mceq_carrier_sg2
        SIGNOFF PASS mceq_carrier_sg2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
  PASS  signoff-mceq_top_sg2
        SIGNOFF PASS mceq_top_sg2: 31 passed; not applicable: frozen, antenna, rebuilt
  FAIL  flat_timing_func_ss: exit 1, see build/reports_sg2/flat_timing_func_ss.log
        FAIL  flat timing func SS setup: WNS -4.8 ps, TNS -8.4 ps
  ...
  signoff: 22 passed, 1 failed

The grade's layouts are the ones run r20 signed off (same SHA-1 for both
levels' DEF and GDS). Every own step passed but flat setup at SS, which
misses by 4.8 and 3.6 ps at two endpoints, the top's own paths from the
core reset's asynchronous stage to ``adje_dec_out_valid`` and
``adjw_dec_out_valid``. This is the "top own" group of run r19 (-21.2 ps on
release 1.2 at 0.9 ns), whose planned fix, placing and sizing the
reset-masked valid path, was not made. On the first top layout of run r20
the same paths had passed. The top rebuilt there (revision buffers, a new
SDC for the workload mode) got a different tree: skew over both levels rose
from 31.6 to 60.0 ps, the deepest arrival from 373.1 to 412.0 ps, with the
monitor's gated branches at about 390 ps late against the partition pins'
180 ps. The failing path launches from a flop on a leaf nine buffers down
the top's tree, clocked at 396.2 ps, while the port budgets count from a
register clocked at 312.0 ps (``u_carrier0/u_butterfly/y[6]``), so 84 ps of
the 320 go to the clock before the reset's 246 ps of logic and output
buffering. Clocking the reset stage from an earlier branch, or shortening
its path to the ports, is the fix. The next DFE loop path is at +11.7 ps,
and the boundary at +25.2 ps.

=========================================  ==================  ==================
figure                                     1.2 (r17 = r21)     grade (r21)
=========================================  ==================  ==================
flat setup, func, SS                       +27.1 ps            -4.8 ps, missed
flat hold, SS / FF                         +19.4 / +5.8 ps     +11.3 / +5.1 ps
shift setup, SS                            +288.7 ps           +272.7 ps
skew, SS / FF                              33.0 / 27.6 ps      60.0 / 27.4 ps
insertion, SS                              380.2 ps            412.0 ps
SLVT, block / partition / top              15.4% / - / -       21.7 / 22.3 / 10.2%
hold buffers, partition / top              1.56 / 2.22%        1.65 / 2.39%
full load / idle / 100G, TT                110.3 / 1.43 /      127.7 / 1.75 /
                                           50.6 mW             58.7 mW
latency, throughput                        13, 64.000 Gb/s     13, 71.111 Gb/s
partition utilization, floorplan / routed  54.06 / 57.12%      54.06 / 57.62%
=========================================  ==================  ==================

The grade's insertion table and flat timing excerpt are
``runs/r21_sg2_insertion_table.rst`` and ``runs/r21_sg2_flat_timing.rst``,
and its spare tables ``runs/r21_sg2_spare_clusters_*.rst``, all written by
the run.

Not run here: the scripts' self-tests on the grade (they were seen to fail
on the 1.0 GHz grade's inputs, and the scripts are the same), the grade's
hand-off views against flat timing, and ``signoff run --release``.
