# Spare-cell clusters and other fixed cells placed ahead of the logic

# Cluster sites as {number x y}, x and y as fractions of the die
proc spare_sites {path} {
  set sites {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string match #* $line] || [string match cluster* $line]} continue
    lassign [split $line "\t"] number x y
    lappend sites [list $number $x $y]
  }
  close $file
  return $sites
}

# Area of every cluster in um2, ties included
proc spare_area {path} {
  set db [ord::get_db]
  set area 0.0
  foreach master [concat [dict values $::spare_cells] $::spare_tie] {
    set cell [$db findMaster $master]
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[llength [spare_sites $path]] * $area / $dbu / $dbu}]
}

# Spans of each row already taken by fixed instances and placement
# blockages, keyed by the row's y. Placed logic may still move, so it
# does not count.
proc row_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set taken [dict create]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set spans {}
    foreach box $boxes {
      if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
      if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
      lappend spans [list [$box xMin] [$box xMax]]
    }
    dict lappend taken [$row_box yMin] {*}$spans
  }
  return $taken
}

proc span_free {spans x0 x1} {
  foreach span $spans {
    lassign $span low high
    if {$x0 < $high && $x1 > $low} {
      return 0
    }
  }
  return 1
}

# Free stretch of a row nearest to (x, y), searched over the nearest rows,
# as {row x distance}, or {} if none lies within reach
proc nearest_free {taken width x y reach} {
  set block [ord::get_db_block]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $y) > $reach} continue
    set site [[$row getSite] getWidth]
    set spans [dict get $taken [$box yMin]]
    set start [expr {[$box xMin] + round(($x - $width / 2 - [$box xMin]) / double($site)) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set found ""
      foreach x0 [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x0 < [$box xMin] || $x0 + $width > [$box xMax]} continue
        if {[span_free $spans $x0 [expr {$x0 + $width}]]} {
          set found $x0
          break
        }
      }
      if {$found ne ""} {
        set distance [expr {hypot($found + $width / 2 - $x, $row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $row $found $distance]
        }
        break
      }
    }
  }
  return $best
}

# Puts cells {name master ...} side by side into the row stretch nearest to
# (x, y) and fixes them there, returning the instances. A cell that the
# netlist already holds is moved, any other is created.
proc place_fixed_row {cells x y taken_var} {
  upvar $taken_var taken
  set block [ord::get_db_block]
  set db [ord::get_db]
  set width 0
  foreach {name master} $cells {
    set width [expr {$width + [[$db findMaster $master] getWidth]}]
  }
  set reach [expr {30 * [$block getDbUnitsPerMicron]}]
  set spot [nearest_free $taken $width $x $y $reach]
  if {![llength $spot]} {
    error "spares: no free stretch of [expr {$width / double([$block getDbUnitsPerMicron])}] um within 30 um of $x $y"
  }
  lassign $spot row at
  set row_y [[$row getBBox] yMin]
  set insts {}
  foreach {name master} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
    lappend insts $inst
    set at [expr {$at + [[$inst getMaster] getWidth]}]
  }
  dict lappend taken $row_y [list [lindex $spot 1] $at]
  return $insts
}

# One cluster at each site: the mix of spare_cells side by side, every
# input on the cluster's tie, every output open, fixed and kept out of
# repair. A flop's clock pin joins the spare_clock port's net instead, so
# that the tree reaches it and a fix that uses it needs no new branch.
# Flops stay free of dont_touch, which stops the tree builder.
proc place_spare_clusters {path} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm $::spare_clock] getNet]
  lassign [list [[$block getDieArea] xMax] [[$block getDieArea] yMax]] die_x die_y
  set taken [row_obstacles]
  set placed 0
  foreach site [spare_sites $path] {
    lassign $site number fx fy
    set prefix spare_$number
    set cells [list ${prefix}_tie $::spare_tie]
    dict for {kind master} $::spare_cells {
      lappend cells ${prefix}_$kind $master
    }
    set insts [place_fixed_row $cells [expr {round($fx * $die_x)}] [expr {round($fy * $die_y)}] taken]
    set tie [odb::dbNet_create $block ${prefix}_tie_lo]
    foreach inst $insts {
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] && ![$term isOutputSignal]} continue
        if {[$inst getName] eq "${prefix}_tie"} {
          if {[$term isOutputSignal]} {
            $term connect $tie
          }
        } elseif {[[$term getMTerm] getSigType] eq "CLOCK"} {
          $term connect $clock
        } elseif {[$term isInputSignal]} {
          $term connect $tie
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      incr placed
    }
    $tie setDoNotTouch 1
  }
  puts "spares: $placed cells in [llength [spare_sites $path]] clusters"
}

# Cells of the netlist whose names match the patterns, as {name master ...}
# in name order, so that a revision bit's two ties lie side by side.
proc named_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        lappend cells [list $plain [$inst getName] [[$inst getMaster] getName]]
        break
      }
    }
  }
  set pairs {}
  foreach cell [lsort -index 0 $cells] {
    lappend pairs [lindex $cell 1] [lindex $cell 2]
  }
  return $pairs
}
