# One hand-off SDC read back on the hand-off netlist and parasitics of its
# level, in a session of its own, with the sign-off's timer (OpenROAD's).
# The layout tool's timer takes the reference register's early arrival for
# an output budget, which read the top's setup 22 ps lower at FF.

source flow/common/kit.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
file delete -force $report

source scripts/handoff_libraries.tcl
read_verilog $::env(NETLIST)
link_design mceq_$level
read_spef $::env(SPEF)
read_sdc $::env(SDC)

proc report_text {file command} {
  tee -file $file -quiet $command
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# check_setup prints nothing for a clean check. The asynchronous reset
# ports have no input delay by design: set_max_delay bounds them, so a port
# named there passes only with a timed path from it.
set findings {}
set missing_input 0
foreach line [split [report_text $report.check_setup {check_setup -verbose}] \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {input ports missing set_input_delay} $line]} {
    set missing_input 1
    continue
  }
  if {$missing_input && [regexp {^\s+(\S+)$} $line -> name]} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [llength [find_timing_paths -from $port -path_delay max]]} {
      puts "bounded by set_max_delay, no input delay: $name"
      continue
    }
  } else {
    set missing_input 0
  }
  lappend findings $line
}

# Unannotated drivers whose nets reach a load. A tie cell that abuts its
# load, or an output that drives nothing, has no wire.
set text [report_text $report.annotation {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found \d+ unannotated drivers} $text]} {
  error "handoff readback: no count of unannotated drivers in $report.annotation"
}
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    error "handoff readback: the unannotated driver $name is no single pin or port"
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}

set tag ${mode}_$corner
puts "FIGURE setup_slack_${tag}_ps [format %.3f [worst_slack -max]]"
puts "FIGURE hold_slack_${tag}_ps [format %.3f [worst_slack -min]]"
puts "FIGURE check_setup_findings_$tag [llength $findings]"
puts "FIGURE unannotated_loaded_drivers_$tag [llength $unannotated]"
foreach line $findings {
  puts "check_setup: $line"
}
foreach name $unannotated {
  puts "unannotated: $name"
}
tee -file $report -quiet {report_checks -path_delay min_max -format full_clock_expanded -digits 3}
