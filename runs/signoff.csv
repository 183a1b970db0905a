name,figure,value
bhs_port,bench_latency_cycles,287
bhs_port,bench_latency_spread_cycles,0
bhs_port,bench_throughput_permille,1000
bhs_port,cell_area_um2,242807
bhs_port,core_area_um2,604202
bhs_port,die_area_um2,617553
bhs_port,excepted_endpoints,0
bhs_port,exceptions,4
bhs_port,hold_slack_ns,0.074936
bhs_port,period_ns,7.14
bhs_port,power_mw,20.2846
bhs_port,setup_slack_ns,0.278165
bhs_port,synth_cells,9832
bhs_port,timed_endpoints,13344
bhs_port,wire_length_um,621690
bhs_port_metal_eco,bench_latency_cycles,287
bhs_port_metal_eco,bench_latency_spread_cycles,0
bhs_port_metal_eco,bench_throughput_permille,1000
bhs_port_metal_eco,cell_area_um2,230304
bhs_port_metal_eco,core_area_um2,604202
bhs_port_metal_eco,die_area_um2,617553
bhs_port_metal_eco,excepted_endpoints,0
bhs_port_metal_eco,exceptions,4
bhs_port_metal_eco,hold_slack_ns,0.030699
bhs_port_metal_eco,period_ns,7.14
bhs_port_metal_eco,power_mw,26.4525
bhs_port_metal_eco,setup_slack_ns,0.186185
bhs_port_metal_eco,synth_cells,9260
bhs_port_metal_eco,timed_endpoints,13418
bhs_port_metal_eco,wire_length_um,492532
bhs_top,bench_latency_cycles,287
bhs_top,bench_latency_spread_cycles,0
bhs_top,bench_throughput_permille,1000
bhs_top,cell_area_um2,328983
bhs_top,core_area_um2,4.39105e+06
bhs_top,die_area_um2,4.51771e+06
bhs_top,excepted_endpoints,1302
bhs_top,exceptions,37
bhs_top,hold_slack_ns,0.059456
bhs_top,max_delays_ns,7.14
bhs_top,period_ns,7.14
bhs_top,power_mw,130
bhs_top,setup_slack_ns,0.482806
bhs_top,synth_cells,8307
bhs_top,timed_endpoints,17583
bhs_top,wire_length_um,2.00945e+06
bhs_top_metal_eco,bench_latency_cycles,287
bhs_top_metal_eco,bench_latency_spread_cycles,0
bhs_top_metal_eco,bench_throughput_permille,1000
bhs_top_metal_eco,cell_area_um2,318313
bhs_top_metal_eco,core_area_um2,4.39105e+06
bhs_top_metal_eco,die_area_um2,4.51771e+06
bhs_top_metal_eco,excepted_endpoints,1302
bhs_top_metal_eco,exceptions,37
bhs_top_metal_eco,hold_slack_ns,0.066545
bhs_top_metal_eco,max_delays_ns,7.14
bhs_top_metal_eco,period_ns,7.14
bhs_top_metal_eco,power_mw,160.582
bhs_top_metal_eco,setup_slack_ns,0.411583
bhs_top_metal_eco,synth_cells,8469
bhs_top_metal_eco,timed_endpoints,17686
bhs_top_metal_eco,wire_length_um,1.93266e+06
