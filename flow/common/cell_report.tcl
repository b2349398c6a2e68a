# Cell mix of the loaded design into reports/NAME.txt: the SLVT share, hold
# and clock buffers against the cell area, and the core's utilization.
# Taps, fill and decap cells are not counted as logic.
proc cell_report {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set area 0.0
  set hold_count 0
  set hold_area 0.0
  set clock_count 0
  set clock_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell [$master getName]
    if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL $cell]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $size}]
    }
    if {[string match clkbuf* [$inst getName]]} {
      incr clock_count
      set clock_area [expr {$clock_area + $size}]
    }
  }
  set file $::stage_dir/reports/$name.txt
  set out [open $file w]
  puts $out [format "cells %d, %.1f um2" $cells $area]
  puts $out [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $out [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area \
    [expr {100.0 * $hold_area / $area}]]
  puts $out [format "clock buffers %d, %.1f um2" $clock_count $clock_area]
  close $out
  tee -file $file -append -quiet {report_design_area}
  puts [format "cell_report: %d cells, SLVT %.1f%%, %d hold buffers (%.2f%% of cell area), %d clock buffers, %s" \
    $cells [expr {100.0 * $slvt / $cells}] $hold_count [expr {100.0 * $hold_area / $area}] $clock_count $file]
}
