# Placement regions of the partition, found by query on the database. They
# steer global placement only, and gplace.tcl drops them before the cells
# are legalized.

source flow/common/regions.tcl

# Registers at the ports, through any buffers and inverters between
proc port_registers {patterns} {
  global block
  set found {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    if {!$hit || [$port getNet] eq "NULL"} continue
    # inputs go forward to their loads, outputs back to their drivers
    set forward [expr {[$port getIoType] eq "INPUT"}]
    set front [list [$port getNet]]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        foreach term [$net getITerms] {
          if {!($forward ? [$term isInputSignal] : [$term isOutputSignal])} continue
          set inst [$term getInst]
          if {[[$inst getMaster] isSequential]} {
            lappend found $inst
            continue
          }
          foreach other [$inst getITerms] {
            if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set front $next
    }
  }
  return [lsort -unique $found]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# The exchange's port registers in a strip along the pin edge, level with
# the exchange pins.
set exchange [port_registers $exchange_ports]
set low [$core yMax]
set high [$core yMin]
foreach port [$block getBTerms] {
  foreach pattern $exchange_ports {
    if {[string match $pattern [$port getName]]} {
      set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
  }
}
set reach [expr {round($exchange_reach * $dbu)}]
region exchange [list [expr {[$core xMax] - $reach}] [expr {max([$core yMin], $low - $reach)}] \
  [$core xMax] [expr {min([$core yMax], $high + $reach)}]] $exchange

# The datapath units, with the logic that feeds their registers, toward the
# pin edge
set datapath [matching $datapath_cells]
set members [dict create]
foreach inst [concat $datapath [fanin_logic $datapath]] {
  dict set members $inst 1
}
foreach inst $exchange {
  dict unset members $inst
}
region datapath [list [expr {[$core xMin] + round($datapath_from * ([$core xMax] - [$core xMin]))}] [$core yMin] \
  [$core xMax] [$core yMax]] [dict keys $members]
