name,figure,value
cierzo,cell_area_um2,1.94411e+06
cierzo,core_area_um2,5.00757e+06
cierzo,die_area_um2,8.6966e+06
cierzo,excepted_endpoints,32840
cierzo,exceptions,28
cierzo,hold_slack_ns,0.076086
cierzo,max_delays_ns,107.268
cierzo,period_ns,7.142
cierzo,setup_slack_ns,0.089448
cierzo,synth_cells,93631
cierzo,timed_endpoints,103413
cierzo,wire_length_um,5.23289e+06
