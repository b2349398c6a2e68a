Corvina-MCEQ integration notes
==============================

These notes are for the chip team that places ``mceq_top`` in the DSP. The
block is one hard macro of 228.312 x 294.840 um with its four
``mceq_carrier`` partitions inside. Its ports and registers are in
*Corvina-MCEQ interface*, and its function and budgets in *Corvina-MCEQ
specification*. Figures below come from the release run r17 unless a row says otherwise.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers of
the port's clock, not from the clock pin. The block's SDC ties each budget to
the register nearest that mean (``-reference_pin``), so a chip-level timer
that reads the hand-off SDC sees the same reference. A minimum of 0 means
that the data may change at the mean arrival itself.

====================================  =======  ========  =====  ========  =================================
ports                                 dir      clock     mode   min (ps)  max (ps)
====================================  =======  ========  =====  ========  =================================
``smp_valid``, ``smp_data``           in       core_clk  func   0         400
``soft_valid``, ``soft_data``         out      core_clk  func   0         450
``adjw_dec_in*``, ``adje_dec_in*``    in       core_clk  func   0         550
``adjw_dec_out*``, ``adje_dec_out*``  out      core_clk  func   0         550
``ring_in_*``, ``ring_node_id``       in       ring_clk  func   0         4,000
``ring_out_*``                        out      ring_clk  func   0         4,000
``scan_in[0:17]``                     in       core_clk  func   0         400
``scan_out[0:17]``                    out      core_clk  func   0         450
``scan_in[18]``, ``scan_out[18]``     in, out  ring_clk  func   0         4,000
every port but the resets             in, out  its own   shift  0         4,000 of 10,000
``core_rst_n``                        in       none      both   no check  one core period to every endpoint
``ring_rst_n``                        in       none      both   no check  5,000 in func, 14,000 in shift
====================================  =======  ========  =====  ========  =================================

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driving them and outputs with
10 fF of load. The mean arrivals that the budgets count from, from the
``core_clk`` and ``ring_clk`` pins:

========  ==================  ==================
corner    core_clk (ps)       ring_clk (ps)
========  ==================  ==================
SS        352.9               120.4
TT        266.1               88.6
FF        216.7               70.7
========  ==================  ==================

The registers behind the ports sit within 19.2 ps of that mean at every
corner, against the specification's 50 ps. The input stations' clock gates
hang one level nearer the root on purpose, so their flops are clocked before
the mean, and hold repair pads their data and valid inputs (in run r13, up
to 11.4 ps before the mean at SS and 412 hold buffers on the 260 inputs; the
top has 340 hold buffers in all in run r17).

Clocks
------

``core_clk`` must come from the DSP's clock generator that divides the ADC
clock, with one phase at every instance and at the upstream equalizer. The
adjacent-instance exchange is a single flop-to-flop cycle between
instances, so a second divider per instance would put neighbours half a cycle
apart and break the 550 ps budget of the adjacent ports. ``core_clk`` enters
at the north end of the spine, and the block's insertion is measured from that
pin. ``ring_clk`` is asynchronous to ``core_clk`` and runs at 100 MHz.

=============================================  ==============================
item                                           figure
=============================================  ==============================
insertion at the port registers (mean), SS     353 ps
latest arrival at any core flop or SRAM, SS    380 ps
skew over both levels, every core flop and     33.0 ps at SS, 27.6 ps at FF
SRAM clock pin
insertion table                                ``runs/r17_insertion_table.rst``
=============================================  ==============================

The insertion table gives the early and late arrival at each partition clock
pin, each gated branch and each SRAM clock pin, taken from the flat routed
design. In the shift mode both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. ``test_mode`` hands both resets to their pins directly.

Resets
------

==============  ==========  ==============================================================
reset           minimum     what the block does
==============  ==========  ==============================================================
``core_rst_n``  100 ns      output valids fall at once; the core logic leaves reset 21 core
                            cycles after the release, with every carrier OFF
