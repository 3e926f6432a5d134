name,figure,value
rme_bank,bench_chain_cycles_per_atomic,3
rme_bank,bench_read_latency_spread_cycles,0
rme_bank,bench_remote_atomics_per_cycle,0.994
rme_bank,cell_area_um2,4411.31
rme_bank,core_area_um2,13025.4
rme_bank,die_area_um2,14036.9
rme_bank,excepted_endpoints,0
rme_bank,exceptions,1
rme_bank,hold_slack_ns,0.012246
rme_bank,period_ns,0.941
rme_bank,power_mw,17.9294
rme_bank,setup_slack_ns,0.03034
rme_bank,synth_cells,19784
rme_bank,timed_endpoints,41450
rme_bank,wire_length_um,175850
rme_bank-1200,bench_chain_cycles_per_atomic,3
rme_bank-1200,bench_read_latency_spread_cycles,0
rme_bank-1200,bench_remote_atomics_per_cycle,0.994
rme_bank-1200,cell_area_um2,4480.54
rme_bank-1200,core_area_um2,13025.4
rme_bank-1200,die_area_um2,14036.9
rme_bank-1200,excepted_endpoints,0
rme_bank-1200,exceptions,1
rme_bank-1200,hold_slack_ns,0.010342
rme_bank-1200,period_ns,0.833
rme_bank-1200,power_mw,19.1539
rme_bank-1200,setup_slack_ns,0.051327
rme_bank-1200,synth_cells,19862
rme_bank-1200,timed_endpoints,41450
rme_bank-1200,wire_length_um,179243
rme_link,bench_chain_cycles_per_atomic,3
rme_link,bench_read_latency_spread_cycles,0
rme_link,bench_remote_atomics_per_cycle,0.994
rme_link,cell_area_um2,6556.17
rme_link,core_area_um2,12411.4
rme_link,die_area_um2,13396.8
rme_link,excepted_endpoints,0
rme_link,exceptions,1
rme_link,hold_slack_ns,0.010832
rme_link,period_ns,0.941
rme_link,power_mw,21.4267
rme_link,setup_slack_ns,0.025769
rme_link,synth_cells,24469
rme_link,timed_endpoints,62728
rme_link,wire_length_um,371542
rme_link-1200,bench_chain_cycles_per_atomic,3
rme_link-1200,bench_read_latency_spread_cycles,0
rme_link-1200,bench_remote_atomics_per_cycle,0.994
rme_link-1200,cell_area_um2,6589.2
rme_link-1200,core_area_um2,12411.4
rme_link-1200,die_area_um2,13396.8
rme_link-1200,excepted_endpoints,0
rme_link-1200,exceptions,1
rme_link-1200,hold_slack_ns,0.014704
rme_link-1200,period_ns,0.833
rme_link-1200,power_mw,23.3857
rme_link-1200,setup_slack_ns,0.012762
rme_link-1200,synth_cells,24538
rme_link-1200,timed_endpoints,62728
rme_link-1200,wire_length_um,378590
rme_top,bench_chain_cycles_per_atomic,3
rme_top,bench_read_latency_spread_cycles,0
rme_top,bench_remote_atomics_per_cycle,0.994
rme_top,cell_area_um2,3352.58
rme_top,core_area_um2,94127.5
rme_top,die_area_um2,95792.7
rme_top,excepted_endpoints,40
rme_top,exceptions,7
rme_top,hold_slack_ns,0.00817
rme_top,max_delays_ns,5.941
rme_top,period_ns,0.941
rme_top,power_mw,109.796
rme_top,setup_slack_ns,0.023237
rme_top,synth_cells,10751
rme_top,timed_endpoints,24199
rme_top,wire_length_um,979772
rme_top-1200,bench_chain_cycles_per_atomic,3
rme_top-1200,bench_read_latency_spread_cycles,0
rme_top-1200,bench_remote_atomics_per_cycle,0.994
rme_top-1200,cell_area_um2,3534.02
rme_top-1200,core_area_um2,94127.5
rme_top-1200,die_area_um2,95792.7
rme_top-1200,excepted_endpoints,40
rme_top-1200,exceptions,7
rme_top-1200,hold_slack_ns,0.005372
rme_top-1200,max_delays_ns,5.833
rme_top-1200,period_ns,0.833
rme_top-1200,power_mw,119.562
rme_top-1200,setup_slack_ns,0.005201
rme_top-1200,synth_cells,10765
rme_top-1200,timed_endpoints,24199
rme_top-1200,wire_length_um,972505
