Corvina-MCEQ specification
==========================

Corvina-MCEQ equalizes four adjacent 2 GBd digital subcarriers of a 200G
coherent DSP. Each carrier runs through its own copy of the hardened partition
``mceq_carrier``. The top level ``mceq_top`` feeds the four copies, exchanges
their tentative decisions, monitors their error power and holds the control
ring. The block runs at 1.0 GHz in ASAP7 and carries 64 Gb/s of DP-16QAM, two
symbols per cycle and polarization on each carrier.

This document is the block's specification. Ports, registers and the ring
protocol are in the interface specification (*Corvina-MCEQ interface*), and the
review findings with the tests that cover them are in *Corvina-MCEQ design
review*. The figures that rest on the SRAM's typical-only view are estimates.

Levels and sizes
----------------

=================  ===========================  ======================  ==============================================
level              instances                    cells (planned)         macros
=================  ===========================  ======================  ==============================================
``mceq_carrier``   ``u_carrier0`` .. ``3``      30,000 each             ``u_sample_ram``, ``u_decision_ram``
                                                                        (``fakeram_256x64``)
``mceq_top``       one                          12,000 of its own       the four partitions
=================  ===========================  ======================  ==============================================

The parameter ``CANCEL_TAPS`` (K, canceller taps per neighbor and polarization)
sets the partition's size. The architecture accepts 2 to 5. Its default is
the value whose first synthesis came nearest 30,000 cells, because the top
instantiates the partition without overrides. The count for each value tried
is in the runs table.

Speed grade 2 and outline W build the same modules and instances as levels
of their own, ``mceq_carrier_sg2`` and ``mceq_top_sg2``, and
``mceq_carrier_w`` and ``mceq_top_w`` (sections *Speed grade 2* and
*Outline W*).

Data format
-----------

A carrier word is 64 bits wide and holds four lanes of 16 bits,
``{Y1, Y0, X1, X0}`` from the most significant end. Each lane is
``{Q[7:0], I[7:0]}`` in two's complement, and symbol 0 is earlier in time
than symbol 1. Carrier c occupies bits ``64c+63 : 64c`` of the top's sample and
soft-symbol buses.

The 16QAM grid lies at -96, -32, +32 and +96 on each axis. A decision holds a
level index per axis (0 to 3 for -96, -32, +32, +96), which stands for the
decision value ``v = 2*index - 3`` (-3, -1, +1, +3) and the grid point
``32*v``. A symbol's decision is 4 bits, ``{Q[1:0], I[1:0]}``, and a carrier's
decision word is 16 bits in the lane order of the carrier word. A decision
word always travels with its valid bit.

An absent decision contributes nothing to any sum and gives no tap update.
Decisions are absent for an invalid block, for a carrier that is off, for an
unused adjacent link, and in the registers just after a reset.

Slicer
~~~~~~

The slicer maps a value ``a`` in sample units to
``index = (a >= -64) + (a >= 0) + (a >= 64)``. Inside the partition values
carry two fractional bits (quarter-sample units, written ``q``), and the
thresholds are then -256, 0 and +256.

Equalizer function
------------------

Time is counted in symbols. Own symbol ``t = 2n + s`` is symbol s of block n.
All arithmetic is exact two's-complement arithmetic on the widths below, and
``>>>`` is an arithmetic shift (rounding towards minus infinity).

Butterfly
~~~~~~~~~

The four butterfly taps ``hXX``, ``hXY``, ``hYX`` and ``hYY`` are complex, with
12-bit signed parts and 10 fractional bits (1.0 is 1024). For each symbol,

* ``yX = (hXX*xX + hXY*xY) >>> 8``
* ``yY = (hYX*xX + hYY*xY) >>> 8``

with the complex products ``Re(h*x) = hI*xI - hQ*xQ`` and
``Im(h*x) = hI*xQ + hQ*xI``, summed in full precision before the shift. The
results are in quarter-sample units and fit 14 bits. The tentative decision of
each symbol is the slicer applied to ``yX`` and ``yY``.

Intercarrier canceller
~~~~~~~~~~~~~~~~~~~~~~

Carrier c's low neighbor is carrier c-1 and its high neighbor carrier c+1.
Carrier 0's low neighbor is the west adjacent instance (``adjw_*``) and
carrier 3's high neighbor the east one (``adje_*``). The canceller subtracts
the neighbors' tentative decisions, both sides and both polarizations, at K
symbol offsets ``o_k = k - floor((K-1)/2)``, ``k = 0 .. K-1``:

``u_p(t) = y_p(t) - sum over side, q, k of c[p][side][q][k] * d_side,q(t + o_k)``

Here ``d`` is the neighbor's tentative decision value (complex, parts of +-1 or
+-3) and ``c`` a complex canceller tap with 10-bit signed parts in
quarter-sample units per decision unit. With K from 2 to 5 the look-ahead is at
most two symbols, one block.

Decision feedback
~~~~~~~~~~~~~~~~~

Each polarization has four complex post-cursor taps ``b[p][1..4]`` with 10-bit
signed parts in the same units as the canceller taps. They act on the own
final decisions ``f`` of the same polarization:

``z_p(t) = u_p(t) - sum over k = 1..4 of b[p][k] * f_p(t - k)``

The final decision ``f_p(t)`` is the slicer applied to ``z_p(t)``. Symbol 1's
first post-cursor is symbol 0 of the same block, so this loop closes within
one cycle across both symbols of the block.

The soft symbol is ``z >>> 2`` saturated to 8 bits (-128 to +127) for each
part, and leaves in the carrier-word format. Slicing the soft symbol gives the
same decision as slicing ``z``.

Error signs
~~~~~~~~~~~

The error of a symbol is ``z - 128*v`` per part, with ``v`` the final decision
value. Its sign bit is 1 where the error is negative. An error pair
``{eQ, eI}`` per symbol gives ``error[7:0]`` in lane order, X0 in bits
``[1:0]`` with eI in bit 0. For the update below, a sign bit of 0 counts +1 and
a sign bit of 1 counts -1.

Arithmetic widths
~~~~~~~~~~~~~~~~~

From release 2.1, each stage of the datapath is wide enough for the exact
value of the sums above, so only the soft symbol, the tap accumulators and
``MON_POWER`` saturate, where the specification says so. The ranges take every tap value
that a configuration write can set or an update can reach, every step from 0
to 15 and every sample, at K = 2, the value both grades are built with. The values in parentheses reach the end of
the range, with taps in live-bit units and ``x`` an input lane. Release 2.0
held the imaginary part of a butterfly product in 20 bits, which wraps at one
corner of the tap and sample ranges.

