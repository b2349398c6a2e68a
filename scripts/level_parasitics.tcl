# Parasitics and netlist of one level's stage, for the flat sign-off scripts

source flow/common/stage.tcl
if {$::env(LEVEL) eq "top"} {
  source flow/top/partition.tcl
}
open_stage $::env(STAGE)

# A placed stage gets estimates, a routed one is extracted.
if {[info exists ::env(ESTIMATE)]} {
  estimate_parasitics -placement -spef_file $::env(SPEF)
} else {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
}
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "level parasitics: no SPEF written to $::env(SPEF)"
}
write_verilog $::env(NETLIST)
puts "level parasitics: $::env(SPEF), $::env(NETLIST)"
