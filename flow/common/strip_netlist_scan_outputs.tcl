# A synthesized netlist without its scan outputs, for the equivalence check.
# env(TOP) names the module, env(SYNTH_NETLIST) the netlist and env(NETLIST)
# the file to write.

source flow/common/kit.tcl
foreach lef $kit_lefs {
  read_lef $lef
}
foreach lib [kit_liberty SS] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)

set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
  }
}
write_verilog $::env(NETLIST)
