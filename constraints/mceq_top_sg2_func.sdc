# mceq_top, speed grade 2, functional mode (ps, fF)

# clocks, asynchronous to each other
set core_period 900
create_clock -name core_clk -period $core_period [get_ports core_clk]
# The workload mode passes the bench's ring period; func signs the ring off
# at 10 ns.
if {![info exists ring_period]} {
  set ring_period 10000
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Scan is off in this mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the resets come through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mceq_top_sg2_common.sdc]

# ports against the mean register clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# samples from the upstream equalizer
set samples [get_ports {smp_valid[*] smp_data[*]}]
set_input_delay {*}$core_outside -max 400 $samples
set_input_delay {*}$core_outside -min 0 $samples

# soft symbols
set soft [get_ports {soft_valid[*] soft_data[*]}]
set_output_delay {*}$core_outside -max 450 $soft
set_output_delay {*}$core_outside -min 0 $soft

# decisions from and to the adjacent instances
set adjacent_in [get_ports {adjw_dec_in_valid adjw_dec_in[*] adje_dec_in_valid adje_dec_in[*]}]
set adjacent_out [get_ports {adjw_dec_out_valid adjw_dec_out[*] adje_dec_out_valid adje_dec_out[*]}]
set_input_delay {*}$core_outside -max 550 $adjacent_in
set_input_delay {*}$core_outside -min 0 $adjacent_in
set_output_delay {*}$core_outside -max 550 $adjacent_out
set_output_delay {*}$core_outside -min 0 $adjacent_out

# control ring
set ring_in [get_ports {ring_in_valid ring_in_sop ring_in_data[*] ring_node_id[*]}]
set ring_out [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# Scan chains are idle here. The partitions' chains and the top's two core
# chains are timed like samples and soft symbols, the ring chain like the ring.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 450 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[18]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[18]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[18]}]
