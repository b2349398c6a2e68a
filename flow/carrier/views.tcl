# mceq_carrier abstract and timing view of one corner, for the top

set partition_view 1
source flow/common/stage.tcl
set role [dict get {SS slow TT typical FF fast} $stage_corner]
set ::env(SIGNOFF_ROLE) $role
open_stage 3_3_dplace
estimate_parasitics -placement

file mkdir $stage_dir/views
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/views/mceq_carrier.lef
}
write_timing_model -library_name mceq_carrier_$role $stage_dir/views/mceq_carrier_$role.lib
