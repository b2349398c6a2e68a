# The top's side of each adjacent-instance crossing on a stage of the top:
# the worst path from each adjacent input port to its partition pin, and
# from each partition's decision pin to its adjacent output port, as JSON
# for scripts/crossing_sides.py. env(STAGE) names the stage, env(OUT) the
# folder to write.

source flow/common/stage.tcl
source flow/top/partition.tcl
open_stage $::env(STAGE)
if {[string match 3_* $::env(STAGE)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
file mkdir $::env(OUT)

foreach {name from through to} {
  west_in adjw_dec_in* u_carrier0/nlo_* {}
  east_in adje_dec_in* u_carrier3/nhi_* {}
  west_out {} u_carrier0/dec_* adjw_dec_out*
  east_out {} u_carrier3/dec_* adje_dec_out*
} {
  set options [list -through [get_pins $through] -group_path_count 100 -endpoint_path_count 1 -format json -digits 1]
  if {$from ne ""} {
    lappend options -from [get_ports $from]
  } else {
    lappend options -to [get_ports $to]
  }
  tee -file $::env(OUT)/$name.json -quiet [list report_checks {*}$options]
}
