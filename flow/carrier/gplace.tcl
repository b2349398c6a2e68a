# mceq_carrier global placement

source flow/common/stage.tcl
open_stage 2_4_scan
price_power

global_placement -timing_driven -density $place_density
report_design_area

save_stage 3_1_gplace
