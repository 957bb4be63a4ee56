name,figure,value
canterbury_ifr,bench_flits_per_cycle,2
canterbury_ifr,bench_latency_cycles,14
canterbury_ifr,cell_area_um2,13591.7
canterbury_ifr,core_area_um2,91949.2
canterbury_ifr,die_area_um2,224236
canterbury_ifr,excepted_endpoints,362
canterbury_ifr,exceptions,14
canterbury_ifr,hold_slack_ns,-0.002992
canterbury_ifr,max_delays_ns,0.666
canterbury_ifr,period_ns,0.666
canterbury_ifr,power_mw,628.944
canterbury_ifr,setup_slack_ns,0.000214
canterbury_ifr,synth_cells,51541
canterbury_ifr,timed_endpoints,84068
canterbury_ifr,wire_length_um,1.93737e+06
ifr_bank,bench_flits_per_cycle,2
ifr_bank,bench_latency_cycles,14
ifr_bank,cell_area_um2,7429.06
ifr_bank,core_area_um2,32147.9
ifr_bank,die_area_um2,32147.9
ifr_bank,excepted_endpoints,0
ifr_bank,exceptions,2
ifr_bank,hold_slack_ns,0.004521
ifr_bank,period_ns,0.666
ifr_bank,power_mw,100.389
ifr_bank,setup_slack_ns,0.002285
ifr_bank,synth_cells,30464
ifr_bank,timed_endpoints,47284
ifr_bank,wire_length_um,431878
ifr_dir,bench_flits_per_cycle,2
ifr_dir,bench_latency_cycles,14
ifr_dir,cell_area_um2,6031.12
ifr_dir,core_area_um2,43880
ifr_dir,die_area_um2,43880
ifr_dir,excepted_endpoints,2
ifr_dir,exceptions,3
ifr_dir,hold_slack_ns,0.005205
ifr_dir,period_ns,0.666
ifr_dir,power_mw,139.986
ifr_dir,setup_slack_ns,0.004854
ifr_dir,synth_cells,34016
ifr_dir,timed_endpoints,28408
ifr_dir,wire_length_um,480547
