# mceq_carrier, outline W, functional mode (ps, fF)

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

# Decision exchange with the neighbours and the adjacent instances. Outline
# W's channel carries the adjacent decisions about 138 um, 30 um more than
# the 1.0 GHz grade's, so the 420 ps from the block's port to the partition's
# flop are split again: 165 ps of wire for the top inward, 195 outward
# (specification, Outline W, Exchange budgets). Every other budget is the
# 1.0 GHz grade's.
set_input_delay {*}$outside -max 715 [get_ports {nlo_valid nlo_data[*] nhi_valid nhi_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {nlo_valid nlo_data[*] nhi_valid nhi_data[*]}]
set_output_delay {*}$outside -max 745 [get_ports {dec_valid dec_data[*]}]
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
