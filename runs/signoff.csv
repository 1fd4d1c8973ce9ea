name,figure,value
kpsd-base,bench_line_cycles,1024
kpsd-base,cell_area_um2,878696
kpsd-base,core_area_um2,5.24126e+06
kpsd-base,die_area_um2,5.29928e+06
kpsd-base,excepted_endpoints,844
kpsd-base,exceptions,13
kpsd-base,hold_slack_ns,0.038876
kpsd-base,max_delays_ns,8
kpsd-base,period_ns,8.333
kpsd-base,power_mw,149.478
kpsd-base,setup_slack_ns,0.333392
kpsd-base,synth_cells,40970
kpsd-base,timed_endpoints,40776
kpsd-base,wire_length_um,3.04869e+06
kpsd-eco,bench_line_cycles,1024
kpsd-eco,cell_area_um2,879884
kpsd-eco,core_area_um2,5.24126e+06
kpsd-eco,die_area_um2,5.29928e+06
kpsd-eco,eco_cells,61
kpsd-eco,excepted_endpoints,848
kpsd-eco,exceptions,13
kpsd-eco,hold_slack_ns,0.050368
kpsd-eco,max_delays_ns,8
kpsd-eco,period_ns,8.333
kpsd-eco,power_mw,149.312
kpsd-eco,setup_slack_ns,0.271165
kpsd-eco,synth_cells,41077
kpsd-eco,timed_endpoints,40818
kpsd-eco,wire_length_um,3.05558e+06
