name,figure,value
lsc_port,bench_mrecords_per_s,800
lsc_port,cell_area_um2,6189.37
lsc_port,core_area_um2,8346.29
lsc_port,die_area_um2,8787.42
lsc_port,excepted_endpoints,574
lsc_port,exceptions,10
lsc_port,hold_slack_ns,0.008421
lsc_port,max_delays_ns,0.7407
lsc_port,period_ns,0.7407
lsc_port,power_mw,19.8046
lsc_port,setup_slack_ns,0.021695
lsc_port,synth_cells,31598
lsc_port,timed_endpoints,39260
lsc_port,wire_length_um,186744
