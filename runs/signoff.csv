name,figure,value
dre,bench_disk_cycles,1986
dre,bench_dropped_frames,0
dre,bench_pass_gap_cycles,75
dre,bench_windows,17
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
dre32,bench_disk_cycles,1986
dre32,bench_dropped_frames,0
dre32,bench_pass_gap_cycles,75
dre32,bench_windows,32
dre32,cell_area_um2,1.23286e+06
dre32,core_area_um2,6.09604e+06
dre32,die_area_um2,6.204e+06
dre32,excepted_endpoints,452
dre32,exceptions,36
dre32,hold_slack_ns,0.129363
dre32,max_delays_ns,48.695
dre32,period_ns,8.695
dre32,power_mw,59.9846
dre32,setup_slack_ns,1.83539
dre32,synth_cells,55795
dre32,timed_endpoints,56332
dre32,wire_length_um,4.24352e+06
dre32_150,bench_disk_cycles,1986
dre32_150,bench_dropped_frames,0
dre32_150,bench_pass_gap_cycles,75
dre32_150,bench_windows,32
dre32_150,cell_area_um2,1.2168e+06
dre32_150,core_area_um2,6.09604e+06
dre32_150,die_area_um2,6.204e+06
dre32_150,excepted_endpoints,452
dre32_150,exceptions,36
dre32_150,hold_slack_ns,0.05444
dre32_150,max_delays_ns,46.666
dre32_150,period_ns,6.666
dre32_150,power_mw,69.1052
dre32_150,setup_slack_ns,0.085064
dre32_150,synth_cells,54666
dre32_150,timed_endpoints,56332
dre32_150,wire_length_um,4.26503e+06
dre_eco1,bench_disk_cycles,1986
dre_eco1,bench_dropped_frames,0
dre_eco1,bench_pass_gap_cycles,75
dre_eco1,bench_windows,17
dre_eco1,cell_area_um2,1.0831e+06
dre_eco1,core_area_um2,5.56687e+06
dre_eco1,die_area_um2,5.6682e+06
dre_eco1,excepted_endpoints,452
dre_eco1,exceptions,36
dre_eco1,hold_slack_ns,0.129369
dre_eco1,max_delays_ns,48.695
dre_eco1,period_ns,8.695
dre_eco1,power_mw,67.9825
dre_eco1,setup_slack_ns,1.86136
dre_eco1,synth_cells,56403
dre_eco1,timed_endpoints,45250
dre_eco1,wire_length_um,3.7082e+06
