name,figure,value
cierzo,bench_pass_cycles,64
cierzo,bench_payload_kbps,5714
cierzo,cell_area_um2,2.16905e+06
cierzo,core_area_um2,5.42182e+06
cierzo,die_area_um2,9.23552e+06
cierzo,excepted_endpoints,35864
cierzo,exceptions,26
cierzo,hold_slack_ns,0.063926
cierzo,max_delays_ns,107.268
cierzo,period_ns,7.142
cierzo,power_mw,249.264
cierzo,setup_slack_ns,0.186731
cierzo,synth_cells,105489
cierzo,timed_endpoints,112484
cierzo,wire_length_um,6.64688e+06
cierzo_eco1,bench_pass_cycles,64
cierzo_eco1,bench_payload_kbps,5714
cierzo_eco1,cell_area_um2,2.17338e+06
cierzo_eco1,core_area_um2,5.42182e+06
cierzo_eco1,die_area_um2,9.23552e+06
cierzo_eco1,excepted_endpoints,35924
cierzo_eco1,exceptions,26
cierzo_eco1,hold_slack_ns,0.063924
cierzo_eco1,max_delays_ns,107.268
cierzo_eco1,period_ns,7.142
cierzo_eco1,power_mw,249.249
cierzo_eco1,setup_slack_ns,0.186514
cierzo_eco1,synth_cells,105563
cierzo_eco1,timed_endpoints,112664
cierzo_eco1,wire_length_um,6.6931e+06
cierzo_eco2,bench_pass_cycles,64
cierzo_eco2,bench_payload_kbps,5714
cierzo_eco2,cell_area_um2,2.1784e+06
cierzo_eco2,core_area_um2,5.42182e+06
cierzo_eco2,die_area_um2,9.23552e+06
cierzo_eco2,excepted_endpoints,35924
cierzo_eco2,exceptions,26
cierzo_eco2,hold_slack_ns,0.06026
cierzo_eco2,max_delays_ns,107.268
cierzo_eco2,period_ns,7.142
cierzo_eco2,power_mw,249.455
cierzo_eco2,setup_slack_ns,0.130854
cierzo_eco2,synth_cells,106029
cierzo_eco2,timed_endpoints,112499
cierzo_eco2,wire_length_um,6.81287e+06
cierzo_v2,bench_pass_cycles,64
cierzo_v2,bench_payload_kbps,5714
cierzo_v2,cell_area_um2,2.1792e+06
cierzo_v2,core_area_um2,5.42182e+06
cierzo_v2,die_area_um2,9.23552e+06
cierzo_v2,excepted_endpoints,35926
cierzo_v2,exceptions,26
cierzo_v2,hold_slack_ns,0.046545
cierzo_v2,max_delays_ns,107.268
cierzo_v2,period_ns,7.142
cierzo_v2,power_mw,249.189
cierzo_v2,setup_slack_ns,0.489067
cierzo_v2,synth_cells,106442
cierzo_v2,timed_endpoints,112528
cierzo_v2,wire_length_um,6.47287e+06