``ring_rst_n``  100 ns      ``ring_out_valid`` falls at once; the ring logic leaves reset 5
                            ring cycles after the release
both together   100 ns      as each alone
==============  ==========  ==============================================================

Both resets are active low and asynchronous. The clocks must keep running
through a reset. A ring request made while the core is in reset gets the
error status (*Corvina-MCEQ interface*, Bridge timing).

Power and IR drop
-----------------

Power is taken at TT on the sustained workload's activity. It rests on the
SRAM's typical view, so every figure here is an estimate.

=========================================  ================  =================
figure                                     partition         top (with four
                                                             partitions)
=========================================  ================  =================
power, workload, TT                        32.2 mW           134.2 mW
  of which SRAMs, from the kit's view      11.0 mW           43.9 mW
static IR drop, worst rail                 0.41%             0.91%
IR-drop share of the 2.5% per rail         1.5%              1.0%
=========================================  ================  =================

With every carrier off and the ring running, the block's standard cells
draw 1.43 mW against 110.3 mW at full load (1.3%, SRAMs left out), and the
100G mode with two carriers draws 50.6 mW. The sign-off's power breakdown
splits these by group and unit (runs r15 for 1.1, r17 for 1.2).

The IR drop is computed with each SRAM at 3 mW, as the specification asks,
and at the top with each partition at its own run's power drawn at its
supply pins. The top's grid is fed from every M9 strap as an ideal source.
The DSP must therefore feed the block from M9 bumps or straps over its whole
area, at a pitch no wider than the block's own 10.8 um strap pitch, or count
its own drop on top of these figures.

Layers and abstracts
--------------------

=============  ====================  ==================  =================================
level          signals               clock               power
=============  ====================  ==================  =================================
partition      M2 to M6              M4 to M6            M1 rails, M6 straps
top            M2 to M7              M5 to M7            M7 straps, M8 and M9 over them
=============  ====================  ==================  =================================

The top's LEF abstract blocks M1 to M9 over the whole block, so nothing of
the chip may route across it. Pins lie on the edges that the data flow asks
for: samples, clocks, resets, ring and scan on the north edge (M5), soft
symbols on the south edge (M5), and the adjacent-instance decisions on the
west and east edges (M4) at the height of the channel between the north and
south partitions.

Linking instances
-----------------

Two instances that carry adjacent groups of subcarriers are joined by their
adjacent ports: the lower instance's ``adje_dec_out_valid``/``adje_dec_out``
drive the upper instance's ``adjw_dec_in_valid``/``adjw_dec_in``, and the
upper instance's ``adjw_dec_out_*`` drive the lower instance's
``adje_dec_in_*``. Each side's link enable (``LINK_EN``) must be set for its
decisions to count. An unused adjacent input can be tied low, and its link
enable left at 0. A sending instance delivers its decisions by 450 ps after
its mean clock arrival and the receiving one takes them up to 550 ps after
its own, so the wire between them has 100 ps less the skew between the two
instances' mean arrivals.

The ring nodes of several instances are chained, ``ring_out_*`` to the next
node's ``ring_in_*``, each with its own ``ring_node_id``. Every node forwards
every byte 16 ring cycles later, so a chain of n nodes delays the ring by
16n cycles.

Metal fixes
-----------

Releases from 1.1 on can be changed in metal alone, and software can tell
which metal revision it talks to. ``REVISION`` (top register ``0x0005``)
reads the base revision in bits 15:8 and the metal revision in bits 7:0,
0x0200 in release 1.2 and 0x0100 in release 1.1. Each of its 16 bits is a pair of tie cells,
``u_top_regs/g_base_revision[i].u_bit`` and
``u_top_regs/g_metal_revision[i].u_bit``, each with ``u_tie_high`` and
``u_tie_low``. The tie of the bit's value drives the net that the read
logic takes, and its twin's output is open, so a bit changes by moving that
net from one tie's output to the other's. Each pair is placed after global
placement beside the logic that reads it, then fixed, with the pair and its
net under dont_touch. The read logic of a bit at 0 is constant, which
repair leaves alone, so the flow buffers its long nets every 60 um itself
(run r11).

