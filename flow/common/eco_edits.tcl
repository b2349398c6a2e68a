# Procedures of the ECO's database edits, sourced by eco_route.tcl ahead
# of the edits that scripts/eco_edit.py writes. Each step checks the pin's
# net in the database before it changes it.

set eco_block [ord::get_db_block]

proc eco_term {instance pin} {
  set inst [$::eco_block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance in the database"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  return $term
}

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the database"
  }
  return $net
}

# The database refuses to change a pin or net under dont_touch (the spare
# clusters' tie nets, the revision ties), so the flags are lifted for the
# one change and then put back.
proc eco_lifted {term net script} {
  set inst [$term getInst]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
}

proc eco_disconnect {instance pin net} {
  set term [eco_term $instance $pin]
  set current [$term getNet]
  if {$current eq "NULL" || [$current getName] ne [[eco_net $net] getName]} {
    error "eco: $instance/$pin is not on $net in the database"
  }
  eco_lifted $term $current {$term disconnect}
}

proc eco_connect {instance pin net} {
  set term [eco_term $instance $pin]
  if {[$term getNet] ne "NULL"} {
    error "eco: $instance/$pin is on [[$term getNet] getName] in the database, not open"
  }
  set target [eco_net $net]
  eco_lifted $term $target {$term connect $target}
}

proc eco_create_net {name} {
  if {[$::eco_block findNet $name] ne "NULL"} {
    error "eco: the new net $name is in the database already"
  }
  odb::dbNet_create $::eco_block $name
}

# A spare that is used becomes logic, so its dont_touch goes.
proc eco_release {instance} {
  set inst [$::eco_block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance in the database"
  }
  $inst setDoNotTouch 0
}

# A new cell, centred where the edits put it; the functional stage
# legalizes it with every other cell locked.
proc eco_create_inst {name master x y} {
  if {[$::eco_block findInst $name] ne "NULL"} {
    error "eco: the new instance $name is in the database already"
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master in the libraries"
  }
  # A flat name keeps its hierarchy characters escaped, as synthesis wrote
  # the level's own names, so that the DEF and netlist readers take it whole.
  set inst [odb::dbInst_create $::eco_block $cell [string map {/ \\/ [ \\[ ] \\]} $name]]
  set dbu [$::eco_block getDbUnitsPerMicron]
  $inst setLocation [expr {round(($x - [$cell getWidth] / 2.0 / $dbu) * $dbu)}] \
    [expr {round(($y - [$cell getHeight] / 2.0 / $dbu) * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A start cell swapped for another threshold or size of the same footprint
# and pins, in place, so that its wires stay.
proc eco_resize {instance from to} {
  set inst [$::eco_block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance in the database"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "eco: $instance is a [[$inst getMaster] getName], not a $from"
  }
  set cell [[ord::get_db] findMaster $to]
  if {$cell eq "NULL" || [$cell getWidth] != [[$inst getMaster] getWidth]} {
    error "eco: $to is no cell of the footprint of $from"
  }
  $inst swapMaster $cell
}
