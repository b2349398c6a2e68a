# Flat design at TT with one window's simulated activity

set ::env(CORNER) TT
source scripts/flat_design.tcl

# Ideal clocks serve a placed design, before its tree is built.
set ideal [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $constraints/${top_constraints}_func.sdc
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

read_saif -scope mceq_tb/dut $::env(SAIF)

# The SAIF reader splits instance names at every '/', so it misses the
# registers and gates whose names keep their RTL hierarchy. Their pins get
# their simulated activity here, per clock period of core_clk.
source $::env(PINS)
set period [get_property [get_clocks core_clk] period]
set given 0
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  if {[info exists pin_activity($name)]} {
    lassign $pin_activity($name) transitions high duration
    set_power_activity -pins $pin -clock core_clk \
      -activity [expr {$transitions * $period / $duration}] -duty [expr {$high / $duration}]
    incr given
  }
}
puts "window power: $given pins from $::env(PINS) of [array size pin_activity] listed"
