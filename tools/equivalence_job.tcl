# Writes an eqcheck job for one level: the RTL reference against the
# stitched netlist, both in the folder below the job.
# tclsh tools/equivalence_job.tcl TOP CLOCK_PORTS > job.yaml

lassign $argv top clocks
source flow/common/kit.tcl
set libs [lmap lib [kit_liberty SS] {file normalize $lib}]

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \[[join $clocks {, }]\]"
puts "constants: {scan_en: 0}"
# env(EQUIV_HINTS) names more hint files or folders, copied beside in/stages
set hints [list 'in/stages']
if {[info exists ::env(EQUIV_HINTS)]} {
  foreach hint $::env(EQUIV_HINTS) {
    lappend hints "'in/[file tail $hint]'"
  }
}
puts "hints: \[[join $hints {, }]\]"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
puts "threads: 8"
# env(EQUIV_BUDGET_S) gives the proof more wall time than the 600 s default
set budget 600
if {[info exists ::env(EQUIV_BUDGET_S)] && $::env(EQUIV_BUDGET_S) ne ""} {
  set budget $::env(EQUIV_BUDGET_S)
}
puts "budget_wall_s: $budget"
