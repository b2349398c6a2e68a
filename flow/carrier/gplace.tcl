# mceq_carrier global placement

source flow/common/stage.tcl
open_stage 2_4_scan
price_power

if {[info exists exchange_ports]} {
  source flow/carrier/regions.tcl
}

global_placement -timing_driven -density $place_density
report_design_area

# The regions only steer global placement. Their members are registers and
# the logic that feeds them, and the legalizer would push every other cell
# out, so we drop them once the cells are spread.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 3_1_gplace
