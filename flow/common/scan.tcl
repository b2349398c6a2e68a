# Scan insertion on the database: flops swapped for their scan twins after
# the floorplan, chains stitched by location after global placement.

# Replaces each plain flop that has a scan twin by the twin, on the same
# nets, under the same name, with SE on the scan enable. Instances that
# match a pattern of exclude keep their plain flop and stay off the chains.
proc scan_swap {twins enable exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin ""
    foreach {plain scan} $twins {
      if {[string match ${plain}_* [$master getName]]} {
        set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
      }
    }
    if {$twin eq ""} continue
    set name [$inst getName]
    set plain_name [string map {\\ ""} $name]
    set excluded 0
    foreach pattern $exclude {
      if {[string match $pattern $plain_name]} {
        set excluded 1
        break
      }
    }
    if {$excluded} continue

    # The new instance takes the old one's place, nets and name.
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set nets [[$term getMTerm] getName] [$term getNet]
      }
    }
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $enable_net
    $new setOrient $orient
    $new setOrigin $x $y
    $new setPlacementStatus $status
    incr swapped
  }
  puts "scan_swap: $swapped flops swapped"
  return $swapped
}

# Scan flops of one clock and edge, as {instance x y} in database units.
proc scan_flops_of {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    # Spare flops stay off the chains, with every input tied.
    if {[string match spare_* [$inst getName]]} continue
    set pin [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] -filter "name == CLK"]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "scan: [get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    if {[get_name [lindex $clocks 0]] ne $clock} continue
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] takes the falling edge, which these chains do not handle"
    }
    lassign [$inst getLocation] x y
    lappend found [list $inst $x $y]
  }
  return $found
}

# Cuts the flops into one horizontal band per chain, and runs each chain
# through its band in a serpentine of strips, so that every link is short.
proc scan_order {flops chains strip} {
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set strips [dict create]
    foreach flop $band {
      dict lappend strips [expr {[lindex $flop 2] / $strip}] $flop
    }
    set order {}
    set east 1
    foreach key [lsort -integer [dict keys $strips]] {
      set row [lsort -integer -index 1 [dict get $strips $key]]
      if {$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      lappend order {*}$row
    }
    lappend ordered $order
  }
  return $ordered
}

# Gives each chain as its last flop the flop of the clock nearest to its
# scan output pin, from whichever band it sits in, so that the functional
# path from that flop to the port stays short. A flop taken from another
# band leaves that chain one shorter.
proc scan_ends_near {chains ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach index $ports {
    set box [[$block findBTerm scan_out\[$index\]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
      set position 0
      foreach flop [lindex $chains $chain] {
        set distance [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}]
        if {[lsearch -exact $ends [lindex $flop 0]] < 0 && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $chain $position $flop]
        }
        incr position
      }
    }
    lassign $best distance chain position flop
    lappend ends [lindex $flop 0]
    lset chains $chain [lreplace [lindex $chains $chain] $position $position]
    set own [lsearch -exact $ports $index]
    lset chains $own [concat [lindex $chains $own] [list $flop]]
    puts [format "scan_stitch: chain %d ends at %s, %.1f um from scan_out\[%d\], from the band of chain %d" \
      $index [string map {\\ ""} [[lindex $flop 0] getName]] [expr {double($distance) / $dbu}] $index [lindex $ports $chain]]
  }
  return $chains
}

# Stitches the chains: scan_in[i], then each flop's SI from the previous QN,
# then scan_out[i]. Writes the order, with the polarity that each flop
# stores against the bit shifted in, since every stage inverts (QN).
proc scan_stitch {domains file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  puts $out "# chain\tclock\tposition\tinstance\tinverted"
  dict for {clock ports} $domains {
    set flops [scan_flops_of $clock]
    if {[llength $flops] < [llength $ports]} {
      error "scan: $clock has [llength $flops] scan flops for [llength $ports] chains"
    }
    set chains [scan_order $flops [llength $ports] [expr {2 * $dbu}]]
    if {[info exists ::scan_end_at_pin] && $::scan_end_at_pin} {
      set chains [scan_ends_near $chains $ports]
    }
    foreach index $ports order $chains {
      set scan_in [$block findBTerm scan_in\[$index\]]
      set scan_out [$block findBTerm scan_out\[$index\]]
      set from [$scan_in getNet]
      if {$from eq "NULL"} {
        set from [odb::dbNet_create $block scan_in\[$index\]]
        $scan_in connect $from
      }
      set position 0
      foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $from
        set from [[$inst findITerm QN] getNet]
        if {$from eq "NULL"} {
          set from [odb::dbNet_create $block [string map {\\ ""} [$inst getName]]_scan]
          [$inst findITerm QN] connect $from
        }
        puts $out "$index\t$clock\t$position\t[string map {\\ ""} [$inst getName]]\t[expr {$position % 2}]"
        incr position
      }
      scan_output $scan_out $from
      puts "scan_stitch: chain $index on $clock, $position flops"
    }
  }
  close $out
}

# Moves an output port from its tie cell onto the chain's last net, and
# removes the tie once nothing else reads it.
proc scan_output {port net} {
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getBTerms]] == 0} {
      set readers 0
      set ties {}
      foreach term [$old getITerms] {
        if {[$term isOutputSignal]} {
          lappend ties [$term getInst]
        } else {
          incr readers
        }
      }
      if {$readers == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $port connect $net
}
