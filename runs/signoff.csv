name,figure,value
mceq_carrier,bench_cycles,8000
mceq_carrier,bench_full_end_ns,5295
mceq_carrier,bench_full_start_ns,2936
mceq_carrier,bench_half_end_ns,8000
mceq_carrier,bench_half_start_ns,6227
mceq_carrier,bench_idle_end_ns,6193
mceq_carrier,bench_idle_start_ns,5327
mceq_carrier,bench_throughput_gbps,64
mceq_carrier,cell_area_um2,6550.39
mceq_carrier,core_area_um2,14017.8
mceq_carrier,die_area_um2,14017.8
mceq_carrier,excepted_endpoints,0
mceq_carrier,exceptions,2
mceq_carrier,hold_slack_ns,0.005695
mceq_carrier,period_ns,1
mceq_carrier,power_mw,32.1996
mceq_carrier,setup_slack_ns,0.029629
mceq_carrier,synth_cells,41820
mceq_carrier,timed_endpoints,20340
mceq_carrier,wire_length_um,262907
mceq_carrier_eco_inverters,bench_cycles,8000
mceq_carrier_eco_inverters,bench_full_end_ns,5295
mceq_carrier_eco_inverters,bench_full_start_ns,2936
mceq_carrier_eco_inverters,bench_half_end_ns,8000
mceq_carrier_eco_inverters,bench_half_start_ns,6227
mceq_carrier_eco_inverters,bench_idle_end_ns,6193
mceq_carrier_eco_inverters,bench_idle_start_ns,5327
mceq_carrier_eco_inverters,bench_throughput_gbps,64
mceq_carrier_eco_inverters,cell_area_um2,6550.39
mceq_carrier_eco_inverters,core_area_um2,14017.8
mceq_carrier_eco_inverters,die_area_um2,14017.8
mceq_carrier_eco_inverters,excepted_endpoints,0
mceq_carrier_eco_inverters,exceptions,2
mceq_carrier_eco_inverters,hold_slack_ns,0.005695
mceq_carrier_eco_inverters,period_ns,1
mceq_carrier_eco_inverters,power_mw,32.2001
mceq_carrier_eco_inverters,setup_slack_ns,0.029628
mceq_carrier_eco_inverters,synth_cells,41820
mceq_carrier_eco_inverters,timed_endpoints,20340
mceq_carrier_eco_inverters,wire_length_um,262923
mceq_carrier_sg2,bench_cycles,8000
mceq_carrier_sg2,bench_full_end_ns,4765.5
mceq_carrier_sg2,bench_full_start_ns,2642.4
mceq_carrier_sg2,bench_half_end_ns,7200
mceq_carrier_sg2,bench_half_start_ns,5604.3
mceq_carrier_sg2,bench_idle_end_ns,5573.7
mceq_carrier_sg2,bench_idle_start_ns,4794.3
mceq_carrier_sg2,bench_throughput_gbps,71.111
mceq_carrier_sg2,cell_area_um2,6850.17
mceq_carrier_sg2,core_area_um2,14370.2
mceq_carrier_sg2,die_area_um2,14370.2
mceq_carrier_sg2,excepted_endpoints,0
mceq_carrier_sg2,exceptions,2
mceq_carrier_sg2,hold_slack_ns,0.005758
mceq_carrier_sg2,period_ns,0.9
mceq_carrier_sg2,power_mw,37.0335
mceq_carrier_sg2,setup_slack_ns,0.000428
mceq_carrier_sg2,synth_cells,43736
mceq_carrier_sg2,timed_endpoints,20346
mceq_carrier_sg2,wire_length_um,272283
mceq_carrier_w,bench_cycles,8000
mceq_carrier_w,bench_full_end_ns,5295
mceq_carrier_w,bench_full_start_ns,2936
mceq_carrier_w,bench_half_end_ns,8000
mceq_carrier_w,bench_half_start_ns,6227
mceq_carrier_w,bench_idle_end_ns,6193
mceq_carrier_w,bench_idle_start_ns,5327
mceq_carrier_w,bench_throughput_gbps,64
mceq_carrier_w,cell_area_um2,6459.8
mceq_carrier_w,core_area_um2,13771
mceq_carrier_w,die_area_um2,13771
mceq_carrier_w,excepted_endpoints,0
mceq_carrier_w,exceptions,2
mceq_carrier_w,hold_slack_ns,0.00671
mceq_carrier_w,period_ns,1
mceq_carrier_w,power_mw,32.3908
mceq_carrier_w,setup_slack_ns,0.016037
mceq_carrier_w,synth_cells,40383
mceq_carrier_w,timed_endpoints,20372
mceq_carrier_w,wire_length_um,287832
mceq_top,bench_cycles,8000
mceq_top,bench_full_end_ns,5295
mceq_top,bench_full_start_ns,2936
mceq_top,bench_half_end_ns,8000
mceq_top,bench_half_start_ns,6227
mceq_top,bench_idle_end_ns,6193
mceq_top,bench_idle_start_ns,5327
mceq_top,bench_throughput_gbps,64
mceq_top,cell_area_um2,1397.49
mceq_top,core_area_um2,67192.2
mceq_top,die_area_um2,67315.5
mceq_top,excepted_endpoints,2878
mceq_top,exceptions,13
mceq_top,hold_slack_ns,0.00742
mceq_top,max_delays_ns,30
mceq_top,period_ns,1
mceq_top,power_mw,134.16
mceq_top,setup_slack_ns,0.076238
mceq_top,synth_cells,6650
mceq_top,timed_endpoints,8595
mceq_top,wire_length_um,196311
mceq_top_eco_revision,bench_cycles,8000
mceq_top_eco_revision,bench_full_end_ns,5295
mceq_top_eco_revision,bench_full_start_ns,2936
mceq_top_eco_revision,bench_half_end_ns,8000
mceq_top_eco_revision,bench_half_start_ns,6227
mceq_top_eco_revision,bench_idle_end_ns,6193
mceq_top_eco_revision,bench_idle_start_ns,5327
mceq_top_eco_revision,bench_throughput_gbps,64
mceq_top_eco_revision,cell_area_um2,1397.49
mceq_top_eco_revision,core_area_um2,67192.2
mceq_top_eco_revision,die_area_um2,67315.5
mceq_top_eco_revision,excepted_endpoints,2878
mceq_top_eco_revision,exceptions,13
mceq_top_eco_revision,hold_slack_ns,0.00742
mceq_top_eco_revision,max_delays_ns,30
mceq_top_eco_revision,period_ns,1
mceq_top_eco_revision,power_mw,134.16
mceq_top_eco_revision,setup_slack_ns,0.076238
mceq_top_eco_revision,synth_cells,6723
mceq_top_eco_revision,timed_endpoints,8595
mceq_top_eco_revision,wire_length_um,196311
mceq_top_sg2,bench_cycles,8000
mceq_top_sg2,bench_full_end_ns,4765.5
mceq_top_sg2,bench_full_start_ns,2642.4
mceq_top_sg2,bench_half_end_ns,7200
mceq_top_sg2,bench_half_start_ns,5604.3
mceq_top_sg2,bench_idle_end_ns,5573.7
mceq_top_sg2,bench_idle_start_ns,4794.3
mceq_top_sg2,bench_throughput_gbps,71.111
mceq_top_sg2,cell_area_um2,1462.65
mceq_top_sg2,core_area_um2,67986.8
mceq_top_sg2,die_area_um2,68111.6
mceq_top_sg2,excepted_endpoints,3316
mceq_top_sg2,exceptions,13
mceq_top_sg2,hold_slack_ns,0.007502
mceq_top_sg2,max_delays_ns,29.8
mceq_top_sg2,period_ns,0.9
mceq_top_sg2,power_mw,154.442
mceq_top_sg2,setup_slack_ns,0.059611
mceq_top_sg2,synth_cells,6807
mceq_top_sg2,timed_endpoints,12898
mceq_top_sg2,wire_length_um,204698
mceq_top_w,bench_cycles,8000
mceq_top_w,bench_full_end_ns,5295
mceq_top_w,bench_full_start_ns,2936
mceq_top_w,bench_half_end_ns,8000
mceq_top_w,bench_half_start_ns,6227
mceq_top_w,bench_idle_end_ns,6193
mceq_top_w,bench_idle_start_ns,5327
mceq_top_w,bench_throughput_gbps,64
mceq_top_w,cell_area_um2,1377.23
mceq_top_w,core_area_um2,67461.3
mceq_top_w,die_area_um2,67614.2
mceq_top_w,excepted_endpoints,2880
mceq_top_w,exceptions,13
mceq_top_w,hold_slack_ns,0.007618
mceq_top_w,max_delays_ns,30
mceq_top_w,period_ns,1
mceq_top_w,power_mw,134.428
mceq_top_w,setup_slack_ns,0.093815
mceq_top_w,synth_cells,6985
mceq_top_w,timed_endpoints,8596
mceq_top_w,wire_length_um,179119
