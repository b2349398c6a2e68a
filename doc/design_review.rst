Corvina-MCEQ design review
==========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported faults that they could show with
a failing case. A second reading of the plan added D1 to D3. The table keeps
each finding in the project's terms, the fix that went into the
specification, and the bench run or flow result that covers it. Bench runs are
named as in the testbench's run list (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Summing feedback taps 2 and 3 at stage 10 uses block n-2's decisions, which are two symbols late for those taps.
     - serious
     - Stage 10 takes only block n-2's terms and the 16 offsets ``b1*w``. Stage 11 adds block n-1's terms, slices symbol 0 and the 16 candidates in parallel, and selects.
     - bench ``lms_dfe`` (nonzero taps 1 to 4, every cycle against the model), placed timing of the loop at SS
   * - R2
     - An adapt window of rows r and r-1 gives feedback tap 4 and the canceller look-ahead no regressor, so tap 4 never adapts.
     - serious
     - Read row r, keep decision rows r-1 to r-3 and sample row r-1, update with row r-1's error, and skip absent regressors.
     - bench ``lms_dfe`` on a channel with a strong fourth post-cursor
   * - R3
     - Instances that divide their own ADC clock can run half a cycle apart and miss the adjacent budget by about 500 ps.
     - serious
     - ``core_clk`` is a port shared by every instance, and insertion is measured from it.
     - linked-instance bench ``mceq_linked_tb``, flat timing of the adjacent ports
   * - R4
     - Budgets written as wire delay alone did not add up across the exchange and the adjacent ports.
     - serious
     - Budgets count from the mean clock arrival at the registers, and the top's tree balances partition flops to its own registers.
     - sign-off timing of the top's adjacent ports, flat timing across both levels
   * - R5
     - A ring node that held its own packet while others passed let a following packet collide with it.
     - serious
     - Every byte passes with a fixed latency of 16 ring cycles, and this node's packets are rewritten in place.
     - bench ``ring_burst``
   * - R6
     - A core clock stopped in reset froze the output valids at 1, so neighbours cancelled against a stale word.
     - serious
     - Clocks run through a reset, and the output valids fall with the reset through an asynchronous mask.
     - bench ``reset_core`` and ``reset_bridge`` and the bench's own assertion in every run; the bound clock check (every carrier clock runs through each core reset) in every run of ``make bench-checks``
   * - R7
     - An access to a carrier that is off got no acknowledge and stopped the ring, and a tap write right after an enable was lost in the enable reset.
     - serious
     - The top answers the error status at once for a carrier that is off. Enable is a clock-and-reset step followed by a data step, and requests wait for the reset to end.
     - bench ``carrier_ctrl``
   * - R8
     - Without an absent code an unused adjacent link fed level 0 into every row, and the low-neighbour taps drifted to saturation.
     - serious
     - Decisions travel with valids into the memory rows, absent regressors give no update, and the accumulators saturate.
     - bench ``edge_link``
   * - R9
     - Without a start marker a node reset in mid-packet could decode a data byte as a header and never re-frame.
     - serious
     - ``sop`` marks a packet's first byte, a node leaving reset waits for it, and a packet cut short is not served.
     - bench ``reset_ring``
   * - R10
     - An outline of 100 x 130 um gave 50%, not 54%, and the die width did not add up.
     - minor
     - About 100 x 120 um per partition and 212 x 276 um for the die, fixed at RTL freeze from the placed netlists.
     - floorplan check in CI, utilization of the placed partition
   * - R11
     - The four clock trunks differ in length by a channel width.
     - minor
     - The tree builder balances the trunks.
     - skew and insertion script on the flat routed design (run r06: 21.3 ps at SS)
   * - R12
     - A 10% derate on the typical-only SRAM view is milder than the cells' slowdown of about 1.45 from TT to SS.
     - minor
     - Late derate at SS by the cells' TT-to-SS ratio and early at FF by the TT-to-FF ratio, at least 10% each way.
     - sign-off checks ``sdc`` and ``slack``
   * - R13
     - Rows at a capture's edges lack part of their regressors.
     - minor
     - The specification states the skip rule, and the model shares it.
     - bench ``lms_dfe`` and ``valid_gaps``
   * - D1
     - A reset synchronizer that asserts asynchronously drives synchronous-reset flops. A ring reset edge inside a flop's setup window can load a request while its address and data clear, which writes 0 to address 0 of a running carrier. The core reset does the same to the clock-gate enables and the adjacent valids.
     - serious
     - Each domain's logic takes its synchronous reset from a second, plain two-flop stage, so assertion is synchronous too. Only the output valids use the asynchronous edge, and a bridge half reset from the other domain follows the same rule.
     - bench ``reset_sweep`` (a ring reset in each core cycle of a write transfer, then read-back of the target and of other registers) and ``reset_bridge`` (a core reset in each core cycle of a write to the core and of a read back to the ring, each followed by read-back)
   * - D2
     - The top's IR-drop analysis would load the top grid with its own cells alone and leave out the partitions' current and their SRAMs.
     - serious
     - The top's power analysis counts each partition's own workload power, SRAMs included, at its supply pins. Sign-off takes it from the partition's own run by default, and the top's configuration names no smaller figure.
     - sign-off ``ir`` at the top (run r05: 0.82%, each partition at its own 33.1 mW)
   * - D3
     - A capture of 256 consecutive valid blocks closes the gaps in the valid stream, so a block two cycles back is taken as the previous one and taps 1 and 2 adapt on the wrong decisions.
     - serious
     - A capture records 256 consecutive cycles from a valid block, one row a cycle, with ``own_valid`` 0 for a gap, so regressors across a gap are absent.
     - bench ``valid_gaps``

