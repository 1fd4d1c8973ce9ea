name,figure,value
kpsd,bench_line_cycles,1024
kpsd,cell_area_um2,932961
kpsd,core_area_um2,5.24126e+06
kpsd,die_area_um2,5.29928e+06
kpsd,excepted_endpoints,844
kpsd,exceptions,13
kpsd,hold_slack_ns,0.032908
kpsd,max_delays_ns,8
kpsd,period_ns,8.333
kpsd,power_mw,168.227
kpsd,setup_slack_ns,0.015581
kpsd,synth_cells,40970
kpsd,timed_endpoints,40776
kpsd,wire_length_um,3.13837e+06
