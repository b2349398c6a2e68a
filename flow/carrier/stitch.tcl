# mceq_carrier scan chains, stitched by location

source flow/common/stage.tcl
source flow/common/scan.tcl
open_stage 3_1_gplace

scan_stitch $scan_chains $stage_dir/scan_chains.tsv

save_stage 3_2_stitch
write_verilog $stage_dir/3_2_stitch.v
