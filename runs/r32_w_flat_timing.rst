Flat timing excerpt
===================

Written by scripts/flat_timing_excerpt.py during make signoff (run r32) on commit 4a4d614, from the path lists that
scripts/flat_timing.tcl took on the flat routed design of both levels (every partition copy
with its own parasitics, the top's constraints of each mode); do not edit. Slack and TNS in ps.
A crossing names the partition copy and the top, port or other copy at the path's two ends.
The row 'boundary' is the worst path through a partition's pins, wherever it ranks.

=====  ======  =====  ===========  ===
mode   corner  check  worst slack  TNS
=====  ======  =====  ===========  ===
func   SS      setup  +12.5        0.0
func   SS      hold   +21.7        0.0
func   FF      hold   +6.7         0.0
shift  SS      setup  +242.5       0.0
shift  SS      hold   +21.7        0.0
shift  FF      hold   +6.7         0.0
=====  ======  =====  ===========  ===

func, SS, setup
---------------

========  ======  =======================================================  ==============================================  ==================
rank      slack   startpoint                                               endpoint                                        crossing
========  ======  =======================================================  ==============================================  ==================
1         +12.5   ``u_carrier1/u_decision_ram/u_ram/rd_out[27]``           ``u_carrier1/u_lms/gradient[0][10]$_DFF_P_/D``  -
2         +12.5   ``u_carrier3/u_decision_ram/u_ram/rd_out[27]``           ``u_carrier3/u_lms/gradient[0][10]$_DFF_P_/D``  -
3         +12.5   ``u_carrier0/u_decision_ram/u_ram/rd_out[27]``           ``u_carrier0/u_lms/gradient[0][10]$_DFF_P_/D``  -
4         +12.5   ``u_carrier2/u_decision_ram/u_ram/rd_out[27]``           ``u_carrier2/u_lms/gradient[0][10]$_DFF_P_/D``  -
5         +14.1   ``u_carrier1/u_decision_ram/u_ram/rd_out[27]``           ``u_carrier1/u_lms/gradient[0][9]$_DFF_P_/D``   -
boundary  +100.2  ``u_carrier3/u_butterfly/decision_data[15]$_DFF_P_/QN``  ``adje_dec_out[15]``                            u_carrier3 to port
========  ======  =======================================================  ==============================================  ==================

func, SS, hold
--------------

========  =====  =======================================================================  ======================================================================  ==================
rank      slack  startpoint                                                               endpoint                                                                crossing
========  =====  =======================================================================  ======================================================================  ==================
1         +21.7  ``u_carrier0/u_lms/pointer[5]$_SDFFE_PP0P_/QN``                          ``u_carrier0/u_regs/step[4]$_SDFFE_PP0P_/SI``                           -
2         +21.7  ``u_carrier1/u_lms/pointer[5]$_SDFFE_PP0P_/QN``                          ``u_carrier1/u_regs/step[4]$_SDFFE_PP0P_/SI``                           -
3         +21.7  ``u_carrier2/u_lms/pointer[5]$_SDFFE_PP0P_/QN``                          ``u_carrier2/u_regs/step[4]$_SDFFE_PP0P_/SI``                           -
4         +21.7  ``u_carrier3/u_lms/pointer[5]$_SDFFE_PP0P_/QN``                          ``u_carrier3/u_regs/step[4]$_SDFFE_PP0P_/SI``                           -
5         +22.9  ``u_carrier1/u_canceller/g_neighbor[0].g_stage[1].data[13]$_DFF_P_/QN``  ``u_carrier1/u_canceller/g_neighbor[1].g_stage[1].data[6]$_DFF_P_/SI``  -
boundary  +97.4  ``adjw_dec_in_valid``                                                    ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].u_gate/u_icg/ENA``    port to u_carrier0
========  =====  =======================================================================  ======================================================================  ==================

func, FF, hold
--------------

========  =====  ===============================================  ====================================================================  ==================
rank      slack  startpoint                                       endpoint                                                              crossing
========  =====  ===============================================  ====================================================================  ==================
1         +6.7   ``u_carrier0/u_lms/pointer[5]$_SDFFE_PP0P_/QN``  ``u_carrier0/u_regs/step[4]$_SDFFE_PP0P_/SI``                         -
2         +6.7   ``u_carrier1/u_lms/pointer[5]$_SDFFE_PP0P_/QN``  ``u_carrier1/u_regs/step[4]$_SDFFE_PP0P_/SI``                         -
3         +6.7   ``u_carrier2/u_lms/pointer[5]$_SDFFE_PP0P_/QN``  ``u_carrier2/u_regs/step[4]$_SDFFE_PP0P_/SI``                         -
4         +6.7   ``u_carrier3/u_lms/pointer[5]$_SDFFE_PP0P_/QN``  ``u_carrier3/u_regs/step[4]$_SDFFE_PP0P_/SI``                         -
5         +7.5   ``u_carrier0/u_lms/gradient[0][10]$_DFF_P_/QN``  ``u_carrier0/u_lms/gradient[0][9]$_DFF_P_/SI``                        -
boundary  +47.4  ``adjw_dec_in_valid``                            ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].u_gate/u_icg/ENA``  port to u_carrier0
========  =====  ===============================================  ====================================================================  ==================

