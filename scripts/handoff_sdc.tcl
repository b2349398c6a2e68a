# Hand-off constraints of one level in env(MODE) at env(CORNER), written from
# a session timed as the sign-off times that level. It runs in OpenROAD, on
# the final DEF: in the layout tool the sign-off's at_mean_arrival chose other
# reference registers for the port budgets, 31 ps apart at the top at FF.

source flow/common/kit.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]

source scripts/handoff_libraries.tcl
read_def $::env(DEF)
read_spef $::env(SPEF)

# The sign-off's variables and a built tree, so that the port budgets take
# their reference registers from this corner's clock arrivals.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set level_name mceq_$level
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  append level_name _$::env(GRADE)
}
source constraints/${level_name}_$mode.sdc
set_propagated_clock [all_clocks]

# Every command of the file stands resolved here: no variable, no source.
set sdc $::env(SDC)
write_sdc -no_timestamp -digits 4 $sdc
if {![file exists $sdc] || [file size $sdc] == 0} {
  error "handoff sdc: nothing written to $sdc"
}
set handle [open $sdc]
set body [read $handle]
close $handle
set handle [open $sdc w]
puts $handle "# $level_name, $mode mode at $corner, resolved from the timed session (ps, fF)"
puts -nonewline $handle $body
close $handle
puts "handoff sdc: $sdc, worst setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"
