name,figure,value
cierzo,bench_pass_cycles,64
cierzo,bench_payload_kbps,5714
cierzo,cell_area_um2,2.12854e+06
cierzo,core_area_um2,5.42182e+06
cierzo,die_area_um2,9.23552e+06
cierzo,excepted_endpoints,35402
cierzo,exceptions,28
cierzo,hold_slack_ns,0.053374
cierzo,max_delays_ns,107.268
cierzo,period_ns,7.142
cierzo,setup_slack_ns,0.060176
cierzo,synth_cells,104037
cierzo,timed_endpoints,111088
cierzo,wire_length_um,6.31348e+06
