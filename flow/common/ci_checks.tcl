# The checks that fail CI on a placed stage: constraints that name nothing,
# unconstrained endpoints, illegal macros and unconnected supplies.
# env(STAGE) names the stage and env(MODE) the mode (func or shift), whose
# constraints are read in a session of their own; env(SDC) may name other
# constraints for that mode, and env(REPORT) another report file.

source flow/common/stage.tcl
read_db $stage_dir/$::env(STAGE).odb
source $kit_dir/setRC.tcl

set mode $::env(MODE)
set sdc [dict get [list func $level_sdc shift $level_shift_sdc] $mode]
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
set faults {}
set report_file $stage_dir/reports/ci_checks_$mode.txt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}
set report [open $report_file w]
proc fault {text} {
  lappend ::faults $text
  puts $::report "FAIL $text"
}

# The constraints read without a warning.
tee -variable said -quiet "read_sdc $sdc"
foreach line [split $said \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fault "$sdc: $line"
  }
}
puts $report "read $sdc"

# Every endpoint and port is timed.
tee -variable said -quiet {check_setup -verbose}
foreach line [split $said \n] {
  if {[string trim $line] ne ""} {
    fault "check_setup: $line"
  }
}
estimate_parasitics -placement
tee -variable said -quiet {report_checks -unconstrained -format end -group_path_count 100000 -path_group unconstrained}
set unconstrained 0
set group ""
foreach line [split $said \n] {
  regexp {^\S+ group (\S+)} $line -> group
  if {$group eq "unconstrained" && [regexp {^(\S+) .*INF} $line -> endpoint]} {
    incr unconstrained
    if {$unconstrained <= 20} {
      fault "unconstrained endpoint $endpoint"
    }
  }
}
if {$unconstrained > 20} {
  fault "[expr {$unconstrained - 20}] more unconstrained endpoints"
}
puts $report "check_setup and report_checks -unconstrained, mode $mode"

# Macros lie in the core, on the manufacturing grid, and apart.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name at $edges lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name at $x $y is off the manufacturing grid"
  }
  foreach {other edges_other} $boxes {
    lassign $edges_other ox0 oy0 ox1 oy1
    if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
      fault "macros $name and $other overlap"
    }
  }
  lappend boxes $name $edges
}
puts $report "[expr {[llength $boxes] / 2}] macros placed, in the core, on the grid and apart"

# Every supply pin is on its net, and each net is one connected grid. Cells
# sit on the rails only once they are legalized, so a stage before detailed
# placement is checked as a floorplan.
set floorplanning [expr {[string match 3_1* $::env(STAGE)] || [string match 3_2* $::env(STAGE)] ? "-floorplanning" : ""}]
set loose 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 20} {
        fault "[$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 20} {
  fault "[expr {$loose - 20}] more supply pins are not on their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$floorplanning} message]} {
    fault "check_power_grid -net $net: $message"
  }
}
puts $report [string map {"  " " "} "supply pins, and check_power_grid $floorplanning on VDD and VSS"]

close $report
if {[llength $faults]} {
  puts "ci_checks: [llength $faults] faults, see $report_file"
  exit 1
}
puts "ci_checks: $mode passes"
