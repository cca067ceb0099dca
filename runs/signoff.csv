name,figure,value
iru,bench_chirp_cycles,24294
iru,bench_iteration_cycles,4754
iru,cell_area_um2,662154
iru,core_area_um2,1.89979e+06
iru,die_area_um2,1.97729e+06
iru,excepted_endpoints,984
iru,exceptions,12
iru,hold_slack_ns,0.079426
iru,max_delays_ns,7
iru,period_ns,7.042
iru,power_mw,27.7643
iru,setup_slack_ns,0.609281
iru,synth_cells,31562
iru,timed_endpoints,24403
iru,wire_length_um,2.04826e+06
