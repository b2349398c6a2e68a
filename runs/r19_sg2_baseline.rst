r19: release 1.2 timed at 0.9 ns, the speed grade's starting point
==================================================================

Before any change for speed grade 2 we timed release 1.2's routed levels
(run r17's databases of b76fbd9, read only) at the grade's 0.9 ns with the
grade's constraints, at the sign-off's slow corner. Nothing was rebuilt. The
flat design is the one that ``make signoff`` links for its flat timing: both
levels' final netlists, each partition copy with its own extracted
parasitics. We ran the project's flat timer (scripts/flat_timing.tcl) from
scripts/flat_endpoints.tcl, which then lists every setup endpoint under
+100 ps. The reference list at 1.0 ns came from the same session with
release 1.2's constraints:

::

  PARTITION_NETLIST=build/scripts/flat/mceq_carrier.v TOP_NETLIST=build/scripts/flat/mceq_top.v \
  PARTITION_SPEF=build/scripts/flat/mceq_carrier.spef TOP_SPEF=build/scripts/flat/mceq_top.spef \
  GRADE=sg2 MODE=func CORNER=SS REPORT=... ENDPOINTS=endpoints_900.txt SLACK_MAX=100 \
    $(PNR) scripts/flat_endpoints.tcl
  python3 scripts/slack_groups.py endpoints_1000.txt endpoints_900.txt

Each level alone was timed by the sign-off's own ``slack`` check, with the
grade's constraints and limits on r17's layouts, and its ``sdc``,
``constrained`` and ``exceptions`` checks read the grade's constraints
there. The two configurations lie outside the repository and differ from
``signoff/mceq_carrier_sg2.toml`` and ``signoff/mceq_top_sg2.toml`` only in
their files, design files and the partition's report.

Results
-------

=======================================  ==================  =======================================
check                                    1.0 ns (r17)        0.9 ns
=======================================  ==================  =======================================
flat, func SS setup                      +27.1 ps, TNS 0     -72.9 ps, TNS -95,588.5 ps,
                                                             3,302 endpoints fail
flat, func SS / FF hold                  +19.4 / +5.8 ps     +19.4 / +5.8 ps
flat, shift SS setup                     +288.7 ps           +188.7 ps
partition alone, func SS setup           +27.1 ps            -70.4 ps, 619 of 10,051 endpoints fail,
                                                             -16.75 ns in all
partition alone, func SS outputs         passed              -103.2 ps, 21 of 119 outputs fail
partition alone, func TT outputs         passed              -9.7 ps, 2 outputs fail
partition alone, hold and shift          passed              passed (FF hold +5.7 ps)
top alone, func SS setup                 +98.8 ps            -1.2 ps, ``adje_dec_in[11]`` into
                                                             ``u_carrier3/nhi_data[11]``
top alone, func SS minimum period        +27.1 ps            -72.9 ps at each partition's clock pin
top alone, func SS outputs               +112.1 ps           +12.1 ps
sdc, constrained, exceptions             passed              passed, both levels
=======================================  ==================  =======================================

Every endpoint that fails at 0.9 ns had less than +100 ps at 1.0 ns, and
no other: the functional paths lose exactly the 100 ps, because the port
budgets stay at their absolute values. In shift the bridge's crossings are
now bounded by 900 ps, which takes 100 ps from the worst shift path
(``u_cfg_bridge/result_status_q[0]`` into ``u_ring_node/line_data[121]``).
Hold does not move.

Groups
------

The table is the output of scripts/slack_groups.py on the two endpoint
lists. A group's row ``all`` counts all of its endpoints, and its other rows
split them by the units at the two ends of each endpoint's worst path
(``mceq_carrier`` is the partition's own port registers, outside its
units).

========================  ===========================  =========  ======  ======  =======================================================================  ===================================================================
group                     start to end                 endpoints  1.0 ns  0.9 ns  worst startpoint                                                         worst endpoint
========================  ===========================  =========  ======  ======  =======================================================================  ===================================================================
DFE loop                  all                          1456       +27.1   -72.9   ``u_carrier1/u_dfe/loop_decision[2]$_DFF_P_/QN``                         ``u_carrier1/u_dfe/loop_decision[6]$_DFF_P_/D``
DFE loop                  u_dfe to u_dfe               860        +27.1   -72.9   ``u_carrier1/u_dfe/loop_decision[2]$_DFF_P_/QN``                         ``u_carrier1/u_dfe/loop_decision[6]$_DFF_P_/D``
DFE loop                  u_lms to u_dfe               552        +32.8   -67.2   ``u_carrier3/u_lms/g_tap[21].g_other.accumulator[43]$_SDFF_PP0_/QN``     ``u_carrier3/u_dfe/loop_decision[4]$_DFF_P_/D``
DFE loop                  u_canceller to u_dfe         44         +34.2   -65.8   ``u_carrier3/u_canceller/u[97]$_DFF_P_/QN``                              ``u_carrier3/u_dfe/candidates[865]$_DFF_P_/D``
decision memory into LMS  all                          60         +27.2   -72.8   ``u_carrier2/u_decision_ram/u_ram/rd_out[27]``                           ``u_carrier2/u_lms/gradient[0][10]$_DFF_P_/D``
decision memory into LMS  u_decision_ram to u_lms      60         +27.2   -72.8   ``u_carrier2/u_decision_ram/u_ram/rd_out[27]``                           ``u_carrier2/u_lms/gradient[0][10]$_DFF_P_/D``
top own                   all                          2          +78.8   -21.2   ``u_core_reset/u_async_stage/sync_q$_DFF_PN0_/QN``                       ``adje_dec_out_valid``
top own                   top to port                  2          +78.8   -21.2   ``u_core_reset/u_async_stage/sync_q$_DFF_PN0_/QN``                       ``adje_dec_out_valid``
boundary                  all                          16         +71.0   -29.0   ``u_carrier1/u_lms/kept_row[50]$_DFF_P_/QN``                             ``scan_out[4]``
boundary                  u_lms to port                3          +71.0   -29.0   ``u_carrier1/u_lms/kept_row[50]$_DFF_P_/QN``                             ``scan_out[4]``
boundary                  u_dfe to port                5          +76.8   -23.2   ``u_carrier0/u_dfe/candidates[679]$_DFF_P_/QN``                          ``scan_out[2]``
boundary                  u_butterfly to port          8          +83.1   -16.9   ``u_carrier0/u_butterfly/decision_data[15]$_DFF_P_/QN``                  ``adjw_dec_out[15]``
other                     all                          1768       +32.3   -67.7   ``u_carrier0/u_butterfly/products[122]$_DFF_P_/QN``                      ``u_carrier0/u_butterfly/sums[39]$_DFF_P_/D``
other                     u_butterfly to u_butterfly   48         +32.3   -67.7   ``u_carrier0/u_butterfly/products[122]$_DFF_P_/QN``                      ``u_carrier0/u_butterfly/sums[39]$_DFF_P_/D``
other                     u_canceller to u_canceller   488        +32.4   -67.6   ``u_carrier2/u_canceller/g_neighbor[0].g_stage[0].data[9]$_DFF_P_/QN``   ``u_carrier2/u_canceller/side_sums[59]$_DFF_P_/D``
other                     mceq_carrier to u_butterfly  332        +40.8   -59.2   ``u_carrier2/sample_data[17]$_DFF_P_/QN``                                ``u_carrier2/u_butterfly/products[99]$_DFF_P_/D``
other                     u_lms to u_canceller         40         +41.3   -58.7   ``u_carrier0/u_lms/g_tap[16].g_other.accumulator[12]$_SDFF_PP0_/QN``     ``u_carrier0/u_canceller/side_sums[193]$_DFF_P_/D``
other                     u_lms to u_lms               848        +61.7   -38.3   ``u_carrier1/u_lms/pointer[5]$_SDFFE_PP0P_/QN``                          ``u_carrier1/u_lms/g_tap[21].g_other.accumulator[38]$_SDFF_PP0_/D``
other                     u_lms to u_butterfly         12         +62.9   -37.1   ``u_carrier0/u_lms/g_tap[3].g_butterfly.accumulator[36]$_SDFF_PP0_/QN``  ``u_carrier0/u_butterfly/products[219]$_DFF_P_/D``
========================  ===========================  =========  ======  ======  =======================================================================  ===================================================================

3302 endpoints under +100.0 ps at 1.0 ns, 3302 endpoints under 0 at 0.9 ns.

The counts are over all four copies, which fail alike. The top level's own
sign-off of r17 gave +98.8 ps for ``adje_dec_in[11]`` into
``u_carrier3/nhi_data[11]``, timed there against the partition's view.
Flat, that path reaches its register with +109.1 ps at 1.0 ns, so it is not
in the list. At 0.9 ns it keeps +9.1 ps flat, against -1.2 ps in the top
level's own sign-off. No path between two top registers has less than
+100 ps at 1.0 ns.

Path shapes and planned fixes
-----------------------------

The shapes are the worst path of each row at 0.9 ns, from the flat timer's
full reports (data time from the launching clock pin to the endpoint).

=========================  ===========================================================  ===========================================================
paths                      shape at 0.9 ns                                              planned fix
=========================  ===========================================================  ===========================================================
DFE loop, u_dfe to u_dfe   ``loop_decision`` to ``loop_decision``, 912 ps in 32         Slice each candidate from its carry-save form by a sign
                           cells: 53 ps clock to output, full-adder carry chains, a     and threshold detector, select the 16 candidates one-hot
                           fanout-16 select buffer, an AO32/AO221 tree and the slice    from symbol 0's slice, place the loop's cells beside its
                           compare (24 SLVT, 7 LVT). The rest of the row are stage 10   16 registers with SLVT on the path. Stage 10 and 12 take
                           candidates, ``first``, soft symbols and error signs fed by   the same carry-save form (rtl/sg2/mceq_dfe.sv).
                           the loop register.
DFE loop, fan-in           live LMS accumulators into the tap terms of the loop and     Form the tap terms (the triples) from each accumulator's
                           the candidates, 896 ps in 30 cells; canceller ``u`` into     next value into registers beside the accumulators, which
                           the candidates, 881 ps, 99 ps clock to output from an LVT    keeps every port cycle the same; SLVT launch flops for
                           flop.                                                        ``u``.
decision memory into LMS   SRAM read data into ``gradient``, 901 ps, of which 320.5     Read each decision row a cycle early and register it beside
                           ps is the SRAM's clock to output at SS (the typical view     the memory, with row 0 kept when written, since its early
                           times 1.47, an estimate), then 24 cells.                     read would meet the write of row 255 (rtl/sg2/mceq_lms.sv).
