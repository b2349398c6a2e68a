# The top's register tree trimmed against the partitions, and the registers
# that launch to the adjacent outputs

source flow/common/early_branch.tcl

# The partitions' registers: clock pin arrival plus the view's insertion,
# midway between early and late, averaged over the four copies at SS.
proc partition_register_arrival {views} {
  set sum 0.0
  foreach {inst corner_name orient} $::partition_places {
    set middle [lindex [rise_arrival $inst/clk ss core_clk] 0]
    set insertion [view_insertion [dict get $views ss] [get_property [get_pins $inst/clk] slew_max_rise]]
    set sum [expr {$sum + $middle + $insertion}]
  }
  return [expr {$sum / ([llength $::partition_places] / 3)}]
}

# Top registers of core_clk below each buffer of the built tree, through the
# top's clock gates, as {buffer {clock pins}}, and the buffers in order from
# the root down.
proc tree_loads {} {
  set block [ord::get_db_block]
  set below {}
  set order {}
  set parents {}
  set queue [list [$block findInst clkbuf_0_core_clk] {}]
  while {[llength $queue]} {
    set queue [lassign $queue inst parent]
    set output [$inst findITerm Y]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
    } else {
      lappend order [$inst getName]
      dict set parents [$inst getName] $parent
      set parent [$inst getName]
    }
    foreach term [[$output getNet] getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[string match clkbuf_* [$load getName]] || [string match ICG* $master]} {
        lappend queue $load $parent
      } elseif {![[$load getMaster] isBlock] && [[$term getMTerm] getName] eq "CLK"} {
        # registers count at every buffer above them
        set pin [get_pins [string map {\\ ""} [$load getName]]/CLK]
        for {set above $parent} {$above ne ""} {set above [dict get $parents $above]} {
          dict lappend below $above $pin
        }
      }
    }
  }
  return [list $below $order]
}

proc arrival_error {pins target} {
  set sum 0.0
  foreach pin $pins {
    set off [expr {[lindex [rise_arrival [get_full_name $pin] ss core_clk] 0] - $target}]
    set sum [expr {$sum + $off * $off}]
  }
  return [expr {sqrt($sum / [llength $pins])}]
}

proc slews {pins} {
  return [lmap pin $pins {get_property $pin slew_max_rise}]
}

proc slews_within {pins limits} {
  foreach slew [slews $pins] limit $limits {
    if {$slew > $limit} {
      return 0
    }
  }
  return 1
}

# Each buffer below the root, from the top down, takes the clock buffer size
# that brings its registers nearest the target, as long as the clock slew at
# each of them stays within the limit, or within what it was. The root also
# drives the partitions' gates and keeps its size.
proc balance_tree {target sizes slew_limit} {
  lassign [tree_loads] below order
  set resized 0
  foreach name [lrange $order 1 end] {
    if {![dict exists $below $name]} continue
    set pins [dict get $below $name]
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    set best [list [arrival_error $pins $target] $original]
    set limits [lmap slew [slews $pins] {expr {max($slew_limit, $slew)}}]
    foreach size $sizes {
      if {$size eq $original} continue
      replace_cell $cell $size
      if {[slews_within $pins $limits]} {
        set error [arrival_error $pins $target]
        if {$error < [lindex $best 0]} {
          set best [list $error $size]
        }
      }
    }
    replace_cell $cell [lindex $best 1]
    if {[lindex $best 1] ne $original} {
      incr resized
    }
  }
  return $resized
}

# Registers of the top, outside the partitions, that launch into the ports.
proc launching_registers {ports} {
  set found {}
  foreach cell [get_fanin -to [get_ports $ports] -startpoints_only -only_cells -flat] {
    set name [get_full_name $cell]
    if {$name eq "" || [string match u_carrier* $name]} continue
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] == 1 && [get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  return $found
}
