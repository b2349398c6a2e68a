r05: the top routed and judged with its partitions
==================================================

The top went on from r02 through its clock tree, routing, fill and GDS on the
routed partition's views (flow commit b213021), and a whole
``signoff run signoff/mceq_top.toml`` judged it after the partition's own run
had passed.

.. image:: r05_top_routed.png
   :width: 240

The clock tree follows the plan. The four carrier gates sit within 20 um of
the ``core_clk`` pin, each driving its own trunk of three LVT ``BUFx12f``
down its side of the spine, and the tree builder balances each partition pin
against the top's own flops with the 176 ps of insertion that the partition's
view states. Left to itself the builder drove each 130 um trunk with two
buffers and 80 ps edges, so the trunks are placed by the flow and kept from
the builder.

A first global route overflowed at the north end of the spine (141% of
capacity on ten edges). The bridge's read-back multiplexer sat in the north
band and drew 128 monitor bits and 128 partition read-data bits up the
spine. Gates that read only the monitor now go to the south band, which took
the wires crossing the north end of the spine from 717 to 490 and the
overflow to 0.

The first whole run failed on ``ir``: VDD dropped 1.188% against the top's
1.0% share, with the top's own cells and each partition at its own run's
33.1 mW. The rails along the north and south edges had lost their vias under
the M5 pins, and the M8 and M9 straps stood 21.6 um apart. The rows now stop
one row short of those edges and the straps stand 10.8 um apart; the drop
fell to 0.82% (VDD) and 0.74% (VSS), and the rerun of every check the change
could touch passed.

::

  FAIL  ir           1 of 2 items passed
        fail drop/VDD: 1.188 % (at most 1), 8.32 mV at clkbuf_leaf_2__02153_ (109.836, 292.14)
  (after)
  PASS  ir           2 of 2 items passed
  PASS  levels       1 of 1 items passed
  PASS  drc          (138 of 690 windows)

===================================  ==============  ==============
figure                               first run       rerun
===================================  ==============  ==============
setup slack, SS                      +86.0 ps        +93.2 ps
hold slack, worst corner             +7.7 ps         +3.4 ps
static IR drop, VDD                  1.19%           0.82%
power, workload (partitions incl.)   138.0 mW        138.2 mW
router markers                       0               0
===================================  ==============  ==============

Insertion from the ``core_clk`` pin to the registers of both levels is 354 ps
at SS with 17.7 ps of skew, counting each partition's flops as its pin arrival
plus the view's insertion (the partition's own 11 ps spread comes on top).
Hold buffers are 5.3% of the top's cell area; 715 of the 849 sit on the sample
inputs into the input stations, which have a minimum input delay of 0 against
the mean arrival. The exchange and the adjacent ports needed none (worst hold
+32 ps and +75 ps), so the plan's expectation that hold fixing lands on the
exchange flops did not hold.

What is weak or unchecked here: the hold margin of +3.4 ps on the sample
inputs; the drop is measured with every M9 strap as an ideal source, not at
real bump positions; DRC ran on 138 of 690 windows.
