# mceq_carrier, settings shared by both modes (ps, fF)

# clock margins
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ports: the top's station or exchange flop drives, a short wire loads.
# The partition's timing views for the top are written without the driver,
# which the view writer would otherwise count into every input arc.
if {![info exists ::partition_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only. We scale it by the delay ratio of the
# kit's SRAM-threshold BUFx2 between corners (flow/common/derate_ratio.py,
# at 40 ps slew and 11.5 fF): 1.47 from TT to SS and 0.72 from TT to FF.
# The other side of each corner keeps a 10% margin.
set sram [get_lib_cells */fakeram_256x64]
set role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}
switch $role {
  slow {
    set_timing_derate -late 1.47 -cell_delay $sram
    set_timing_derate -early 0.90 -cell_delay $sram
  }
  fast {
    set_timing_derate -late 1.10 -cell_delay $sram
    set_timing_derate -early 0.72 -cell_delay $sram
  }
  default {
    set_timing_derate -late 1.10 -cell_delay $sram
    set_timing_derate -early 0.90 -cell_delay $sram
  }
}
