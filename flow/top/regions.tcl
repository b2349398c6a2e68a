# Placement regions of mceq_top's own logic, found by query on the database

source flow/common/regions.tcl

# The exchange has no registers, so its valid gates are found as the
# drivers of the partitions' neighbour valid pins.
proc drivers {pins} {
  global block partition_places
  set found {}
  foreach {name corner orient} $partition_places {
    foreach pin $pins {
      set net [[[$block findInst $name] findITerm $pin] getNet]
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          lappend found [$term getInst]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# What a gate reads, back to the nearest registers and partition pins
proc source_kinds {inst} {
  global sources monitor_cells
  if {[dict exists $sources $inst]} {
    return [dict get $sources $inst]
  }
  dict set sources $inst {}
  set kinds {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach driver [[$term getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isBlock]} {
        lappend kinds partition
      } elseif {[$master isSequential]} {
        set plain [string map {\\ ""} [$cell getName]]
        set monitor 0
        foreach pattern $monitor_cells {
          if {[string match $pattern $plain]} {
            set monitor 1
          }
        }
        lappend kinds [expr {$monitor ? "monitor" : "register"}]
      } else {
        lappend kinds {*}[source_kinds $cell]
      }
    }
  }
  set kinds [lsort -unique $kinds]
  dict set sources $inst $kinds
  return $kinds
}

# bands and centre from the placed partitions
set block [ord::get_db_block]
set die [$block getDieArea]
foreach {name corner orient} $partition_places {
  dict set edges $corner [[$block findInst $name] getBBox]
}
set north_low [[dict get $edges NW] yMax]
set south_high [[dict get $edges SW] yMin]
set centre_box [list [[dict get $edges NW] xMax] [[dict get $edges SW] yMax] \
  [[dict get $edges NE] xMin] [[dict get $edges NW] yMin]]

# Only registers and kept gates carry their module's name. A band therefore
# takes its registers by name and the logic that feeds them by its wires,
# back to the nearest register, port or partition pin. Logic that feeds
# both bands stays free. Without the logic, the placer left the monitor's
# adders in the spine, which then had no room for the soft-symbol buses.
# members: registers by name, their logic by wires, shared logic left out
set centre [drivers $centre_pins]
set north [matching $north_band_cells]
set south [matching $south_band_cells]
set taken [dict create]
foreach inst $centre {
  dict set taken $inst centre
}
foreach {side registers} [list north $north south $south] {
  foreach inst [fanin_logic $registers] {
    if {[dict exists $taken $inst] && [dict get $taken $inst] ne $side} {
      dict set taken $inst shared
    } else {
      dict set taken $inst $side
    }
  }
}

# The bridge's read-back multiplexer would sit in the north band with its
# result registers and pull the monitor's 128 snapshot bits and the
# partitions' 128 read-data bits up the spine, which then overflowed at its
# north end. Its gates that read the monitor alone go to the south band, and
# those that read a partition are left free to settle near the partitions'
# pins, so that only the selected word climbs the spine.
set sources [dict create]
set to_south 0
set freed 0
foreach inst [fanin_logic [matching $readback_registers]] {
  set kinds [source_kinds $inst]
  if {"partition" in $kinds} {
    dict set taken $inst shared
    incr freed
  } elseif {"monitor" in $kinds} {
    dict set taken $inst south
    incr to_south
  }
}
puts "regions: of the read-back logic, $to_south gates go south and $freed are free"

dict for {inst side} $taken {
  if {$side eq "north"} {
    lappend north $inst
  } elseif {$side eq "south"} {
    lappend south $inst
  }
}

region north_band [list [$die xMin] $north_low [$die xMax] [$die yMax]] $north
region south_band [list [$die xMin] [$die yMin] [$die xMax] $south_high] $south
region centre $centre_box $centre
