# Hand-off parasitics of one level, extracted from its final DEF by OpenROAD's
# extractor, which the sign-off uses. The layout tool's own extraction read
# 2.2 ps off the sign-off's setup slack on the partition.

source flow/common/kit.tcl
foreach lef $kit_lefs {
  read_lef $lef
}
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

# Via resistance is the kit's, which its RC settings give in kohm a cut.
set via_count 0
set rc [open $kit_dir/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    incr via_count
  }
}
close $rc
if {$via_count == 0} {
  error "handoff spef: no via resistance in $kit_dir/setRC.tcl"
}

# The kit has one set of rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
  error "handoff spef: nothing written to $::env(SPEF)"
}
puts "handoff spef: $::env(SPEF), $via_count via layers"
