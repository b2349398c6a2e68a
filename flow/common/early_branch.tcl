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
# clock reaches it no later than latest. A step that would overshoot latest
# by more than it was late is taken back, as long as the pin then stays no
# later than limit. A pin that would have to pass a clock gate or the clock
# port stops the step.
proc early_branch {pins scene clock latest {limit ""}} {
  if {$limit eq ""} {
    set limit $latest
  }
  set moves 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set term [sta::sta_to_db_pin $pin]
    set arrival [clock_arrival_at $name $scene $clock]
    while {$arrival > $latest} {
      set net [$term getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error [format "early branch: %s has no buffer above it and stays later than %.1f ps" $name $latest]
      }
      $term disconnect
      $term connect [[$driver findITerm A] getNet]
      estimate_parasitics -placement
      set moved [clock_arrival_at $name $scene $clock]
      if {$latest - $moved > $arrival - $latest && $arrival <= $limit} {
        $term disconnect
        $term connect $net
        estimate_parasitics -placement
        break
      }
      set arrival $moved
      incr moves
    }
  }
  return $moves
}
