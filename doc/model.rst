Reference model and bench vectors
=================================

The reference model is a bit-exact, cycle-accurate Python model of
``mceq_top`` with its four ``mceq_carrier`` partitions. It was written from
*Corvina-MCEQ specification* and *Corvina-MCEQ interface* alone. The testbench
does not call it: we run it once through the generator, which drives it with
the stimulus of every bench run and writes the inputs and the expected port
values into ``tests/cases``.

Organisation
------------

=========================  ==================================================================
file                       contents
=========================  ==================================================================
``model/mceq_model.py``    ``Top`` (both clock domains, stations, carrier controller,
                           exchange, monitor, registers, bridge, ring node) and ``Carrier``
                           (datapath, LMS engine, register block of one partition)
``model/channel.py``       the stimulus channel
``model/ring_packets.py``  ring packets and their placement on ``ring_in`` lines
``model/stimulus.py``      run inputs, the driver that steps one or two instances, vector
                           files and symbol-error counts
``model/gen_cases.py``     the bench runs, their own checks and the summary lines
=========================  ==================================================================

The model steps the core clock one cycle at a time. Ring edge m lies a quarter
period after core edge 10m, so we handle it at the start of core cycle 10m,
when every core edge before it has been processed. A request made in ring
cycle X then reaches the core half in cycle ``c0 = 10X + 12`` and an
acknowledge flipped at core edge e completes in ring cycle
``(e + 9) // 10 + 1``, which are the interface specification's bridge timing
at the testbench's phases.

Both resets are read from the run's inputs before the simulation starts, so
every edge of every reset structure is known in advance:

===================================  ==========================================================
event                                effect in the model
===================================  ==========================================================
``core_rst_n`` falls in cycle k      output valids masked from cycle k, core registers take
                                     their reset values at edge k + 4, the node sees the core
                                     down from the ring cycle that begins at the second ring
                                     edge after the fall
``core_rst_n`` rises in cycle r      masks released in cycle r + 2, core logic runs from cycle
                                     r + 21, the node sees the core up from the cycle that
                                     begins at the second ring edge after core edge r + 2
``ring_rst_n`` falls in ring cycle   ``ring_out_valid`` masked from ring cycle m, ring registers
m                                    reset at ring edge m + 4, bridge core half at core edge
                                     10m + 3
``ring_rst_n`` rises in ring cycle   ring logic runs from ring cycle m' + 5, core half from core
m'                                   cycle 10m' + 22
===================================  ==========================================================

The bridge's ring half is held in reset in every ring cycle in which the node
sees the core down, and takes its reset values at the end of the first of
them. For the core reset of ``reset_core`` that falls in core cycle 1233 and
rises in cycle 1370, for example, these are ring cycles 125 to 138.

Each core cycle of a carrier is a block record that travels the partition's
stages and collects the results of each stage as the taps stand in the cycle
the specification names (stage 2 for ``h``, 7 for ``c``, 9 and 10 for
``b``). The neighbour registers, the loop register and the look-ahead are the
stage registers of those records, so a reset or an invalid cycle gives an
absent decision as the specification requires. Tap accumulators hold their
guard bits, and the LMS engine keeps both memories' rows and its pointer.

The channel draws random DP-16QAM symbols for each carrier and polarization,
adds the own carrier's post-cursors one to four, mixes the polarizations with a
2x2 complex matrix, adds the neighbour carriers' symbols at offsets -1 to +1
and Gaussian noise, and quantizes to the 8-bit sample format. The carriers just
outside the block stand for the adjacent instances, and their symbols arrive on
``adjw_dec_in`` and ``adje_dec_in`` as decisions. Everything is drawn from
the run's seed.

Regenerating the vectors
------------------------

Run ``python3 model/gen_cases.py`` from the repository's root. It builds every
run in up to four processes in about ten seconds and prints one line per run.
Names on the command line build only those runs, ``--out`` writes elsewhere,
and ``--cancel-taps`` follows a change of the partition's default
``CANCEL_TAPS`` (2, its default). The output is the same on every run of the
generator. ``--grade sg2`` writes speed grade 2's folder, ``tests/cases_sg2``,
whose ``REVISION`` reads 0x0300.

