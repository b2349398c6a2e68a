Flat timing excerpt
===================

Written by scripts/flat_timing_excerpt.py during make signoff (run r13) on commit b79c66c, from the path lists that
scripts/flat_timing.tcl took on the flat routed design of both levels (every partition copy
with its own parasitics, the top's constraints of each mode); do not edit. Slack and TNS in ps.
A crossing names the partition copy and the top, port or other copy at the path's two ends.
The row 'boundary' is the worst path through a partition's pins, wherever it ranks.

=====  ======  =====  ===========  ===
mode   corner  check  worst slack  TNS
=====  ======  =====  ===========  ===
func   SS      setup  +25.1        0.0
func   SS      hold   +22.7        0.0
func   FF      hold   +6.3         0.0
shift  SS      setup  +289.1       0.0
shift  SS      hold   +22.7        0.0
shift  FF      hold   +6.3         0.0
=====  ======  =====  ===========  ===

func, SS, setup
---------------

========  =====  ====================================================================  ================================================  ==================
rank      slack  startpoint                                                            endpoint                                          crossing
========  =====  ====================================================================  ================================================  ==================
1         +25.1  ``u_carrier1/u_lms/g_tap[26].g_other.accumulator[43]$_SDFF_PP0_/QN``  ``u_carrier1/u_dfe/loop_decision[12]$_DFF_P_/D``  -
2         +25.1  ``u_carrier2/u_lms/g_tap[26].g_other.accumulator[43]$_SDFF_PP0_/QN``  ``u_carrier2/u_dfe/loop_decision[12]$_DFF_P_/D``  -
3         +25.1  ``u_carrier3/u_lms/g_tap[26].g_other.accumulator[43]$_SDFF_PP0_/QN``  ``u_carrier3/u_dfe/loop_decision[12]$_DFF_P_/D``  -
4         +25.1  ``u_carrier0/u_lms/g_tap[26].g_other.accumulator[43]$_SDFF_PP0_/QN``  ``u_carrier0/u_dfe/loop_decision[12]$_DFF_P_/D``  -
5         +26.2  ``u_carrier1/u_decision_ram/u_ram/rd_out[27]``                        ``u_carrier1/u_lms/gradient[1][10]$_DFF_P_/D``    -
boundary  +75.9  ``u_carrier1/u_lms/kept_row[50]$_DFF_P_/QN``                          ``scan_out[4]``                                   u_carrier1 to port
========  =====  ====================================================================  ================================================  ==================

func, SS, hold
--------------

========  =====  ======================================================================  ====================================================================  ==================
rank      slack  startpoint                                                              endpoint                                                              crossing
========  =====  ======================================================================  ====================================================================  ==================
1         +22.7  ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``  -
2         +22.7  ``u_carrier1/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier1/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``  -
3         +22.7  ``u_carrier2/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier2/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``  -
4         +22.7  ``u_carrier3/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier3/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``  -
5         +23.3  ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[0]$_DFF_P_/QN``  ``u_carrier0/u_lms/passes[12]$_SDFFE_PP0P_/SI``                       -
boundary  +94.9  ``adjw_dec_in_valid``                                                   ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].u_gate/u_icg/ENA``  port to u_carrier0
========  =====  ======================================================================  ====================================================================  ==================

func, FF, hold
--------------

========  =====  ======================================================================  =====================================================================  ==================
rank      slack  startpoint                                                              endpoint                                                               crossing
========  =====  ======================================================================  =====================================================================  ==================
1         +6.3   ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``   -
2         +6.3   ``u_carrier1/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier1/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``   -
3         +6.3   ``u_carrier2/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier2/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``   -
4         +6.3   ``u_carrier3/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier3/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``   -
5         +6.3   ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[0]$_DFF_P_/QN``  ``u_carrier0/u_lms/passes[12]$_SDFFE_PP0P_/SI``                        -
boundary  +41.2  ``adjw_dec_in[1]``                                                      ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[1]$_DFF_P_/D``  port to u_carrier0
========  =====  ======================================================================  =====================================================================  ==================

shift, SS, setup
----------------

========  =======  ==============================================  ========================================  ==================
rank      slack    startpoint                                      endpoint                                  crossing
========  =======  ==============================================  ========================================  ==================
1         +289.1   ``u_cfg_bridge/result_status_q[0]$_DFF_P_/QN``  ``u_ring_node/line_data[121]$_DFF_P_/D``  -
2         +336.8   ``u_cfg_bridge/result_status_q[0]$_DFF_P_/QN``  ``u_ring_node/line_data[120]$_DFF_P_/D``  -
3         +386.5   ``u_cfg_bridge/result_data_q[21]$_DFF_P_/QN``   ``u_ring_node/line_data[125]$_DFF_P_/D``  -
4         +404.4   ``u_cfg_bridge/result_data_q[11]$_DFF_P_/QN``   ``u_ring_node/line_data[123]$_DFF_P_/D``  -
5         +406.9   ``u_cfg_bridge/result_data_q[20]$_DFF_P_/QN``   ``u_ring_node/line_data[124]$_DFF_P_/D``  -
boundary  +5525.9  ``u_carrier1/u_lms/kept_row[50]$_DFF_P_/QN``    ``scan_out[4]``                           u_carrier1 to port
========  =======  ==============================================  ========================================  ==================

shift, SS, hold
---------------

========  =====  ======================================================================  ====================================================================  ==================
rank      slack  startpoint                                                              endpoint                                                              crossing
========  =====  ======================================================================  ====================================================================  ==================
1         +22.7  ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``  -
2         +22.7  ``u_carrier1/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier1/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``  -
3         +22.7  ``u_carrier2/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier2/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``  -
4         +22.7  ``u_carrier3/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier3/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``  -
5         +23.3  ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[0]$_DFF_P_/QN``  ``u_carrier0/u_lms/passes[12]$_SDFFE_PP0P_/SI``                       -
boundary  +94.9  ``adjw_dec_in_valid``                                                   ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].u_gate/u_icg/ENA``  port to u_carrier0
========  =====  ======================================================================  ====================================================================  ==================

shift, FF, hold
---------------

========  =====  ======================================================================  =====================================================================  ==================
rank      slack  startpoint                                                              endpoint                                                               crossing
========  =====  ======================================================================  =====================================================================  ==================
1         +6.3   ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``   -
2         +6.3   ``u_carrier1/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier1/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``   -
3         +6.3   ``u_carrier2/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier2/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``   -
4         +6.3   ``u_carrier3/u_lms/g_tap[21].g_other.accumulator[37]$_SDFF_PP0_/QN``    ``u_carrier3/u_lms/g_tap[21].g_other.accumulator[35]$_SDFF_PP0_/SI``   -
5         +6.3   ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[0]$_DFF_P_/QN``  ``u_carrier0/u_lms/passes[12]$_SDFFE_PP0P_/SI``                        -
boundary  +41.2  ``adjw_dec_in[1]``                                                      ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[1]$_DFF_P_/D``  port to u_carrier0
========  =====  ======================================================================  =====================================================================  ==================
