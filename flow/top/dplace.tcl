# mceq_top electrical repair and detailed placement

source flow/common/stage.tcl
source flow/common/timing_report.tcl
source flow/top/partition.tcl
source flow/common/spares.tcl
open_stage 3_2_stitch

# The scan enable and test mode are timed as data here, so that repair
# buffers their nets, which the modes hold constant.
unset_case_analysis [get_ports [list $scan_enable test_mode]]
estimate_parasitics -placement
buffer_ports

# Inputs that global placement had already buffered part-way, which
# buffer_ports passes by, get a buffer at the pin too where the settings ask
# for it. The top's timing view lumps the wire to the first buffer into the
# pin's capacitance, so without it the view's input arcs read slower than
# the wire (up to 9.3 ps at the partitions' chain inputs).
if {[info exists pin_buffer_cell]} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
  }
  set added 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports || [$port getNet] eq "NULL"} continue
    set loads {}
    foreach term [[$port getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {![llength $loads] || ([llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]])} continue
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -buffer_cell $pin_buffer_cell \
      -load_pins [lmap term $loads {string cat [string map {\\ ""} [[$term getInst] getName]] / [[$term getMTerm] getName]}] \
      -location [list [expr {$x / $um}] [expr {$y / $um}]] -buffer_name input -net_name pin_input
    incr added
  }
  puts "dplace: $added input pins buffered beside buffer_ports"
}
repair_design
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]

# The read logic of a revision bit at 0 carries a constant, which repair
# leaves alone, and some of it runs from the bridge's corner to the
# monitor's in the other band (over 270 um). Each long net of that logic,
# up to three gates from the ties, gets a chain of buffers instead.
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return $term
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [$box xCenter] [$box yCenter]
}

set block [ord::get_db_block]
set um [expr {double([$block getDbUnitsPerMicron])}]
set front {}
foreach {name master} [named_cells $revision_ties] {
  set term [output_term [$block findInst $name]]
  if {$term ne ""} {
    lappend front [$term getNet]
  }
}
set chains 0
set added 0
set chain_buffers {}
for {set level 1} {$level <= 3} {incr level} {
  set next {}
  foreach net $front {
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      set term [output_term $inst]
      if {$term ne ""} {
        lappend next [$term getNet]
      }
    }
  }
  set front [lsort -unique $next]
  foreach net $front {
    set driver [output_term [lindex [lmap term [$net getITerms] {
      if {[$term isOutputSignal]} { $term getInst } else { continue }
    }] 0]]
    if {$driver eq "" || [$net isDoNotTouch]} continue
    lassign [centre [$driver getInst]] x0 y0
    set pins {}
    set far 0
    set sum_x 0
    set sum_y 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [centre [$load getInst]] x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    set count [expr {int($far / $um / $revision_buffer_step)}]
    if {$count < 1} continue
    set x1 [expr {$sum_x / double([llength $pins])}]
    set y1 [expr {$sum_y / double([llength $pins])}]
    set base revision_chain_$chains
    for {set stop $count} {$stop >= 1} {incr stop -1} {
      set fraction [expr {double($stop) / ($count + 1)}]
      set x [expr {($x0 + ($x1 - $x0) * $fraction) / $um}]
      set y [expr {($y0 + ($y1 - $y0) * $fraction) / $um}]
      set buffer [insert_buffer -buffer_cell $revision_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name ${base}_$stop -net_name ${base}_$stop]
      set pins [list [get_full_name $buffer]/A]
      lappend chain_buffers $buffer
      incr added
    }
    incr chains
  }
}
puts "dplace: $added buffers on $chains long nets of the revision read logic"
if {[info exists revision_buffer_fixed] && $revision_buffer_fixed && $added} {
  set_dont_touch $chain_buffers
}

# setup repair on the placed wires, with ideal clocks
estimate_parasitics -placement
repair_timing -setup

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

timing_report 3_3_dplace_timing_ss
tee -file $stage_dir/reports/3_3_dplace_endpoints_ss.txt -quiet {report_checks -path_delay max \
  -group_path_count 20 -sort_by_slack -format end}
tee -file $stage_dir/reports/3_3_dplace_area.txt -quiet {report_design_area}

save_stage 3_3_dplace
