name,figure,value
lsc_port,bench_mrecords_per_s,99.9
lsc_port,cell_area_um2,6260.23
lsc_port,core_area_um2,8344.43
lsc_port,die_area_um2,8771.09
lsc_port,excepted_endpoints,654
lsc_port,exceptions,12
lsc_port,hold_slack_ns,0.005238
lsc_port,max_delays_ns,10.7407
lsc_port,period_ns,0.7407
lsc_port,power_mw,20.125
lsc_port,setup_slack_ns,0.011518
lsc_port,synth_cells,31598
lsc_port,timed_endpoints,39260
lsc_port,wire_length_um,191522
lsc_top,bench_mrecords_per_s,800
lsc_top,cell_area_um2,25743.4
lsc_top,core_area_um2,191752
lsc_top,die_area_um2,197442
lsc_top,excepted_endpoints,3337
lsc_top,exceptions,19
lsc_top,hold_slack_ns,0.012323
lsc_top,max_delays_ns,13.4407
lsc_top,period_ns,0.7407
lsc_top,power_mw,228.801
lsc_top,setup_slack_ns,0.008117
lsc_top,synth_cells,91738
lsc_top,timed_endpoints,179566
lsc_top,wire_length_um,1.60894e+06