top own                    ``u_core_reset`` stage through the valid mask to             Place and size the mask path from the north band to the
                           ``adje_dec_out_valid``, 290 ps in 8 cells; the top's core    adjacent ports; end each of the top's core chains at a flop
                           chain from ``u_monitor/cycle_q[9]`` (south band) to          beside its north scan pin.
                           ``scan_out[16]``, 384 ps.
boundary, scan chains      the last flop of a partition chain (``kept_row``,            End each partition chain at a flop beside its scan pins,
                           ``candidates``) to ``scan_out``, 390 to 400 ps with 122 to   which leaves the partition's 180 ps budget (below) to clock
                           129 ps clock to output from RVT flops.                       to output and a short wire.
boundary, exchange         carrier 0's ``decision_data`` port flop to                   Exchange flops against the partition's pins, faster flops,
                           ``adjw_dec_out``, 292 ps: 96 ps clock to output from an      stronger buffers on the top's wire, and the partition
                           RVT flop, then three BUFx2 (one in the partition, two in     budgets below (150 ps inside for ``dec_*``, 170 ps for
                           the top) of 50 to 64 ps each.                                ``nlo_*``/``nhi_*``).
other, butterfly           ``products`` to ``sums``, 895 ps, 16 of 27 cells LVT;        SLVT and sizing on the adder trees, and the partition's
                           partition input registers into the 8 x 12 products,          input registers placed beside the butterfly.
                           879 ps.
