# mceq_top floorplan, sized from the partition's abstract

source flow/common/stage.tcl
source flow/top/partition.tcl
source flow/common/spares.tcl
read_verilog $stage_dir/1_synth.v
link_design $level_top
read_sdc $level_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $partition_master]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $kit_site] ne "NULL"} {
    set site [$lib findSite $kit_site]
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# partition outline, from its abstract
set width [$master getWidth]
set height [$master getHeight]
if {$width % $site_width || $height % $row_height} {
  error "floorplan: the partition's [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um is off the site grid"
}

# A copy's pins must land on the top's tracks. Pins on horizontal layers
# need their y on a track, pins on vertical layers their x. The partition's
# origin is its lower-left corner in every orientation.
proc placed_pin_centres {orient x y} {
  global master width height
  set centres {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$orient in {MY R180}} {
          set px [expr {$width - $px}]
        }
        if {$orient in {MX R180}} {
          set py [expr {$height - $py}]
        }
        lappend centres $layer [expr {$x + $px}] [expr {$y + $py}]
      }
    }
  }
  return $centres
}

proc on_tracks {orient x y axis} {
  global block
  foreach {layer px py} [placed_pin_centres $orient $x $y] {
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {($axis eq "y") != $horizontal} continue
    set grid [$block findTrackGrid $layer]
    set hit 0
    if {$horizontal} {
      for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lassign [$grid getGridPatternY $i] start count step
        if {($py - $start) % $step == 0} {
          set hit 1
        }
      }
    } else {
      for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lassign [$grid getGridPatternX $i] start count step
        if {($px - $start) % $step == 0} {
          set hit 1
        }
      }
    }
    if {!$hit} {
      return 0
    }
  }
  return 1
}

# Widest gap of at most the limit, in whole steps, that puts the copy on
# its tracks, counting down from the limit.
proc widest_gap {limit step orient base axis} {
  global dbu
  for {set count [expr {int($limit * $dbu) / $step}]} {$count > 0} {incr count -1} {
    set gap [expr {$count * $step}]
    set at [expr {$base + $gap}]
    set x [expr {$axis eq "x" ? $at : 0}]
    set y [expr {$axis eq "y" ? $at : 0}]
    if {[on_tracks $orient $x $y $axis]} {
      return $gap
    }
  }
  error "floorplan: no $axis gap of at most $limit um puts a $orient copy on its tracks"
}

# A first outline at the widest gaps gives the tracks to test against.
# The rows stop one row short of the north and south edges. A rail on the
# edge itself lost its vias up to M7 under the M5 pins there, which left
# the outermost row fed along its rail alone (34 mV of drop on VSS).
proc outline {die_width die_height} {
  global kit_site kit_dir dbu row_height
  initialize_floorplan -site $kit_site \
    -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
    -core_area [list 0 [expr {$row_height / double($dbu)}] [expr {$die_width / double($dbu)}] \
      [expr {($die_height - $row_height) / double($dbu)}]]
  source $kit_dir/openRoad/make_tracks.tcl
}
set widest [expr {int(max($spine_width_max, $channel_width_max, $band_width_max) * $dbu)}]
outline [expr {2 * $width + $widest}] [expr {2 * $height + 3 * $widest}]

# Gaps: the south band holds the mirrored south row, the channel sets the
# north row, and the spine sets the east column. The north band is made as
# tall as the south one, so that the partitions' inner corners sit
# symmetrically about the die centre.
set band [widest_gap $band_width_max $row_height MX 0 y]
set channel [widest_gap $channel_width_max $row_height R0 [expr {$band + $height}] y]
set spine [widest_gap $spine_width_max $site_width MY $width x]
if {![on_tracks R0 0 0 x]} {
  error "floorplan: the west column's pins are off their tracks at x = 0"
}
set die_width [expr {2 * $width + $spine}]
set die_height [expr {2 * $height + $channel + 2 * $band}]
set south_y $band
set north_y [expr {$band + $height + $channel}]
set east_x [expr {$width + $spine}]

# Die = 2 x partition width + spine, by 2 x partition height + channel + two bands.
outline $die_width $die_height
set um [expr {double($dbu)}]
set figures [open $stage_dir/reports/2_1_floorplan_figures.txt w]
foreach {name value} [list partition_width $width partition_height $height spine $spine \
    channel $channel band $band die_width $die_width die_height $die_height] {
  puts $figures [format "%s %.3f" $name [expr {$value / $um}]]
}
close $figures
puts [format "floorplan: partition %.3f x %.3f um, spine %.3f, channel %.3f, bands %.3f um" \
  [expr {$width / $um}] [expr {$height / $um}] [expr {$spine / $um}] [expr {$channel / $um}] [expr {$band / $um}]]
puts [format "floorplan: die %.3f x %.3f um = 2 x %.3f + %.3f by 2 x %.3f + %.3f + 2 x %.3f" \
  [expr {$die_width / $um}] [expr {$die_height / $um}] [expr {$width / $um}] [expr {$spine / $um}] \
  [expr {$height / $um}] [expr {$channel / $um}] [expr {$band / $um}]]

# partitions, each with its pin edge facing the spine
set corners [dict create NW [list 0 $north_y] SW [list 0 $south_y] SE [list $east_x $south_y] NE [list $east_x $north_y]]
foreach {name corner orient} $partition_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    error "floorplan: $name is no instance of $partition_master"
  }
  lassign [dict get $corners $corner] x y
  place_macro -macro_name $name -location [list [expr {$x / $um}] [expr {$y / $um}]] -orientation $orient
  lassign [$inst getLocation] placed_x placed_y
  if {$placed_x != $x || $placed_y != $y} {
    error "floorplan: $name moved from $x $y to $placed_x $placed_y, off the computed grid"
  }
  $inst setPlacementStatus FIRM
}
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr partitions
  }
}
if {$partitions != [llength $partition_places] / 3} {
  error "floorplan: $partitions macros in the netlist, [expr {[llength $partition_places] / 3}] placed"
}

# rows, end caps and taps in the spine, channel and bands
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $partition_halo_x -halo_width_y $partition_halo_y

# Revision tie pairs. Repair gives each far load of a tie a tie of its
# own, which would take the read logic off the pair, so the pairs and the
# nets that they drive are kept. Global placement then puts each pair
# beside the logic that reads it.
foreach {name master} [named_cells $revision_ties] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      [$term getNet] setDoNotTouch 1
    }
  }
}
place_spare_clusters $spare_sites

report_design_area
save_stage 2_1_floorplan
