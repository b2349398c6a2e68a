name,figure,value
mceq_carrier,bench_cycles,8000
mceq_carrier,bench_full_end_ns,5295
mceq_carrier,bench_full_start_ns,2936
mceq_carrier,bench_half_end_ns,8000
mceq_carrier,bench_half_start_ns,6227
mceq_carrier,bench_idle_end_ns,6193
mceq_carrier,bench_idle_start_ns,5327
mceq_carrier,bench_throughput_gbps,64
mceq_carrier,cell_area_um2,6571.26
mceq_carrier,core_area_um2,13996.8
mceq_carrier,die_area_um2,13996.8
mceq_carrier,excepted_endpoints,0
mceq_carrier,exceptions,2
mceq_carrier,hold_slack_ns,0.006773
mceq_carrier,period_ns,1
mceq_carrier,power_mw,33.573
mceq_carrier,setup_slack_ns,0.030677
mceq_carrier,synth_cells,41820
mceq_carrier,timed_endpoints,20340
mceq_carrier,wire_length_um,264400
mceq_top,bench_cycles,8000
mceq_top,bench_full_end_ns,5295
mceq_top,bench_full_start_ns,2936
mceq_top,bench_half_end_ns,8000
mceq_top,bench_half_start_ns,6227
mceq_top,bench_idle_end_ns,6193
mceq_top,bench_idle_start_ns,5327
mceq_top,bench_throughput_gbps,64
mceq_top,cell_area_um2,1386.67
mceq_top,core_area_um2,67096.9
mceq_top,die_area_um2,67220
mceq_top,excepted_endpoints,2880
mceq_top,exceptions,13
mceq_top,hold_slack_ns,0.005476
mceq_top,max_delays_ns,30
mceq_top,period_ns,1
mceq_top,power_mw,139.682
mceq_top,setup_slack_ns,0.099861
mceq_top,synth_cells,6675
mceq_top,timed_endpoints,8596
mceq_top,wire_length_um,191994
