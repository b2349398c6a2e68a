Run r32: outline W at its freeze
================================

``make GRADE=w signoff-grade RUN=r32 SIGNOFF_OPTIONS=--record THREADS=8`` on
commit 4a4d614 judged outline W's levels as 84b7a94 builds them: run r30's
partition, and the top with the revision read stops every 40 um and the
M7 to M9 grid at 8.64 um (run r30 says why). The run recorded W's figures in
``runs/signoff.csv``, so ``record`` was not applicable in it. The footprint
references that it compares against were written from the same layouts at
the freeze (22272cf).

::

  SIGNOFF PASS mceq_carrier_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record
  SIGNOFF PASS mceq_top_w: 30 passed; not applicable: frozen, antenna, rebuilt, record
  signoff: 26 passed, 0 failed

``goals`` has nothing to judge on the partition, because outline W's locked
limits carry no outline goal yet: the freeze's outlines are in the
specification (Outline W, Freeze). ``frozen`` has no table, since W is no
ECO of an earlier layout.

================================  ==================  ==================
figure                            outline W (r32)     r30
================================  ==================  ==================
flat setup at SS, func / shift    +12.5 / +242.5      +12.5 / +226.6
flat hold at SS / FF              +21.7 / +6.7        +21.7 / +6.7
partition setup / hold            +16.0 / +6.7        +16.0 / +6.7
top setup / hold                  +93.8 / +7.6        +95.4 / +8.4
skew at SS / FF                   53.3 / 42.6         29.6 / 36.0
insertion at SS / FF              383.7 / 237.9       364.6 / 231.0
hold buffers, block               1.42%               1.43%
SLVT, block                       22.7%               22.6%
partition utilization, routed     57.43%              57.43%
IR drop, partition / top          0.53% / 0.65%       0.53% / 1.03%
full-load standard cells          110.6 mW            110.6 mW
idle against full load            1.5%                1.5%
mutants, partition and top        29/30, 19/20 each   29/30, 19/20 each
lines / branches, top             99.9% / 98.2%       99.9% / 98.2%
================================  ==================  ==================

The denser grid moved the top's tree: skew at SS rose from 29.6 to 53.3 ps,
within the 100 ps limit, and insertion by 19 ps. The top's side of the
crossings at placement is 122.8 and 126.1 ps inward of 165 and 168.5 and
183.9 ps outward of 195; the flat boundary path is the east output, at
+100.2 ps. Each crossing's data bits run 155 to 162 um, 104 to 117 um of it
on M6, with one or two repeaters a bit.

Flat timing excerpt, insertion table and spare tables: ``r32_w_*``.
Pictures: ``r32_top_w_routed.png``, and the partition's in run r30.