===============================  ==========  ======  ======================================  ========================
stage                            unit        bits    worst-case range (reached by)           result
===============================  ==========  ======  ======================================  ========================
``Re(h*x)``, one product         butterfly   20      -524160 .. +524160                      exact
                                                     (h = -2048+2047j, x = -128-128j)
``Im(h*x)``, one product         butterfly   20      -524032 .. +524288                      wraps at +2^19
                                                     (h = -2048-2048j, x = -128-128j)        (release 2.0), fixed
                                                                                             in 2.1
real sum of two products         butterfly   21      -1048320 .. +1048320                    exact
imaginary sum of two products    butterfly   21      -1048064 .. +1048576                    wraps at +2^20
                                                     (both products at the corner above)     (release 2.0), fixed
                                                                                             in 2.1
``y``                            butterfly   14      -4095 .. +4096                          exact
                                                     (imaginary, both products at the
                                                     corner)
``c*v`` or ``b*v``, one operand  canceller,  12      -1536 .. +1536                          exact
                                 feedback            (tap part -512, v = -3)
side sum of 2K terms             canceller   15      -12288 .. +12288                        exact
                                                     (imaginary, every c = -512-512j,
                                                     every d = -3-3j)
``u``                            canceller   16      -28671 .. +28672                        exact
                                                     (y at +4096j, every c = -512-512j,
                                                     every d = +3+3j)
``z`` and the 16 candidates      feedback    17      -40959 .. +40960                        exact
                                                     (u at +28672j, every b = -512-512j,
                                                     every f = +3+3j)
soft symbol ``z >>> 2``          feedback    8       -128 .. +127                            saturates (as
                                                                                             specified)
error sign of ``z - 128*v``      feedback    17      ``128*v`` within -384 .. +384           exact
gradient g of ``h``              LMS         11      -512 .. +512                            exact
                                                     (both samples at -128-128j)
gradient g of ``c`` and ``b``    LMS         11      -12 .. +12                              exact
                                                     (both regressors at +3+3j,
                                                     both errors at +1+1j), in 5 bits
                                                     in speed grade 2
``g << s``                       LMS         26      -2^24 .. +2^24 (g = +-512, s = 15)      exact
accumulator plus ``g << s``      LMS         26      -25165824 .. +25165823                  exact
                                                     (``h`` accumulator at either end,
                                                     g = +-512, s = 15)
tap accumulator                  LMS         24, 22  -2^23 .. 2^23-1 for ``h``,              saturates (as
                                                     -2^21 .. 2^21-1 for ``c`` and ``b``     specified)
squared error, one part          monitor     11      0 .. 1024 (soft part at -128)           exact
power of one block               monitor     14      0 .. 8192                               exact
window sum                       monitor     34      0 .. 2^33 (W = 20, a block of 8192      exact
                                                     in every cycle)
``MON_POWER``                    monitor     32      sum reaches 2^31 from W = 18            saturates (as
                                                                                             specified)
===============================  ==========  ======  ======================================  ========================

Only the side sums, ``u`` and ``z`` depend on K. Their widths are derived from
K and hold the range for every K from 2 to 5. At K = 3 they take 16, 17 and
17 bits for ranges up to 18432, 40960 and 53248, and at K = 5 they take 16,
18 and 18 bits for 30720, 65536 and 77824. Speed grade 2 slices ``z`` in the
loop from its low 17 bits, which holds the range for K up to 3 only. At K = 4
a ``z`` of +65536 would slice as level 0 instead of 3. No built configuration
has K above 2, so release 2.1 leaves that slicer as it is, and a build at
K = 4 or 5 needs it widened first.

Pipeline
--------

Stages count core cycles from the top's input port. A block presented on
``smp_*`` in cycle t is held in the stage-k register in cycle t+k, and leaves
on ``soft_*`` in cycle t+13. The latency of 13 cycles meets the bound of 17,
which the upstream carrier-phase loop sets.

=====  ================================================  ============
stage  register                                          unit
=====  ================================================  ============
1      input station                                     top, north
2      partition input                                   carrier
3      butterfly products                                carrier
4      butterfly sums ``y``                              carrier
5      tentative decision, ``dec_*`` port flops          carrier
6      neighbor decisions, ``nlo_*``/``nhi_*`` flops     neighbor
7      one block of look-ahead                           carrier
8      canceller sums                                    carrier
9      canceller subtracted ``u``                        carrier
10     feedback precompute                               carrier
11     final decision, the feedback loop register        carrier
12     partition output ``soft_*``                       carrier
13     output station                                    top, south
=====  ================================================  ============

Every carrier processes the same block in the same cycle. The exchange at stage
6 is one flop-to-flop cycle from a carrier's ``dec_*`` flops to its neighbors'
``nlo_*``/``nhi_*`` flops, with only the valid qualification of the top in
between. Carrier 3's ``dec_*`` leaves directly on ``adje_dec_out_*`` and carrier
0's on ``adjw_dec_out_*``; ``adjw_dec_in_*`` and ``adje_dec_in_*`` enter
carrier 0's ``nlo_*`` and carrier 3's ``nhi_*`` flops directly. Two linked
instances therefore exchange decisions at stage 6 like carriers of one instance.

When own block n is in the stage-7 register, the neighbor registers hold
blocks n+1 (stage 6), n and n-1, which covers every offset.

Tap reads
~~~~~~~~~

The datapath reads the live taps. The value that a block sees is the tap's
value in the cycle in which the block is in the register named here, as it
computes the next stage:

=========================================================  =================
taps                                                       block in stage
=========================================================  =================
``h`` (butterfly)                                          2
``c`` (canceller)                                          7
``b[1]`` for symbol 1's candidates, ``b[3]``, ``b[4]``     9
``b[1]``, ``b[2]`` for symbol 0 and ``b[2]``, ``b[3]``     10
for symbol 1
=========================================================  =================

Feedback split
~~~~~~~~~~~~~~

