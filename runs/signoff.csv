name,figure,value
keymatch,bench_bist_cycles,5391
keymatch,bench_hit_pct,72
keymatch,bench_idle_end_ns,5583.36
keymatch,bench_idle_start_ns,4175.36
keymatch,bench_latency_cycles,15
keymatch,bench_load_end_ns,4151.68
keymatch,bench_load_start_ns,951.68
keymatch,bench_slots_per_update,0.821
keymatch,bench_throughput_pct,100
keymatch,cell_area_um2,4595.5
keymatch,core_area_um2,54530.7
keymatch,die_area_um2,251159
keymatch,excepted_endpoints,12
keymatch,exceptions,10
keymatch,hold_slack_ns,0.00474
keymatch,max_delays_ns,0.64
keymatch,period_ns,0.64
keymatch,power_mw,692.126
keymatch,setup_slack_ns,0.025367
keymatch,synth_cells,12788
keymatch,timed_endpoints,40065
keymatch,wire_length_um,918909
keymatch-way_enable,bench_bist_cycles,5391
keymatch-way_enable,bench_hit_pct,72
keymatch-way_enable,bench_idle_end_ns,5583.36
keymatch-way_enable,bench_idle_start_ns,4175.36
keymatch-way_enable,bench_latency_cycles,15
keymatch-way_enable,bench_load_end_ns,4151.68
keymatch-way_enable,bench_load_start_ns,951.68
keymatch-way_enable,bench_slots_per_update,0.821
keymatch-way_enable,bench_throughput_pct,100
keymatch-way_enable,cell_area_um2,4612.97
keymatch-way_enable,core_area_um2,54530.7
keymatch-way_enable,die_area_um2,251159
keymatch-way_enable,excepted_endpoints,12
keymatch-way_enable,exceptions,10
keymatch-way_enable,hold_slack_ns,0.005121
keymatch-way_enable,max_delays_ns,0.64
keymatch-way_enable,period_ns,0.64
keymatch-way_enable,power_mw,692.232
keymatch-way_enable,setup_slack_ns,0.024227
keymatch-way_enable,synth_cells,12946
keymatch-way_enable,timed_endpoints,40161
keymatch-way_enable,wire_length_um,922723
keymatch_way,bench_bist_cycles,5391
keymatch_way,bench_hit_pct,72
keymatch_way,bench_idle_end_ns,5583.36
keymatch_way,bench_idle_start_ns,4175.36
keymatch_way,bench_latency_cycles,15
keymatch_way,bench_load_end_ns,4151.68
keymatch_way,bench_load_start_ns,951.68
keymatch_way,bench_slots_per_update,0.821
keymatch_way,bench_throughput_pct,100
keymatch_way,cell_area_um2,2239.63
keymatch_way,core_area_um2,22614.7
keymatch_way,die_area_um2,23275.8
keymatch_way,excepted_endpoints,0
keymatch_way,exceptions,4
keymatch_way,hold_slack_ns,0.007553
keymatch_way,period_ns,0.64
keymatch_way,power_mw,80.9486
keymatch_way,setup_slack_ns,0.024425
keymatch_way,synth_cells,9613
keymatch_way,timed_endpoints,23576
keymatch_way,wire_length_um,113789
