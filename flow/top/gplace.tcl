# mceq_top global placement

source flow/common/stage.tcl
source flow/top/partition.tcl
open_stage 2_4_scan

global_placement -timing_driven -density $place_density
report_design_area

# The regions only steer global placement. Only registers are members, and
# the legalizer would push every other cell out of them, the logic between
# those registers included, so we drop them once the cells are spread.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 3_1_gplace
