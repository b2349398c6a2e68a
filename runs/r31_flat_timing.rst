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
func   SS      setup  +25.9        0.0
func   SS      hold   +19.4        0.0
func   FF      hold   +5.8         0.0
shift  SS      setup  +288.7       0.0
shift  SS      hold   +19.4        0.0
shift  FF      hold   +5.8         0.0
=====  ======  =====  ===========  ===

func, SS, setup
---------------

========  =====  ===================================================  =============================================  ==================
rank      slack  startpoint                                           endpoint                                       crossing
========  =====  ===================================================  =============================================  ==================
1         +25.9  ``u_carrier0/u_butterfly/products[142]$_DFF_P_/QN``  ``u_carrier0/u_butterfly/sums[55]$_DFF_P_/D``  -
2         +25.9  ``u_carrier1/u_butterfly/products[142]$_DFF_P_/QN``  ``u_carrier1/u_butterfly/sums[55]$_DFF_P_/D``  -
3         +25.9  ``u_carrier2/u_butterfly/products[142]$_DFF_P_/QN``  ``u_carrier2/u_butterfly/sums[55]$_DFF_P_/D``  -
4         +25.9  ``u_carrier3/u_butterfly/products[142]$_DFF_P_/QN``  ``u_carrier3/u_butterfly/sums[55]$_DFF_P_/D``  -
5         +26.2  ``u_carrier0/u_butterfly/products[142]$_DFF_P_/QN``  ``u_carrier0/u_butterfly/sums[54]$_DFF_P_/D``  -
boundary  +70.4  ``u_carrier1/u_lms/kept_row[50]$_DFF_P_/QN``         ``scan_out[4]``                                u_carrier1 to port
========  =====  ===================================================  =============================================  ==================

func, SS, hold
--------------

========  =====  ======================================================================  =======================================================================  ==================
rank      slack  startpoint                                                              endpoint                                                                 crossing
========  =====  ======================================================================  =======================================================================  ==================
1         +19.4  ``u_carrier0/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier0/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``   -
2         +19.4  ``u_carrier1/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier1/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``   -
3         +19.4  ``u_carrier2/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier2/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``   -
4         +19.4  ``u_carrier3/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier3/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``   -
5         +21.8  ``u_carrier1/u_canceller/g_neighbor[0].g_stage[1].data[4]$_DFF_P_/QN``  ``u_carrier1/u_canceller/g_neighbor[1].g_stage[1].data[14]$_DFF_P_/SI``  -
boundary  +85.1  ``adjw_dec_in[9]``                                                      ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[9]$_DFF_P_/D``    port to u_carrier0
========  =====  ======================================================================  =======================================================================  ==================

func, FF, hold
--------------

========  =====  ======================================================================  ======================================================================  ==================
rank      slack  startpoint                                                              endpoint                                                                crossing
========  =====  ======================================================================  ======================================================================  ==================
1         +5.8   ``u_carrier0/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier0/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``  -
2         +5.8   ``u_carrier1/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier1/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``  -
3         +5.8   ``u_carrier2/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier2/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``  -
4         +5.8   ``u_carrier3/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier3/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``  -
5         +6.5   ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[40]$_SDFF_PP0_/QN``    ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[12]$_SDFF_PP0_/SI``    -
boundary  +36.0  ``adje_dec_in[14]``                                                     ``u_carrier3/u_canceller/g_neighbor[1].g_stage[0].data[14]$_DFF_P_/D``  port to u_carrier3
========  =====  ======================================================================  ======================================================================  ==================

shift, SS, setup
----------------

========  =======  ==============================================  ========================================  ==================
rank      slack    startpoint                                      endpoint                                  crossing
========  =======  ==============================================  ========================================  ==================
1         +288.7   ``u_cfg_bridge/result_status_q[0]$_DFF_P_/QN``  ``u_ring_node/line_data[121]$_DFF_P_/D``  -
2         +319.0   ``u_cfg_bridge/result_status_q[0]$_DFF_P_/QN``  ``u_ring_node/line_data[120]$_DFF_P_/D``  -
3         +449.5   ``u_cfg_bridge/result_data_q[11]$_DFF_P_/QN``   ``u_ring_node/line_data[123]$_DFF_P_/D``  -
4         +452.7   ``u_cfg_bridge/result_data_q[22]$_DFF_P_/QN``   ``u_ring_node/line_data[126]$_DFF_P_/D``  -
5         +456.1   ``u_cfg_bridge/result_data_q[15]$_DFF_P_/QN``   ``u_ring_node/line_data[127]$_DFF_P_/D``  -
boundary  +5520.4  ``u_carrier1/u_lms/kept_row[50]$_DFF_P_/QN``    ``scan_out[4]``                           u_carrier1 to port
========  =======  ==============================================  ========================================  ==================

shift, SS, hold
---------------

========  =====  ======================================================================  =======================================================================  ==================
rank      slack  startpoint                                                              endpoint                                                                 crossing
========  =====  ======================================================================  =======================================================================  ==================
1         +19.4  ``u_carrier0/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier0/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``   -
2         +19.4  ``u_carrier1/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier1/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``   -
3         +19.4  ``u_carrier2/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier2/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``   -
4         +19.4  ``u_carrier3/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier3/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``   -
5         +21.8  ``u_carrier1/u_canceller/g_neighbor[0].g_stage[1].data[4]$_DFF_P_/QN``  ``u_carrier1/u_canceller/g_neighbor[1].g_stage[1].data[14]$_DFF_P_/SI``  -
boundary  +85.1  ``adjw_dec_in[9]``                                                      ``u_carrier0/u_canceller/g_neighbor[0].g_stage[0].data[9]$_DFF_P_/D``    port to u_carrier0
========  =====  ======================================================================  =======================================================================  ==================

shift, FF, hold
---------------

========  =====  ======================================================================  ======================================================================  ==================
rank      slack  startpoint                                                              endpoint                                                                crossing
========  =====  ======================================================================  ======================================================================  ==================
1         +5.8   ``u_carrier0/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier0/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``  -
2         +5.8   ``u_carrier1/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier1/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``  -
3         +5.8   ``u_carrier2/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier2/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``  -
4         +5.8   ``u_carrier3/u_canceller/g_neighbor[1].g_stage[0].data[3]$_DFF_P_/QN``  ``u_carrier3/u_canceller/g_neighbor[1].g_stage[0].data[1]$_DFF_P_/SI``  -
5         +6.5   ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[40]$_SDFF_PP0_/QN``    ``u_carrier0/u_lms/g_tap[21].g_other.accumulator[12]$_SDFF_PP0_/SI``    -
boundary  +36.0  ``adje_dec_in[14]``                                                     ``u_carrier3/u_canceller/g_neighbor[1].g_stage[0].data[14]$_DFF_P_/D``  port to u_carrier3
========  =====  ======================================================================  ======================================================================  ==================
