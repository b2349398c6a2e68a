r11: spare clusters and the REVISION register (1.1 layout)
==========================================================

Both levels were rebuilt from commit 6e49574 with the spare clusters and
the revision tie pairs (flow at eight threads, in the lead's build folder,
not a fresh clone). The partition's RTL and netlist are unchanged; the top
gained the REVISION register at 0x0005.

.. image:: r11_top_routed.png
   :width: 320
   :alt: mceq_top of run r11, routed

Partition
---------

Seventeen clusters (18.8 um2) widen the outline by three sites to
108.162 x 129.600 um, 54.06% on the floorplan, and the die to
228.312 x 294.840 um (67,315 um2, under the goal of 67,379.2). Every spare
stands where the floorplan fixed it (``r11_spare_clusters_carrier.rst``).
A spare flop's clock pin joins the partition's clock, which first stopped
the flow's clock report at a tied clock pin; with the clock it is a sink of
the tree like any other flop. The sign-off (``--only`` everything but lock,
function, frozen, rebuilt, levels, faults and record) passed on this
layout:

==========================  ===========  ===========
figure                      r10          r11
==========================  ===========  ===========
setup slack, SS             +30.7 ps     +28.1 ps
hold slack, FF              +6.8 ps      +6.1 ps
clock skew (sign-off)       -            11.7 ps
hold buffers (flow)         -            1,314, 1.61%
power                       33.6 mW      33.4 mW
IR drop                     0.37%        0.35%
==========================  ===========  ===========

Equivalence of the stitched and the routed netlist with the RTL passed
with the spares in place (eqcheck, registers free). Before the spare flops
were added, a trial of the sign-off's ``equiv``, ``rtl`` and ``structure``
on a copy of r10's DEF with one spare flop, inverter and tie passed all
three, so the flops stay.

Top
---

The first top layout passed every layout and timing check at sign-off
(setup +85.7 ps, hold +7.8 ps), but the revision check of
``scripts/revision_ties.py`` failed 15 of 16 bits: repair had given each
far load of a revision tie a tie of its own, so the pairs drove nothing and
no bit could be changed in metal. Two attempts followed:

* dont_touch on the pairs and their nets kept the pairs on the read logic,
  but left 31 read pins at up to 1.24 ns of slew at SS (limit 0.32 ns),
  because the read logic lay near the monitor, 270 um from the ties near
  the bridge;
* a kept buffer after each tie did not help (33 pins, 1.35 ns): a bit at 0
  makes its read logic constant, and repair leaves constant nets alone.

The fix places each pair after global placement beside the logic that
reads it, and buffers every net of the read logic longer than 60 um, up to
three gates from the ties (51 buffers on 15 nets). The flow's reports then
show no slew violation, all 16 bits pass their check, setup +58.8 ps and
hold +7.4 ps (flow's extraction).

============================  ==============  ==============  ==============
figure (flow, after routing)  first layout    kept buffers    r11 (6e49574)
============================  ==============  ==============  ==============
revision bits on their pair   1 of 16         16 of 16        16 of 16
slew violations               0               33              0
setup, SS                     +73.6 ps        +79.4 ps        +58.8 ps
hold, FF                      +8.2 ps         +7.9 ps         +7.4 ps
skew over both levels, SS     35.4 ps         25.3 ps         27.2 ps
top hold buffers              402, 2.40%      422, 2.49%      472, 2.69%
============================  ==============  ==============  ==============

The top's hold buffers rose from r10's 275 (1.68%), almost all on the
sample inputs of the input stations (292 to 440 in these layouts). A top
built without any spare cluster gave 657, so the clusters are not the
cause; the count follows the partition clock pins' arrivals, which moved
by up to 15 ps between these builds. It stays far under the limit of 8%,
but the cause was not pinned down and is listed as open.

Whole sign-off
--------------

A whole ``signoff run --record`` of each level on this layout, in the
lead's build folder, gave SIGNOFF PASS for ``mceq_carrier`` (29 checks) and
``mceq_top`` (30 checks, ``levels`` included) and renewed their rows of
``signoff.csv``. Top setup +64.1 ps, hold +7.4 ps, clock skew 29.8 ps,
power 139.0 mW, IR drop 0.88%, die 67,316 um2.

Not done in this run
--------------------

``make signoff`` on a fresh clone, with the project's own scripts and the
flat timing, and the release runs of 1.1 were not reached.
