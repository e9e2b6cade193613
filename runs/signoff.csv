name,figure,value
cfr_tile,bench_latency_cycles,301
cfr_tile,bench_vector_cycles,16
cfr_tile,cell_area_um2,6983.19
cfr_tile,core_area_um2,12075.8
cfr_tile,die_area_um2,12555.2
cfr_tile,excepted_endpoints,0
cfr_tile,exceptions,3
cfr_tile,hold_slack_ns,0.00299
cfr_tile,period_ns,1
cfr_tile,power_mw,16.5722
cfr_tile,setup_slack_ns,0.013675
cfr_tile,synth_cells,49243
cfr_tile,timed_endpoints,21614
cfr_tile,wire_length_um,191553
cfr_top,bench_latency_cycles,307
cfr_top,bench_vector_cycles,16
cfr_top,cell_area_um2,6970.58
cfr_top,core_area_um2,264131
cfr_top,die_area_um2,268598
cfr_top,excepted_endpoints,42
cfr_top,exceptions,9
cfr_top,hold_slack_ns,0.003494
cfr_top,max_delays_ns,3
cfr_top,period_ns,1
cfr_top,power_mw,332.298
cfr_top,setup_slack_ns,0.002726
cfr_top,synth_cells,28507
cfr_top,timed_endpoints,30708
cfr_top,wire_length_um,1.54321e+06
