r17: release 1.2
================

The release run took a fresh clone of commit b76fbd9 and ran ``make
signoff RUN=r17`` at eight threads (41 minutes), then ``make
scripts-selftest``, then ``signoff run --release`` at both levels, each
into its own folder, ``make handoff RUN=r17`` and ``make
handoff-view-timing``.
Both levels came out byte for byte as the layouts that the whole
``--record`` runs before b76fbd9 had judged, so ``runs/signoff.csv`` holds
this layout's figures.

.. image:: r17_top_routed.png
   :width: 320
   :alt: mceq_top of release 1.2, routed

.. image:: r17_carrier_routed.png
   :width: 240
   :alt: mceq_carrier of release 1.2, routed

Both levels passed their sign-off, and every own step passed but the power
breakdown, which fails on the release's full-load target::

  PASS  signoff-mceq_carrier
        SIGNOFF PASS mceq_carrier: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  signoff-mceq_top
        SIGNOFF PASS mceq_top: 31 passed; not applicable: frozen, antenna, rebuilt
  PASS  idle_power
        FIGURE power_full_mw 110.251
  FAIL  power_breakdown: exit 1, see build/reports/power_breakdown.log
        FAIL  full-load standard-cell power: 110.250 mW, target 104.4 mW
  PASS  footprint_carrier
  PASS  footprint_top
  ...
  signoff: 24 passed, 1 failed

All 14 steps of the scripts' self-test saw their script fail on its planted
fault, the two new ones among them::

  PASS  power_breakdown: failed as it should: FAIL  every named instance in a known unit: 1773 cells
        of the partition and 0 of the top fit no unit (u_lmx/...)
  PASS  footprint: failed as it should: FAIL  pins: 1 difference, first pin core_clk: ...

Then the release bars:

::

  signoff run signoff/mceq_carrier.toml --release -j 8 --out build/release_mceq_carrier
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS mceq_carrier: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  signoff run signoff/mceq_top.toml --release -j 8 --out build/release_mceq_top
  PASS  drc          3 of 3 items passed, 1250 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS mceq_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports say ``release: true``, and the ``record`` check found the
figures equal to ``signoff.csv``.

=========================================  =====================  =====================
figure                                     r13, release 1.1       r17, release 1.2
=========================================  =====================  =====================
full-load standard-cell power, TT          116.0 mW               110.3 mW
idle / 100G mode                           1.64 / 53.3 mW         1.43 / 50.6 mW
clock buffers, both levels                 12.5 mW                9.6 mW
setup, flat, SS                            +25.1 ps               +27.1 ps
hold, flat, SS / FF                        +22.7 / +6.3 ps        +19.4 / +5.8 ps
top's own level, setup SS / hold FF        +64.1 / +7.4 ps        +98.8 / +7.4 ps
skew, SS / FF                              33.6 / 25.9 ps         33.0 / 27.6 ps
insertion, SS                              392.1 ps               380.2 ps
SLVT share of the block                    20.2%                  15.4%
hold buffers, block / top                  1.67% / 2.69%          1.56% / 2.22%
partition clock buffers                    456                    269
top hold buffers                           472                    340
IR drop, partition / top                   0.35% / 0.88%          0.41% / 0.91%
power with SRAMs, partition / top          33.4 / 139.0 mW        32.2 / 134.2 mW
partition utilization, floorplan / routed  54.06% / 57.33%        54.06% / 57.12%
outlines, pins, grid, spares               -                      as 1.1 (footprint)
=========================================  =====================  =====================

The full-load figure misses the release's target of 104.4 mW by 5.9 mW.
Run r16 gives the four attempts behind it and what limits it.

``make handoff`` first stopped because the insertion table and the flat
timing excerpt were in ``runs/`` under the run's name, where ``make
signoff RUN=r17`` had written them. ``make handoff RUN=r17`` then collected
32 files, and every view check and read-back passed (the top's hold at FF
read back as 7.420 ps against 7.420 signed off, in shift mode as in func).
``make handoff-view-timing`` failed on one port group, as listed in the
release notes::

  FAIL  scan_in setup slack of the view: 5 of 19 ports off by more than 5.0 ps,
        the most scan_in[4]: view 137.9 ps, flat 147.2 ps
  FAIL  scan_in hold slack of the view: 6 of 19 ports off by more than 5.0 ps,
        the most scan_in[4]: view 233.3 ps, flat 225.2 ps

The 16 chain inputs into the partitions are 2.3 to 9.3 ps off, the top's own
three within 1 ps, and every other group passes.

What stays unchecked: the SRAM's figures rest on its typical view and are
estimates, DRC ran on a sample of the top's windows, LVS traced metal
without device extraction, the IR drop takes the top's M9 pins as ideal
sources, and the activity is zero-delay, so glitch power is not counted.
