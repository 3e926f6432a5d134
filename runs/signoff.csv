name,figure,value
rme_bank,bench_chain_cycles_per_atomic,3
rme_bank,bench_read_latency_spread_cycles,0
rme_bank,bench_remote_atomics_per_cycle,0.994
rme_bank,cell_area_um2,4611.14
rme_bank,core_area_um2,13025.4
rme_bank,die_area_um2,14036.9
rme_bank,excepted_endpoints,0
rme_bank,exceptions,1
rme_bank,hold_slack_ns,0.011277
rme_bank,period_ns,0.941
rme_bank,power_mw,26.5496
rme_bank,setup_slack_ns,0.010373
rme_bank,synth_cells,19549
rme_bank,timed_endpoints,41438
rme_bank,wire_length_um,177768
rme_link,bench_chain_cycles_per_atomic,3
rme_link,bench_read_latency_spread_cycles,0
rme_link,bench_remote_atomics_per_cycle,0.994
rme_link,cell_area_um2,6679.49
rme_link,core_area_um2,12411.4
rme_link,die_area_um2,13396.8
rme_link,excepted_endpoints,0
rme_link,exceptions,1
rme_link,hold_slack_ns,0.010024
rme_link,period_ns,0.941
rme_link,power_mw,44.3017
rme_link,setup_slack_ns,0.011982
rme_link,synth_cells,23306
rme_link,timed_endpoints,61319
rme_link,wire_length_um,374189
rme_top,bench_chain_cycles_per_atomic,3
rme_top,bench_read_latency_spread_cycles,0
rme_top,bench_remote_atomics_per_cycle,0.994
rme_top,cell_area_um2,3741.48
rme_top,core_area_um2,94127.5
rme_top,die_area_um2,95792.7
rme_top,excepted_endpoints,40
rme_top,exceptions,7
rme_top,hold_slack_ns,0.005338
rme_top,max_delays_ns,5.941
rme_top,period_ns,0.941
rme_top,power_mw,168.156
rme_top,setup_slack_ns,0.004268
rme_top,synth_cells,10744
rme_top,timed_endpoints,24199
rme_top,wire_length_um,995702