While block n computes stage 10 the loop register holds block n-2's final
decisions, and while it computes stage 11 it holds block n-1's. Stage 10
therefore forms ``u(2n) - b3*f(2n-3) - b4*f(2n-4)``,
``u(2n+1) - b4*f(2n-3)`` and the 16 offsets ``b1*w`` for every decision value
``w`` that symbol 0 can take. Stage 11 subtracts ``b1*f(2n-1) + b2*f(2n-2)``
from symbol 0 and ``b2*f(2n-1) + b3*f(2n-2)`` from symbol 1's candidates,
slices symbol 0 and the 16 candidates of symbol 1 in parallel, and selects the
candidate of symbol 0's decision. An absent decision in the loop register
contributes nothing.

LMS adaptation
--------------

The LMS engine adapts ``12 + 8K`` complex taps (36 at K = 3) by the sign-error
rule, one tap a cycle in round robin. It alternates a capture phase, which
records blocks into the two SRAMs, and an adapt phase, which reads them back.

Tap storage
~~~~~~~~~~~

Each tap is an accumulator of its live bits and 12 guard bits below them:
24 bits a part for ``h``, 22 bits a part for ``c`` and ``b``. The datapath and
register reads see the live bits. A configuration write sets the live bits and
clears the guard bits. An update adds ``g << s`` to the accumulator, where g is
the gradient below in units of the accumulator's least significant bit and s
the group's step (``STEP``), and saturates to the accumulator's range.

Tap index i orders the round robin and the register map:

==============================  ==================================  ===================
index                           tap                                 regressor
==============================  ==================================  ===================
0 .. 3                          ``hXX``, ``hXY``, ``hYX``, ``hYY``  own samples
4 + ((2p + side)*2 + q)*K + k   ``c[p][side][q][k]``                neighbor decisions
4 + 8K + 4p + (k - 1)           ``b[p][k]``, k = 1 .. 4             own final decisions
==============================  ==================================  ===================

Polarizations count X = 0 and Y = 1, and sides low = 0 and high = 1.

Memory rows
~~~~~~~~~~~

