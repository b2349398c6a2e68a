Flat timing excerpt
===================

Written by scripts/flat_timing_excerpt.py during make signoff (run r10) on commit ebef1b4, from the path lists that
scripts/flat_timing.tcl took on the flat routed design of both levels (every partition copy
with its own parasitics, the top's constraints of each mode); do not edit. Slack and TNS in ps.
A crossing names the partition copy and the top, port or other copy at the path's two ends.
The row 'boundary' is the worst path through a partition's pins, wherever it ranks.

=====  ======  =====  ===========  ===
mode   corner  check  worst slack  TNS
=====  ======  =====  ===========  ===
func   SS      setup  +28.6        0.0
func   SS      hold   +19.7        0.0
func   FF      hold   +5.5         0.0
shift  SS      setup  +284.0       0.0
shift  SS      hold   +19.7        0.0
shift  FF      hold   +5.5         0.0
=====  ======  =====  ===========  ===

func, SS, setup
---------------

========  =====  ==============================================  ==============================================  ==================
rank      slack  startpoint                                      endpoint                                        crossing
========  =====  ==============================================  ==============================================  ==================
1         +28.6  ``u_carrier0/u_decision_ram/u_ram/rd_out[27]``  ``u_carrier0/u_lms/gradient[1][10]$_DFF_P_/D``  -
2         +28.6  ``u_carrier3/u_decision_ram/u_ram/rd_out[27]``  ``u_carrier3/u_lms/gradient[1][10]$_DFF_P_/D``  -
3         +28.6  ``u_carrier1/u_decision_ram/u_ram/rd_out[27]``  ``u_carrier1/u_lms/gradient[1][10]$_DFF_P_/D``  -
4         +28.6  ``u_carrier2/u_decision_ram/u_ram/rd_out[27]``  ``u_carrier2/u_lms/gradient[1][10]$_DFF_P_/D``  -
5         +30.4  ``u_carrier0/u_decision_ram/u_ram/rd_out[27]``  ``u_carrier0/u_lms/gradient[0][10]$_DFF_P_/D``  -
boundary  +94.2  ``u_carrier1/u_lms/kept_row[4]$_DFF_P_/QN``     ``scan_out[4]``                                 u_carrier1 to port
========  =====  ==============================================  ==============================================  ==================

func, SS, hold
--------------

========  =====  ================================================  ======================================================================  ==================
rank      slack  startpoint                                        endpoint                                                                crossing
========  =====  ================================================  ======================================================================  ==================
1         +19.7  ``u_cfg_bridge/access_address_q[15]$_DFF_P_/QN``  ``u_cfg_bridge/access_data_q[1]$_DFF_P_/SI``                            -
2         +21.0  ``u_carrier0/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier0/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
3         +21.0  ``u_carrier1/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier1/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
4         +21.0  ``u_carrier2/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier2/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
5         +21.0  ``u_carrier3/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier3/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
boundary  +83.8  ``adjw_dec_in[13]``                               ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[13]$_DFF_P_/D``  port to u_carrier0
========  =====  ================================================  ======================================================================  ==================

func, FF, hold
--------------

========  =====  ================================================  ======================================================================  ==================
rank      slack  startpoint                                        endpoint                                                                crossing
========  =====  ================================================  ======================================================================  ==================
1         +5.5   ``u_cfg_bridge/access_address_q[15]$_DFF_P_/QN``  ``u_cfg_bridge/access_data_q[1]$_DFF_P_/SI``                            -
2         +7.2   ``u_carrier0/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier0/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
3         +7.2   ``u_carrier1/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier1/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
4         +7.2   ``u_carrier2/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier2/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
5         +7.2   ``u_carrier3/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier3/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
boundary  +33.8  ``adjw_dec_in[12]``                               ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[12]$_DFF_P_/D``  port to u_carrier0
========  =====  ================================================  ======================================================================  ==================

shift, SS, setup
----------------

========  =======  ==============================================  ========================================  ==================
rank      slack    startpoint                                      endpoint                                  crossing
========  =======  ==============================================  ========================================  ==================
1         +284.0   ``u_cfg_bridge/result_status_q[1]$_DFF_P_/QN``  ``u_ring_node/line_data[127]$_DFF_P_/D``  -
2         +290.4   ``u_cfg_bridge/result_status_q[1]$_DFF_P_/QN``  ``u_ring_node/line_data[124]$_DFF_P_/D``  -
3         +291.8   ``u_cfg_bridge/result_status_q[1]$_DFF_P_/QN``  ``u_ring_node/line_data[126]$_DFF_P_/D``  -
4         +296.0   ``u_cfg_bridge/result_status_q[1]$_DFF_P_/QN``  ``u_ring_node/line_data[125]$_DFF_P_/D``  -
5         +296.0   ``u_cfg_bridge/result_status_q[1]$_DFF_P_/QN``  ``u_ring_node/line_data[122]$_DFF_P_/D``  -
boundary  +5544.2  ``u_carrier1/u_lms/kept_row[4]$_DFF_P_/QN``     ``scan_out[4]``                           u_carrier1 to port
========  =======  ==============================================  ========================================  ==================

shift, SS, hold
---------------

========  =====  ================================================  ======================================================================  ==================
rank      slack  startpoint                                        endpoint                                                                crossing
========  =====  ================================================  ======================================================================  ==================
1         +19.7  ``u_cfg_bridge/access_address_q[15]$_DFF_P_/QN``  ``u_cfg_bridge/access_data_q[1]$_DFF_P_/SI``                            -
2         +21.0  ``u_carrier0/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier0/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
3         +21.0  ``u_carrier1/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier1/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
4         +21.0  ``u_carrier2/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier2/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
5         +21.0  ``u_carrier3/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier3/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
boundary  +83.8  ``adjw_dec_in[13]``                               ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[13]$_DFF_P_/D``  port to u_carrier0
========  =====  ================================================  ======================================================================  ==================

shift, FF, hold
---------------

========  =====  ================================================  ======================================================================  ==================
rank      slack  startpoint                                        endpoint                                                                crossing
========  =====  ================================================  ======================================================================  ==================
1         +5.5   ``u_cfg_bridge/access_address_q[15]$_DFF_P_/QN``  ``u_cfg_bridge/access_data_q[1]$_DFF_P_/SI``                            -
2         +7.2   ``u_carrier0/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier0/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
3         +7.2   ``u_carrier1/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier1/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
4         +7.2   ``u_carrier2/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier2/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
5         +7.2   ``u_carrier3/u_lms/pointer[5]$_SDFFE_PP0P_/QN``   ``u_carrier3/u_lms/pointer[2]$_SDFFE_PP0P_/SI``                         -
boundary  +33.8  ``adjw_dec_in[12]``                               ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[12]$_DFF_P_/D``  port to u_carrier0
========  =====  ================================================  ======================================================================  ==================