other, canceller           neighbour decision registers into ``side_sums``, 893 ps      Carry-save sums with one final add, sizing and SLVT.
                           in 22 cells; live taps into ``side_sums``, 879 ps.
other, LMS                 the round-robin ``pointer`` into the tap accumulators,       Keep the decoded tap select in a one-hot register next to
                           881 ps in 26 cells (848 endpoints).                          ``pointer``, loaded with the next pointer's decode.
=========================  ===========================================================  ===========================================================

Partition budgets at 0.9 ns
---------------------------

The grade's partition budgets (constraints/mceq_carrier_sg2_func.sdc and
the configuration's port entries) come from what the top's side of each
path takes in r17's routed top. We timed the top with the partition's slow
view and the top's extracted parasitics, and took at each partition pin the
worst data arrival less the copy's mean register clock (its clock pin's
arrival plus the partition's 174.4 ps of mean insertion), or, at an output,
the period and the mean register clock less 30 ps of uncertainty and the
required time. The partition's
side is what r17's partition takes from the mean clock to the pin, or back,
timed alone against 1.2's budgets. Both figures are the worst over ports and
copies, so their sum is pessimistic. The budget is the top's side plus
about half of what is left of 870 ps (900 ps less 30 ps of uncertainty),
and where the two sides miss together, the top's side and about 15 to
20 ps, so that the partition takes the fix that the plan names.

