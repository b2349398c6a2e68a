# mceq_carrier, speed grade 2, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 900 [get_ports clk]

# Scan is off in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mceq_carrier_common.sdc]

# Ports against the mean register clock. The budgets are split again for the
# 0.9 ns clock from what the top's side of each path takes in release 1.2's
# routed top (specification, Speed grade 2).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# samples from the input station
set_input_delay {*}$outside -max 560 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data[*]}]

# decision exchange with the neighbours and the adjacent instances
set_input_delay {*}$outside -max 700 [get_ports {nlo_valid nlo_data[*] nhi_valid nhi_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {nlo_valid nlo_data[*] nhi_valid nhi_data[*]}]
set_output_delay {*}$outside -max 720 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_data[*]}]

# soft symbols to the output station
set_output_delay {*}$outside -max 490 [get_ports {soft_valid soft_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {soft_valid soft_data[*]}]

# configuration port from the bridge, and reset from the carrier controller
set_input_delay {*}$outside -max 600 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 660 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 470 [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# scan ports, idle here, budgeted by the top's wires to its north scan ports
set_input_delay {*}$outside -max 650 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 690 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
