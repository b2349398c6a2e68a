# Both levels linked flat at env(CORNER), each copy with its own parasitics

source flow/common/kit.tcl

proc input_file {name} {
  if {![info exists ::env($name)]} {
    error "flat design: env($name) is not set"
  }
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat design: $name $path is missing or empty"
  }
  return $path
}

set corner $::env(CORNER)
set partition_netlist [input_file PARTITION_NETLIST]
set top_netlist [input_file TOP_NETLIST]
set partition_spef [input_file PARTITION_SPEF]
set top_spef [input_file TOP_SPEF]
set partitions {u_carrier0 u_carrier1 u_carrier2 u_carrier3}
# constraints, or a copy with a planted fault
set constraints constraints
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints $::env(CONSTRAINTS)
}
# the speed grade's own top constraints carry its suffix
set top_constraints mceq_top
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set top_constraints mceq_top_$::env(GRADE)
}

foreach lef $kit_lefs {
  read_lef $lef
}
foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier mceq_top

# parasitics: the top's own nets, then each copy of the partition
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

# Drivers without parasitics whose nets reach a load, listed into a file.
# An output that drives nothing (a full adder's unused carry, a spare SRAM
# bit) has no wire and needs none.
proc unannotated_loaded {file} {
  tee -file $file -quiet {report_parasitic_annotation -report_unannotated}
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    error "flat design: no count of unannotated drivers in $file"
  }
  set loaded {}
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "flat design: the unannotated driver $name is no single pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]} {
      lappend loaded $name
    }
  }
  return $loaded
}
