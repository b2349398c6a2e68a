r07: hold at the top's sample inputs, and the outline from a defined utilization
================================================================================

Two changes came out of r06's open items: the top's hold buffers on the
sample inputs, and the partition utilization that the sign-off script held
to a band that no document derived. Trials ran the flow of the changed level
in a scratch build and judged it with the sign-off's ``slack`` and ``clocks``
checks, and the whole partition and the top's layout checks on the final
state (flow commit 6c9a9aa).

Hold at the sample inputs
-------------------------

In r06 the top's worst hold at FF was +3.4 ps, from ``smp_data[15]`` into
the input station of carrier 0, and 715 of the top's 849 hold buffers sat on
the sample inputs. The port budget counts from the register nearest the mean
clock arrival (here an output station flop of carrier 2), and the path at FF
read as follows (ps):

::

  reference register, early clock               201.8   (mean 217.0, midway between early and late)
  input external delay (minimum)                  0.0
  smp_data[15] and wire                           0.5
  input2496 (port buffer, BUFx2)                 11.9
  hold3526, hold3527, hold3528 (BUFx2, 2 BUFx4)  44.2
  data arrival                                  258.4
  capture flop, late clock                      239.6   (midway 224.1, 7 ps after the mean)
  uncertainty and library hold time              15.4
  data required                                 255.0   slack +3.4

The 37.8 ps between the reference's early edge and the station flop's late
edge has two parts. About 31 ps is the 5% early and late derate on the whole
insertion of each clock path, which a port budget takes without any common
path credit. The other 7 ps is where the stations sit on the tree: the
builder hung the four stations' clock gates behind a one-fanout BUFx4 delay
buffer, so their flops came 5 to 7 ps after the mean at both corners. With
the uncertainty and the flop's hold time, each bit needed 53 ps of data
delay, the port buffer and wire gave 12, and repair filled the rest with
three BUFx2 and BUFx4 cells.

Two fixes went into the flow (f2abde3):

* Clock tree: after the tree is built, the four input-station gates take
  the clock from that delay buffer's input, one level nearer the root. The
  station flops moved from 5.4 ps after the mean to 4.5 ps before it (FF,
  sign-off extraction, on the r06 partition). On the final layout they
  stand 12 ps (FF) to 19 ps (SS) before it, within the specification's
  50 ps for registers on port paths.
* Hold repair at the top may use the kit's hold buffers (HB1xp67 to
  HB4xp67), which give twice a BUFx4's delay for the same area (34 against
  18 ps at FF). The other repairs keep every xp size barred, as before.

Trials on the r06 partition, each judged by the sign-off's slack check:

=======================================  ========  =========  =======  ========  ==========
flow                                     hold bufs  area um2   top %    worst     worst setup
                                                                        hold FF   SS
=======================================  ========  =========  =======  ========  ==========
r06                                      849       77.3       5.32     +3.4      +93.2
gates moved, BUFx only                   928       85.3       5.98     -         -
hold buffers only                        340       31.0       2.20     +1.3      +94.8
gates moved and hold buffers             412       35.3       2.57     +6.4      +69.0
the same, 50 ps setup margin (kept)      371       32.9       2.37     +7.4      +87.2
=======================================  ========  =========  =======  ========  ==========

Moving the gates alone took 12 ps off the worst sample hold before repair
(-45.7 to -33.9 ps in the flow) but no buffer, since each bit still needed
more than a BUFx2 could give. With the hold buffers the station flops' move
is what keeps the sample hold clear: +1.3 ps without it, +15.1 ps with it.
The third trial met setup at +23 ps in the flow's estimate at global route,
so no repair pass ran, and a chain-input path of the top read +69 ps at
sign-off. The top now keeps 50 ps of setup in hand in the flow, which gave
+87.2 ps. The block's setup is set inside the partition in either case.

One HB4xp67 a bit is the least that the budget needs: after the move, the
late capture edge stands 25.1 ps after the reference's early edge, and with
10 ps of uncertainty and 3.4 ps of hold time the data must take 38.4 ps, of
which the port buffer gives 12. No single cell gives 26 ps or more with less
area (HB3xp67 gives 25.6 ps unloaded). The 31 ps of derate and the 10 ps of
uncertainty are the budget's, and the input delay of 0 is the
specification's.

Utilization and the outline
---------------------------

The specification now defines utilization once (*Corvina-MCEQ
specification*, Sizes and margins): standard cells after the scan swap,
taps and the two SRAMs over the outline, on the floorplan that placement
starts from, held to 54% within the outline's rounding to whole row pairs
and sites (0.13 points). Measured so, the r06 outline held 53.65%, which the
script now fails:

::

  FAIL  partition utilization: 53.65% on the floorplan, target 54% +- 0.13 points of outline rounding

The floorplan had sized the outline with an estimate of 88 um2 of taps,
where 51.7 um2 were placed. It now sizes it once with the estimate, places
the taps, and sizes it again with their area (6c9a9aa):

=====================================  ===================  ===================
figure                                 r06                  r07
=====================================  ===================  ===================
partition outline                      108.270 x 130.140    108.000 x 129.600
partition area                         14,090.3 um2         13,996.8 um2
utilization, defined (floorplan)       53.65%               54.01%
utilization, placed / routed           55.26% / 56.80%      55.42% / 57.35%
top die                                228.528 x 294.840    227.988 x 294.840
bands                                  11.340 um            11.880 um
partition setup / hold FF (sign-off)   +26.7 / +5.7 ps      +30.7 / +6.8 ps
partition power, workload              33.1 mW              33.6 mW
=====================================  ===================  ===================

Of the 3.3 points that the routed partition adds, placement's buffering and
sizing give 1.4 (198 um2), the clock tree 0.6 (89 um2), hold buffers 0.8
(118 um2) and repair after the tree 0.5 (63 um2). The top's die kept its
height: the floorplan takes the widest bands of at most 12 um that put the
partitions' pins on their tracks, 11.880 um here. Both outlines stay under
the specification's outline goals.

The whole sign-off of the partition passed on the new outline, and the top's
layout checks (slack, clocks, routing, power, IR, LVS and the rest, all but
the bench and mutant checks, which no layout change reaches) passed too.

What went unchecked here
------------------------

The trials were judged by the sign-off's slack and clock checks only. The
full sign-off of both levels on these commits is run r09.
