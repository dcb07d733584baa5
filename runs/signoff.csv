name,figure,value
lzc_engine,bench_cycles,5133
lzc_engine,bench_latency_cycles,12
lzc_engine,cell_area_um2,9942.34
lzc_engine,core_area_um2,45648.8
lzc_engine,die_area_um2,46189.4
lzc_engine,excepted_endpoints,0
lzc_engine,exceptions,4
lzc_engine,hold_slack_ns,-0.090344
lzc_engine,period_ns,1
lzc_engine,power_mw,131.614
lzc_engine,setup_slack_ns,-0.706052
lzc_engine,synth_cells,73430
lzc_engine,timed_endpoints,51039
lzc_engine,wire_length_um,897136