Spare cells lie in clusters, each in one row, fixed before placement and
spread by the logic's density (*Corvina-MCEQ specification*, Spare cells).

=======  =======================  =====  ======================================================
name     cell                     count  use
=======  =======================  =====  ======================================================
inv_0/1  ``INVx1_ASAP7_75t_R``    2      inversion, a buffer pair, a mux select
nand2    ``NAND2x1_ASAP7_75t_R``  1
nor2     ``NOR2x1_ASAP7_75t_R``   1
aoi21    ``AOI21x1_ASAP7_75t_R``  1
oai21    ``OAI21x1_ASAP7_75t_R``  1
ao22     ``AO22x1_ASAP7_75t_R``   1      a two-input mux with an inverter
buf      ``BUFx2_ASAP7_75t_R``    1
flop     ``SDFHx1_ASAP7_75t_R``   1      clocked by the level's core clock, off the scan chains
tie      ``TIELOx1_ASAP7_75t_R``  1      ties every other input of the cluster
=======  =======================  =====  ======================================================

A cell is named ``spare_<cluster>_<name>``, and the cluster's tie net
``spare_<cluster>_tie_lo``. A spare is free while each of its inputs is on
that net and each output is open. The partition holds 17 clusters, in its
own coordinates (each copy at the top is placed R0, MX, R180 or MY as the
floorplan gives), and the top 16.

.. include:: ../runs/r17_spare_clusters_carrier.rst

.. include:: ../runs/r17_spare_clusters_top.rst

A metal-only change is an ECO on the level's routed database: a change
list, the edits made by a script, and the touched nets routed again, with
a sign-off configuration that holds the base layers, pins and outline to
the start (*Metal-only ECOs*, The stage).

Hand-off set
------------

``make handoff`` collects, after ``make signoff``, into ``build/handoff/``:
each level's GDS, LEF, Liberty at the slow, typical and fast corners,
netlist, SPEF per corner and SDC per mode and corner, the insertion table and
the flat timing excerpt, with a manifest of sizes, SHA-256 sums and the
commit. The manifest marks as estimates the items whose figures can rest on
the SRAM's typical-only view: the Liberty and SDC files, the insertion table
and the flat timing excerpt. The SDC files stand alone, and each read back on
the hand-off netlist and SPEF gives the sign-off's worst slack at every mode,
corner and check, to 0.001 ps (run r13). ``make GRADE=sg2 handoff`` collects
speed grade 2's set in the same way into ``build/handoff_sg2/``.

Speed grade 2
-------------

Speed grade 2 is a part of its own: the same block with ``core_clk`` at
0.9 ns (1.11 GHz) in ``func``, for 71.1 Gb/s a block. It keeps the modules,
ports, modes, latency and function of release 1.2, so a chip takes it in as
it takes the 1.0 GHz grade, apart from what the table lists. Its views
carry the same module and library names as the 1.0 GHz views (``mceq_top``,
``mceq_top_slow`` and so on), so a chip reads the views of one grade only.

======================================  ====================  ====================
item                                    release 1.2           speed grade 2
======================================  ====================  ====================
``core_clk`` period in ``func``         1.0 ns                0.9 ns
``ring_clk``, and both clocks in shift  10 ns                 10 ns
``REVISION`` (top register ``0x0005``)  0x0200                0x0300
outline                                 228.312 x 294.840 um  231.012 x 294.840 um
``core_rst_n`` bound in ``func``        1,000 ps              900 ps
``ring_rst_n`` bound in ``func``        5,000 ps              4,900 ps
SRAM power in the IR drop               3 mW                  3.34 mW
IR-drop share, partition / top          1.5% / 1.0%           1.0% / 1.5%
standard cells at full load, TT         110.3 mW (r17)        128.7 mW (r23)
======================================  ====================  ====================

