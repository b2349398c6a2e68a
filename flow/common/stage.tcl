# Session setup shared by every layout step of every level. The step's
# folder comes in as env(STAGE_DIR), the level's settings as env(LEVEL).

source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source flow/$::env(LEVEL)/settings_$::env(GRADE).tcl
}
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

# Placement and repair price power by the workload at the level's ports, 1%
# of power as 1% of area, and give slack beyond their margins to it. The
# tools keep this for one session only, so each step sets it again.
proc price_power {} {
  if {![info exists ::power_activity]} {
    return
  }
  set_power_test -input_vcd $::stage_dir/$::power_activity -scope $::power_scope
  set_opt_config -area_per_power $::area_per_power -spend_slack 1
}

# New cells (scan twins, buffers) join the supply nets before each save.
proc save_stage {name} {
  global_connect
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
}
