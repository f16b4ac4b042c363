name,figure,value
hotelier_bfd,bench_cycles,11747
hotelier_bfd,bench_iteration_cycles,79
hotelier_bfd,cell_area_um2,5900.91
hotelier_bfd,core_area_um2,15099.8
hotelier_bfd,die_area_um2,16195
hotelier_bfd,excepted_endpoints,436
hotelier_bfd,exceptions,23
hotelier_bfd,hold_slack_ns,0.011077
hotelier_bfd,max_delays_ns,14.941
hotelier_bfd,period_ns,0.941
hotelier_bfd,power_mw,83.7037
hotelier_bfd,setup_slack_ns,0.050455
hotelier_bfd,synth_cells,34409
hotelier_bfd,timed_endpoints,27006
hotelier_bfd,wire_length_um,508214
hotelier_bfd_1125mhz,bench_cycles,12483
hotelier_bfd_1125mhz,bench_iteration_cycles,79
hotelier_bfd_1125mhz,cell_area_um2,6086.9
hotelier_bfd_1125mhz,core_area_um2,15099.8
hotelier_bfd_1125mhz,die_area_um2,16195
hotelier_bfd_1125mhz,excepted_endpoints,500
hotelier_bfd_1125mhz,exceptions,23
hotelier_bfd_1125mhz,hold_slack_ns,0.010832
hotelier_bfd_1125mhz,max_delays_ns,14.889
hotelier_bfd_1125mhz,period_ns,0.889
hotelier_bfd_1125mhz,power_mw,87.7883
hotelier_bfd_1125mhz,setup_slack_ns,0.051655
hotelier_bfd_1125mhz,synth_cells,34770
hotelier_bfd_1125mhz,timed_endpoints,27898
hotelier_bfd_1125mhz,wire_length_um,481808
hotelier_bfd_1125mhz_compact,bench_cycles,12483
hotelier_bfd_1125mhz_compact,bench_iteration_cycles,79
hotelier_bfd_1125mhz_compact,cell_area_um2,6240.09
hotelier_bfd_1125mhz_compact,core_area_um2,13532.7
hotelier_bfd_1125mhz_compact,die_area_um2,14571.7
hotelier_bfd_1125mhz_compact,excepted_endpoints,500
hotelier_bfd_1125mhz_compact,exceptions,23
hotelier_bfd_1125mhz_compact,hold_slack_ns,0.010825
hotelier_bfd_1125mhz_compact,max_delays_ns,14.889
hotelier_bfd_1125mhz_compact,period_ns,0.889
hotelier_bfd_1125mhz_compact,power_mw,72.9155
hotelier_bfd_1125mhz_compact,setup_slack_ns,0.037311
hotelier_bfd_1125mhz_compact,synth_cells,35079
hotelier_bfd_1125mhz_compact,timed_endpoints,27930
hotelier_bfd_1125mhz_compact,wire_length_um,487252
hotelier_bfd_1125mhz_compact_cts,bench_cycles,12483
hotelier_bfd_1125mhz_compact_cts,bench_iteration_cycles,79
hotelier_bfd_1125mhz_compact_cts,cell_area_um2,6219.26
hotelier_bfd_1125mhz_compact_cts,core_area_um2,13532.7
hotelier_bfd_1125mhz_compact_cts,die_area_um2,14571.7
hotelier_bfd_1125mhz_compact_cts,excepted_endpoints,500
hotelier_bfd_1125mhz_compact_cts,exceptions,23
hotelier_bfd_1125mhz_compact_cts,hold_slack_ns,0.010801
hotelier_bfd_1125mhz_compact_cts,max_delays_ns,14.889
hotelier_bfd_1125mhz_compact_cts,period_ns,0.889
hotelier_bfd_1125mhz_compact_cts,power_mw,73.0911
hotelier_bfd_1125mhz_compact_cts,setup_slack_ns,0.040461
hotelier_bfd_1125mhz_compact_cts,synth_cells,35079
hotelier_bfd_1125mhz_compact_cts,timed_endpoints,27930
hotelier_bfd_1125mhz_compact_cts,wire_length_um,482774
hotelier_bfd_1125mhz_eco,bench_cycles,12483
hotelier_bfd_1125mhz_eco,bench_iteration_cycles,79
hotelier_bfd_1125mhz_eco,cell_area_um2,6086.9
hotelier_bfd_1125mhz_eco,core_area_um2,15099.8
hotelier_bfd_1125mhz_eco,die_area_um2,16195
hotelier_bfd_1125mhz_eco,excepted_endpoints,500
hotelier_bfd_1125mhz_eco,exceptions,23
hotelier_bfd_1125mhz_eco,hold_slack_ns,0.010832
hotelier_bfd_1125mhz_eco,max_delays_ns,14.889
hotelier_bfd_1125mhz_eco,period_ns,0.889
hotelier_bfd_1125mhz_eco,power_mw,87.7883
hotelier_bfd_1125mhz_eco,setup_slack_ns,0.051655
hotelier_bfd_1125mhz_eco,synth_cells,34697
hotelier_bfd_1125mhz_eco,timed_endpoints,27898
hotelier_bfd_1125mhz_eco,wire_length_um,481843
hotelier_bfd_1125mhz_lp,bench_cycles,12483
hotelier_bfd_1125mhz_lp,bench_iteration_cycles,79
hotelier_bfd_1125mhz_lp,cell_area_um2,6115.44
hotelier_bfd_1125mhz_lp,core_area_um2,15099.8
hotelier_bfd_1125mhz_lp,die_area_um2,16195
hotelier_bfd_1125mhz_lp,excepted_endpoints,500
hotelier_bfd_1125mhz_lp,exceptions,23
hotelier_bfd_1125mhz_lp,hold_slack_ns,0.011212
hotelier_bfd_1125mhz_lp,max_delays_ns,14.889
hotelier_bfd_1125mhz_lp,period_ns,0.889
hotelier_bfd_1125mhz_lp,power_mw,72.9914
hotelier_bfd_1125mhz_lp,setup_slack_ns,0.02153
hotelier_bfd_1125mhz_lp,synth_cells,35079
hotelier_bfd_1125mhz_lp,timed_endpoints,27930
hotelier_bfd_1125mhz_lp,wire_length_um,486813
hotelier_bfd_eco,bench_cycles,11815
hotelier_bfd_eco,bench_iteration_cycles,79
hotelier_bfd_eco,cell_area_um2,5964.5
hotelier_bfd_eco,core_area_um2,15099.8
hotelier_bfd_eco,die_area_um2,16195
hotelier_bfd_eco,excepted_endpoints,500
hotelier_bfd_eco,exceptions,23
hotelier_bfd_eco,hold_slack_ns,0.009359
hotelier_bfd_eco,max_delays_ns,14.941
hotelier_bfd_eco,period_ns,0.941
hotelier_bfd_eco,power_mw,83.8125
hotelier_bfd_eco,setup_slack_ns,0.006671
hotelier_bfd_eco,synth_cells,34724
hotelier_bfd_eco,timed_endpoints,27278
hotelier_bfd_eco,wire_length_um,519918
