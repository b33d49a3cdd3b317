name,figure,value
jericho_pke,bench_cycles,94903
jericho_pke,bench_elements,3
jericho_pke,bench_exp1024_first_cycles,31408
jericho_pke,bench_exp1024_second_cycles,31408
jericho_pke,bench_mul2048_cycles,5902
jericho_pke,cell_area_um2,701687
jericho_pke,core_area_um2,1.75454e+06
jericho_pke,die_area_um2,1.81411e+06
jericho_pke,excepted_endpoints,4
jericho_pke,exceptions,7
jericho_pke,exp1024_cycle_difference,0
jericho_pke,hold_slack_ns,0.058452
jericho_pke,max_delays_ns,7.518
jericho_pke,mul2048_cycles_at_four_elements,4426.5
jericho_pke,period_ns,7.518
jericho_pke,power_mw,63.5773
jericho_pke,setup_slack_ns,0.166551
jericho_pke,synth_cells,45360
jericho_pke,timed_endpoints,26500
jericho_pke,wire_length_um,2.2473e+06
jericho_pke4,bench_cycles,71647
jericho_pke4,bench_elements,4
jericho_pke4,bench_exp1024_first_cycles,23656
jericho_pke4,bench_exp1024_second_cycles,23656
jericho_pke4,bench_mul2048_cycles,4440
jericho_pke4,cell_area_um2,822841
jericho_pke4,core_area_um2,1.92317e+06
jericho_pke4,die_area_um2,1.98552e+06
jericho_pke4,excepted_endpoints,4
jericho_pke4,exceptions,7
jericho_pke4,exp1024_cycle_difference,0
jericho_pke4,hold_slack_ns,0.052492
jericho_pke4,max_delays_ns,7.518
jericho_pke4,period_ns,7.518
jericho_pke4,power_mw,73.0321
jericho_pke4,setup_slack_ns,0.154264
jericho_pke4,synth_cells,81103
jericho_pke4,timed_endpoints,29534
jericho_pke4,wire_length_um,2.57029e+06
jericho_pke_eco1,bench_cycles,94903
jericho_pke_eco1,bench_elements,3
jericho_pke_eco1,bench_exp1024_first_cycles,31408
jericho_pke_eco1,bench_exp1024_second_cycles,31408
jericho_pke_eco1,bench_mul2048_cycles,5902
jericho_pke_eco1,cell_area_um2,701926
jericho_pke_eco1,core_area_um2,1.75454e+06
jericho_pke_eco1,die_area_um2,1.81411e+06
jericho_pke_eco1,excepted_endpoints,4
jericho_pke_eco1,exceptions,7
jericho_pke_eco1,exp1024_cycle_difference,0
jericho_pke_eco1,hold_slack_ns,0.058411
jericho_pke_eco1,max_delays_ns,7.518
jericho_pke_eco1,mul2048_cycles_at_four_elements,4426.5
jericho_pke_eco1,period_ns,7.518
jericho_pke_eco1,power_mw,63.5821
jericho_pke_eco1,setup_slack_ns,0.166523
jericho_pke_eco1,synth_cells,45086
jericho_pke_eco1,timed_endpoints,26505
jericho_pke_eco1,wire_length_um,2.24982e+06
jericho_pke_eco2,bench_cycles,94903
jericho_pke_eco2,bench_elements,3
jericho_pke_eco2,bench_exp1024_first_cycles,31408
jericho_pke_eco2,bench_exp1024_second_cycles,31408
jericho_pke_eco2,bench_mul2048_cycles,5902
jericho_pke_eco2,cell_area_um2,712040
jericho_pke_eco2,core_area_um2,1.75454e+06
jericho_pke_eco2,die_area_um2,1.81411e+06
jericho_pke_eco2,excepted_endpoints,4
jericho_pke_eco2,exceptions,7
jericho_pke_eco2,exp1024_cycle_difference,0
jericho_pke_eco2,hold_slack_ns,0.066746
jericho_pke_eco2,max_delays_ns,7.518
jericho_pke_eco2,mul2048_cycles_at_four_elements,4426.5
jericho_pke_eco2,period_ns,7.518
jericho_pke_eco2,power_mw,63.9007
jericho_pke_eco2,setup_slack_ns,0.10726
jericho_pke_eco2,synth_cells,46079
jericho_pke_eco2,timed_endpoints,26511
jericho_pke_eco2,wire_length_um,2.26195e+06
