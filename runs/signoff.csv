name,figure,value
iru-1.0,bench_chirp_cycles,24294
iru-1.0,bench_iteration_cycles,4754
iru-1.0,cell_area_um2,662154
iru-1.0,core_area_um2,1.89979e+06
iru-1.0,die_area_um2,1.97729e+06
iru-1.0,excepted_endpoints,984
iru-1.0,exceptions,12
iru-1.0,hold_slack_ns,0.079426
iru-1.0,max_delays_ns,7
iru-1.0,period_ns,7.042
iru-1.0,power_mw,27.764
iru-1.0,setup_slack_ns,0.609281
iru-1.0,synth_cells,31431
iru-1.0,timed_endpoints,24403
iru-1.0,wire_length_um,2.04823e+06
iru-1.1,bench_chirp_cycles,24294
iru-1.1,bench_iteration_cycles,4754
iru-1.1,cell_area_um2,662154
iru-1.1,core_area_um2,1.89979e+06
iru-1.1,die_area_um2,1.97729e+06
iru-1.1,excepted_endpoints,984
iru-1.1,exceptions,12
iru-1.1,hold_slack_ns,0.079426
iru-1.1,max_delays_ns,7
iru-1.1,period_ns,7.042
iru-1.1,power_mw,27.7643
iru-1.1,setup_slack_ns,0.609281
iru-1.1,synth_cells,31562
iru-1.1,timed_endpoints,24403
iru-1.1,wire_length_um,2.04826e+06
iru-1.2,bench_chirp_cycles,24294
iru-1.2,bench_iteration_cycles,4754
iru-1.2,cell_area_um2,646777
iru-1.2,core_area_um2,1.89979e+06
iru-1.2,die_area_um2,1.97729e+06
iru-1.2,excepted_endpoints,984
iru-1.2,exceptions,12
iru-1.2,hold_slack_ns,0.05998
iru-1.2,max_delays_ns,7
iru-1.2,period_ns,7.042
iru-1.2,power_mw,22.2563
iru-1.2,setup_slack_ns,0.452594
iru-1.2,synth_cells,31230
iru-1.2,timed_endpoints,23933
iru-1.2,wire_length_um,2.0333e+06
iru-1.3,bench_chirp_cycles,24294
iru-1.3,bench_iteration_cycles,4754
iru-1.3,cell_area_um2,653518
iru-1.3,core_area_um2,1.89979e+06
iru-1.3,die_area_um2,1.97729e+06
iru-1.3,excepted_endpoints,984
iru-1.3,exceptions,12
iru-1.3,hold_slack_ns,0.06904
iru-1.3,max_delays_ns,6.4
iru-1.3,period_ns,6.4
iru-1.3,power_mw,23.9718
iru-1.3,setup_slack_ns,0.302454
iru-1.3,synth_cells,32003
iru-1.3,timed_endpoints,23936
iru-1.3,wire_length_um,2.06805e+06
iru-1.4,bench_chirp_cycles,24294
iru-1.4,bench_iteration_cycles,4754
iru-1.4,cell_area_um2,653518
iru-1.4,core_area_um2,1.89979e+06
iru-1.4,die_area_um2,1.97729e+06
iru-1.4,excepted_endpoints,984
iru-1.4,exceptions,12
iru-1.4,hold_slack_ns,0.069043
iru-1.4,max_delays_ns,6.4
iru-1.4,period_ns,6.4
iru-1.4,power_mw,23.9776
iru-1.4,setup_slack_ns,0.302454
iru-1.4,synth_cells,31750
iru-1.4,timed_endpoints,23936
iru-1.4,wire_length_um,2.06989e+06
iru-1.5,bench_chirp_cycles,24294
iru-1.5,bench_iteration_cycles,4754
iru-1.5,cell_area_um2,490704
iru-1.5,core_area_um2,1.58094e+06
iru-1.5,die_area_um2,1.65174e+06
iru-1.5,excepted_endpoints,986
iru-1.5,exceptions,12
iru-1.5,hold_slack_ns,0.1103
iru-1.5,max_delays_ns,6.4
iru-1.5,period_ns,6.4
iru-1.5,power_mw,23.3139
iru-1.5,setup_slack_ns,0.310028
iru-1.5,synth_cells,24714
iru-1.5,timed_endpoints,17250
iru-1.5,wire_length_um,1.57174e+06
iru-1.5-142,bench_chirp_cycles,24294
iru-1.5-142,bench_iteration_cycles,4754
iru-1.5-142,cell_area_um2,490704
iru-1.5-142,core_area_um2,1.58094e+06
iru-1.5-142,die_area_um2,1.65174e+06
iru-1.5-142,excepted_endpoints,986
iru-1.5-142,exceptions,12
iru-1.5-142,hold_slack_ns,0.1103
iru-1.5-142,max_delays_ns,7
iru-1.5-142,period_ns,7.042
iru-1.5-142,power_mw,21.2029
iru-1.5-142,setup_slack_ns,0.952029
iru-1.5-142,synth_cells,24714
iru-1.5-142,timed_endpoints,17250
iru-1.5-142,wire_length_um,1.57174e+06
iru-2.0,bench_chirp_cycles,24294
iru-2.0,bench_iteration_cycles,4754
iru-2.0,cell_area_um2,655995
iru-2.0,core_area_um2,1.88261e+06
iru-2.0,die_area_um2,1.9468e+06
iru-2.0,excepted_endpoints,984
iru-2.0,exceptions,12
iru-2.0,hold_slack_ns,0.036125
iru-2.0,max_delays_ns,6.4
iru-2.0,period_ns,6.4
iru-2.0,power_mw,23.9295
iru-2.0,setup_slack_ns,0.39362
iru-2.0,synth_cells,31750
iru-2.0,timed_endpoints,23952
iru-2.0,wire_length_um,2.12849e+06
iru-2.1,bench_chirp_cycles,24294
iru-2.1,bench_iteration_cycles,4754
iru-2.1,cell_area_um2,495268
iru-2.1,core_area_um2,1.58704e+06
iru-2.1,die_area_um2,1.64602e+06
iru-2.1,excepted_endpoints,986
iru-2.1,exceptions,12
iru-2.1,hold_slack_ns,0.117812
iru-2.1,max_delays_ns,6.4
iru-2.1,period_ns,6.4
iru-2.1,power_mw,23.0255
iru-2.1,setup_slack_ns,0.251942
iru-2.1,synth_cells,24714
iru-2.1,timed_endpoints,17266
iru-2.1,wire_length_um,1.6188e+06
iru-3.0,bench_chirp_cycles,53036
iru-3.0,bench_iteration_cycles,10400
iru-3.0,cell_area_um2,499590
iru-3.0,core_area_um2,2.07018e+06
iru-3.0,die_area_um2,2.15103e+06
iru-3.0,excepted_endpoints,994
iru-3.0,exceptions,12
iru-3.0,hold_slack_ns,0.101646
iru-3.0,max_delays_ns,7
iru-3.0,period_ns,7.042
iru-3.0,power_mw,25.5928
iru-3.0,setup_slack_ns,0.194468
iru-3.0,synth_cells,25333
iru-3.0,timed_endpoints,17698
iru-3.0,wire_length_um,1.67332e+06