Row j of ``u_sample_ram`` holds the 64-bit input word of the block captured as
row j. Row j of ``u_decision_ram`` holds
``{5'b0, hi_valid, lo_valid, own_valid, error[7:0], hi_dec[15:0], lo_dec[15:0], own_dec[15:0]}``,
where ``own_dec`` and ``error`` are the block's final decisions and error
signs, and ``lo_dec``/``hi_dec`` the neighbors' tentative decisions of the same
block n, with their valids. A row with ``own_valid`` 0 stands for a cycle
without a valid block.

Capture
~~~~~~~

A capture records 256 consecutive core cycles, starting with the first cycle in
which the engine waits to capture and a valid block is in the stage-2
register. That block is row 0, and the content of stage 2 in each of the next
255 cycles is rows 1 to 255. A sample row is written in the cycle in which its
block is in stage 2, and only for a valid block. Every decision row is written,
valid or not, in the cycle in which its block is in stage 12, ten cycles
later. Gaps in the valid stream are therefore kept as rows, so the rows'
neighbourhood is the datapath's.

Adapt
~~~~~

The adapt pass starts in cycle A, the cycle after the last decision row is
written. It performs updates u = 0 .. 255 on 256 consecutive cycles; update u
is written at the end of cycle ``A + 3 + u`` and the datapath sees it from the
next cycle. Update u applies to tap ``ptr``, which then advances by one modulo
``12 + 8K``. The pointer keeps its value across passes and is cleared only by
the partition's reset. The engine waits to capture again from cycle
``A + 259``, and the pass count in ``STATUS`` rises at the end of cycle
``A + 258``. The datapath runs on throughout with the live taps; captured
blocks see no update, because updates end before a capture starts.

Update u uses row j = u for the error and the rows around it for the
regressors. With ``e_s`` the error-sign pair of own polarization p and symbol
s of row j (``eI + j*eQ``, each +-1), and ``r_s`` the regressor of that
symbol, each of the two symbols gives a term when it is present:

* butterfly ``h_pq``: ``r_s`` is lane ``q``, symbol s of sample row j, and the
  term is ``-conj(r_s)*e_s``.
* canceller ``c[p][side][q][k]``: ``r_s`` is the decision value of the side's
  polarization q at neighbor symbol ``2j + s + o_k``, found in decision row
  ``floor((2j+s+o_k)/2)``, and the term is ``+conj(r_s)*e_s``.
* feedback ``b[p][k]``: ``r_s`` is the own final decision value of
  polarization p at symbol ``2j + s - k``, and the term is
  ``+conj(r_s)*e_s``.

Here ``conj(r)*e = (rI*eI + rQ*eQ) + j*(rI*eQ - rQ*eI)``. A term is present
when row j's ``own_valid`` is 1 and its regressor's row lies in 0 .. 255 with
its valid set. The gradient g is the sum of the present terms, per part, and
is 0 when none is present; such an update still advances the pointer.

Phases and control
~~~~~~~~~~~~~~~~~~

``CTRL.adapt_en`` starts the engine. Once set, the engine waits to capture;
once cleared, the engine is idle from the cycle after the write, no update is
written after that write's cycle, and the next start captures afresh from row
0. The memories are enabled only on access: never while idle, on sample writes
of valid blocks, on every decision-row write and on the adapt reads.

A configuration write to a tap and an LMS update of the same tap can meet in
one cycle. The configuration write wins, and that update is lost. A write one
cycle earlier is kept, and the update adds to it.

Top level
---------

Input and output stations
~~~~~~~~~~~~~~~~~~~~~~~~~

The input station registers each carrier word at the port (stage 1). Its valid
is the port's valid while the carrier's input is open, and 0 otherwise. Its
data register loads only with a valid block and otherwise holds. The output
station registers the partition's output (stage 13). While the carrier's
output is open, valid follows the partition and the data register loads with
each valid block and otherwise holds; while it is closed, valid and data are
0.

Decision exchange
~~~~~~~~~~~~~~~~~

The exchange is wiring, with the valid of each crossing qualified by the
sending carrier's exchange enable, and the adjacent crossings also by the
west or east link enable (``LINK_EN``). Decision data is not qualified.

Error-power monitor
~~~~~~~~~~~~~~~~~~~

For each carrier the monitor slices every part of the soft symbols at the
output port again, forms the error ``a - 32*v`` (v the decision value), and
adds ``eI^2 + eQ^2`` of the four symbols of each valid block. A window is
``2^W`` core cycles (``MON_CTRL.window``, W from 4 to 20; a smaller value acts
as 4, a larger one as 20). A 20-bit cycle counter starts at 0 in the first
cycle after the core reset ends, and a window ends with each cycle in which its
low W bits are all ones. The sum over the blocks that the port shows in a
window's cycles is then snapshot into ``MON_POWER``, saturated to 31 bits, with
bit 31 set where it saturated, and the sum restarts at 0. A snapshot can be
read from the fourth cycle after its window ends, and the previous snapshot
until then. The error of a part always lies in -32 to +31, so it is the part's
low six bits less 32. The window length is taken from ``MON_CTRL`` in each
cycle as written, limited to 4 .. 20 when used.

Carrier controller
~~~~~~~~~~~~~~~~~~

Each carrier has a state (``CARRIER_STATE``) that ``CARRIER_EN`` drives:

=========  ======  ===========  ==============  =================  ======================================
state      clock   partition    input station   output station,    leaves
                   reset                        exchange valids
=========  ======  ===========  ==============  =================  ======================================
OFF        off     -            closed          closed             to RESET when its enable bit is 1
RESET      on      held         closed          closed             to RUN after exactly 32 cycles
RUN        on      released     open            open               to DRAIN when its enable bit is 0
DRAIN      on      released     closed          open               to OFF after exactly 24 cycles
=========  ======  ===========  ==============  =================  ======================================

In OFF and RUN the state follows in the cycle after the enable bit changes, so
a write to ``CARRIER_EN`` that takes effect at the end of cycle w gives the new
state from cycle w + 2. RESET and DRAIN last exactly their cycles, and the bit
is looked at again only once they end. The partition's ``rst`` is released
early enough that its internal reset has ended by the first cycle of RUN. The 24 cycles of DRAIN cover the 13-stage pipeline, so
every block that the input station took leaves before the output closes.

A configuration request for a carrier is served in RUN, waits in RESET until
RUN, and is answered with the error status at once, without a ``cfg_req``, in
OFF and DRAIN.

The stations and the exchange act on the state of the current cycle. The input
station takes the block presented in the first RUN cycle and none in the first
DRAIN cycle. In the first OFF cycle after DRAIN the output station still shows
the last word, and from the next cycle it shows 0. The partition's ``rst`` is
high in OFF and in every RESET cycle but the last, so the partition's own
registered reset ends exactly at the first RUN cycle. RESET always leads to at
least one RUN cycle, even where the enable bit was cleared during it. While the
core itself is in reset, the root clock gates stay open and every ``rst`` is
high, so the partitions reset too, and the gates close in the cycle after the
core reset ends.

Control ring and bridge
~~~~~~~~~~~~~~~~~~~~~~~

The ring node forwards every byte with a fixed latency of 16 ring cycles and
rewrites packets for this node in place, as the interface specification
describes. The bridge is the one crossing between the ring and core domains.
Its ring half holds a request's address, data and direction and flips a
request toggle; the core half sees the toggle through a two-flop synchronizer,
performs the access and flips an acknowledge toggle, which the ring half sees
through a two-flop synchronizer. The held fields are stable while a toggle
pair disagrees. All configuration state is in the core domain.

Clocks and modes
----------------

=============  =================  ========  ========  ===============================================
clock          source             func      shift     notes
=============  =================  ========  ========  ===============================================
``core_clk``   port, north spine  1.0 ns    10.0 ns   divided from the ADC clock outside the block
``ring_clk``   port, north        10.0 ns   10.0 ns   asynchronous to ``core_clk``
=============  =================  ========  ========  ===============================================

Every instance and the upstream equalizer receive the same core clock from the
DSP's clock generator, so ports on ``core_clk`` share one phase across
instances. In mode ``func``, ``scan_en`` and ``test_mode`` are 0; in mode
``shift`` both are 1. The uncertainty is 30 ps for setup and 10 ps for hold in
both modes.

Every clock gate is an integrated gate behind ``mceq_clock_gate``, and its test
enable is ``scan_en``, so that every chain shifts with every carrier off. The
four carrier root gates sit at the north end of the spine. Register banks that
load only with a valid block, the tap accumulators and the monitor's
accumulators are gated by their enables, and the SRAMs are enabled only on
access.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous to both
clocks, which keep running through a reset. Each is at least 100 ns long,
which covers the synchronizers of both domains and the clearing of both bridge
halves. The ring node's line is cleared in one step by the ring reset.

For each reset a synchronizer (``mceq_reset_sync``) in its own domain has two
flops with asynchronous clear, which assert at once and release on the
second edge. This signal only masks the domain's output valids at the ports, so
they fall as soon as the reset does. A second two-flop stage without a reset
then takes it into the domain's clock, so assertion and release are both
synchronous, and it alone drives the synchronous resets of the domain's logic.
The core reset is held 16 cycles beyond its release. The core logic's
registers take their reset values at the fourth core edge after ``core_rst_n``
falls, and the synchronous reset is deasserted in the cycle that begins at the
21st core edge after ``core_rst_n`` rises. For the ring logic the figures are
the fourth ring edge after ``ring_rst_n`` falls and the fifth after it
rises. The synchronizer flops are
kept off the scan chains, and ``test_mode`` replaces every synchronized reset by
its port.

The bridge half of the other domain is reset from a synchronized copy of each
reset: the other domain's asynchronously clearing first stage, taken through a
plain two-flop synchronizer in this domain's clock. The ring side treats the
core as down from the second ring edge after ``core_rst_n`` falls until the
second ring edge after the core's second edge following the release; a
request made as the core comes back still reaches the core half after its
reset has ended. A ring reset alone thus puts the core half into reset within three core
cycles, well before the ring half clears, and the core half leaves reset while
the ring half is still held, so the toggles are equal when both run again. A
core reset alone likewise clears the ring half within three ring cycles. While
the core is in reset, the ring node answers requests for this node with the
error status.

============================  ============================================================
reset alone                   effect
============================  ============================================================
``core_rst_n``                every core register and the four partitions reset, every carrier OFF,
                              the bridge's ring half cleared; the ring forwards on and answers
                              this node's requests with the error status; a request in service
                              ends with the timeout status
``ring_rst_n``                the ring node's line cleared and ring outputs invalid; the bridge's
                              core half cleared, with an access it had sent completing or not at
                              all; the datapath, carriers and registers run on unchanged
============================  ============================================================

Core register values reset to their defaults, carrier taps to the identity
butterfly (``hXX = hYY = 1.0``) and zero elsewhere. An access in the first
cycle after a reset ends is served normally.

Scan
----

The partition has four chains and the top two core chains and one ring chain,
19 in all at the top's ports, none mixing clocks. Chain ``4c + i`` of the top
is chain i of carrier c; chains 16 and 17 are the top's core chains and 18
its ring chain. Scan ports are declared in the RTL with outputs tied low and
stitched in the flow by placement. The reset synchronizers and the bridge's
toggle synchronizers are not on any chain.

Floorplan
---------

The die is a rectangle with the four partitions around a vertical spine:
carrier 0 north-west (R0), 1 south-west (MX), 2 south-east (R180) and 3
north-east (MY). A partition's pins lie on its spine-facing edge at its inner
end, clock, exchange and reset closest to the corner, then samples, soft
symbols, configuration and scan. The two SRAMs stand flush against the
partition's outer edge, stacked, pins facing inwards, with the LMS engine
beside them and the datapath between them and the pin edge.

=======================================  ========  =============================================
region                                   width     contents
=======================================  ========  =============================================
spine                                    <= 12 um  clock trunks, sample and soft buses, exchange
channel between north and south rows     <= 12 um  adjacent-instance exchange to the center
north band                               <= 12 um  clock root, carrier gates, input stations,
                                                   ring node, bridge, top pins
south band                               <= 12 um  output stations, monitor, soft-symbol pins
=======================================  ========  =============================================

Samples enter north, soft symbols leave south, adjacent-instance decisions
cross west (carrier 0) and east (carrier 3), and the ring enters and leaves
north. Partitions route on M1 to M6 with power pins on M6 straps. The top
routes signals on M1 to M7 and power on M7 straps joining the partitions' M6,
with M8 and M9 above.

Sizes and margins
~~~~~~~~~~~~~~~~~

The plan started from about 6,500 um2 of cells and SRAM in a partition, which
at 54% utilization gives a core of about 100 x 120 um and a die of about
212 x 276 um. The RTL came out larger (41,820 cells at ``CANCEL_TAPS`` = 2
against the planned 30,000), so the outlines were derived again at RTL freeze
from the placed netlists.

Utilization of a partition is the area of its standard cells, its taps and
end caps and its two SRAMs over the area of its outline, which the core fills.
It is taken on the floorplan after the scan swap and tap insertion, the
database that placement starts from, so the logic counts as synthesized with
every flop at its scan twin. Buffers and sizing from placement, the clock
tree and repair come later and are reported on top of it. The outline makes
the figure 54% to within its rounding to whole row pairs in height and whole
sites in width, at most half a row pair and half a site, which is 0.13
points here.

* Partition: 6,104 um2 of cells after the scan swap, 51.5 um2 of taps and end
  caps and 1,404 um2 for the two SRAMs make 7,560 um2, which needs 13,999 um2
  at 54%. At an aspect of 1.2, on the site grid and in whole row pairs, this
  is a core and die of 108.000 x 129.600 um (13,997 um2, 54.01%). The
  floorplan sizes the outline once with an estimate of the taps and again
  with the taps that it placed. Placement adds 1.4 points, and the clock
  tree, hold buffers and repair after the tree another 1.9, so the routed
  partition stands at 57.4% (run r07).
* Top: two partitions and a spine of 11.988 um across, 2 x 108.000 + 11.988 =
  227.988 um, and two partitions, a channel of 11.880 um and two bands of
  11.880 um down, 2 x 129.600 + 11.880 + 2 x 11.880 = 294.840 um, for a die of
  67,220 um2. The spine, channel and bands are a little under 12 um so that
  the mirrored partitions sit on both the site grid and their routing tracks.

The first outline at RTL freeze, 108.270 x 130.140 um, came from a tap
estimate of 88 um2 where 51.7 um2 were placed, and held only 53.65%. The
outline was derived again when utilization was defined as above.

Spare cells
~~~~~~~~~~~

Release 1.1 makes both levels ready for fixes in metal alone. Each level
holds clusters of spare cells, and the top's REVISION register (interface
specification, Top registers) tells one metal revision from another. A
cluster lies in one row and holds two INVx1, a NAND2x1, NOR2x1, AOI21x1,
OAI21x1, AO22x1, BUFx2 and SDFHx1, all RVT, with a TIELOx1 that ties every
input. The kit has no two-input multiplexer, so the AO22 with one of the
inverters on its select serves as one. Outputs are open. The flop takes the
level's clock, so that a fix that uses it needs no new branch of the tree,
and stays off the scan chains. A cluster is 1.108 um2 (10 cells, 51 sites
of flops and gates plus the tie).

