name,figure,value
tme,bench_completion_latency_cycles,7
tme,bench_cycles_per_bind,1.968
tme,bench_cycles_per_fragment,1
tme,bench_cycles_per_fragment_eight_templates,1
tme,bench_cycles_per_fragment_long_bursts,1.318
tme,bench_cycles_per_fragment_one_bank,1.992
tme,bench_dma_latency_cycles,5
tme,bench_stream_end_ns,1556.2
tme,bench_stream_start_ns,668.3
tme,cell_area_um2,7661.13
tme,core_area_um2,34808.1
tme,die_area_um2,36470.9
tme,excepted_endpoints,15256
tme,exceptions,19
tme,hold_slack_ns,0.003295
tme,max_delays_ns,1.176
tme,period_ns,1.176
tme,power_mw,62.3588
tme,setup_slack_ns,0.0159
tme,synth_cells,54241
tme,timed_endpoints,69324
tme,wire_length_um,453275
tme_eco1,bench_completion_latency_cycles,7
tme_eco1,bench_cycles_per_bind,1.968
tme_eco1,bench_cycles_per_fragment,1
tme_eco1,bench_cycles_per_fragment_eight_templates,1
tme_eco1,bench_cycles_per_fragment_long_bursts,1.318
tme_eco1,bench_cycles_per_fragment_one_bank,1.992
tme_eco1,bench_dma_latency_cycles,5
tme_eco1,bench_stream_end_ns,1556.2
tme_eco1,bench_stream_start_ns,668.3
tme_eco1,cell_area_um2,7661.32
tme_eco1,core_area_um2,34808.1
tme_eco1,die_area_um2,36470.9
tme_eco1,excepted_endpoints,15256
tme_eco1,exceptions,19
tme_eco1,hold_slack_ns,0.003848
tme_eco1,max_delays_ns,1.176
tme_eco1,period_ns,1.176
tme_eco1,power_mw,62.3592
tme_eco1,setup_slack_ns,0.01195
tme_eco1,synth_cells,54354
tme_eco1,timed_endpoints,69324
tme_eco1,wire_length_um,453766
