# Netlist of a stage without its scan outputs, for the equivalence check.
# env(STAGE) names the stage, or env(SYNTH_NETLIST) a synthesized netlist of
# the level's top, and env(NETLIST) the file to write.

source flow/common/stage.tcl
if {[info exists ::env(SYNTH_NETLIST)]} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $level_top
} else {
  read_db $stage_dir/$::env(STAGE).odb
}

set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}
write_verilog $::env(NETLIST)
