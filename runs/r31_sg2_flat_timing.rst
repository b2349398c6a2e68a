Flat timing excerpt
===================

Written by scripts/flat_timing_excerpt.py during make signoff (run r31) on commit 7020c51 (release 2.1 sources), from the path lists that
scripts/flat_timing.tcl took on the flat routed design of both levels (every partition copy
with its own parasitics, the top's constraints of each mode); do not edit. Slack and TNS in ps.
A crossing names the partition copy and the top, port or other copy at the path's two ends.
The row 'boundary' is the worst path through a partition's pins, wherever it ranks.

=====  ======  =====  ===========  ===
mode   corner  check  worst slack  TNS
=====  ======  =====  ===========  ===
func   SS      setup  +5.7         0.0
func   SS      hold   +10.1        0.0
func   FF      hold   +6.0         0.0
shift  SS      setup  +260.6       0.0
shift  SS      hold   +10.1        0.0
shift  FF      hold   +6.0         0.0
=====  ======  =====  ===========  ===

func, SS, setup
---------------

========  =====  =======================================================  =============================================  ==================
rank      slack  startpoint                                               endpoint                                       crossing
========  =====  =======================================================  =============================================  ==================
1         +5.7   ``u_carrier3/u_butterfly/products[225]$_DFF_P_/QN``      ``u_carrier3/u_butterfly/sums[83]$_DFF_P_/D``  -
2         +5.7   ``u_carrier0/u_butterfly/products[225]$_DFF_P_/QN``      ``u_carrier0/u_butterfly/sums[83]$_DFF_P_/D``  -
3         +5.7   ``u_carrier2/u_butterfly/products[225]$_DFF_P_/QN``      ``u_carrier2/u_butterfly/sums[83]$_DFF_P_/D``  -
4         +5.7   ``u_carrier1/u_butterfly/products[225]$_DFF_P_/QN``      ``u_carrier1/u_butterfly/sums[83]$_DFF_P_/D``  -
5         +9.5   ``u_carrier1/u_butterfly/products[225]$_DFF_P_/QN``      ``u_carrier1/u_butterfly/sums[82]$_DFF_P_/D``  -
boundary  +63.2  ``u_carrier0/u_butterfly/decision_data[13]$_DFF_P_/QN``  ``adjw_dec_out[13]``                           u_carrier0 to port
========  =====  =======================================================  =============================================  ==================

func, SS, hold
--------------

========  =====  ===================================================================  ====================================================  ==================
rank      slack  startpoint                                                           endpoint                                              crossing
========  =====  ===================================================================  ====================================================  ==================
1         +10.1  ``u_carrier0/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``  ``u_carrier0/u_canceller/y_stage8[72]$_DFF_P_/SI``    -
2         +10.1  ``u_carrier1/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``  ``u_carrier1/u_canceller/y_stage8[72]$_DFF_P_/SI``    -
3         +10.1  ``u_carrier3/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``  ``u_carrier3/u_canceller/y_stage8[72]$_DFF_P_/SI``    -
4         +10.1  ``u_carrier2/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``  ``u_carrier2/u_canceller/y_stage8[72]$_DFF_P_/SI``    -
5         +19.7  ``u_cfg_bridge/result_status_q[0]$_DFF_P_/QN``                       ``u_in_station/g_carrier[2].data_q[37]$_DFF_P_/SI``   -
boundary  +44.5  ``adjw_dec_in_valid``                                                ``u_carrier0/u_canceller/window_valid[0]$_DFF_P_/D``  port to u_carrier0
========  =====  ===================================================================  ====================================================  ==================

func, FF, hold
--------------

========  =====  ====================================================================  =====================================================================  ==================
rank      slack  startpoint                                                            endpoint                                                               crossing
========  =====  ====================================================================  =====================================================================  ==================
1         +6.0   ``u_carrier1/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``   ``u_carrier1/u_canceller/y_stage8[72]$_DFF_P_/SI``                     -
2         +6.0   ``u_carrier0/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``   ``u_carrier0/u_canceller/y_stage8[72]$_DFF_P_/SI``                     -
3         +6.0   ``u_carrier2/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``   ``u_carrier2/u_canceller/y_stage8[72]$_DFF_P_/SI``                     -
4         +6.0   ``u_carrier3/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``   ``u_carrier3/u_canceller/y_stage8[72]$_DFF_P_/SI``                     -
5         +6.9   ``u_carrier1/u_lms/g_tap[15].g_other.accumulator[36]$_SDFF_PP0_/QN``  ``u_carrier1/u_canceller/y_stage8[75]$_DFF_P_/SI``                     -
boundary  +27.3  ``adjw_dec_in[2]``                                                    ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[2]$_DFF_P_/D``  port to u_carrier0
========  =====  ====================================================================  =====================================================================  ==================

shift, SS, setup
----------------

========  =======  =============================================  ====================================================  ==================
rank      slack    startpoint                                     endpoint                                              crossing
========  =======  =============================================  ====================================================  ==================
1         +260.6   ``u_cfg_bridge/result_data_q[14]$_DFF_P_/QN``  ``u_ring_node/line_data[126]$_DFF_P_/D``              -
2         +276.9   ``u_cfg_bridge/result_data_q[23]$_DFF_P_/QN``  ``u_ring_node/line_data[127]$_DFF_P_/D``              -
3         +298.8   ``u_cfg_bridge/result_data_q[21]$_DFF_P_/QN``  ``u_ring_node/line_data[125]$_DFF_P_/D``              -
4         +300.2   ``u_cfg_bridge/result_data_q[20]$_DFF_P_/QN``  ``u_ring_node/line_data[124]$_DFF_P_/D``              -
5         +319.6   ``u_cfg_bridge/result_data_q[18]$_DFF_P_/QN``  ``u_ring_node/line_data[122]$_DFF_P_/D``              -
boundary  +5568.8  ``scan_in[6]``                                 ``u_carrier1/u_canceller/side_sums[162]$_DFF_P_/SI``  port to u_carrier1
========  =======  =============================================  ====================================================  ==================

shift, SS, hold
---------------

========  =====  ===================================================================  ====================================================  ==================
rank      slack  startpoint                                                           endpoint                                              crossing
========  =====  ===================================================================  ====================================================  ==================
1         +10.1  ``u_carrier0/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``  ``u_carrier0/u_canceller/y_stage8[72]$_DFF_P_/SI``    -
2         +10.1  ``u_carrier1/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``  ``u_carrier1/u_canceller/y_stage8[72]$_DFF_P_/SI``    -
3         +10.1  ``u_carrier3/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``  ``u_carrier3/u_canceller/y_stage8[72]$_DFF_P_/SI``    -
4         +10.1  ``u_carrier2/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``  ``u_carrier2/u_canceller/y_stage8[72]$_DFF_P_/SI``    -
5         +19.7  ``u_cfg_bridge/result_status_q[0]$_DFF_P_/QN``                       ``u_in_station/g_carrier[2].data_q[37]$_DFF_P_/SI``   -
boundary  +44.5  ``adjw_dec_in_valid``                                                ``u_carrier0/u_canceller/window_valid[0]$_DFF_P_/D``  port to u_carrier0
========  =====  ===================================================================  ====================================================  ==================

shift, FF, hold
---------------

========  =====  ====================================================================  =====================================================================  ==================
rank      slack  startpoint                                                            endpoint                                                               crossing
========  =====  ====================================================================  =====================================================================  ==================
1         +6.0   ``u_carrier1/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``   ``u_carrier1/u_canceller/y_stage8[72]$_DFF_P_/SI``                     -
2         +6.0   ``u_carrier0/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``   ``u_carrier0/u_canceller/y_stage8[72]$_DFF_P_/SI``                     -
3         +6.0   ``u_carrier2/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``   ``u_carrier2/u_canceller/y_stage8[72]$_DFF_P_/SI``                     -
4         +6.0   ``u_carrier3/u_lms/g_tap[4].g_other.accumulator[34]$_SDFF_PP0_/QN``   ``u_carrier3/u_canceller/y_stage8[72]$_DFF_P_/SI``                     -
5         +6.9   ``u_carrier1/u_lms/g_tap[15].g_other.accumulator[36]$_SDFF_PP0_/QN``  ``u_carrier1/u_canceller/y_stage8[75]$_DFF_P_/SI``                     -
boundary  +27.3  ``adjw_dec_in[2]``                                                    ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[2]$_DFF_P_/D``  port to u_carrier0
========  =====  ====================================================================  =====================================================================  ==================