Every port budget keeps its absolute value, as the table in *Port budgets*
gives it, and counts from the mean clock arrival at the block's registers
as before. A core period of 900 ps therefore shifts the windows outside the
block. The soft symbols leave by 450 ps after the mean arrival (550 ps at
1.0 GHz), and an adjacent instance's decisions by 350 ps. Between two linked
instances of the grade the wire gets 200 ps less the skew between their mean
arrivals, against 100 ps at 1.0 GHz. The samples must still arrive within
400 ps. In shift every port keeps 4,000 ps of the 10 ns cycle. The power
figures in the table rest on the SRAM's typical view and are estimates.

The pins have the names, directions, layers, edges and order of release 1.2.
The die is 2.7 um wider, since each partition is 1.35 um wider, so the pins
on the north and south edges lie 1.344 um further east with the spine, the
east pins 2.7 um further east, and the west pins where they were. Every pin
keeps its height.

Release 2.1
-----------

Release 2.1 changes the partition's logic in both grades by a functional ECO
and the top's metal by the revision bit, and keeps every pin, outline,
budget and mode. A chip that holds release 2.0 reads again the views that
the table marks. Both grades' views keep the module and library names of
2.0.

=================================  ==========================================
view                               release 2.1 against 2.0
=================================  ==========================================
GDS, partition                     new cells and wires of the ECO
GDS, top                           the revision bit's metal, and the
                                   partitions' GDS inside it
netlist, both levels               changed (the partition's new unit, the
                                   top's tie)
SPEF, both levels                  changed on the touched nets
Liberty, both levels, 3 corners    written again from the new layouts, one
                                   corner a session
LEF, both levels                   byte for byte 2.0's
SDC, pins, port budgets            unchanged
``REVISION``                       0x0201 (1.0 GHz grade), 0x0301 (grade)
=================================  ==========================================

``make release-handoff`` (``GRADE=sg2`` for the grade) collects the set of a
grade from the release's sources into ``build/release_2_1/src/build/handoff``
(``handoff_sg2``), with its manifest and read-back, as ``make handoff`` did
for 2.0.

What rests on an estimate or went unchecked
-------------------------------------------

* The SRAM is the kit's ``fakeram_256x64``, which has a typical view and no
  layout. Its timing is derated at the slow and fast corners by the cells'
  delay ratios, its power comes from that view, and the IR drop counts it at
  3 mW. Every figure that rests on it is an estimate, and its GDS is an empty
  box.
* The sign-off's DRC deck runs on a sample of windows (138 of the top's 690),
  and its LVS traces metal and vias to the cells' pins without device
  extraction, since the kit has no LVS deck.
* The IR drop treats every M9 strap as a source, not the DSP's real bumps.
* The 1.0 GHz grade's slow Liberty of the top is 2.3 to 9.3 ps off the flat
  timing at the 16 chain inputs that enter the partitions, five of them by
  more than 5 ps, while the top's own three chain inputs agree within 1 ps
  (run r17). These 16 inputs have no buffer at the pin: global placement
  buffered each net part of the way to its partition, and the port
  buffering then left it alone, so up to 22 fF of bare wire hangs on the
  pin. A timing view can hold that wire only as pin capacitance, so a chip
  timer drives it up to 13 ps more slowly than the flat timing does, which
  is pessimistic for setup and optimistic for hold. How far the gap goes
  follows where placement put those buffers, which is why it differs from
  release to release. The 16 inputs keep over 128 ps of setup and hold
  slack. Speed grade 2's top puts a buffer at each such pin, 50 in all,
  and its view agrees with the flat timing within 1.6 ps at every port
  group (run r23). The 1.0 GHz grade's layout stays as release 1.2 built
  it, so its view keeps the gap.
* Idle power comes from zero-delay activity, so glitch power is not counted.
