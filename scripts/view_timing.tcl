# The top's port slacks in env(MODE) at SS, once from the flat design of both
# levels (env(DESIGN) flat) and once from the top's Liberty view timed as a
# macro with the same port budgets (env(DESIGN) macro). Each session writes
# one slack per port and side into env(SLACKS).

set mode $::env(MODE)
set design $::env(DESIGN)
set dump $::env(CONSTRAINTS_DUMP)
set slacks_file $::env(SLACKS)
set ::env(CORNER) SS

# Worst setup and hold slack at every data port, in ps. Paths from the reset
# ports are left out of both sessions. Their set_max_delay ignores clock
# latency, so it counts from the port's edge, where a shift by the reference
# register's arrival below would not hold.
set resets {core_rst_n ring_rst_n}
proc port_slacks {} {
  set found {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $::resets} continue
    dict set found $name [list [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $found
}

proc write_slacks {file found {plain {}}} {
  set out [open $file w]
  dict for {name values} $found {
    if {[dict size $plain]} {
      lappend values {*}[lrange [dict get $plain $name] 1 end]
    }
    puts $out [join [concat $name $values] \t]
  }
  close $out
}

if {$design eq "flat"} {
  # Both levels flat, constrained as the flat timing script does.
  source scripts/flat_design.tcl
  set ::SIGNOFF_ROLE slow
  set ::clock_tree_built 1
  read_sdc $constraints/${top_constraints}_$mode.sdc
  source $constraints/mceq_carrier_common.sdc
  set_propagated_clock [all_clocks]

  # The port budgets, resolved, and each reference register's clock arrival.
  write_sdc -no_timestamp -digits 4 $dump
  set handle [open $dump]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $handle]]]
  close $handle
  set out [open $dump.arrivals w]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts $out [join [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
  close $out

  # Once more without the credit for the clock path that a port's reference
  # register shares with its launch or capture register. A macro can't know
  # that path, so the view is held to these.
  set_false_path -from [get_ports $resets]
  set found [port_slacks]
  set sta_crpr_enabled 0
  write_slacks $slacks_file $found [port_slacks]
  exit
}

source flow/common/kit.tcl
foreach lib [kit_liberty SS] {
  read_liberty $lib
}
read_liberty $::env(VIEW)

# The view as a macro, each pin on a wrapper port of the same name. The
# hand-off netlist holds only the top's module, so its declarations are the
# ports.
set handle [open $::env(NETLIST)]
set netlist [read $handle]
close $handle
set names {}
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $netlist] {
  lappend names $name
  lappend declarations "  $direction $range $name;"
}
set wrapper [open $::env(WRAPPER) w]
puts $wrapper "module mceq_top_macro ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  mceq_top u_top ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $::env(WRAPPER)
link_design mceq_top_macro

# Clocks, port drivers, loads, case analysis and budgets from the flat
# session. A budget that counts from a reference register counts here from
# that register's clock arrival in the flat design: the launch's late
# arrival for an input's maximum and early one for its minimum, the
# capture's early arrival for an output's maximum and late one for its
# minimum, as the flat timer takes them.
set arrivals {}
set handle [open $dump.arrivals]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] name late early
  dict set arrivals $name [dict create late $late early $early]
}
close $handle
set handle [open $dump]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text \n] {
  if {![regexp {^(\S+)} $line -> command]} continue
  if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell set_load}} {
    eval $line
  } elseif {$command eq "set_timing_derate" && [regexp {^set_timing_derate -(early|late) \S+$} $line]} {
    eval $line
  } elseif {$command in {set_input_delay set_output_delay}} {
    if {[regexp {^(\S+) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line -> command delay before name after]} {
      set side [expr {[regexp { -max } $line] ? "max" : "min"}]
      set edge [dict get {set_input_delay,max late set_input_delay,min early
        set_output_delay,max early set_output_delay,min late} $command,$side]
      set arrival [dict get $arrivals $name $edge]
      set shifted [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      set line "$command $shifted $before$after"
    }
    eval $line
  }
}
set_false_path -from [get_ports $resets]
write_slacks $slacks_file [port_slacks]
