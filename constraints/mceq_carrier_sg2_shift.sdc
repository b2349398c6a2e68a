# mceq_carrier, speed grade 2, scan shift mode (ps, fF)

# core clock at the tester's rate
create_clock -name core_clk -period 10000 [get_ports clk]

# Chains shift, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mceq_carrier_common.sdc]

# ports against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port, 4 ns of the 10 ns cycle
set ports [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $ports
set_input_delay {*}$outside -min 0 $ports
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
