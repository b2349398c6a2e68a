r09: make signoff after the closure changes
===========================================

``make signoff RUN=r09`` ran on a fresh clone of commit 136316b, which holds
every layout, constraint and script change since r06: the input stations'
clock and the hold buffers at the top, the outline from the defined
utilization, the bench's bridge reset run and random starts, the final
netlist's equivalence, the bound checks and the flat timing excerpt. It
took 33 minutes. Both levels were built afresh and came out byte for byte as
in the trials of r07.

::

  PASS  signoff-mceq_carrier
        SIGNOFF PASS mceq_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  signoff-mceq_top: exit 1, see build/reports/signoff-mceq_top.log
        FAIL  record       21 of 23 items passed, 0 s
              fail cell_area_um2: 1386.7, recorded as 1454.4 (within 29.1)
              fail excepted_endpoints: 2880, recorded as 2878 (within 0.02)
  signoff: 18 passed, 1 failed

Every other check of both levels passed, and so did every one of the
project's own steps. The top failed only ``record``, which compares the
figures with ``runs/signoff.csv`` of r06. The top's cells lost 4.7% of
their area with the 574 hold buffers that r07 took out. The reset ports'
``set_max_delay`` lines now reach one more endpoint from ``core_rst_n`` and
one fewer from ``ring_rst_n`` in the functional mode (12 and 6 against 11
and 7), and one more from ``core_rst_n`` in the shift mode, on the new
netlist. The 13 exceptions and their text are unchanged. ``signoff run
--record`` then ran at both levels in the same clone, and the renewed
``runs/signoff.csv`` was committed.

===================================  ======================  =============================
figure                               r06                     r09
===================================  ======================  =============================
flat setup WNS, func, SS             +24.5 ps                +28.6 ps
flat hold WNS, func, SS / FF         +21.5 / +5.8 ps         +19.7 / +5.5 ps
flat setup WNS, shift, SS            +262.5 ps               +284.0 ps
partition setup / hold (sign-off)    +26.7 / +5.7 ps         +30.7 / +6.8 ps
top setup / hold (sign-off)          +93.2 / +3.4 ps         +99.9 / +5.5 ps
clock skew, both levels, SS / FF     21.3 / 17.2 ps          28.1 / 28.4 ps
clock insertion from core_clk, SS    380.0 ps                372.0 ps
hold buffers, partition / top / all  1.64 / 5.32 / 1.84%     1.80 / 1.68 / 1.79%
SLVT, partition / top / all          20.2 / 4.0 / 19.4%      21.0 / 5.9 / 20.3%
idle power against full load, TT     1.7%                    1.4% (1.67 of 116.9 mW)
100G mode power, TT                  53.2 mW                 53.8 mW
partition utilization                56.8% routed            54.01% defined, 57.35% routed
spine, channel, bands                11.99, 11.88, 11.34 um  11.99, 11.88, 11.88 um
static IR drop, partition / top      0.39 / 0.82%            0.37 / 0.86%
latency, throughput                  13 cycles, 64.0 Gb/s    13 cycles, 64.0 Gb/s
mutants caught, partition and top    29/30, 19/20            29/30, 19/20
===================================  ======================  =============================

The skew over both levels grew from 21 to 28 ps because the input stations
are now clocked up to 19 ps before the mean on purpose (r07). The worst top
hold, +5.5 ps at FF, is a shift path inside the bridge; the worst sample
input path holds +15 ps. Hold at FF inside the partition (+6.8 ps) is the
block's worst in its own run, and +5.5 ps flat.

The insertion table and the flat timing excerpt of this run are
``r09_insertion_table.rst`` and ``r09_flat_timing.rst``. The pictures
``r09_top_routed.png`` and ``r09_carrier_routed.png`` were drawn from the
same final DEFs (equal SHA-256), in the trial build of r07.

What stays weak or unchecked: the SRAM-based figures are estimates, DRC ran
on 138 of the top's 690 windows, the IR drop takes every M9 pin of the top as
an ideal source, and three of the sign-off's four mutant survivors are caught
only by the bench's bound checks, which the sign-off's bench cannot hold.
