# mceq_carrier floorplan: outline, SRAM stack, rows and taps

source flow/common/stage.tcl
source flow/common/spares.tcl
read_verilog $stage_dir/1_synth.v
link_design $level_top
read_sdc $level_sdc

# Area that the core must hold once the flops have their scan twins
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight]}]
    continue
  }
  set name [$master getName]
  foreach {plain twin} $kit_scan_twins {
    if {[string match ${plain}_* $name]} {
      set master [$db findMaster [string map [list $plain $twin] $name]]
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]

# The spare clusters count as cells.
set spare_area [spare_area $spare_sites]
puts [format "floorplan: %.1f um2 of logic and %.1f um2 of spare cells" $cell_area $spare_area]
set cell_area [expr {$cell_area + $spare_area}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# Outline at the specification's utilization: cells, taps and SRAMs over the
# core, with the width on the site grid and the height in whole row pairs,
# so that both outer rails are ground. The taps are counted as placed, so
# the outline is sized once with an estimate and again with the count. A
# part whose height is fixed (core_row_pairs) takes the width from it.
proc outline_for {used} {
  set core_area [expr {$used / $::core_utilization}]
  if {[info exists ::core_row_pairs]} {
    set height [expr {$::core_row_pairs * 2 * $::row_height}]
    set width [expr {round($core_area / $height / $::site_width) * $::site_width}]
  } else {
    set width [expr {round(sqrt($core_area / $::core_aspect) / $::site_width) * $::site_width}]
    set height [expr {round($core_area / $width / (2 * $::row_height)) * 2 * $::row_height}]
  }
  list $width $height
}

proc place_stack {} {
  set y 0.0
  foreach inst $::stack {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list 0 $y] \
      -orientation $::macro_orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + [[$inst getMaster] getHeight] / double($::dbu) + $::stack_gap}]
  }
  return [expr {$y - $::stack_gap}]
}

# Taps come to roughly one per tap distance in every row, plus two end caps.
set tap [$db findMaster $kit_tap_cell]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
foreach lib [$db getLibs] {
  set site [$lib findSite $kit_site]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign [outline_for [expr {$cell_area + $macro_area}]] width height
set rows [expr {$height / $row_height}]
set taps_area [expr {$rows * (2 + $width / $tap_distance) * $tap_area}]

# SRAM stack, flush with the outer edge (west at R0) and with its pins facing the
# datapath. The sample memory takes the input word, so it goes at the
# south end nearest the input pins, and the others stack above it.
set stack {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {[string match u_sample_ram/* [string map {\\/ /} [$inst getName]]]} {
    set stack [linsert $stack 0 $inst]
  } else {
    lappend stack $inst
  }
}
if {$macro_edge ne "west"} {
  error "floorplan: the stack is laid out on the west edge only"
}

set outline {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set next [outline_for [expr {$cell_area + $macro_area + $taps_area}]]
  if {$next eq $outline} break
  if {[llength $outline]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $kit_tap_cell} {
        odb::dbInst_destroy $inst
      }
    }
    foreach row [$block getRows] {
      odb::dbRow_destroy $row
    }
  }
  set outline $next
  lassign $outline width height
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height] -site $kit_site
  source $kit_dir/openRoad/make_tracks.tcl
  set stack_height [place_stack]

  # rows, end caps and taps around the stack
  tapcell -distance $tap_distance -tapcell_master $kit_tap_cell \
    -endcap_master $kit_tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo
  set taps_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $kit_tap_cell} {
      set taps_area [expr {$taps_area + $tap_area}]
    }
  }
  puts [format "floorplan pass %d: core %.3f x %.3f um for %.0f um2 of cells, %.0f um2 of macros, %.1f um2 of taps" \
    $pass $width $height $cell_area $macro_area $taps_area]
}
if {[outline_for [expr {$cell_area + $macro_area + $taps_area}]] ne $outline} {
  error "floorplan: the outline did not settle in three passes"
}
set stack_width [expr {[[[lindex $stack 0] getMaster] getWidth] / double($dbu)}]

# The halo is kept free of cells in placement too, not only of rows.
set halo_dbu [expr {round($macro_halo * $dbu)}]
odb::dbBlockage_create $block 0 0 [expr {round($stack_width * $dbu) + $halo_dbu}] \
  [expr {round($stack_height * $dbu) + $halo_dbu}]

# Every SRAM pin is on the east face, and each needs room for hold buffers,
# so we keep the band in front of the stack half empty. It starts past the
# rows' end caps, which are fixed.
set row_start 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $stack_height * $dbu} {
    set row_start [expr {max($row_start, [$box xMin])}]
  }
}
set band_left [expr {$row_start + [$tap getWidth]}]
set band [odb::dbBlockage_create $block $band_left 0 [expr {$band_left + 2 * $halo_dbu}] \
  [expr {round($stack_height * $dbu) + $halo_dbu}]]
$band setMaxDensity 50

# spare clusters, fixed before the logic is placed
place_spare_clusters $spare_sites

report_design_area
save_stage 2_1_floorplan