The clusters are placed and fixed on the floorplan, before the logic, and
count as cells in the utilization above. They are spread by the logic's
density: each level's die is cut into bins, a bin gets clusters in
proportion to its cell area on run r10's placement, and they sit at the
centres of that area. In the partition, 10 of the 17 clusters lie in bins
where most registers belong to the LMS, canceller or butterfly and 7 where
they belong to the DFE, and none lies over the SRAM stack.

* Partition: the die's outline goal binds first. At the partition's height
  the die may widen by ten sites, so each partition by five, and the outline
  must still hold 54% within its rounding, which leaves about 19 um2 of
  cells. Seventeen clusters (18.8 um2, 0.3% of the partition's cells) widen
  the outline by three sites to 108.162 x 129.600 um (14,018 um2, 54.06%),
  and the die to 228.312 x 294.840 um (67,315 um2).
* Top: the spine, channel and bands keep their widths, and placement fills
  them to 45% density, so room is not the limit there. Sixteen clusters
  (17.7 um2, 1.2% of the top's cells), by the same density rule, lie in the
  two bands near the stations, the monitor, the ring node and the bridge.
  Each of the revision register's 16 tie pairs is fixed beside the logic
  that reads it once global placement has placed that logic.

The RTL is frozen from here on. A change to it needs a reason from a report,
a review or a failing test.

The static IR-drop limit of 2.5% per rail is shared as 1.5% inside a partition
and 1.0% at the top, and each SRAM counts 3 mW (an estimate).

Clock structure
~~~~~~~~~~~~~~~

Each carrier gate drives its own buffered trunk down the spine to its
partition's clock pin. The south partitions' pins lie one channel width further
from the root, so the trunks are balanced by the tree builder. An ungated trunk
serves the top's own flops, and its arrivals are balanced to the partitions'
internal insertion, which the partition's timing view states. Inside a
partition the tree starts at the inner corner and reaches the SRAMs' clock pins
at the outer edge. The plan is about 350 ps of insertion, 150 ps to the
partition pin and 200 ps inside, against the limits of 100 ps of skew over
every core flop and SRAM clock pin of both levels and 600 ps of insertion
from the ``core_clk`` port.

Mirrored partitions see the root from opposite sides, so the skew between a
sending ``dec_*`` flop and a receiving ``nlo_*``/``nhi_*`` flop changes sign
with the direction. Those port flops carry the exchange's hold fixing.

Budgets
~~~~~~~

Port budgets count from the mean clock arrival at the registers, and the top's
tree balances each partition's flops to its own, so the insertion cancels out
of a budget and skew against the mean counts against it.

==========================================  =========================================================
item                                        figure
==========================================  =========================================================
top samples in                              400 ps input delay
top soft symbols out                        450 ps output delay
top adjacent decisions in and out           550 ps
top ring ports                              4 ns of 10 ns
partition inputs from the stations          500 ps input delay (about 200 um of top wire)
partition exchange in and out               700 ps, leaving 300 ps between pin and port flop; the
                                            top's 110 um to the west or east port with the valid gate
                                            takes 80 to 130 ps of the remaining 150 ps
partition soft outputs, configuration,      500 ps
reset
==========================================  =========================================================

Timing is signed off at SS, 0.63 V, 100 C with 5% OCV for setup, and at SS and
FF for hold. The SRAM's late derate at SS is the cells' delay ratio from TT to
SS (about 1.45) and its early derate at FF the ratio from TT to FF, never less
than 10% either way.

Speed grade 2
-------------

Speed grade 2 is the same block with ``core_clk`` at 0.9 ns (1.11 GHz) in
``func``, for line rates up to 35.6 GBd and 71.1 Gb/s a block. It is a new
base-layer part beside the 1.0 GHz grade, which stays as release 1.2 built it.
Function, latency (13 cycles), ports, pin order, clock entry, modes, the ring
and scan shift at 100 MHz, every port budget of the top at its absolute value,
margins and targets are those of the 1.0 GHz grade. Its levels are
``mceq_carrier_sg2`` and ``mceq_top_sg2``, with the same modules and
instances, and ``make GRADE=sg2`` builds them into their own folders.

What changed
~~~~~~~~~~~~

Release 1.2 timed at 0.9 ns failed at 3,302 endpoints, every one that had
less than +100 ps at 1.0 ns (run r19). Three units have their own RTL in the
grade, in ``rtl/sg2/`` under the same module names, and every other file is
shared.

==================  ==========================================================================
unit                change
==================  ==========================================================================
``mceq_dfe``        Each slice of symbol 0 and of the 16 candidates is decided from its
                    carry-save sum, with the threshold folded in as a constant, so that
                    only signs are formed and no carry-propagate add or compare is in the
                    loop. Symbol 0's signs select the candidate through a one-hot AND-OR.
                    Every register holds what it holds at 1.0 GHz, in the same cycle.
``mceq_lms``        The adapt pass reads each decision row a cycle early into a register
                    beside the memory, so the gradient starts at a flop. Row 0 would have
                    to be read while the capture writes row 255 on the single-port memory,
                    so the register keeps row 0 from its capture write instead (review
                    row S1). The tap pointer's update enables and the regressor selects
                    are decoded a cycle ahead into registers.
``mceq_top_regs``   ``REVISION`` reads base revision 3, metal revision 0 (0x0300).
==================  ==========================================================================

The decision feedback unit is proved equal to the 1.0 GHz unit within the
partition with registers as they stand (``make sg2-dfe-equivalence``). The
LMS unit adds and drops registers, so it is held to the 1.0 GHz unit by a
lockstep bench under random captures, adapt drops, tap writes and resets,
every output compared every cycle (``make sg2-lms-lockstep``), and by the
locked bench. That bench is a random test and not a proof. The butterfly and
canceller keep their RTL. Alone, each met 720 ps in synthesis trials before
run r20, and in the partition they met 0.9 ns once the loop was in reach
(run r20).

Flow
~~~~

Three settings differ from the 1.0 GHz grade. Synthesis of the partition is
given 90 ps of setup margin on the core clock against the SDC's 30 ps, since
in trials before run r20 the datapath stages came out of synthesis at about
+4 ps at 30 ps and lost 50 in placement. Placement repair buffers the scan enable as data and then holds
it at 0 for setup repair, since its 650 ps port budget left 220 ps to some
5,000 scan pins, a path that ``func`` never times. Each scan chain of both
levels ends at the flop nearest its ``scan_out`` pin, whichever band it sits
in (review row S5), because the path from the last flop to the port is
timed in ``func``. The band that gives it up is one flop shorter. The seven
chains end 0.9 to 9.5 um from their pins (run r23). At the top, the
revision read logic's long nets get a buffer every 40 um instead of 60 um,
since the grade's narrower bands left 102 um of wire after an INVx1.

The clock trees get three changes after the tree builder has run. At the
top, each buffer below the root takes the clock buffer size that brings its
registers nearest the partitions' register arrival (the partition pin's
arrival plus the view's insertion), as long as no register's clock slew
rises above 60 ps or what it was. The builder had sized the long run from
the root to the die's centre for its load, so the top's registers came 30 ps
after the partitions' and skew over both levels rose to 60 ps (run r21).
Then the registers that launch to the adjacent outputs, the core reset's
asynchronous stage among them, are moved up the tree until the clock
reaches them at least 5 ps before that arrival, and a step that overshoots
by more than the register was late is taken back. The reset's asynchronous
stage masks the adjacent valids at once, and its path to the ports had
246 ps of logic and buffering behind a clock 84 ps after the register that
the port budgets count from (run r21). In the partition, the decision
loop's valid register, which selects every candidate and lies outside the
loop's gated branch, is moved up the tree until it is clocked 10 ps before
the loop's decision registers. These early branches take 17 ps of the flat
skew: 54.6 ps over every core register, 37.2 ps without them (run r23).

Two more top settings keep the grade's top views and slews whole. Every
input pin that global placement had buffered part of the way gets a buffer
at the pin, since the top's timing view holds the bare wire to the first
buffer as pin capacitance and read the partitions' chain inputs up to
9.3 ps slow in release 1.2. The revision read logic's chain buffers are
fixed once placed, since setup repair after the grade's tree removed half
of them and left 100 um runs at 419 ps of slew (run r23).

Budgets
~~~~~~~

The top's port budgets keep their absolute values, so every ``func`` path
between a top port and a partition flop has 100 ps less. An adjacent crossing
has 320 ps from the top's port to the partition flop (0.9 ns less 550 ps less
30 ps of uncertainty). The partition's budgets from the top are split again
from what the top's side of each path took in release 1.2's routed top,
measured from the copy's mean register clock. Each grade budget is that top
side plus about half of what is left of the 870 ps, and the exchange budgets
leave the partition side the fix.

==============================  =========  ============  ===========
partition ports                 1.0 GHz    top side      speed
                                budget     in r17        grade 2
==============================  =========  ============  ===========
``smp_*``                       500        450.4         560
``cfg_*`` in                    500        547.5         600
``rst``                         500        240.7         470
``nlo_*``, ``nhi_*``            700        681.0         700
``dec_*``                       700        704.6         720
``soft_*``                      500        457.5         490
``cfg_ack``, ``cfg_rdata``      500        644.6         660
``scan_in``, ``scan_en``,       500        632.6         650
``test_mode``
``scan_out``                    500        675.4         690
==============================  =========  ============  ===========

Figures are in ps, as input or output delays against the partition's mean
register clock. Between two partitions the exchange takes 870 ps plus 13.2 ps
of top wire, which 720 + 700 ps of budgets cover. The bridge's crossings are
bounded by the grade's period, 900 ps, in both modes.

Power and sizes
~~~~~~~~~~~~~~~

Each SRAM counts 3.34 mW, the 1.0 GHz estimate scaled with the clock. The
workload runs at 0.9 ns, and the bench drives ``ring_clk`` at ten core
periods, 9 ns. The top's power and IR drop are therefore read in a third
mode, ``workload``, which is ``func`` with the ring clock at 9 ns, while
``func`` signs the ring off at 10 ns. The
static IR-drop limit of 2.5% per rail is shared as 1.0% inside a partition
and 1.5% at the top, since the top's share was already 0.91% in release 1.2
and grows with the clock (review row S3). The cells setting is twice the
partition's estimate of 45,000, as in the 1.0 GHz grade.

At full load the grade's standard cells draw 128.7 mW at TT, 6.3 mW above
release 1.2's 110.3 mW scaled to 0.9 ns (122.5 mW, with internal and
switching power scaled by the clock and leakage as it is), and idle draws
1.4% of full load against the limit of 18% (run r23). The grade has no
other power target. Of the difference, repair, hold and port buffers take
2.8 mW, the larger SLVT share 1.4 mW (mostly internal power), the
butterfly's and canceller's adders from synthesis with the larger margin
1.4 mW, the clock tree 1.3 mW and the LMS read-ahead register 0.3 mW, while
the decision feedback and LMS units draw 0.9 mW less beside their SLVT
cells (runs r22, r23).

