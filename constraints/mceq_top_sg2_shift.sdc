# mceq_top, speed grade 2, scan shift mode (ps, fF)

# both clocks at the tester's rate, still asynchronous to each other
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Chains shift, and the scan enable holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands each synchronized reset to its port.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mceq_top_sg2_common.sdc]

# ports against the mean register clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Every port gets 4 ns of the 10 ns cycle, on the clock of the logic behind
# it. The ring ports and the ring chain go with ring_clk, the rest with core_clk.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains $chain
}
set core_in [get_ports [concat {smp_valid[*] smp_data[*]} \
  {adjw_dec_in_valid adjw_dec_in[*] adje_dec_in_valid adje_dec_in[*]} \
  [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_out [get_ports [concat {soft_valid[*] soft_data[*]} \
  {adjw_dec_out_valid adjw_dec_out[*] adje_dec_out_valid adje_dec_out[*]} \
  [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set ring_in [get_ports {ring_in_valid ring_in_sop ring_in_data[*] ring_node_id[*] scan_in[18]}]
set ring_out [get_ports {ring_out_valid ring_out_sop ring_out_data[*] scan_out[18]}]
set_input_delay {*}$core_outside -max 4000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out
