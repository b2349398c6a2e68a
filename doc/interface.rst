Corvina-MCEQ interface
======================

This is what is seen at the ports and in the registers of ``mceq_top`` and of
its partition ``mceq_carrier``, in enough detail to verify the block from it.
The function behind the ports is in *Corvina-MCEQ specification*.

Cycles are core cycles unless a ring cycle is named. A value presented in cycle
t is sampled at the rising edge that ends cycle t. In simulation the ring clock's
rising edges fall a quarter of a core period after a core edge, so that no
edges coincide.

Top ports
---------

==========================  ====  =====  ======  ==========  =====================================================
port                        dir   width  clock   edge        function
==========================  ====  =====  ======  ==========  =====================================================
``core_clk``                in    1              north       core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``ring_clk``                in    1              north       ring clock, 100 MHz
``core_rst_n``              in    1      async   north       core reset, active low, at least 100 ns
``ring_rst_n``              in    1      async   north       ring reset, active low, at least 100 ns
``smp_valid``               in    4      core    north       bit c qualifies carrier c's word
``smp_data``                in    256    core    north       carrier c in bits ``64c+63:64c``
``soft_valid``              out   4      core    south       bit c qualifies carrier c's soft word
``soft_data``               out   256    core    south       soft symbols, carrier c in bits ``64c+63:64c``
``adjw_dec_in_valid``       in    1      core    west        west instance's decisions are present
``adjw_dec_in``             in    16     core    west        west instance's carrier 3 decisions
``adjw_dec_out_valid``      out   1      core    west        carrier 0's decisions are present
``adjw_dec_out``            out   16     core    west        carrier 0's tentative decisions
``adje_dec_in_valid``       in    1      core    east        east instance's decisions are present
``adje_dec_in``             in    16     core    east        east instance's carrier 0 decisions
``adje_dec_out_valid``      out   1      core    east        carrier 3's decisions are present
``adje_dec_out``            out   16     core    east        carrier 3's tentative decisions
``ring_in_valid``           in    1      ring    north       a ring byte is present
``ring_in_sop``             in    1      ring    north       the byte is a packet's first
``ring_in_data``            in    8      ring    north       ring byte
``ring_out_valid``          out   1      ring    north       forwarded byte is present
``ring_out_sop``            out   1      ring    north       forwarded byte is a packet's first
``ring_out_data``           out   8      ring    north       forwarded or rewritten byte
``ring_node_id``            in    4      ring    north       this node's identifier, static
``scan_en``                 in    1      shift   north       scan shift enable
``test_mode``               in    1      shift   north       test mode, bypasses the reset synchronizers
``scan_in``                 in    19     shift   north       chain inputs
``scan_out``                out   19     shift   north       chain outputs
==========================  ====  =====  ======  ==========  =====================================================

A block presented on ``smp_*`` in cycle t leaves on ``soft_*`` in cycle
t + 13. A decision word appears on ``adjw_dec_out``/``adje_dec_out`` in the
cycle in which its block would be at stage 5, and a word presented on
``adjw_dec_in``/``adje_dec_in`` in cycle t + 5 joins the block that entered
``smp_*`` in cycle t. Two instances are linked by joining one's ``adje_*``
outputs to the other's ``adjw_*`` inputs and the reverse.

``soft_data`` of a carrier holds its last valid word while the output station's
valid is 0 and the carrier's output is open, and is 0 from the second cycle in
which it is closed. During the few cycles in which a core reset masks
``soft_valid`` before it acts, the station may still load a word. Decision data
on the adjacent outputs is meaningful only with its valid. The output valids
(``soft_valid``, ``adjw_dec_out_valid``, ``adje_dec_out_valid``) fall as soon as
``core_rst_n`` falls, and ``ring_out_valid`` as soon as ``ring_rst_n`` falls.
They stay low until the reset ends, and the core outputs until the 16-cycle
hold beyond it has passed. ``ring_out_sop`` and ``ring_out_data`` are free
until the ring reset acts and clears the line.

Partition ports
---------------

==================  ====  =====  ===============================================================
port                dir   width  function
==================  ====  =====  ===============================================================
``clk``             in    1      the carrier's gated core clock
``rst``             in    1      synchronous reset, active high, from the carrier controller
``smp_valid``       in    1      input word present (stage 1 of the top)
``smp_data``        in    64     input word
``soft_valid``      out   1      soft word present, from the stage-12 register
``soft_data``       out   64     soft word
``dec_valid``       out   1      tentative decisions present, from the stage-5 register
``dec_data``        out   16     tentative decisions
``nlo_valid``       in    1      low neighbor's decisions present, into a stage-6 register
``nlo_data``        in    16     low neighbor's decisions
``nhi_valid``       in    1      high neighbor's decisions present, into a stage-6 register
``nhi_data``        in    16     high neighbor's decisions
``cfg_req``         in    1      one-cycle access request
``cfg_write``       in    1      1 for a write, with ``cfg_req``
``cfg_addr``        in    8      word address, with ``cfg_req``
``cfg_wdata``       in    32     write data, with ``cfg_req``
``cfg_ack``         out   1      one-cycle acknowledge
``cfg_rdata``       out   32     read data, with ``cfg_ack``, otherwise 0
``scan_en``         in    1      scan shift enable, the clock gates' test enable
``test_mode``       in    1      test mode
``scan_in``         in    4      chain inputs
``scan_out``        out   4      chain outputs
==================  ====  =====  ===============================================================

