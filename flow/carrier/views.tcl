# mceq_carrier hand-off views of one corner from the routed database: the
# timing view and parasitics, and with the slow corner the abstract and the
# constraints as timed

set partition_view 1
set clock_tree_built 1
source flow/common/stage.tcl
set role [dict get {SS slow TT typical FF fast} $stage_corner]
set ::env(SIGNOFF_ROLE) $role
open_stage final
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so every corner's parasitics are
# the same and only the Liberty differs.
set views $stage_dir/views
file mkdir $views
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views/mceq_carrier_$role.spef
read_spef $views/mceq_carrier_$role.spef

write_timing_model -library_name mceq_carrier_$role $views/mceq_carrier_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mceq_carrier.lef
  write_sdc $views/mceq_carrier.sdc
}
