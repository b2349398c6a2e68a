# mceq_top hand-off views of one corner from the routed database: the timing
# view and parasitics, and with the slow corner the abstract

# The constraints leave out the port driver here, as the partition's do.
set partition_view 1
set clock_tree_built 1
source flow/common/stage.tcl
set role [dict get {SS slow TT typical FF fast} $stage_corner]
set ::env(SIGNOFF_ROLE) $role
read_lef $::env(PARTITION_LEF)
read_liberty $::env(PARTITION_VIEWS)/mceq_carrier_$role.lib
open_stage final
set_propagated_clock [all_clocks]

set views $stage_dir/views
file mkdir $views
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views/mceq_top_$role.spef
read_spef $views/mceq_top_$role.spef

write_timing_model -library_name mceq_top_$role $views/mceq_top_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mceq_top.lef
}