Every input and output is registered at the partition's edge, apart from
``scan_en`` and ``test_mode``. A request in cycle t is registered at the end of
t, performed in cycle t + 1 (a write takes effect at its end), and
acknowledged in cycle t + 2. ``cfg_req`` is never asserted again before its
acknowledge. A request in the cycle in which ``rst`` is asserted, or while it
is, is never sent by the top. The partition answers only a request that it
registered while ``rst`` was low, so ``cfg_ack`` and ``cfg_rdata`` stay 0
from the second cycle after ``rst`` rises to the second cycle after it falls.
The acknowledge of a write carries 0.

Registers
---------

The ring addresses 16-bit word addresses. Bits 15:12 select the target: 0 the
top's registers, 1 to 4 carrier 0 to 3, whose register address is bits 7:0.
Bits 11:8 of a carrier address are ignored, and a top address is decoded on
bits 11:0. Targets 5 to 15, any unlisted top
address, and a write to a read-only top register give the error status and
change nothing.

Top registers
~~~~~~~~~~~~~

================  ===============  ========  ============  ==============================================================
address           name             access    reset         fields
================  ===============  ========  ============  ==============================================================
``0x0000``        ID               R         0x4D434551    identifies the block
``0x0001``        CARRIER_EN       RW        0             bits 3:0, carrier c enabled by bit c (the 100G mode is 0x3)
``0x0002``        CARRIER_STATE    R         0             carrier c in bits 2c+1:2c, 0 OFF, 1 RESET, 2 RUN, 3 DRAIN
``0x0003``        LINK_EN          RW        0             bit 0 the west link, bit 1 the east link
``0x0004``        MON_CTRL         RW        10            bits 4:0, the window W
``0x0005``        REVISION         R         by part       bits 15:8 base revision, 7:0 metal revision (below)
``0x0010 + c``    MON_POWER        R         0             carrier c, bits 30:0 the last window's sum, bit 31 saturated
================  ===============  ========  ============  ==============================================================

Unused bits of a read are 0, and unused bits of a write are ignored.

REVISION names the top's layout that answers. The base revision changes with
the top's base layers, and the metal revision counts the released changes
that keep them. Release 1.1 read 0x0100, release 1.2 and the 1.0 GHz grade of
release 2.0 read 0x0200, and speed grade 2 of release 2.0 reads 0x0300.
Release 2.1 reads 0x0201 and 0x0301, and outline W reads 0x0400 (base
revision 4, metal revision 0). Release 2.1's partitions and every part from
base revision 4 on compute the butterfly's products exactly (specification,
Arithmetic widths). Software therefore tells a part with exact products by a
base revision of 4 or more, or by a metal revision of 1 or more on base
revision 2 or 3. A write to REVISION gives the error status and changes
nothing.

Carrier registers
~~~~~~~~~~~~~~~~~

==================  ======  ======  =========================  ===============================================
address             name    access  reset                      fields
==================  ======  ======  =========================  ===============================================
``0x00``            CTRL    RW      0                          bit 0 ``adapt_en``
``0x01``            STEP    RW      0                          bits 3:0 butterfly step, 7:4 canceller step,
                                                               11:8 feedback step
``0x02``            STATUS  R       0                          bits 1:0 phase (0 idle, 1 capture, including the
                                                               wait, 2 adapt), bits 31:16 adapt passes done
                                                               (wrapping)
``0x03``            INFO    R       K and taps                 bits 7:0 ``CANCEL_TAPS``, bits 15:8 the tap count
                                                               ``12 + 8K``
``0x40 + i``        TAP     RW      identity butterfly         tap i (order in the specification's tap index
                                                               table): bits 15:0 the real part, 31:16 the
                                                               imaginary part, sign-extended on read; a write
                                                               takes the live bits' width from each half
==================  ======  ======  =========================  ===============================================

A carrier address outside this map reads 0, and a write to it or to ``STATUS``
or ``INFO`` is ignored, with the OK status. The carrier controller answers the
error status for a carrier that is OFF or in DRAIN.

Ring packets
------------

A packet is eight bytes on consecutive ring cycles with ``valid`` high, the
first marked by ``sop``:

====  =========================================================================
byte  content
====  =========================================================================
0     header: bits 7:4 operation (1 read, 2 write), bits 3:0 node identifier
1     address bits 15:8
2     address bits 7:0
3..6  data, bits 31:24 first
7     status: 0 as sent; 1 OK, 2 error, 3 timeout as written by the node
====  =========================================================================

