name,figure,value
lzc_engine,bench_cycles,5652
lzc_engine,bench_latency_cycles,12
lzc_engine,cell_area_um2,11596.3
lzc_engine,core_area_um2,46013
lzc_engine,die_area_um2,46556.9
lzc_engine,excepted_endpoints,0
lzc_engine,exceptions,4
lzc_engine,hold_slack_ns,-0.030039
lzc_engine,period_ns,1
lzc_engine,power_mw,131.444
lzc_engine,setup_slack_ns,-0.154923
lzc_engine,synth_cells,75343
lzc_engine,timed_endpoints,54432
lzc_engine,wire_length_um,1.34019e+06
lzc_top,bench_bist_cycles,2644
lzc_top,bench_cycles,3877
lzc_top,bench_largest_offset,32720
lzc_top,bench_record_copies,1
lzc_top,bench_single_engine_gbps,8
lzc_top,bench_split_offsets,166
lzc_top,bench_throughput_gbps,32
lzc_top,cell_area_um2,4124.94
lzc_top,core_area_um2,221039
lzc_top,die_area_um2,222213
lzc_top,excepted_endpoints,152
lzc_top,exceptions,4
lzc_top,hold_slack_ns,-0.007977
lzc_top,multicycles,19
lzc_top,period_ns,1
lzc_top,power_mw,539.977
lzc_top,setup_slack_ns,-0.015914
lzc_top,synth_cells,17192
lzc_top,timed_endpoints,32349
lzc_top,wire_length_um,312536
