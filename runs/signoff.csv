name,figure,value
bhs_port,bench_latency_cycles,287
bhs_port,bench_latency_spread_cycles,0
bhs_port,bench_throughput_permille,1000
bhs_port,cell_area_um2,227914
bhs_port,core_area_um2,604202
bhs_port,die_area_um2,617553
bhs_port,excepted_endpoints,0
bhs_port,exceptions,4
bhs_port,hold_slack_ns,0.031528
bhs_port,period_ns,7.14
bhs_port,power_mw,26.8229
bhs_port,setup_slack_ns,0.244484
bhs_port,synth_cells,9227
bhs_port,timed_endpoints,13306
bhs_port,wire_length_um,497551
bhs_port_eco,bench_latency_cycles,287
bhs_port_eco,bench_latency_spread_cycles,0
bhs_port_eco,bench_throughput_permille,1000
bhs_port_eco,cell_area_um2,230516
bhs_port_eco,core_area_um2,604202
bhs_port_eco,die_area_um2,617553
bhs_port_eco,excepted_endpoints,0
bhs_port_eco,exceptions,4
bhs_port_eco,hold_slack_ns,0.031626
bhs_port_eco,period_ns,7.14
bhs_port_eco,power_mw,26.9252
bhs_port_eco,setup_slack_ns,0.198331
bhs_port_eco,synth_cells,9327
bhs_port_eco,timed_endpoints,13318
bhs_port_eco,wire_length_um,508122
bhs_top,bench_latency_cycles,287
bhs_top,bench_latency_spread_cycles,0
bhs_top,bench_throughput_permille,1000
bhs_top,cell_area_um2,309929
bhs_top,core_area_um2,4.39105e+06
bhs_top,die_area_um2,4.51771e+06
bhs_top,excepted_endpoints,1298
bhs_top,exceptions,37
bhs_top,hold_slack_ns,0.045167
bhs_top,max_delays_ns,7.14
bhs_top,period_ns,7.14
bhs_top,power_mw,161.272
bhs_top,setup_slack_ns,0.591735
bhs_top,synth_cells,8484
bhs_top,timed_endpoints,17592
bhs_top,wire_length_um,1.86725e+06
bhs_top_eco,bench_latency_cycles,287
bhs_top_eco,bench_latency_spread_cycles,0
bhs_top_eco,bench_throughput_permille,1000
bhs_top_eco,cell_area_um2,311001
bhs_top_eco,core_area_um2,4.39105e+06
bhs_top_eco,die_area_um2,4.51771e+06
bhs_top_eco,excepted_endpoints,1298
bhs_top_eco,exceptions,37
bhs_top_eco,hold_slack_ns,0.078113
bhs_top_eco,max_delays_ns,7.14
bhs_top_eco,period_ns,7.14
bhs_top_eco,power_mw,161.943
bhs_top_eco,setup_slack_ns,0.629715
bhs_top_eco,synth_cells,8480
bhs_top_eco,timed_endpoints,17592
bhs_top_eco,wire_length_um,1.85135e+06