Every byte that enters the node leaves 16 ring cycles later with its valid and
sop unchanged, so spacing and order are kept. A packet is for this node when
its header's identifier equals ``ring_node_id`` and its operation is a read or
a write. The node changes only such packets, and in those only bytes 3 to 6 of
a read and byte 7 of either:

* With the header presented in ring cycle t0, a read is ready in cycle
  t0 + 3, after byte 2. If it has completed with a status other than timeout
  in or before cycle t0 + 18, the cycle before byte 3 leaves, bytes 3 to 6
  carry the read data and byte 7 its status; otherwise the data bytes leave as
  they came and byte 7 is the timeout status.
* A write is ready in cycle t0 + 8, after byte 7, so a write cut short is never
  performed. If it has completed in or before cycle t0 + 22, byte 7 carries its
  status; otherwise the timeout status.
* A packet whose bytes are interrupted, by a cycle with ``valid`` low or by a
  new ``sop``, is cut short. Its bytes still pass, and nothing of it is
  rewritten.

Requests are served one at a time in packet order. A request is made in the
first ring cycle in which it is ready and no earlier request is in service; a
request is no longer in service from the cycle in which it completes. The bridge completes a
request within 4 ring cycles of its issue while no carrier it addresses is in
RESET, so back-to-back packets for this node all complete in time. A request
for a carrier in RESET waits for RUN, at most 32 core cycles longer.

While the core is in reset, every request of this node completes in the cycle
after it is made, with the error status. A request in service when the core goes
down is given up in that ring cycle with the timeout status, and the timeout
wins over an acknowledge that arrives in the same cycle. A read answered with
the error status carries 0 in bytes 3 to 6. A node in ring reset forwards
nothing (``ring_out_valid`` low, and the line cleared to zeros), and after the
reset it forwards every byte but serves no packet until the next ``sop``.
Bytes with ``valid`` low pass the line unchanged. The node has four places
for packets for itself in its line. A packet takes a place in the cycle in
which its request is ready (a read after byte 2, a write after byte 7); a
packet cut short before it is ready takes no place. With the packet's header
in cycle t0 and its request completed in cycle d, its place is free again from
the later of cycles d + 2 and t0 + 24, also for a read cut short whose bytes
have left earlier; if the next packet that takes a place has its header in a
cycle t1 before t0 + 7, cycle t1 + 17 replaces t0 + 24. A packet that
becomes ready while all four places are taken is not performed and passes
unchanged, with its status byte as sent. Back-to-back traffic never takes more
than four places. A read cut short after it is ready is still sent to the
bridge and its answer is dropped.

Bridge timing
~~~~~~~~~~~~~

The ring half flips its request toggle at the ring edge that ends the cycle in
which the request is made. The core half registers the toggle in two flops;
the request is seen in the cycle that begins at the second core edge after the
ring edge (cycle c0). In c0 the core half takes the held fields, and in
cycle c0 + 1 it performs a top-register access or decides a carrier access:

* top register: the access is performed in c0 + 1 (a write takes effect at
  its end), and the acknowledge toggle flips at the end of c0 + 1.
* carrier in OFF or DRAIN, or an unused target: the error is answered, and the
  acknowledge toggle flips at the end of c0 + 1.
* carrier in RUN: ``cfg_req`` is asserted in c0 + 2, the partition performs
  the access in c0 + 3, ``cfg_ack`` is seen in c0 + 4, and the acknowledge
  toggle flips at the end of c0 + 4.
* carrier in RESET: the decision is repeated each cycle until RUN.

The ring half registers the acknowledge toggle in two flops, and the request
completes in the ring cycle that begins at the second ring edge after the
toggle flipped.

Where requests meet
-------------------

=====================================================  =====================================================
case                                                   outcome
=====================================================  =====================================================
a tap write and an LMS update of the same tap in one   the write wins and the update is lost; a write one
cycle                                                  cycle earlier is kept and the update adds to it
a write to ``CTRL`` while the engine captures or       clearing ``adapt_en`` stops it at once; no update is
adapts                                                 written after the write's cycle
capture against adapt on the single-port memories      they never overlap: capture ends before adapt starts,
                                                       and the next capture waits for the pass to end
a carrier access while the carrier is OFF or in        error status at once, no ``cfg_req``
DRAIN
a carrier access while the carrier is in RESET         waits for RUN, then is performed
a ring access while the core is in reset               error status at once; one in service gets the timeout
                                                       status
a carrier enabled or disabled while its neighbors      the neighbors see its decisions absent outside RUN and
run                                                    DRAIN; their datapaths run on
a ring reset in mid-packet                             the line is cleared; after the reset the node serves
                                                       nothing until the next ``sop``; a core access that
                                                       the bridge had sent completes or not at all
two packets for this node back to back                 both are served, in order, with their own results
a write to ``CARRIER_EN`` during RESET or DRAIN        acts once that state ends
a write to ``STEP`` in the cycle of an LMS update      the update uses the step as it stood in that cycle;
                                                       later updates use the new one
=====================================================  =====================================================
