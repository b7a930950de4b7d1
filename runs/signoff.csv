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
keymatch,cell_area_um2,4380.47
keymatch,core_area_um2,54530.7
keymatch,die_area_um2,251159
keymatch,excepted_endpoints,12
keymatch,exceptions,10
keymatch,hold_slack_ns,0.008437
keymatch,max_delays_ns,0.64
keymatch,period_ns,0.64
keymatch,power_mw,419.52
keymatch,setup_slack_ns,0.010632
keymatch,synth_cells,12762
keymatch,timed_endpoints,40266
keymatch,wire_length_um,914162
keymatch-way_enable,bench_bist_cycles,5391
keymatch-way_enable,bench_hit_pct,72
keymatch-way_enable,bench_idle_end_ns,5583.36
keymatch-way_enable,bench_idle_start_ns,4175.36
keymatch-way_enable,bench_latency_cycles,15
keymatch-way_enable,bench_load_end_ns,4151.68
keymatch-way_enable,bench_load_start_ns,951.68
keymatch-way_enable,bench_slots_per_update,0.821
keymatch-way_enable,bench_throughput_pct,100
keymatch-way_enable,cell_area_um2,4400.8
keymatch-way_enable,core_area_um2,54530.7
keymatch-way_enable,die_area_um2,251159
keymatch-way_enable,excepted_endpoints,12
keymatch-way_enable,exceptions,10
keymatch-way_enable,hold_slack_ns,0.008667
keymatch-way_enable,max_delays_ns,0.64
keymatch-way_enable,period_ns,0.64
keymatch-way_enable,power_mw,419.635
keymatch-way_enable,setup_slack_ns,0.011729
keymatch-way_enable,synth_cells,12876
keymatch-way_enable,timed_endpoints,40362
keymatch-way_enable,wire_length_um,917676
keymatch_way,bench_bist_cycles,5391
keymatch_way,bench_hit_pct,72
keymatch_way,bench_idle_end_ns,5583.36
keymatch_way,bench_idle_start_ns,4175.36
keymatch_way,bench_latency_cycles,15
keymatch_way,bench_load_end_ns,4151.68
keymatch_way,bench_load_start_ns,951.68
keymatch_way,bench_slots_per_update,0.821
keymatch_way,bench_throughput_pct,100
keymatch_way,cell_area_um2,2315.39
keymatch_way,core_area_um2,22614.7
keymatch_way,die_area_um2,23275.8
keymatch_way,excepted_endpoints,0
keymatch_way,exceptions,4
keymatch_way,hold_slack_ns,0.00766
keymatch_way,period_ns,0.64
keymatch_way,power_mw,47.3729
keymatch_way,setup_slack_ns,0.016852
keymatch_way,synth_cells,9680
keymatch_way,timed_endpoints,23708
keymatch_way,wire_length_um,117996
