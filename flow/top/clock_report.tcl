# Clock arrivals of the loaded stage at each corner, into reports/NAME.txt

# Clock tree insertion that the partition's view states for a rising edge
# at its clk pin, midway between its min and max clock tree paths, at the
# pin's slew.
proc view_insertion {file slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach {match side template values} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $text] {
    set values [split $values ,]
    if {$template eq "scalar"} {
      dict set found $side [lindex $values 0]
      continue
    }
    set pattern [string cat {lu_table_template\(} $template {\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "clock_report: $file has no template $template"
    }
    set index [split $index ,]
    set value [lindex $values end]
    if {$slew <= [lindex $index 0]} {
      set value [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew >= $low && $slew <= $high} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] * (1 - $share) + [lindex $values $i] * $share}]
        break
      }
    }
    dict set found $side $value
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "clock_report: $file states no clock tree insertion"
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2}]
}

# Rising-edge arrival at a pin, midway between early and late.
proc rise_arrival {pin corner clock} {
  tee -variable text -quiet "report_arrival -scene $corner -digits 3 [list $pin]"
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock_report: no rising $clock arrival at $pin in corner $corner"
  }
  return [list [expr {($early + $late) / 2}] $early $late]
}

proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%5d  %7.1f  %7.1f  %7.1f" [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# A partition's registers count at its clock pin's arrival plus the
# insertion that its view states.
proc clock_report {name views} {
  global partition_places
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set file $::stage_dir/reports/$name.txt
  set out [open $file w]
  set figures {}
  foreach corner {ss ff} {
    puts $out "corner $corner"
    puts $out [format "%-12s  %7s  %7s  %7s  %9s  %9s" sink early late middle insertion registers]
    set all {}
    foreach {inst corner_name orient} $partition_places {
      lassign [rise_arrival $inst/clk $corner core_clk] middle_arrival early late
      set insertion [view_insertion [dict get $views $corner] [get_property [get_pins $inst/clk] slew_max_rise]]
      set registers [expr {$middle_arrival + $insertion}]
      lappend all $registers
      puts $out [format "%-12s  %7.1f  %7.1f  %7.1f  %9.1f  %9.1f" $inst/clk $early $late $middle_arrival $insertion $registers]
      dict set figures $corner $inst $middle_arrival
    }
    set groups [dict create north {} south {} ring {}]
    foreach clock {core_clk ring_clk} {
      foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        set arrival [lindex [rise_arrival [get_full_name $pin] $corner $clock] 0]
        if {$clock eq "ring_clk"} {
          dict lappend groups ring $arrival
        } else {
          dict lappend groups [expr {[lindex [$inst getLocation] 1] > $middle ? "north" : "south"}] $arrival
          lappend all $arrival
        }
      }
    }
    puts $out [format "%-24s  %5s  %7s  %7s  %7s" "top registers" count min mean max]
    puts $out [format "%-24s  %s" "core_clk, north half" [spread [dict get $groups north]]]
    puts $out [format "%-24s  %s" "core_clk, south half" [spread [dict get $groups south]]]
    puts $out [format "%-24s  %s" "ring_clk" [spread [dict get $groups ring]]]
    set all [lsort -real $all]
    set skew [expr {[lindex $all end] - [lindex $all 0]}]
    puts $out [format "core_clk over both levels: insertion %.1f ps, skew %.1f ps" [lindex $all end] $skew]
    puts $out ""
    dict set figures $corner insertion [lindex $all end]
    dict set figures $corner skew $skew
  }

  set slew 0
  foreach pin [concat [all_registers -clock_pins] [lmap {inst corner_name orient} $partition_places {get_pins $inst/clk}]] {
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts $out [format "largest clock slew at a register or partition clock pin: %.1f ps" $slew]
  close $out
  puts [format "clock_report: ss insertion %.1f ps, skew %.1f ps; ff insertion %.1f ps, skew %.1f ps; slew %.1f ps, %s" \
    [dict get $figures ss insertion] [dict get $figures ss skew] \
    [dict get $figures ff insertion] [dict get $figures ff skew] $slew $file]
  return $figures
}
