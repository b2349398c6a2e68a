Flat timing excerpt
===================

Written by scripts/flat_timing_excerpt.py during make signoff (run r21) on commit 6d07abe, from the path lists that
scripts/flat_timing.tcl took on the flat routed design of both levels (every partition copy
with its own parasitics, the top's constraints of each mode); do not edit. Slack and TNS in ps.
A crossing names the partition copy and the top, port or other copy at the path's two ends.
The row 'boundary' is the worst path through a partition's pins, wherever it ranks.

=====  ======  =====  ===========  ====
mode   corner  check  worst slack  TNS
=====  ======  =====  ===========  ====
func   SS      setup  -4.8         -8.4
func   SS      hold   +11.3        0.0
func   FF      hold   +5.1         0.0
shift  SS      setup  +272.7       0.0
shift  SS      hold   +11.3        0.0
shift  FF      hold   +5.1         0.0
=====  ======  =====  ===========  ====

func, SS, setup
---------------

========  =====  ======================================================  ================================================  ==================
rank      slack  startpoint                                              endpoint                                          crossing
========  =====  ======================================================  ================================================  ==================
1         -4.8   ``u_core_reset/u_async_stage/sync_q$_DFF_PN0_/QN``      ``adje_dec_out_valid``                            -
2         -3.6   ``u_core_reset/u_async_stage/sync_q$_DFF_PN0_/QN``      ``adjw_dec_out_valid``                            -
3         +11.7  ``u_carrier2/u_dfe/loop_valid$_SDFF_PP0_/QN``           ``u_carrier2/u_dfe/loop_decision[12]$_DFF_P_/D``  -
4         +11.7  ``u_carrier3/u_dfe/loop_valid$_SDFF_PP0_/QN``           ``u_carrier3/u_dfe/loop_decision[12]$_DFF_P_/D``  -
5         +11.7  ``u_carrier0/u_dfe/loop_valid$_SDFF_PP0_/QN``           ``u_carrier0/u_dfe/loop_decision[12]$_DFF_P_/D``  -
boundary  +25.2  ``u_carrier3/u_butterfly/decision_data[1]$_DFF_P_/QN``  ``adje_dec_out[1]``                               u_carrier3 to port
========  =====  ======================================================  ================================================  ==================

func, SS, hold
--------------

========  =====  ==================  =====================================================================  ==================
rank      slack  startpoint          endpoint                                                               crossing
========  =====  ==================  =====================================================================  ==================
1         +11.3  ``smp_data[165]``   ``u_in_station/g_carrier[2].data_q[37]$_DFF_P_/D``                     -
2         +11.4  ``smp_data[161]``   ``u_in_station/g_carrier[2].data_q[33]$_DFF_P_/D``                     -
3         +11.6  ``smp_data[111]``   ``u_in_station/g_carrier[1].data_q[47]$_DFF_P_/D``                     -
4         +11.7  ``smp_data[155]``   ``u_in_station/g_carrier[2].data_q[27]$_DFF_P_/D``                     -
5         +11.7  ``smp_data[166]``   ``u_in_station/g_carrier[2].data_q[38]$_DFF_P_/D``                     -
boundary  +38.9  ``adjw_dec_in[6]``  ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[6]$_DFF_P_/D``  port to u_carrier0
========  =====  ==================  =====================================================================  ==================

func, FF, hold
--------------

========  =====  =========================================  =====================================================================  ==================
rank      slack  startpoint                                 endpoint                                                               crossing
========  =====  =========================================  =====================================================================  ==================
1         +5.1   ``u_carrier0/sample_data[19]$_DFF_P_/QN``  ``u_carrier0/sample_data[20]$_DFF_P_/SI``                              -
2         +5.1   ``u_carrier1/sample_data[19]$_DFF_P_/QN``  ``u_carrier1/sample_data[20]$_DFF_P_/SI``                              -
3         +5.1   ``u_carrier2/sample_data[19]$_DFF_P_/QN``  ``u_carrier2/sample_data[20]$_DFF_P_/SI``                              -
4         +5.1   ``u_carrier3/sample_data[19]$_DFF_P_/QN``  ``u_carrier3/sample_data[20]$_DFF_P_/SI``                              -
5         +5.6   ``u_carrier0/sample_data[26]$_DFF_P_/QN``  ``u_carrier0/sample_data[28]$_DFF_P_/SI``                              -
boundary  +19.9  ``adjw_dec_in[6]``                         ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[6]$_DFF_P_/D``  port to u_carrier0
========  =====  =========================================  =====================================================================  ==================

shift, SS, setup
----------------

========  =======  ==============================================  ========================================  ==================
rank      slack    startpoint                                      endpoint                                  crossing
========  =======  ==============================================  ========================================  ==================
1         +272.7   ``u_cfg_bridge/result_data_q[12]$_DFF_P_/QN``   ``u_ring_node/line_data[124]$_DFF_P_/D``  -
2         +296.3   ``u_cfg_bridge/result_data_q[21]$_DFF_P_/QN``   ``u_ring_node/line_data[125]$_DFF_P_/D``  -
3         +309.0   ``u_cfg_bridge/result_status_q[0]$_DFF_P_/QN``  ``u_ring_node/line_data[121]$_DFF_P_/D``  -
4         +313.0   ``u_cfg_bridge/result_status_q[0]$_DFF_P_/QN``  ``u_ring_node/line_data[120]$_DFF_P_/D``  -
5         +313.9   ``u_cfg_bridge/result_data_q[18]$_DFF_P_/QN``   ``u_ring_node/line_data[122]$_DFF_P_/D``  -
boundary  +5597.9  ``u_carrier1/u_butterfly/sums[47]$_DFF_P_/QN``  ``scan_out[4]``                           u_carrier1 to port
========  =======  ==============================================  ========================================  ==================

shift, SS, hold
---------------

========  =====  ==================  =====================================================================  ==================
rank      slack  startpoint          endpoint                                                               crossing
========  =====  ==================  =====================================================================  ==================
1         +11.3  ``smp_data[165]``   ``u_in_station/g_carrier[2].data_q[37]$_DFF_P_/D``                     -
2         +11.4  ``smp_data[161]``   ``u_in_station/g_carrier[2].data_q[33]$_DFF_P_/D``                     -
3         +11.6  ``smp_data[111]``   ``u_in_station/g_carrier[1].data_q[47]$_DFF_P_/D``                     -
4         +11.7  ``smp_data[155]``   ``u_in_station/g_carrier[2].data_q[27]$_DFF_P_/D``                     -
5         +11.7  ``smp_data[166]``   ``u_in_station/g_carrier[2].data_q[38]$_DFF_P_/D``                     -
boundary  +38.9  ``adjw_dec_in[6]``  ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[6]$_DFF_P_/D``  port to u_carrier0
========  =====  ==================  =====================================================================  ==================

shift, FF, hold
---------------

========  =====  =========================================  =====================================================================  ==================
rank      slack  startpoint                                 endpoint                                                               crossing
========  =====  =========================================  =====================================================================  ==================
1         +5.1   ``u_carrier0/sample_data[19]$_DFF_P_/QN``  ``u_carrier0/sample_data[20]$_DFF_P_/SI``                              -
2         +5.1   ``u_carrier1/sample_data[19]$_DFF_P_/QN``  ``u_carrier1/sample_data[20]$_DFF_P_/SI``                              -
3         +5.1   ``u_carrier2/sample_data[19]$_DFF_P_/QN``  ``u_carrier2/sample_data[20]$_DFF_P_/SI``                              -
4         +5.1   ``u_carrier3/sample_data[19]$_DFF_P_/QN``  ``u_carrier3/sample_data[20]$_DFF_P_/SI``                              -
5         +5.6   ``u_carrier0/sample_data[26]$_DFF_P_/QN``  ``u_carrier0/sample_data[28]$_DFF_P_/SI``                              -
boundary  +19.9  ``adjw_dec_in[6]``                         ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[6]$_DFF_P_/D``  port to u_carrier0
========  =====  =========================================  =====================================================================  ==================
