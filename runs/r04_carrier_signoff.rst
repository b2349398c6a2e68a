r04: the partition routed and signed off
========================================

The partition went on from r02 through the clock tree, global and detailed
routing, fill, GDS and its hand-off views, and a whole
``signoff run signoff/mceq_carrier.toml --record`` judged it. Flow commit
a0a2c77, 8 threads; the layout steps took under two minutes and the sign-off
run eleven.

.. image:: r04_carrier_routed.png
   :width: 240

The first whole run failed on three items. ``structure`` found eight
``cfg_wdata`` bits that nothing reads, since no register field is wider than
12 bits a half; the interface ignores unused write bits, so they are listed
under ``[[allow]]`` with that reason. ``routing`` found one M4 spacing marker
where the two stacked SRAMs abutted: the decision memory's ``rd_out[0]`` pin
lay 0.048 um from the sample memory's obstruction, against 0.072 um for wide
M4. The floorplan now leaves 0.288 um (six M4 tracks) between them, and the
router then left no marker. ``record`` had no row yet. The second run passed:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
        note: 15152 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS mceq_carrier: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===========================  ==============  ==============
figure                       first run       second run
===========================  ==============  ==============
setup slack, SS              +28.3 ps        +26.7 ps
hold slack, worst corner     +5.4 ps         +5.7 ps
clock insertion (latency)    181.7 ps        181.3 ps
clock skew                   12.6 ps         11.1 ps
clock pin slew, TT           25.8 ps         28.4 ps
router markers               1               0
utilization                  56.8%           56.8%
power, workload              33.2 mW         33.1 mW
static IR drop               0.39%           0.39%
mutants caught               28 / 18         29 / 19 (of 30 / 20)
===========================  ==============  ==============

Hold buffers are 1.8% of cell area and SLVT cells 21.8% of cells, from the
flow's own reports. The SRAM has a typical view only, so paths through it,
its power and the IR drop are estimates, and the kit ships no layout of it,
so DRC and LVS take it as a black box of its LEF pins. The DRC deck ran on 36
of the die's 154 windows. The ``rtl`` check rests on 20,000 random cycles for
1,404 of 15,055 compare points (the butterfly products, which synthesis
restructured).