===========================================  ======  =================  ==============  ======  ==============
partition ports                              1.0 ns  top side, r17      partition, r17  0.9 ns  partition left
===========================================  ======  =================  ==============  ======  ==============
``smp_*`` in                                 500     450.4              196.0           560     310 (+114.0)
``cfg_*`` in                                 500     547.5              206.9           600     270 (+63.1)
``rst`` in                                   500     240.7              174.7           470     400 (+225.3)
``nlo_*``, ``nhi_*`` in                      700     681.0 (550 + 131)  201.0           700     170 (-31.0)
``dec_*`` out                                700     704.6 (550 + 155)  203.2           720     150 (-53.2)
``soft_*`` out                               500     457.5              350.7           490     380 (+29.3)
``cfg_ack``, ``cfg_rdata`` out               500     644.6              230.3           660     210 (-20.3)
``scan_in*``, ``scan_en``, ``test_mode`` in  500     632.6 (400 + 233)  192.5           650     220 (+27.5)
``scan_out*`` out                            500     675.4 (450 + 225)  306.4           690     180 (-126.4)
===========================================  ======  =================  ==============  ======  ==============

All figures are in ps. Between two copies the exchange needs the sum of
the ``dec_*`` and ``nlo_*``/``nhi_*`` budgets to cover 870 ps and the top's
wire (13.2 ps at most in r17), and 1,420 ps does. The partition alone,
timed against these budgets, gives the last column's slack.

What was not checked
--------------------

Only setup at SS and hold at SS and FF were timed flat. The top level's
sign-off times the partitions by r17's views, whose minimum period is the
partition's own worst path, so it fails as the loop does. Its report holds
no path launched inside a partition (no ``scan_out`` or ``dec_*`` path), so
those rest on the flat run alone. The budget figures rest on r17's layouts,
which the grade replaces, and every figure through the SRAM rests on its
typical-only view and is an estimate. The planned fixes are not tried yet.