The outlines below are locked as goals in the grade's limits.

The partition's outline comes from 54% of the grade's placed netlist at its
RTL freeze: 6,312 um2 of cells with the spare clusters, 1,404 um2 of SRAMs and
52.2 um2 of taps make 7,768 um2, which sizes a core and die of
109.512 x 131.220 um (14,370.2 um2, 54.06%). The die is two partitions and a
spine of 11.988 um across, 231.012 um, and two partitions, a channel of
11.880 um and two bands of 10.260 um down, 294.840 um, for 68,111.6 um2
(run r20).

Outline W
---------

Outline W is the 1.0 GHz block built again for a second chip, whose
floorplan leaves it a slot at most 240.0 um tall and 320.0 um wide, where the
1.0 GHz grade is 294.84 um tall. It is a new base-layer part beside the
1.0 GHz grade and speed grade 2, which stay as release 2.1 built them. Its
levels are ``mceq_carrier_w`` and ``mceq_top_w``, which ``make GRADE=w``
builds into their own folders.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The function is release 2.1's bit for bit and cycle for cycle, with the
butterfly's exact products (Arithmetic widths). The clocks, modes, ports,
interface, pin order, budgets at the block's ports, margins, targets and
topology are the 1.0 GHz grade's, and the bench is locked. The frozen RTL and
release 2.1's patch stay as they are, so that make still rebuilds releases
2.0 and 2.1 from a clean checkout, and outline W has its own RTL in
``rtl/w/`` where it differs. Its butterfly and corner unit hold release
2.1's fix and are proved equal to release 2.1's patched butterfly
(``make w-butterfly-equivalence``). Its top register file reads
``REVISION`` as 0x0400 (base revision 4, metal revision 0) and is proved
equal to the 1.0 GHz grade's but for ``REVISION``
(``make w-regs-equivalence``), and its vectors differ only in the two reads
of ``REVISION`` (``make w-cases-compare``).

