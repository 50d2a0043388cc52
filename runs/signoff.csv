name,figure,value
rta_antenna,bench_burst_cycles,4096
rta_antenna,bench_first_burst_end_ns,2913.4
rta_antenna,bench_first_burst_start_ns,136.3
rta_antenna,bench_last_readout_end_ns,26022.7
rta_antenna,bench_last_readout_start_ns,23245.6
rta_antenna,bench_readout_cycles,4096
rta_antenna,bench_window_latency_cycles,23
rta_antenna,cell_area_um2,10659.9
rta_antenna,core_area_um2,27173
rta_antenna,die_area_um2,27270.4
rta_antenna,excepted_endpoints,22310
rta_antenna,exceptions,8
rta_antenna,hold_slack_ns,0.008726
rta_antenna,multicycles,3
rta_antenna,period_ns,0.678168
rta_antenna,power_mw,73.3506
rta_antenna,setup_slack_ns,0.006321
rta_antenna,synth_cells,63649
rta_antenna,timed_endpoints,81808
rta_antenna,wire_length_um,474309
rta_top,bench_burst_cycles,4096
rta_top,bench_first_burst_end_ns,2913.4
rta_top,bench_first_burst_start_ns,136.3
rta_top,bench_last_readout_end_ns,26022.7
rta_top,bench_last_readout_start_ns,23245.6
rta_top,bench_readout_cycles,4096
rta_top,bench_window_latency_cycles,23
rta_top,cell_area_um2,13752.7
rta_top,core_area_um2,196988
rta_top,die_area_um2,198012
rta_top,excepted_endpoints,31864
rta_top,exceptions,16
rta_top,hold_slack_ns,0.006952
rta_top,max_delays_ns,1.35
rta_top,multicycles,3
rta_top,period_ns,0.678168
rta_top,power_mw,394.537
rta_top,setup_slack_ns,0.011711
rta_top,synth_cells,53100
rta_top,timed_endpoints,114229
rta_top,wire_length_um,1.48558e+06
