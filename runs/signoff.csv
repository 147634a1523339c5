name,figure,value
cierzo,bench_pass_cycles,64
cierzo,bench_payload_kbps,5714
cierzo,cell_area_um2,2.11714e+06
cierzo,core_area_um2,5.42182e+06
cierzo,die_area_um2,9.23552e+06
cierzo,excepted_endpoints,35288
cierzo,exceptions,28
cierzo,hold_slack_ns,0.060821
cierzo,max_delays_ns,107.268
cierzo,period_ns,7.142
cierzo,setup_slack_ns,0.535465
cierzo,synth_cells,103468
cierzo,timed_endpoints,110741
cierzo,wire_length_um,5.57958e+06
