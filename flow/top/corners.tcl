# mceq_top session at the slow and the fast corner, from the clock tree on

source flow/common/kit.tcl
source flow/top/settings.tcl
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/top/settings_$::env(GRADE).tcl
}
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

foreach lef $kit_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)

define_corners ss ff
foreach {corner kit_corner view} [list ss SS $::env(PARTITION_LIB) ff FF $::env(PARTITION_FAST_LIB)] {
  foreach lib [kit_liberty $kit_corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $view
}

# Once the tree is built, the constraints are read after the wire estimate,
# because the port budgets count from the registers' mean clock arrival.
proc open_stage {name} {
  read_db $::stage_dir/$name.odb
  source $::kit_dir/setRC.tcl
  set_extraction_rules_file $::kit_dir/rcx_patterns.rules
  set_dont_use $::kit_dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_sdc $::level_sdc
}

proc save_stage {name} {
  global_connect
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}