The generator stops with an error when one of a run's own checks fails:

* every block that the input station takes reaches ``soft_valid`` 13 cycles
  later unless a reset flushes it, and no other block does
* each ring packet for the node has the status, read data and completion
  cycle that the run was built for
* the collisions of ``lms_dfe`` happen in the planned cycles
* in ``reset_bridge`` each transfer under a core reset is made in its planned
  ring cycle and either completes in time (a read with the tap's value) or
  times out, both outcomes occur in each direction, every read-back gives 0,
  and the only boundary case met is a ``cfg_req`` cleared by the core reset
* the symbol error rate after convergence is below 1e-3 on the carriers that
  ``workload``, ``lms_dfe`` and ``linked`` measure.

Each kind of check was seen to fail on a copy of the model with a fault put in
on purpose. The register and tap read-backs and the read in the ring reset that
were added for the surviving mutants were seen to fail on model results altered
on purpose (a ``STEP`` changed by a read, a lost tap write, and the read in the
reset answered or never made). The ``REVISION`` reads of ``ring_burst`` failed
on a model without the register (``packet at ring cycle 116 has status 2,
expected 1``). Those of ``reset_bridge`` failed on a sweep of
late falls alone (no timeout), on a carrier acknowledge delayed in the model
(a request made late), on a model that keeps carrier 0's taps through its
resets (a read-back of fff4000c) and, before the core reset's ``cfg_req`` case
was allowed, on that case.

The value that ``REVISION`` reads is ``REVISION_VALUE`` in
``model/mceq_model.py``, made of ``BASE_REVISION`` and ``METAL_REVISION`` as
*Corvina-MCEQ interface* (Top registers) defines it. A change made in metal
alone steps ``METAL_REVISION`` together with the RTL's value, and the vectors
are then regenerated. ``eco/top_metal_revision/bench.patch`` makes this step
for the first metal change (``REVISION`` then reads 0x0201). It changes the
model only, because the vectors are generated files: the change's flow applies
it to its copy and runs the generator there.

Vector format
-------------

Each run has a folder ``tests/cases/<run>`` with the files below, one value
per line in hex with the most significant digit first, line n for cycle n. The
``linked`` folder holds the same files with the prefixes ``a_`` (west instance
A) and ``b_`` (east instance B).

=================  ======  =========================================================================
file               bits    fields, most significant first
=================  ======  =========================================================================
``core_in.hex``    296     ``1'b0, core_rst_n, smp_valid[3:0], smp_data[255:0], adjw_dec_in_valid,
                           adjw_dec_in[15:0], adje_dec_in_valid, adje_dec_in[15:0]``
``core_out.hex``   304     ``taken[3:0], mask[5:0], soft_valid[3:0], soft_data[255:0],
                           adjw_dec_out_valid, adjw_dec_out[15:0], adje_dec_out_valid,
                           adje_dec_out[15:0]``
``ring_in.hex``    12      ``1'b0, ring_rst_n, ring_in_valid, ring_in_sop, ring_in_data[7:0]``
``ring_out.hex``   12      ``1'b0, mask, ring_out_valid, ring_out_sop, ring_out_data[7:0]``
``meta.hex``       32      N, M, ``ring_node_id``, full window start and end, idle window start
                           and end, half window start and end, ``test_mode``
=================  ======  =========================================================================

Core cycle k starts at core edge k (time kP). Ring cycle m starts at ring edge
m, at (10m + 0.25)P. The testbench applies core line k at (k + 0.2)P and ring
line m at (10m + 0.5)P, and compares core line k at (k + 0.9)P and ring line m
at (10m + 9.75)P.

``mask[c]`` enables the comparison of carrier c's valid and data, ``mask[4]``
and ``mask[5]`` those of the west and east decision outputs (data only with
an expected valid of 1), and the ring mask that of the ring output (sop and
data only with an expected valid of 1). ``taken[c]`` marks an input cycle
whose block leaves on ``soft_valid[c]`` 13 cycles later within the run. The
windows in ``meta.hex`` are core cycle numbers and are 0 where a run has no
such window.

Every run starts with ``core_rst_n`` low for 150 core cycles (151 in
``monitor``) and ``ring_rst_n`` low for 15 ring cycles, except ``reset_bridge``,
which starts with both resets together at their minimum length of 100 ns
(100 core and 10 ring cycles). The masks are 0 only in core cycles 0 to 3 and
ring cycles 0 to 3, before the first reset has acted. Everywhere else, around
every later reset included, the model gives the exact value, because with the
testbench's phases every synchronizer and reset edge count is fixed.

Runs
----

Each run but ``workload``, ``reset_bridge`` and ``ring_burst`` has 4,000 core
cycles (400 ring cycles). Together they take 10.0 MB.

The four reset runs (``reset_core``, ``reset_ring``, ``reset_sweep`` and
``reset_bridge``) start from a random state: their entries in the bench's run
list ask Verilator for random initial values with a seed of their own (11 to
14), so that every reset, the first included, acts on a state that no earlier
reset has cleared. The other runs start from zeros in Verilator and from X in
the four-state simulator. The vectors are the same for any start, because
every compared value follows from a reset.

================  ======  ======================================================  ======================
run               cycles  contents                                                covers
================  ======  ======================================================  ======================
``workload``      8,000   The ring sets ``CARRIER_EN`` and ``LINK_EN``, presets   sustained throughput,
                          the butterfly and ``b[p][1]`` taps and the steps, and   power windows,
                          starts adaptation on every carrier. Full-rate traffic   equalization
                          then runs on all four (full window), all carriers are
                          turned off while ring reads go on (idle window), and
                          carriers 0 and 1 are set up again and run (half
                          window).
``reset_core``    4,000   Two core resets in mid-traffic. Around them are a       Resets, R6
                          request that completes just before the reset arrives,
                          one sent in the ring cycle before it arrives
                          (timeout), one made in its last ring cycle (error),
                          the first request that the node can make after it,
                          reads of the reset values and packets for other nodes.
                          After the second reset two canceller taps of carrier
                          0 are written and one is read back.
``reset_ring``    4,000   A ring reset that cuts a write to ``MON_CTRL`` while    Resets, R9
                          traffic and adaptation run, and a packet whose first
                          byte enters in the first ring cycle after it. A second
                          reset has a packet one cycle too early (passed on, not
                          served) and stray bytes before the next ``sop``.
                          Between and after the resets every carrier's
                          ``STEP`` is read twice, the first time with data
                          bytes set, and its ``CTRL``, ``INFO`` and an unmapped
                          address are read while it adapts.
``reset_sweep``   4,000   Ring resets of the minimum length started in the cycle  Resets
                          X in which a write is made and in the cycles after it
                          (X+1 and X+2 for top writes, up to X+3 for carrier tap
                          writes), then read-backs of every target and of
                          untouched registers. A core reset alone, with a read
                          made in the first ring cycle in which the node sees
                          it (error), and both resets together, at 100 ns,
                          with a read made in the first cycle of the ring reset
                          while the core is down.
``reset_bridge``  13,000  Forty core resets of the minimum length in mid-traffic  Resets, R6, Bridge
                          on all four carriers. Each hits one transfer between    timing
                          the clocks, a write of a canceller tap of carrier 0
                          going to the core or a read of it coming back to the
                          ring. A request made in ring cycle X flips its toggle
                          at core time 10X + 10.25 and completes in ring cycle
                          X + 3, and ``core_rst_n`` falls 7 to 26 core cycles
                          after ring cycle X begins, so the core logic takes the
                          reset at each core edge from 10X + 11 to 10X + 30 in
                          turn. The transfer completes for falls from 21 on and
                          times out before. After each reset a write of
                          ``CARRIER_EN`` is made in the first ring cycle in
                          which the node sees the core again (the second after
                          the reads of falls 7 and 8), and the tap is read back
                          as 0 while the carriers leave RESET.
``carrier_ctrl``  4,000   Carrier 2 turned off and on beside running neighbours,  Carrier controller,
                          a tap read decided in RESET that waits for RUN and a    R7, Where requests
                          tap write right after the enable. The 100G mode with    meet
                          accesses to carriers that are off, carrier 1 off and
                          on beside carrier 0, and an enable and a disable back
                          to back. Carrier 0's canceller taps are written in
                          the gaps, so its soft symbols show when carrier 1's
                          decisions are absent, and one is read back.
``edge_link``     4,000   Every carrier adapts with only the east link on, and    R8
                          carrier 0's low-side canceller taps read back as 0
                          over several passes. The west link is then turned on
                          and the taps move.
``lms_dfe``       4,000   A fourth post-cursor of 0.3 with ``b[p][1..4]`` preset  R1, R2, Where requests
                          on carrier 0 (``b[p][4]`` at three quarters) and taps   meet
                          read back during adaptation. One write of ``b[X][4]``
                          meets its update in the same cycle (read back as
                          written) and one comes a cycle before an update (read
                          back with the update added).
``ring_burst``    4,400   Back-to-back packets for this node and others, unknown  R5, R9,
                          operations, a status byte sent nonzero, errors (read-   Top registers
                          only and unlisted top addresses, targets 5 and 15, a
                          carrier that is off), carrier registers and ignored
                          address bits, packets cut short by a new ``sop`` or a
                          valid gap before and after they are ready, and stray
                          bytes. ``REVISION`` is read, written (error), read
                          again, and followed by reads of ``MON_CTRL`` and of
                          the unlisted address 0x0006 (error).
``valid_gaps``    4,000   Single-cycle gaps on every carrier and adjacent input,  Capture, Adapt
                          and gaps placed from the model's own capture timing:
                          before a capture starts, on rows 1, 253 and 255 and
                          just after the last row.
``monitor``       4,000   Windows of W = 10, 4, 2, 7, 5, 25 and 0 read over the   Error-power monitor
                          ring, one read in the fourth cycle after a 16-cycle
                          window ends, a noisy carrier and one with gaps.
``linked``        4,000   Two instances joined through their adjacent ports with  R3
                          both links on and every carrier adapting.
``wrap_corners``  4,000   Every butterfly tap written to -2048-2048j and two       Arithmetic widths
                          canceller taps of carriers 0 and 3 set to show the
                          neighbours' decisions, the LMS engine idle. Each
                          carrier gets a burst of blocks whose lanes of
                          -128-128j put one product of each output lane at the
                          corner from X, from Y or both, with the other lane
                          across its range, and a second burst after tap c of
                          carrier c moves next to the corner. Release 2.1 only.
================  ======  ======================================================  ======================

Model assumptions
-----------------

Where the specification leaves a cycle open, the model takes the reading
below. A testbench mismatch at one of these points should be settled in the
specification first.

#. ``LINK_EN`` qualifies an exchange valid in the cycle in which the decision
   word leaves its flop, and an adjacent input in the cycle in which it is
   presented.
#. The tap pointer advances for an update that a configuration write
   overrides as well, and after a stop it keeps the value that follows the
   last update written. Setting ``adapt_en`` while it is set changes nothing
   (no run does it).
#. ``STATUS`` shows phase 1 from the cycle after ``adapt_en`` is set until
   cycle A - 1, the ten cycles of the last decision rows included, and phase 2
   from A to A + 258.
#. The core half drops a request when it is in reset at the edge that ends
   cycle c0, where it would take the request, or at one of the two edges
   before. A ring reset's first edge at the core half lies a multiple of ten
   core cycles from the edge that ends a cycle c0, so with the testbench's
   phases a top access or a carrier access in RUN is dropped at its take or
   completes before the reset acts. A carrier access that waits for RUN can be
   dropped while it waits.
#. ``CANCEL_TAPS`` is 2, the partition's default.

What the ports cannot reach
---------------------------

Some cases cannot be driven through the ports with the clock ratio and phases
above. The runs come as close as the ports allow, and these cases remain
unchecked by the bench:

* A ring access cannot reach the core in the first cycle after a core reset
  ends. The core runs from cycle r + 21, but the node sees the core down until
  the second ring edge after core edge r + 2, so the first request reaches the
  core in cycle r + 24 at the earliest. ``reset_core`` makes the first request
  that the node can make after its second reset, which reaches the core in
  cycle r + 27, and ``reset_bridge`` does so after 38 of its 40 resets.
* A write to ``CARRIER_EN`` cannot fall in RESET or DRAIN, and no carrier access
  can be decided in DRAIN or a tap write in RESET. A write is ready only after
  its last byte, so two writes are at least 80 core cycles apart, and an access
  after a disable is decided 28 cycles after DRAIN begins. RESET lasts 32
  cycles and DRAIN 24. A tap read is decided in RESET (``carrier_ctrl``).
* A ring reset starts only at the ring input's phase, so it reaches a transfer's
  core cycles at one phase per ring cycle. ``reset_sweep`` steps through every
  ring cycle of a transfer instead.
* The edges at which a ring reset puts the core half into reset (core edge
  10m + 3) and lets it go (10m' + 22) are seen at the ports only in part. The
  first edge ends the cycle in which a request is taken or lies a multiple of
  ten core cycles from it, so ``reset_sweep`` fails a model whose first edge
  is one cycle later but not one whose first edge is one cycle earlier. The
  last edge comes long before the node can make a request again, so moving it
  by a cycle changes no vector.
* A saturating monitor window needs at least 2^18 valid blocks, and a window of
  W above 20 ends only after 2^20 cycles. ``monitor`` shows that such a window
  does not end early.

Mutants that no port shows
--------------------------

The sign-off's mutant check draws single changes into the RTL and needs each
to make some bench run fail. Four of its draws change no value at the ports of
``mceq_top`` that the interface specification defines, so no run of the
sign-off's bench can catch them. Each was also written by hand into a copy of
the RTL and simulated over the ten runs that the bench had then, with every
output port but the scan outputs (tied low in the RTL) printed in every cycle
and compared with the unchanged RTL. The survivor numbers are those of the
sign-off's mutant report, whose draw stays the same while the RTL text does.

Three of the four break a rule that holds inside the block: one of the
partition's port rules (*Corvina-MCEQ interface*, Partition ports) or the rule
that the carrier clocks run through a core reset (*Corvina-MCEQ
specification*, Carrier controller). The testbench's bound checks test these
rules in every run and fail on each of the three (*Testbench*, Bound checks).
The sign-off's bench may not reach inside the design, though, and its rules
count a ``bind`` as doing so, so the bound checks are not among its files and
the sign-off's mutant check still counts the three as survivors. Its
``faults`` check plants each of the three in a copy of the project and sees
the bound checks catch it. Its mutants of the top are
also simulated as one flattened module, in which the carrier clocks keep no
names. Only the fourth, survivor 7, keeps the plain argument that it shows
nowhere.

The condition of the ``cfg_rdata`` register in ``mceq_carrier_regs`` stuck at 1
(partition, survivor 11). The read-data port flop then loads the addressed
register in every cycle, not only for a read. The partition's ``cfg_rdata`` is
0 except with an acknowledge (*Corvina-MCEQ interface*, Partition ports), so
the change breaks a port rule, and the handshake check fails on it in every
run but ``monitor``, which reads no carrier register. At the top's ports it
stays hidden. The top takes ``cfg_rdata`` only in the cycle of ``cfg_ack``
while it waits for that carrier (*Corvina-MCEQ interface*, Bridge timing), and
for a read that word is the same either way. For a write the acknowledge
carries the register's value in place of 0, but the node rewrites data bytes
only for a read (*Corvina-MCEQ interface*, Ring packets), so the word goes
nowhere. No top port differed in any run.

The reset value of ``cfg_ack`` in ``mceq_carrier_regs`` set to 1 (partition,
survivor 99). ``cfg_ack`` is then high while the partition's ``rst`` is asserted
and in the first RUN cycle after it. An acknowledge comes only two cycles
after its request (*Corvina-MCEQ interface*, Partition ports), so this one
answers nothing, and it is given while the partition is in reset. The
handshake check fails on it at the first reset of every run. The top listens for an
acknowledge only after it has sent ``cfg_req``, never sends one while ``rst``
is asserted (*Corvina-MCEQ interface*, Partition ports), and decides a request
that waited in RESET in the first RUN cycle and sends it in the next
(*Corvina-MCEQ interface*, Bridge timing). A core reset clears the bridge at
the same edge at which it raises every ``rst``. The extra acknowledge therefore
never meets a waiting request, and no top port differed in any run.

The ring reset lost on ``error_pending_q`` in ``mceq_cfg_bridge`` (top, survivor
7). This register gives the error answer to a request made while the core is
down, in the ring cycle after the request. Without its reset it differs only
when such a request is made in the ring cycle in which the ring reset takes
effect. The answer then comes in the next ring cycle, which still lies inside
the ring reset, because a ring reset lasts at least 100 ns (*Corvina-MCEQ
specification*, Resets). There the node is held with its line cleared and its
output invalid, and after the reset it serves nothing before the next ``sop``.
The interface defines no answer inside a ring reset, so no rule covers this
change. ``reset_sweep`` makes exactly this request, a read made in the first
cycle of the ring reset while the core is down. A copy of the RTL with the
change and a print at that point showed the change acting there, and no top
port differed in any run. In the sign-off's mutant check on the release 1.1
RTL, its own proof showed that this change alters no output, and the check drew
another mutant in its place. On the release 1.0 RTL that proof had not
finished.

The core reset lost on carrier 3's ``clock_on`` in ``mceq_carrier_ctrl`` (top,
survivor 106). In a core reset carrier 3's root clock gate then closes from the
second reset cycle instead of staying open, so partition 3 misses the core reset
and keeps its state. This breaks the rule that the root gates stay open while
the core is in reset, and the clock check fails on it at the first reset of
every run and again at the resets in mid-traffic of ``reset_core``. Every
carrier leaves a core reset in OFF and opens its outputs only after RESET has
run its clock with ``rst`` high for 31 cycles (*Corvina-MCEQ specification*,
Carrier controller), which resets the partition all the same. The one port
that differs is ``adje_dec_out``. The partition's decision register loads only
with a valid block, so it keeps an older word, and that word shows while
``adje_dec_out_valid`` is low. The interface gives decision data on the
adjacent outputs a meaning only with its valid (*Corvina-MCEQ interface*, Top
ports), and the bench compares it only then. In ``reset_core`` the data
differed in 1,730 cycles, from each core reset until carrier 3 decided its next
valid block or the run ended, all with the valid low. Apart from that, only the
partition's clock power shows the change.

Equalization
------------

The generator counts symbol errors of the final decisions, and for comparison
those of the tentative decisions, against the transmitted symbols once the
taps have settled: in the second half of the full window of ``workload``, and
from core cycle 2,500 in ``lms_dfe`` and 1,500 in ``linked``. The counts below
come from the generator's run that wrote the committed vectors.

===========  =======  ============  ========  =========
run          carrier  symbols       SER       tentative
===========  =======  ============  ========  =========
workload     0        4,640         4.3e-4    2.7e-2
workload     1        4,640         0         1.6e-2
workload     2        4,640         0         1.0e-2
workload     3        4,640         8.6e-4    2.1e-2
lms_dfe      0, 1     5,920 each    0         2.6e-1
linked       A.3      9,920         0         2.5e-2
linked       B.0      9,920         2.0e-4    2.7e-2
===========  =======  ============  ========  =========

In ``lms_dfe`` the preset ``b[X][4]`` of carrier 0 (0x001CFFFD, three quarters
of the channel's post-cursor) reads back as 0x0028FFFA in ring cycle 344, close
to the channel's 0x0026FFFD.
