# Session setup shared by every layout step of every level. The step's
# folder comes in as env(STAGE_DIR), the level's settings as env(LEVEL).

source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir/reports

foreach lef $kit_lefs {
  read_lef $lef
}
# One corner a session: SS unless the step names another.
set stage_corner SS
if {[info exists ::env(CORNER)]} {
  set stage_corner $::env(CORNER)
}
foreach lib [kit_liberty $stage_corner] {
  read_liberty $lib
}

proc open_stage {name} {
  read_db $::stage_dir/$name.odb
  read_sdc $::level_sdc
  source $::kit_dir/setRC.tcl
  set_dont_use $::kit_dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# New cells (scan twins, buffers) join the supply nets before each save.
proc save_stage {name} {
  global_connect
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}
