name,figure,value
lowick_chip,bench_frame_cycles,780
lowick_chip,bench_hop_cycles,13094
lowick_chip,cell_area_um2,1.10492e+06
lowick_chip,core_area_um2,3.58606e+06
lowick_chip,die_area_um2,7.06496e+06
lowick_chip,excepted_endpoints,8330
lowick_chip,exceptions,18
lowick_chip,hold_slack_ns,-0.081967
lowick_chip,max_delays_ns,8
lowick_chip,period_ns,8.333
lowick_chip,power_mw,56.2294
lowick_chip,setup_slack_ns,-1.135
lowick_chip,synth_cells,99717
lowick_chip,timed_endpoints,69072
lowick_chip,wire_length_um,3.50797e+06
