name,figure,value
dre,bench_disk_cycles,1986
dre,bench_dropped_frames,0
dre,bench_pass_gap_cycles,75
dre,cell_area_um2,1.0546e+06
dre,core_area_um2,5.56687e+06
dre,die_area_um2,5.6682e+06
dre,excepted_endpoints,446
dre,exceptions,36
dre,hold_slack_ns,0.050666
dre,max_delays_ns,48.695
dre,period_ns,8.695
dre,power_mw,67.9012
dre,setup_slack_ns,1.92117
dre,synth_cells,56445
dre,timed_endpoints,45247
dre,wire_length_um,3.74051e+06
