name,figure,value
dre,bench_disk_cycles,1986
dre,bench_dropped_frames,0
dre,bench_pass_gap_cycles,75
dre,cell_area_um2,1.0594e+06
dre,core_area_um2,5.56687e+06
dre,die_area_um2,5.6682e+06
dre,excepted_endpoints,446
dre,exceptions,36
dre,hold_slack_ns,0.129323
dre,max_delays_ns,48.695
dre,period_ns,8.695
dre,power_mw,67.9783
dre,setup_slack_ns,1.86141
dre,synth_cells,56403
dre,timed_endpoints,45247
dre,wire_length_um,3.70209e+06
