name,figure,value
lowick_chip,bench_frame_cycles,780
lowick_chip,bench_hop_cycles,13094
lowick_chip,cell_area_um2,1.15893e+06
lowick_chip,core_area_um2,3.58606e+06
lowick_chip,die_area_um2,7.06496e+06
lowick_chip,excepted_endpoints,8352
lowick_chip,exceptions,18
lowick_chip,hold_slack_ns,0.035381
lowick_chip,max_delays_ns,8
lowick_chip,period_ns,8.333
lowick_chip,power_mw,60.1851
lowick_chip,setup_slack_ns,0.156839
lowick_chip,synth_cells,99798
lowick_chip,timed_endpoints,69227
lowick_chip,wire_length_um,3.43515e+06
lowick_chip-eco1,bench_frame_cycles,780
lowick_chip-eco1,bench_hop_cycles,13094
lowick_chip-eco1,cell_area_um2,1.14425e+06
lowick_chip-eco1,core_area_um2,3.58606e+06
lowick_chip-eco1,die_area_um2,7.06496e+06
lowick_chip-eco1,excepted_endpoints,8362
lowick_chip-eco1,exceptions,18
lowick_chip-eco1,hold_slack_ns,0.023402
lowick_chip-eco1,max_delays_ns,8
lowick_chip-eco1,period_ns,8.333
lowick_chip-eco1,power_mw,60.0044
lowick_chip-eco1,setup_slack_ns,0.153537
lowick_chip-eco1,synth_cells,100090
lowick_chip-eco1,timed_endpoints,69287
lowick_chip-eco1,wire_length_um,3.47903e+06
