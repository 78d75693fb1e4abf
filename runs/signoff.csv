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
tme,cell_area_um2,7607.93
tme,core_area_um2,34808.1
tme,die_area_um2,36470.9
tme,excepted_endpoints,15252
tme,exceptions,18
tme,hold_slack_ns,0.007159
tme,max_delays_ns,1.176
tme,period_ns,1.176
tme,power_mw,62.1279
tme,setup_slack_ns,0.021913
tme,synth_cells,54106
tme,timed_endpoints,77103
tme,wire_length_um,455598
