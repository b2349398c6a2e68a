# Placement regions found by query on the database: instances by name, the
# logic that feeds a set of registers, and a region that holds a group

proc matching {patterns} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# the logic that feeds a set of registers, back to the nearest registers,
# macros and ports
proc fanin_logic {registers} {
  set seen [dict create]
  set front $registers
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        foreach source [[$term getNet] getITerms] {
          if {![$source isOutputSignal]} continue
          set driver [$source getInst]
          set master [$driver getMaster]
          if {[$master isSequential] || [$master isBlock] || [dict exists $seen $driver]} continue
          dict set seen $driver 1
          lappend next $driver
        }
      }
    }
    set front $next
  }
  return [dict keys $seen]
}

proc region {name box insts} {
  global block
  if {![llength $insts]} {
    error "regions: $name would hold no instance"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "regions: $name holds [llength $insts] instances"
}