Speed grade 2
-------------

The section on speed grade 2 and its two limits files were read against the
requirements, the plan and the released design's RTL, bench notes and run
records before any work on the grade, and gave S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The read-ahead was planned for the sample memory, but the path into the LMS gradient starts at the decision memory's read data. Read a cycle early, decision row 0 would meet the write of row 255 at the change from capture to adapt on the single-port memory, and the first update of every pass would differ.
     - serious
     - The decision memory is read a cycle ahead into a register beside it, which takes row 0 from its capture write, so every update keeps its cycle.
     - ``make sg2-lms-lockstep`` (four seeds of 500,000 cycles against release 1.2's unit, and its self-test without the row-0 register); the locked bench's ``lms_dfe`` and ``workload`` on the grade's RTL and, in the sign-off's ``gatesim``, on its netlists (run r20); every LMS endpoint over +60 ps in placed timing at SS (run r20)
   * - S2
     - ``REVISION`` comes from one register file and one vector folder, which cannot serve both grades, and at 0.9 ns three bench runs' resets fall under 100 ns.
     - serious
     - The grade has its own register file copy (0x0300) and vector folder; bench runs keep 1.0 ns and only the workload runs at 0.9 ns.
     - ``make grade-cases-compare`` and its six planted faults; every bench run of both grades (run r20); the 1.0 GHz grade's netlists and layouts byte-identical to release 1.2's (runs r21, r26)
   * - S3
     - The top's IR share of 1.0% was at 0.91% in release 1.2 and grows with the clock.
     - serious
     - The 2.5% per rail is shared as 1.0% in the partition and 1.5% at the top.
     - sign-off ``ir`` at both grade levels (run r26: 0.36% in the partition, 0.96% at the top)
   * - S4
     - The cells setting is multiplied by the sign-off's size ratio of 1.5.
     - minor
     - The setting stays twice the estimate: 90,000 for 45,000.
     - the grade partition's first synthesis, 43,736 cells (run r20)
   * - S5
     - With absolute port budgets every ``func`` path loses 100 ps, so the top's own paths and the boundary paths fail at 0.9 ns.
     - serious
     - Release 1.2's routed levels are timed at 0.9 ns first; each chain ends at the flop nearest its scan pins; scan ports keep the 450 ps budget at the top.
     - run r19 (3,302 endpoints sorted into five groups); flat timing of the grade (run r23: +18.3 ps setup at SS, hold +10.1 and +6.0 ps at SS and FF, after -4.8 ps in run r21); chain ends in run r23, all seven within 9.5 um of their pins, with the slack at each ``scan_out`` in its record


Release 2.1
-----------

Release 2.0's RTL was read against the specification's exact arithmetic,
stage by stage, which gave W1 and W2 (specification, Arithmetic widths).
E1 to E3 are the risks of fixing W1 by a functional ECO on the released
partitions.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The butterfly keeps a product in 20 bits. At h = -2048-2048j and x = -128-128j the imaginary part is +2^19 and reads -2^19, so y reads -2048j (one product) or -4096j (both products of a lane) where the exact sum gives +2048j or +4096j, and the tentative decision, the neighbours' cancellers and the soft symbol differ. Both grades.
     - serious
     - The unit ``mceq_butterfly_corner`` registers one flag a product for that corner and adds 4096 to the imaginary y for each flag, through the sign of the 21-bit sum (eight registers).
     - bench run ``wrap_corners`` (296 mismatches on release 2.0's RTL, pass on 2.1's at both grades); ``make corner-equivalence`` (the fixed butterfly equals the specification's arithmetic, and equals 2.0's wherever no product is at the corner); the sign-off's ``equiv`` and ``rtl`` on both ECO'd partitions and the project's final equivalence of their routed netlists against the fixed RTL (run r28)
   * - W2
     - Speed grade 2's loop slicer reads bits 16:0 of z, which holds z only for K up to 3. At K = 4 a z of +65536 would slice as level 0 instead of 3.
     - minor
     - None in 2.1: both grades are built with K = 2, where z fits 17 bits. A build at K = 4 or 5 needs the slicer widened first.
     - the width table's derivation at K = 2 to 5; no run, since no built configuration reaches it
   * - E1
     - New registers outside the scan chains, or chains whose order file no longer matches the netlist, leave flops untested or break the shift simulation.
     - serious
     - Each new register is the scan twin of its flop, stitched ahead of the chain flop where it lengthens the wiring least, with that flop's scan enable, and the ECO writes the new chain order.
     - the scan shift simulation through every chain of both levels on the ECO'd netlists, and the sign-off's ``frozen`` (only the eight successors' logic differs), run r28
   * - E2
     - New registers on a clock net of their own, or loading the clock tree, move the insertion and the skew that release 2.0 met.
     - serious
     - Each new register takes the clock net of its nearest product register, behind the same gate, and no tree buffer is added or moved.
     - the sign-off's ``clocks`` and the insertion table of both levels, and ``frozen`` clock_tree (only the eight new sinks, and the grade's one SLVT gate), run r28; the new registers' arrival in the release notes' ECO figures
   * - E3
     - Hold at the new registers, in their shift paths from the previous chain flop and at the sum registers whose D pins they now drive.
     - serious
     - The ECO times the touched nets before and after, and the sign-off's hold at SS and FF covers both modes.
     - the sign-off's ``slack`` in both modes and flat timing of both grades, run r28

Outline W
---------

The O rows come from the review of the plan's section on outline W, before
any work on outline W. Run r30 is outline W's first full pass, and run r32
signs off its fixed top at the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A partition of 189 row pairs (102.06 um) with 11.88 um gaps puts the north partitions' M4 pins 0.012 um off the top's M4 tracks, since their origin at 125.82 um is not a multiple of 0.048 um, and the mirrored south ones likewise (top edge at 113.94 um). Every partition pin then meets a top wire off its track, as a merged shape 0.036 um wide or a gap of 0.012 um.
     - serious
     - The partition is 188 row pairs (101.52 um, a multiple of 0.048 um) with 11.88 um gaps, and the top's floorplan takes only gaps that put every pin on a track.
     - ``scripts/check_slot.py`` (``make GRADE=w top-check-slot``) with its self-tests on an off-track offset and a die over 240 um (``top-check-slot-selftest``), in CI; the sign-off's ``drc`` of ``mceq_top_w`` (run r30)
   * - O2
     - Moving the head's ``rtl/`` to the fixed RTL breaks the rebuild of releases 2.0 and 2.1, which synthesize the frozen RTL and apply release 2.1's patch to a copy.
     - serious
     - The frozen RTL and the patch stay. Outline W has its own files only where it differs (``rtl/w/``), as speed grade 2 does.
     - ``make signoff`` of releases 2.0 and 2.1 byte for byte from a clean checkout (run r29, release 2.1.1)
   * - O3
     - A shared register file would read 0x0201 where outline W's vectors expect 0x0400, and the register section's rule would class a part on base revision 4 as lacking exact products.
     - serious
     - Outline W has its own register file at 0x0400, proved equal to the 1.0 GHz grade's but for ``REVISION``, and the rule covers every part from base revision 4 on.
     - outline W's bench runs; the register-file proof (``make w-regs-equivalence``); the interface specification's rule (Top registers)
   * - O4
     - Release 2.1 left the final equivalence of a whole synthesis of the fixed RTL undecided with the wrong hints, so CI's proof on outline W's placed netlist could fail at every landing.
     - serious
     - The proof takes the fixed RTL's own synthesis stages as hints with a stated budget, and runs on outline W's first synthesis before any floorplan work.
     - ``make GRADE=w carrier-equivalence-synth`` on the first synthesis of outline W (EQUIVALENT in 18 s, within the default budget of 600 s); the proof of the final netlist in run r30
   * - O5
     - Outline W would inherit two own steps that it fails by design, the footprint comparison with release 1.1's 108.162 x 129.600 um outline and the full-load target of 104.4 mW, which the same logic misses at 110.4 mW (run r28).
     - serious
     - The footprint comparison uses outline W's own frozen outline and pins, with the slot check beside it. The power breakdown is recorded without the 104.4 mW target, and idle power keeps its 18% limit.
     - outline W's own steps in ``make GRADE=w signoff-grade`` (run r30)
   * - O6
     - The plan misstated the split of an adjacent crossing's 420 ps, which gives the top 150 ps and the partition 270 ps, not 120 and 300. The top's side took 131.0 ps inward and 154.6 ps outward over about 110 um in run r17, about 164 and 194 ps over outline W's 138 um.
     - minor
     - The partition's exchange budgets are split again, 715 ps for ``nlo_*`` and ``nhi_*`` and 745 ps for ``dec_*``, with the exchange registers held against the pins.
     - the top's side of each crossing at placement against what the budgets leave it (``make GRADE=w top-crossings``, 137 to 138 ps of 165 inward and 178 to 181 ps of 195 outward in run r30, with a self-test at 700 ps budgets), the sign-off's ``slack`` of both levels and flat timing (run r30)
   * - O7
     - M7 is vertical in the kit, so it cannot carry the exchange along the horizontal channel.
     - minor
     - The channel's exchange runs on M6 with repeaters.
     - the routed crossings by layer (``make GRADE=w top-crossing-routes``: 63 to 76% of each crossing's wire on M6, one or two repeaters a bit, run r30) and flat timing (run r30)
   * - O8
     - Two distances were understated, from the die's north edge to the south partitions' clock pins (about 125 um, against 153 um in the 1.0 GHz grade) and from the SRAM column to the pin edge (about 119 um).
     - minor
     - Figures corrected in the specification (Outline W). The conclusions stand.
     - outline W's placement record (run r30)
