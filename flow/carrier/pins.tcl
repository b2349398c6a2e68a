# mceq_carrier pins, as pins.py placed them from the netlist's ports

source flow/common/stage.tcl
open_stage 2_1_floorplan

source $stage_dir/pin_placement.tcl

save_stage 2_2_pins
