# Hold buffers of the loaded stage, into reports/NAME.txt

# The pins at the end of a hold buffer's chain, past any further hold buffers
proc hold_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set load [$term getInst]
    if {[regexp {^hold[0-9]+$} [$load getName]]} {
      lappend ends {*}[hold_ends $load]
    } else {
      lappend ends [string map {\\ ""} [$term getName]]
    }
  }
  foreach port [$net getBTerms] {
    lappend ends [$port getName]
  }
  return $ends
}

# Chains are counted by where they end: a register's data or scan input by
# its module, a partition pin, or a port.
proc hold_report {name} {
  set block [ord::get_db_block]
  set um [expr {double([$block getDbUnitsPerMicron])}]
  set count 0
  set area 0.0
  set cell_area 0.0
  set places [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master getName] in $::fill_cells} continue
    set size [expr {[$master getWidth] * [$master getHeight] / $um / $um}]
    set cell_area [expr {$cell_area + $size}]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr count
    set area [expr {$area + $size}]
    foreach end [lsort -unique [hold_ends $inst]] {
      regsub -all {\[[0-9]+\]} $end {} end
      regsub {\$[^/]*/} $end {/} end
      regsub {^(u_[a-z_]+)/.*/([A-Z]+)$} $end {\1 \2} end
      dict incr places $end
    }
  }
  set line [format "%d hold buffers, %.2f um2, %.2f%% of the top's %.1f um2 of standard cells" \
    $count $area [expr {100 * $area / $cell_area}] $cell_area]
  set out [open $::stage_dir/reports/$name.txt w]
  puts $out $line
  puts $out "buffers by the end of their chain:"
  foreach {end buffers} [lsort -stride 2 -index 1 -integer -decreasing $places] {
    puts $out [format "%6d  %s" $buffers $end]
  }
  close $out
  puts "hold_report: $line"
}
