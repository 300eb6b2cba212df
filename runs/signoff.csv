name,figure,value
jacksnipe,bench_latency_cycles,2251
jacksnipe,bench_output_interval_cycles,6
jacksnipe,cell_area_um2,1.42128e+06
jacksnipe,core_area_um2,4.13521e+06
jacksnipe,die_area_um2,4.21858e+06
jacksnipe,excepted_endpoints,45448
jacksnipe,exceptions,39
jacksnipe,hold_slack_ns,0.087395
jacksnipe,latency_spread_cycles,0
jacksnipe,max_delays_ns,116.944
jacksnipe,period_ns,6.944
jacksnipe,power_mw,169.389
jacksnipe,setup_slack_ns,0.057566
jacksnipe,synth_cells,75831
jacksnipe,timed_endpoints,121288
jacksnipe,wire_length_um,5.52933e+06
jacksnipe_rev2,bench_latency_cycles,2251
jacksnipe_rev2,bench_output_interval_cycles,6
jacksnipe_rev2,cell_area_um2,1.42943e+06
jacksnipe_rev2,core_area_um2,4.13521e+06
jacksnipe_rev2,die_area_um2,4.21858e+06
jacksnipe_rev2,excepted_endpoints,45812
jacksnipe_rev2,exceptions,39
jacksnipe_rev2,hold_slack_ns,0.088147
jacksnipe_rev2,latency_spread_cycles,0
jacksnipe_rev2,max_delays_ns,116.944
jacksnipe_rev2,period_ns,6.944
jacksnipe_rev2,power_mw,170.267
jacksnipe_rev2,setup_slack_ns,0.1032
jacksnipe_rev2,synth_cells,75824
jacksnipe_rev2,timed_endpoints,121563
jacksnipe_rev2,wire_length_um,5.47344e+06
