name,figure,value
rme_bank,bench_chain_cycles_per_atomic,3
rme_bank,bench_read_latency_spread_cycles,0
rme_bank,bench_remote_atomics_per_cycle,0.994
rme_bank,cell_area_um2,4511.12
rme_bank,core_area_um2,13025.4
rme_bank,die_area_um2,14036.9
rme_bank,excepted_endpoints,0
rme_bank,exceptions,1
rme_bank,hold_slack_ns,0.013093
rme_bank,period_ns,0.941
rme_bank,power_mw,18.099
rme_bank,setup_slack_ns,0.009111
rme_bank,synth_cells,19784
rme_bank,timed_endpoints,41450
rme_bank,wire_length_um,177427
rme_link,bench_chain_cycles_per_atomic,3
rme_link,bench_read_latency_spread_cycles,0
rme_link,bench_remote_atomics_per_cycle,0.994
rme_link,cell_area_um2,6596.49
rme_link,core_area_um2,12411.4
rme_link,die_area_um2,13396.8
rme_link,excepted_endpoints,0
rme_link,exceptions,1
rme_link,hold_slack_ns,0.01392
rme_link,period_ns,0.941
rme_link,power_mw,20.7741
rme_link,setup_slack_ns,0.020163
rme_link,synth_cells,23311
rme_link,timed_endpoints,61343
rme_link,wire_length_um,369371
rme_top,bench_chain_cycles_per_atomic,3
rme_top,bench_read_latency_spread_cycles,0
rme_top,bench_remote_atomics_per_cycle,0.994
rme_top,cell_area_um2,3524.07
rme_top,core_area_um2,94127.5
rme_top,die_area_um2,95792.7
rme_top,excepted_endpoints,40
rme_top,exceptions,7
rme_top,hold_slack_ns,0.013444
rme_top,max_delays_ns,5.941
rme_top,period_ns,0.941
rme_top,power_mw,110.035
rme_top,setup_slack_ns,0.016168
rme_top,synth_cells,10822
rme_top,timed_endpoints,24199
rme_top,wire_length_um,995174
