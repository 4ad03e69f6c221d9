name,figure,value
beam_tile,bench_cycles,7613
beam_tile,bench_latency_cycles,19
beam_tile,bench_steady_end_ns,5867.8
beam_tile,bench_steady_start_ns,2575
beam_tile,bench_subcarriers_per_us,140.61
beam_tile,cell_area_um2,1514.31
beam_tile,core_area_um2,2483.08
beam_tile,die_area_um2,2628.26
beam_tile,excepted_endpoints,0
beam_tile,exceptions,1
beam_tile,hold_slack_ns,0.01222
beam_tile,period_ns,0.889
beam_tile,power_mw,3.5644
beam_tile,setup_slack_ns,0.032414
beam_tile,synth_cells,9131
beam_tile,timed_endpoints,9328
beam_tile,wire_length_um,44220.3
beam_tile_1200mhz,bench_cycles,7788
beam_tile_1200mhz,bench_latency_cycles,19
beam_tile_1200mhz,bench_steady_end_ns,5645.7
beam_tile_1200mhz,bench_steady_start_ns,2560.2
beam_tile_1200mhz,bench_subcarriers_per_us,150.06
beam_tile_1200mhz,cell_area_um2,1546.25
beam_tile_1200mhz,core_area_um2,2483.08
beam_tile_1200mhz,die_area_um2,2628.26
beam_tile_1200mhz,excepted_endpoints,0
beam_tile_1200mhz,exceptions,1
beam_tile_1200mhz,hold_slack_ns,0.012242
beam_tile_1200mhz,period_ns,0.833
beam_tile_1200mhz,power_mw,3.87753
beam_tile_1200mhz,setup_slack_ns,0.037165
beam_tile_1200mhz,synth_cells,9428
beam_tile_1200mhz,timed_endpoints,9328
beam_tile_1200mhz,wire_length_um,44866.8
beam_tile_lp,bench_cycles,7613
beam_tile_lp,bench_latency_cycles,19
beam_tile_lp,bench_steady_end_ns,5867.8
beam_tile_lp,bench_steady_start_ns,2575
beam_tile_lp,bench_subcarriers_per_us,140.61
beam_tile_lp,cell_area_um2,1565.25
beam_tile_lp,core_area_um2,2483.08
beam_tile_lp,die_area_um2,2628.26
beam_tile_lp,excepted_endpoints,0
beam_tile_lp,exceptions,1
beam_tile_lp,hold_slack_ns,0.011701
beam_tile_lp,period_ns,0.889
beam_tile_lp,power_mw,3.11918
beam_tile_lp,setup_slack_ns,0.031161
beam_tile_lp,synth_cells,12007
beam_tile_lp,timed_endpoints,9331
beam_tile_lp,wire_length_um,43433.5
rumonge_bfn,bench_cycles,7613
rumonge_bfn,bench_latency_cycles,19
rumonge_bfn,bench_steady_end_ns,5867.8
rumonge_bfn,bench_steady_start_ns,2575
rumonge_bfn,bench_subcarriers_per_us,140.61
rumonge_bfn,cell_area_um2,3776.18
rumonge_bfn,core_area_um2,134907
rumonge_bfn,die_area_um2,138167
rumonge_bfn,excepted_endpoints,1356
rumonge_bfn,exceptions,19
rumonge_bfn,hold_slack_ns,0.007728
rumonge_bfn,max_delays_ns,0.889
rumonge_bfn,period_ns,0.889
rumonge_bfn,power_mw,144.5
rumonge_bfn,setup_slack_ns,0.009274
rumonge_bfn,synth_cells,12349
rumonge_bfn,timed_endpoints,25262
rumonge_bfn,wire_length_um,486687
rumonge_bfn_1200mhz,bench_cycles,8153
rumonge_bfn_1200mhz,bench_latency_cycles,19
rumonge_bfn_1200mhz,bench_steady_end_ns,5949.7
rumonge_bfn_1200mhz,bench_steady_start_ns,2864.3
rumonge_bfn_1200mhz,bench_subcarriers_per_us,150.06
rumonge_bfn_1200mhz,cell_area_um2,3822.31
rumonge_bfn_1200mhz,core_area_um2,134907
rumonge_bfn_1200mhz,die_area_um2,138167
rumonge_bfn_1200mhz,excepted_endpoints,1356
rumonge_bfn_1200mhz,exceptions,18
rumonge_bfn_1200mhz,hold_slack_ns,0.000947
rumonge_bfn_1200mhz,max_delays_ns,0.833
rumonge_bfn_1200mhz,period_ns,0.833
rumonge_bfn_1200mhz,power_mw,151.963
rumonge_bfn_1200mhz,setup_slack_ns,0.017874
rumonge_bfn_1200mhz,synth_cells,12641
rumonge_bfn_1200mhz,timed_endpoints,29749
rumonge_bfn_1200mhz,wire_length_um,486343
rumonge_bfn_b12,bench_cycles,7433
rumonge_bfn_b12,bench_latency_cycles,17
rumonge_bfn_b12,bench_steady_end_ns,5738.1
rumonge_bfn_b12,bench_steady_start_ns,2445.2
rumonge_bfn_b12,bench_subcarriers_per_us,140.61
rumonge_bfn_b12,cell_area_um2,3598.64
rumonge_bfn_b12,core_area_um2,98369.4
rumonge_bfn_b12,die_area_um2,101155
rumonge_bfn_b12,excepted_endpoints,1332
rumonge_bfn_b12,exceptions,18
rumonge_bfn_b12,hold_slack_ns,0.009562
rumonge_bfn_b12,max_delays_ns,0.889
rumonge_bfn_b12,period_ns,0.889
rumonge_bfn_b12,power_mw,128.745
rumonge_bfn_b12,setup_slack_ns,0.034512
rumonge_bfn_b12,synth_cells,12095
rumonge_bfn_b12,timed_endpoints,27738
rumonge_bfn_b12,wire_length_um,416613
rumonge_bfn_lp,bench_cycles,7779
rumonge_bfn_lp,bench_latency_cycles,19
rumonge_bfn_lp,bench_steady_end_ns,6019
rumonge_bfn_lp,bench_steady_start_ns,2726.1
rumonge_bfn_lp,bench_subcarriers_per_us,140.61
rumonge_bfn_lp,cell_area_um2,3368.75
rumonge_bfn_lp,cell_power_mw,9.42471
rumonge_bfn_lp,core_area_um2,134907
rumonge_bfn_lp,die_area_um2,138167
rumonge_bfn_lp,excepted_endpoints,1356
rumonge_bfn_lp,exceptions,18
rumonge_bfn_lp,hold_slack_ns,0.003273
rumonge_bfn_lp,max_delays_ns,0.889
rumonge_bfn_lp,period_ns,0.889
rumonge_bfn_lp,power_mw,136.655
rumonge_bfn_lp,setup_slack_ns,0.035166
rumonge_bfn_lp,synth_cells,14342
rumonge_bfn_lp,timed_endpoints,29749
rumonge_bfn_lp,wire_length_um,477497
rumonge_bfn_repair,bench_cycles,7779
rumonge_bfn_repair,bench_latency_cycles,19
rumonge_bfn_repair,bench_steady_end_ns,6019
rumonge_bfn_repair,bench_steady_start_ns,2726.1
rumonge_bfn_repair,bench_subcarriers_per_us,140.61
rumonge_bfn_repair,cell_area_um2,3867.81
rumonge_bfn_repair,core_area_um2,134907
rumonge_bfn_repair,die_area_um2,138167
rumonge_bfn_repair,excepted_endpoints,1356
rumonge_bfn_repair,exceptions,18
rumonge_bfn_repair,hold_slack_ns,0.006485
rumonge_bfn_repair,max_delays_ns,0.889
rumonge_bfn_repair,period_ns,0.889
rumonge_bfn_repair,power_mw,144.898
rumonge_bfn_repair,setup_slack_ns,0.015525
rumonge_bfn_repair,synth_cells,12626
rumonge_bfn_repair,timed_endpoints,29749
rumonge_bfn_repair,wire_length_um,486085
rumonge_bfn_restart,bench_cycles,7900
rumonge_bfn_restart,bench_latency_cycles,19
rumonge_bfn_restart,bench_steady_end_ns,6126.5
rumonge_bfn_restart,bench_steady_start_ns,2833.7
rumonge_bfn_restart,bench_subcarriers_per_us,140.61
rumonge_bfn_restart,cell_area_um2,3849.59
rumonge_bfn_restart,core_area_um2,134907
rumonge_bfn_restart,die_area_um2,138167
rumonge_bfn_restart,excepted_endpoints,1356
rumonge_bfn_restart,exceptions,19
rumonge_bfn_restart,hold_slack_ns,0.007169
rumonge_bfn_restart,max_delays_ns,0.889
rumonge_bfn_restart,period_ns,0.889
rumonge_bfn_restart,power_mw,144.789
rumonge_bfn_restart,setup_slack_ns,0.024706
rumonge_bfn_restart,synth_cells,12385
rumonge_bfn_restart,timed_endpoints,25262
rumonge_bfn_restart,wire_length_um,499996
rumonge_bfn_symbol,bench_cycles,7900
rumonge_bfn_symbol,bench_latency_cycles,19
rumonge_bfn_symbol,bench_steady_end_ns,6126.5
rumonge_bfn_symbol,bench_steady_start_ns,2833.7
rumonge_bfn_symbol,bench_subcarriers_per_us,140.61
rumonge_bfn_symbol,cell_area_um2,3902.15
rumonge_bfn_symbol,core_area_um2,134907
rumonge_bfn_symbol,die_area_um2,138167
rumonge_bfn_symbol,excepted_endpoints,1356
rumonge_bfn_symbol,exceptions,19
rumonge_bfn_symbol,hold_slack_ns,0.007266
rumonge_bfn_symbol,max_delays_ns,0.889
rumonge_bfn_symbol,period_ns,0.889
rumonge_bfn_symbol,power_mw,144.857
rumonge_bfn_symbol,setup_slack_ns,0.024541
rumonge_bfn_symbol,synth_cells,12516
rumonge_bfn_symbol,timed_endpoints,25346
rumonge_bfn_symbol,wire_length_um,516802
