# Metal-only ECO of one level on its routed start database, in the session
# of the level's own routing step

set ::clock_tree_built 1
if {$::env(LEVEL) eq "top"} {
  source flow/top/corners.tcl
  source flow/top/corner_timing.tcl
  open_stage start
} else {
  source flow/common/stage.tcl
  source flow/common/corners.tcl
  open_stage_corners start
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

set handle [open $::env(TOUCHED)]
set touched [split [string trim [read $handle]] \n]
close $handle

# Worst setup and hold slack over both corners at each pin of the touched
# nets, on extracted wires, into reports/eco_touched_slack.txt
proc touched_slack {label} {
  if {$::env(LEVEL) eq "top"} {
    extract_parasitics -for_timing
  } else {
    extract_parasitics -for_timing -ext_model_file $::kit_dir/rcx_patterns.rules
  }
  set out [open $::stage_dir/reports/eco_touched_slack.txt a]
  foreach name $::touched {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $net]} continue
    foreach pin [get_pins -quiet -of_objects $net] {
      puts $out [format "%-6s %-24s %-40s setup %10s hold %10s" $label $name [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  close $out
}
file delete $stage_dir/reports/eco_touched_slack.txt
touched_slack start

# edits, as resolved against the start netlist, then the touched nets lose
# their wires
set handle [open $::env(EDITS)]
puts [read $handle]
close $handle
global_route -start_incremental
source flow/common/eco_edits.tcl
source $::env(EDITS)
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the touched net $name is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The stage places no cell, so the fill stays as it is.
if {[llength [$block getInsts]] != $cells} {
  error "eco: the edits changed the number of instances from $cells to [llength [$block getInsts]]"
}

# Both levels end their route with no marker left, as the top's step does.
set markers $stage_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $markers -verbose 1
set violations [finish_route]
if {$violations > 0} {
  error "eco: $violations routing violations are left, see $markers"
}

# The extraction below drops the router's patches, so the database is
# written first.
save_stage final
write_verilog -remove_cells $fill_cells $stage_dir/final.v

# timing on extracted wires, as the level's last step reports it
touched_slack final
if {$::env(LEVEL) eq "top"} {
  corner_timing eco_final
} else {
  corner_timing_report eco_final_timing
}
