# mceq_carrier, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 1000 [get_ports clk]

# Scan is off in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mceq_carrier_common.sdc]

# ports against the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# samples from the input station
set_input_delay {*}$outside -max 500 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data[*]}]

# decision exchange with the neighbours
set_input_delay {*}$outside -max 700 [get_ports {nlo_valid nlo_data[*] nhi_valid nhi_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {nlo_valid nlo_data[*] nhi_valid nhi_data[*]}]
set_output_delay {*}$outside -max 700 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_data[*]}]

# soft symbols to the output station
set_output_delay {*}$outside -max 500 [get_ports {soft_valid soft_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {soft_valid soft_data[*]}]

# configuration port and reset
set_input_delay {*}$outside -max 500 [get_ports {rst cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 500 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# scan ports, idle here but timed like configuration
set_input_delay {*}$outside -max 500 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