shift, SS, setup
----------------

========  =======  ==============================================  ============================================  ==================
rank      slack    startpoint                                      endpoint                                      crossing
========  =======  ==============================================  ============================================  ==================
1         +242.5   ``u_cfg_bridge/result_status_q[0]$_DFF_P_/QN``  ``u_ring_node/line_data[121]$_DFF_P_/D``      -
2         +299.3   ``u_cfg_bridge/result_status_q[0]$_DFF_P_/QN``  ``u_ring_node/line_data[120]$_DFF_P_/D``      -
3         +368.9   ``u_cfg_bridge/result_data_q[10]$_DFF_P_/QN``   ``u_ring_node/line_data[122]$_DFF_P_/D``      -
4         +418.7   ``u_cfg_bridge/result_data_q[23]$_DFF_P_/QN``   ``u_ring_node/line_data[127]$_DFF_P_/D``      -
5         +423.6   ``u_cfg_bridge/result_data_q[12]$_DFF_P_/QN``   ``u_ring_node/line_data[124]$_DFF_P_/D``      -
boundary  +5538.7  ``scan_in[5]``                                  ``u_carrier1/u_dfe/soft_data[1]$_DFF_P_/SI``  port to u_carrier1
========  =======  ==============================================  ============================================  ==================

shift, SS, hold
---------------

========  =====  =======================================================================  ======================================================================  ==================
rank      slack  startpoint                                                               endpoint                                                                crossing
========  =====  =======================================================================  ======================================================================  ==================
1         +21.7  ``u_carrier0/u_lms/pointer[5]$_SDFFE_PP0P_/QN``                          ``u_carrier0/u_regs/step[4]$_SDFFE_PP0P_/SI``                           -
2         +21.7  ``u_carrier1/u_lms/pointer[5]$_SDFFE_PP0P_/QN``                          ``u_carrier1/u_regs/step[4]$_SDFFE_PP0P_/SI``                           -
3         +21.7  ``u_carrier2/u_lms/pointer[5]$_SDFFE_PP0P_/QN``                          ``u_carrier2/u_regs/step[4]$_SDFFE_PP0P_/SI``                           -
4         +21.7  ``u_carrier3/u_lms/pointer[5]$_SDFFE_PP0P_/QN``                          ``u_carrier3/u_regs/step[4]$_SDFFE_PP0P_/SI``                           -
5         +22.9  ``u_carrier1/u_canceller/g_neighbor[0].g_stage[1].data[13]$_DFF_P_/QN``  ``u_carrier1/u_canceller/g_neighbor[1].g_stage[1].data[6]$_DFF_P_/SI``  -
boundary  +97.4  ``adjw_dec_in_valid``                                                    ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].u_gate/u_icg/ENA``    port to u_carrier0
========  =====  =======================================================================  ======================================================================  ==================

shift, FF, hold
---------------

========  =====  ===============================================  ====================================================================  ==================
rank      slack  startpoint                                       endpoint                                                              crossing
========  =====  ===============================================  ====================================================================  ==================
1         +6.7   ``u_carrier0/u_lms/pointer[5]$_SDFFE_PP0P_/QN``  ``u_carrier0/u_regs/step[4]$_SDFFE_PP0P_/SI``                         -
2         +6.7   ``u_carrier1/u_lms/pointer[5]$_SDFFE_PP0P_/QN``  ``u_carrier1/u_regs/step[4]$_SDFFE_PP0P_/SI``                         -
3         +6.7   ``u_carrier2/u_lms/pointer[5]$_SDFFE_PP0P_/QN``  ``u_carrier2/u_regs/step[4]$_SDFFE_PP0P_/SI``                         -
4         +6.7   ``u_carrier3/u_lms/pointer[5]$_SDFFE_PP0P_/QN``  ``u_carrier3/u_regs/step[4]$_SDFFE_PP0P_/SI``                         -
5         +7.5   ``u_carrier0/u_lms/gradient[0][10]$_DFF_P_/QN``  ``u_carrier0/u_lms/gradient[0][9]$_DFF_P_/SI``                        -
boundary  +47.4  ``adjw_dec_in_valid``                            ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].u_gate/u_icg/ENA``  port to u_carrier0
========  =====  ===============================================  ====================================================================  ==================
