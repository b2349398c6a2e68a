# mceq_top global placement

source flow/common/stage.tcl
source flow/top/partition.tcl
source flow/common/spares.tcl
open_stage 2_4_scan

global_placement -timing_driven -density $place_density
report_design_area

# The regions only steer global placement. Only registers are members, and
# the legalizer would push every other cell out of them, the logic between
# those registers included, so we drop them once the cells are spread.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Each revision bit's tie pair beside the logic that reads it, fixed. A
# tie drives its kept net alone, and a few microns of wire keep its slew
# within the limit; near the bridge, some read pins lay 280 um away.
set taken [row_obstacles]
set pairs [named_cells $revision_ties]
foreach {high high_master low low_master} $pairs {
  set loads {}
  foreach tie [list $high $low] {
    foreach term [[$block findInst $tie] getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  if {![llength $loads]} {
    error "gplace: neither tie of $high drives logic"
  }
  set x 0
  set y 0
  foreach inst $loads {
    set x [expr {$x + [[$inst getBBox] xCenter]}]
    set y [expr {$y + [[$inst getBBox] yCenter]}]
  }
  place_fixed_row [list $high $high_master $low $low_master] \
    [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}] taken
}
puts "gplace: [expr {[llength $pairs] / 4}] revision tie pairs beside their read logic"

save_stage 3_1_gplace