The partition's synthesis is proved equal to its RTL with the fixed RTL's
own synthesis stages as hints and a budget of 600 s. Release 2.1 found that
the hints decide whether this proof finishes, so it runs on the first
synthesis before any floorplan work (``make GRADE=w
carrier-equivalence-synth``), where it proved equal in 18 s.

Height
~~~~~~

Two partitions, the channel and two bands share the slot's 240 um. With each
gap at 44 rows (11.88 um), the most that fits in 12 um, a partition may be
(240 - 3 x 11.88) / 2 = 102.18 um tall, or 189 row pairs of 0.54 um. The
tracks bind it further. The partition's pins are on M4 (pitch 0.048 um,
offset 0.012 um), and the top places the partitions so that every pin lies
on a top M4 track. A north partition (R0) needs its origin on a multiple of
0.048 um, and a mirrored south one (MX) its top edge 0.024 um past one.

At 189 row pairs (102.06 um) with 11.88 um gaps, the north origin is at
125.82 um and the south top edge at 113.94 um. Both are 0.012 um off, and
every partition pin would meet a top wire off its track (review row O1). A
gap of 11.88 um lies 0.024 um past a multiple of 0.048 um, so both
conditions hold when the height is a multiple of 0.048 um, which takes a
multiple of four row pairs (2.16 um, 45 tracks). The tallest under
102.18 um is 188 row pairs, 101.52 um. The top's floorplan takes each gap as
the widest in whole rows, up to 12 um, that puts its copies on their tracks.
At this height it finds 11.88 um for the channel and both bands, with the
north origin at 125.28 um (2,610 tracks) and the south top edge at
113.40 um (run r30).

