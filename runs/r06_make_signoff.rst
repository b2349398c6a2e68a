r06: make signoff, both levels signed off
=========================================

``make signoff`` on commit 3ddb820 rebuilt both levels to GDS (their
databases came out byte-identical to r04 and r05), ran the whole sign-off of
the partition and then of the top, and then the project's own scripts. It
took 26 minutes. Both levels gave SIGNOFF PASS and every script passed:

::

  PASS  signoff-mceq_carrier
        SIGNOFF PASS mceq_carrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  signoff-mceq_top
        SIGNOFF PASS mceq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: 16 passed, 0 failed

Since r05 only the outline goals changed: the first whole top run with
``--record`` failed ``goals`` because the goal held the die to 67,379 um2 and
the exact area is 67,379.2 um2. Both goals now carry the exact outline.

=====================================  ========================  ==============
script figure                          result                    limit
=====================================  ========================  ==============
flat setup WNS, func, SS               +24.5 ps                  >= 0
flat hold WNS, func, SS / FF           +21.5 / +5.8 ps           >= 0
flat setup WNS, shift, SS              +262.5 ps                 >= 0
flat hold WNS, shift, SS / FF          +21.5 / +5.8 ps           >= 0
clock skew, both levels, SS / FF       21.3 / 17.2 ps            <= 100 ps
clock insertion from core_clk, SS      380.0 ps                  <= 600 ps
hold buffers, partition / top / all    1.64 / 5.32 / 1.84%       < 8% of area
SLVT, partition / top / all            20.2 / 4.0 / 19.4%        <= 32%
idle power against full load, TT       1.7% (1.9 of 115.1 mW)    <= 18%
100G mode power, TT                    53.2 mW                   recorded
partition utilization, routed          56.8%                     54% +- 3
spine, channel, bands                  11.99, 11.88, 11.34 um    <= 12 um
latency                                13 cycles                 <= 17
throughput                             64.0 Gb/s                 64
scan chains failing (4 and 19)         0                         0
control outputs unknown after reset    0 (RTL and netlist)       0
=====================================  ========================  ==============

The insertion table at each partition clock pin, gated branch and SRAM
clock pin is ``r06_insertion_table.rst``. Power figures exclude the SRAMs,
whose 3 mW each is an estimate, and come from zero-delay activity, so glitch
power is not counted. The partition's utilization is 56.8% once taps, the
clock tree and hold buffers are in; its outline was sized for 54% of the
synthesized cells and SRAM. What stays weak: hold at the top is +3.4 ps on the
sample inputs, the IR drop is taken with every M9 strap as an ideal source,
DRC ran on a sample of windows, and the sign-off's ``rtl`` check rests on
random cycles for 1,404 compare points of the butterfly.
