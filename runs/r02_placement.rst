r02: both levels placed on the designed floorplan
=================================================

The first flow run took the partition from RTL (CANCEL_TAPS = 2) through
synthesis, floorplan, scan swap, global placement, location-ordered stitching
and detailed placement, and the top through the same steps on the
partition's placed abstract and slow-corner view. Commit 4c37a30, 8 threads,
70 s for both levels.

.. image:: r02_placement_carrier.png
   :width: 240

The partition core is 108.3 x 130.1 um, sized for 54% from 6,104 um2 of cells
and 1,404 um2 of SRAM after the scan swap. The two SRAMs stand stacked on the
west (outer) edge with their pins facing east, and the 268 pins sit at the
south end of the east edge, the inner corner. The top die is 228.5 x 294.8 um
with a 12.0 um spine, an 11.9 um channel and 11.3 um bands, the bands a little
narrower than 12 um so that the mirrored partitions meet both the site grid
and their routing tracks.

==============================  ==================  ==================
figure                          mceq_carrier        mceq_top (own)
==============================  ==================  ==================
logic cells after synthesis     41,820              6,604
SLVT share at synthesis         23.3%               (not counted)
utilization placed              55%                 (partition level)
worst setup slack, SS, ideal    +17.1 ps            +17.9 ps
worst hold slack, SS, ideal     +11.2 ps            +11.5 ps
check_placement                 clean               clean
==============================  ==================  ==================

The worst partition paths are the feedback loop at stage 11
(``u_dfe/loop_decision`` back to itself, 32 cells, +17 ps), the decision
SRAM's read into the LMS gradient (the SRAM's 320 ps clock-to-output after the
1.47 derate) and the butterfly products. Synthesis alone estimated a miss of
66 ps, which repair at placement recovered with SLVT cells held under 29%.

Unchecked here: clock trees (all slacks are with ideal clocks), routing, hold
at FF, and the top with its partitions' routed views. A trial global route of
the top overflowed 2.6%, worst at the north end of the spine where about 630
nets (samples, configuration and scan) run down between the partitions.
