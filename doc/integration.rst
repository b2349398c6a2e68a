Corvina-MCEQ integration notes
==============================

These notes are for the chip team that places ``mceq_top`` in the DSP. The
block is one hard macro with its four ``mceq_carrier`` partitions inside. Its
ports and registers are in *Corvina-MCEQ interface*, and its function and
budgets in *Corvina-MCEQ specification*.

Clocks
------

``core_clk`` must come from the DSP's clock generator that divides the ADC
clock, with the same phase at every instance and at the upstream equalizer.
The adjacent-instance exchange is a single flop-to-flop cycle between
instances, so a second divider per instance would put neighbours half a cycle
apart and break the 550 ps budget of the adjacent ports. ``core_clk`` enters
at the north end of the spine, and the block's insertion is measured from that
pin. ``ring_clk`` is asynchronous to ``core_clk`` and runs at 100 MHz.

In the shift mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
at 1. ``test_mode`` hands both resets to their pins directly.

Resets
------

Both resets are active low, asynchronous and at least 100 ns long. The clocks
must keep running through a reset. The output valids fall as soon as a reset
falls. The core logic leaves reset 21 core cycles after ``core_rst_n`` rises,
and every carrier is then OFF until the ring enables it.

Linking instances
-----------------

Two instances that carry adjacent groups of subcarriers are joined by their
adjacent ports: the lower instance's ``adje_dec_out_valid``/``adje_dec_out``
drive the upper instance's ``adjw_dec_in_valid``/``adjw_dec_in``, and the
upper instance's ``adjw_dec_out_*`` drive the lower instance's
``adje_dec_in_*``. Each side's link enable (``LINK_EN``) must be set for its
decisions to count. An unused adjacent input can be tied low, and its link
enable left at 0.

Control ring
------------

The ring nodes of several instances are chained, ``ring_out_*`` to the next
node's ``ring_in_*``, each with its own ``ring_node_id``. Every node forwards
every byte 16 ring cycles later, so a chain of n nodes delays the ring by
16n cycles.

Physical views
--------------

The hand-off set for each level is the GDS, the LEF abstract, Liberty at the
slow, typical and fast corners, the netlist, the SPEF and the SDC, built by
make into ``build/LEVEL/``. Signal routing uses M1 to M7 at the top (M1 to M6
inside a partition), and power arrives on M8 and M9 over the M7 straps. The
block must be fed from M9 bumps or straps over its whole area. The static IR
drop limit of 2.5% per rail is shared as 1.0% for the top's grid and 1.5% inside
a partition. The top's drop is computed with each partition's own workload
power, SRAMs included, drawn at the partition's supply pins.

Pins lie on the edges that the data flow asks for: samples, clocks, resets,
ring and scan on the north edge, soft symbols on the south edge, and the
adjacent-instance decisions on the west and east edges at the height of the
channel between the north and south partitions.

Estimates
---------

The SRAM is the kit's ``fakeram_256x64``, which has a typical view only. Its
timing is derated at the slow and fast corners by the cells' delay ratios, and
its power is taken as 3 mW. Every figure that rests on it is an estimate.