Width and die
~~~~~~~~~~~~~

The width follows from 54% utilization as *Sizes and margins* defines it.
The first synthesis of outline W has 40,383 logic cells (the 1.0 GHz grade
had 41,820), which come to 5,967.4 um2 with every flop at its scan twin, and
18.8 um2 of spare cells in 17 clusters. With 44.9 um2 of taps and end caps
and 1,404.5 um2 for the two SRAMs that makes 7,435.6 um2, which needs
13,769.6 um2 at 54%, or 135.63 um at a height of 101.52 um. On the site grid
the partition is 135.648 x 101.520 um (13,771.0 um2, 53.99%), with an aspect
of 1.34 against the 1.0 GHz grade's 0.83. The die is two partitions and an
11.988 um spine across and two partitions, the channel and two bands down,
283.284 x 238.680 um (67,614.2 um2), which leaves 1.32 um of the slot's
height and 36.7 um of its width (run r30).

Floorplan
~~~~~~~~~

The partition keeps the 1.0 GHz grade's arrangement. Its 268 pins stay on
the spine-facing edge in the same order from the inner corner, at a pitch of
0.144 um (every third M4 track), and end 40.3 um up the 101.52 um edge. At
the 1.0 GHz grade's 0.192 um they would end at 53.8 um, past the middle of
the edge, where the floorplan check holds them. The two
SRAMs stand stacked against the outer edge with their pins facing inwards,
and the datapath between them and the pin edge is 118.9 um long instead of
91.4 um.

Two placement regions keep the exchange and the datapath near the pin edge.
They steer global placement only and are removed before the cells are
legalized. The registers at the ``dec_*``, ``nlo_*`` and ``nhi_*`` ports,
traced from the ports through any buffers, are held in a strip 6 um wide
along the pin edge that reaches 6 um past the exchange pins. The butterfly,
the canceller and the decision feedback, with the logic that feeds their
registers, are held beyond 38% of the width from the outer edge. The LMS
engine has no region and stays beside the memories that it reads and
writes.

At the top the spine is shorter and the channel and bands are longer, and
the units at each end of the spine stay where they were. The channel carries
the adjacent-instance decisions about 135.6 um from the west or east port to
the inner corner. M7 is vertical in the kit, so they run on M6 with
repeaters (review row O7).

Exchange budgets
~~~~~~~~~~~~~~~~

An adjacent crossing has 420 ps from the block's port to the partition's
flop, which is 1.0 ns less the port's 550 ps and 30 ps of uncertainty. With
the 1.0 GHz grade's 700 ps partition budgets the top's side gets 150 ps and
the partition's 270 ps. In run r17 the top's side took 131.0 ps inward and
154.6 ps outward over about 110 um, which scales to about 164 and 194 ps at
the 138 um planned for outline W. We give the top 165 and 195 ps, so the
partition's input budget for ``nlo_*`` and ``nhi_*`` is 715 ps and its
output budget for ``dec_*`` 745 ps. That leaves the partition 255 ps from
pin to flop and 225 ps from flop to pin, and the exchange registers are
placed against the pins to keep within them. The floorplan's channel is a
little shorter, at 135.6 um, than the 138 um that the budgets assume.

==============================  =========  ============  ===========  =============
partition ports                 1.0 GHz    top side      outline W    partition
                                budget     in r17        budget       side
==============================  =========  ============  ===========  =============
``nlo_*``, ``nhi_*``            700        681.0         715          255
``dec_*``                       700        704.6         745          225
==============================  =========  ============  ===========  =============

Figures are in ps, as input or output delays against the partition's mean
register clock. Every other partition budget is the 1.0 GHz grade's, and the
exchange between neighbours at the centre keeps its hold fixing at the port
flops.

Clock tree and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The trunks down the spine are about 28 um shorter than in the 1.0 GHz grade
(125.5 um from the die's north edge to the south clock pins instead of
153.6 um), and the partition's own tree crosses 135.6 um of width to the SRAMs'
clock pins instead of 108.2 um, so more of the insertion lies in the
partition. The top's tree balances against each partition view's insertion
as before, within the same 100 ps of skew and 600 ps of insertion. The
partition's M6 straps keep their pitch. The IR-drop limit stays shared as
1.5% in the partition and 1.0% at the top, with 3 mW per SRAM, and the
top's share needs a denser grid than the 1.0 GHz grade's, because the
placement regions gather the partitions' datapath next to the spine. At
the 1.0 GHz grade's 10.8 um pitch the top's static drop was 1.03% on both
rails (run r30), so the top's M7, M8 and M9 straps stand at 8.64 um. At
that pitch the spine still holds exactly one strap pair, as its buses need,
where wider M7 straps overflowed the spine's global route.

The north band is 55 um wider than the 1.0 GHz grade's, so the revision
read nets are buffered every 40 um, as in speed grade 2, and their stops
are fixed once placed.

Sign-off
~~~~~~~~

The locked limits of ``mceq_carrier_w`` and ``mceq_top_w`` are the 1.0 GHz
grade's under their own names, and the outline goals join them at outline
W's RTL freeze. Outline W's own steps are the 1.0 GHz grade's with two
differences (review row O5). The footprint comparison takes outline W's own
frozen outline and pins as its references instead of release 1.1's, and the
slot check (``scripts/check_slot.py``) holds the die inside the slot and
every partition signal pin on a top track of its layer. The power breakdown
records its figures without the 1.0 GHz grade's full-load target of
104.4 mW, which the same logic misses at 110.4 mW (run r28). Idle power
keeps its limit of 18% of full load. Outline W has its own hand-off views,
insertion table and flat timing.

Freeze
~~~~~~

Outline W froze at run r32, on the layouts of commit 84b7a94. Its outlines
are the partition at 135.648 x 101.520 um (13,771.0 um2) and the die at
283.284 x 238.680 um (67,614.2 um2), which are outline W's outline goals,
as 14,090.3 and 67,379.2 um2 are the 1.0 GHz grade's. The footprint
references in ``signoff/footprint`` (``*_w_freeze.toml``) hold the outline,
pins, clock entry, power grid and spare clusters of both levels, and W's
footprint steps compare every later layout with them. From the freeze on, a
change to outline W's RTL needs a reason from a report, a review or a
failing test.
