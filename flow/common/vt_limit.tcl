# Holds the SLVT share down after timing repair, which reaches for SLVT
# freely: the SLVT cells with the most slack take their LVT twin (same
# footprint and pins) until the share is met. Taps, fill and decap cells
# are not counted.
proc limit_slvt {share margin} {
  set total 0
  set candidates {}
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} continue
    if {![string match *_ASAP7_75t_* $cell]} continue
    incr total
    if {![string match *_ASAP7_75t_SL $cell]} continue
    set slack 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend candidates [list $slack $inst [string range $cell 0 end-2]L]
  }
  set excess [expr {[llength $candidates] - int(floor($share * $total))}]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} break
    lassign $candidate slack inst twin
    if {$slack < $margin} break
    if {[llength [get_lib_cells -quiet */$twin]] == 0} continue
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    incr swapped
  }
  set left [expr {[llength $candidates] - $swapped}]
  puts [format "limit_slvt: %d of %d cells SLVT (%.1f%%), %d swapped to LVT" \
    $left $total [expr {100.0 * $left / $total}] $swapped]
  if {$swapped < $excess} {
    puts "limit_slvt: the share is not met, as the rest have under $margin of slack"
  }
}
