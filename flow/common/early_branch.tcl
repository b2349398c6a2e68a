# Registers clocked earlier than the built tree gives them, by hanging their
# clock pins on nets further up the tree

# Rising-edge arrival of a clock at a pin, midway between early and late
proc clock_arrival_at {pin scene clock} {
  tee -variable text -quiet "report_arrival -scene $scene -digits 3 [list $pin]"
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "early branch: no rising $clock arrival at $pin in scene $scene"
  }
  return [expr {($early + $late) / 2}]
}

# Moves each register's clock pin up the tree, one net at a time, until the
# clock reaches it no later than latest. A pin that would have to pass a
# clock gate or the clock port stops the step.
proc early_branch {pins scene clock latest} {
  set moves 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set term [sta::sta_to_db_pin $pin]
    while {[clock_arrival_at $name $scene $clock] > $latest} {
      set driver ""
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error [format "early branch: %s has no buffer above it and stays later than %.1f ps" $name $latest]
      }
      set parent [[$driver findITerm A] getNet]
      $term disconnect
      $term connect $parent
      incr moves
      estimate_parasitics -placement
    }
  }
  return $moves
}
