name,figure,value
lvd,bench_frame_cycles,2061
lvd,bench_list8_cycles,6250
lvd,cell_area_um2,671484
lvd,core_area_um2,6.822e+06
lvd,die_area_um2,6.94343e+06
lvd,excepted_endpoints,2190
lvd,exceptions,10
lvd,hold_slack_ns,0.032743
lvd,max_delays_ns,8.695
lvd,period_ns,8.695
lvd,power_mw,42.0933
lvd,setup_slack_ns,0.349134
lvd,synth_cells,24115
lvd,timed_endpoints,26298
lvd,wire_length_um,3.052e+06
lvd_excess,bench_frame_cycles,2061
lvd_excess,bench_list8_cycles,6250
lvd_excess,cell_area_um2,672848
lvd_excess,core_area_um2,6.822e+06
lvd_excess,die_area_um2,6.94343e+06
lvd_excess,excepted_endpoints,2352
lvd_excess,exceptions,10
lvd_excess,hold_slack_ns,0.032701
lvd_excess,max_delays_ns,8.695
lvd_excess,period_ns,8.695
lvd_excess,power_mw,42.1642
lvd_excess,setup_slack_ns,0.345917
lvd_excess,synth_cells,23733
lvd_excess,timed_endpoints,26356
lvd_excess,wire_length_um,3.06623e+06
lvd_reduced,bench_frame_cycles,2061
lvd_reduced,bench_list8_cycles,6250
lvd_reduced,cell_area_um2,673110
lvd_reduced,core_area_um2,6.822e+06
lvd_reduced,die_area_um2,6.94343e+06
lvd_reduced,excepted_endpoints,2190
lvd_reduced,exceptions,10
lvd_reduced,hold_slack_ns,0.048851
lvd_reduced,max_delays_ns,8.695
lvd_reduced,period_ns,8.695
lvd_reduced,power_mw,42.2357
lvd_reduced,setup_slack_ns,0.343422
lvd_reduced,synth_cells,37084
lvd_reduced,timed_endpoints,26298
lvd_reduced,wire_length_um,3.08621e+06
lvd_reduced_excess,bench_frame_cycles,2061
lvd_reduced_excess,bench_list8_cycles,6250
lvd_reduced_excess,cell_area_um2,674501
lvd_reduced_excess,core_area_um2,6.822e+06
lvd_reduced_excess,die_area_um2,6.94343e+06
lvd_reduced_excess,excepted_endpoints,2352
lvd_reduced_excess,exceptions,10
lvd_reduced_excess,hold_slack_ns,0.048839
lvd_reduced_excess,max_delays_ns,8.695
lvd_reduced_excess,period_ns,8.695
lvd_reduced_excess,power_mw,42.3075
lvd_reduced_excess,setup_slack_ns,0.340009
lvd_reduced_excess,synth_cells,23733
lvd_reduced_excess,timed_endpoints,26356
lvd_reduced_excess,wire_length_um,3.09908e+06
