name,figure,value
kutchel_tc,bench_copy_gbps,16
kutchel_tc,bench_cycles,13591
kutchel_tc,bench_engines,4
kutchel_tc,cell_area_um2,4.17077e+06
kutchel_tc,copy_gbps_per_engine,4
kutchel_tc,core_area_um2,8.27503e+06
kutchel_tc,die_area_um2,8.63625e+06
kutchel_tc,excepted_endpoints,23322
kutchel_tc,exceptions,8
kutchel_tc,hold_slack_ns,0.116711
kutchel_tc,max_delays_ns,12
kutchel_tc,period_ns,8
kutchel_tc,power_mw,230.863
kutchel_tc,setup_slack_ns,0.178318
kutchel_tc,synth_cells,176578
kutchel_tc,timed_endpoints,163979
kutchel_tc,wire_length_um,1.51477e+07
kutchel_tc_eco,bench_copy_gbps,16
kutchel_tc_eco,bench_cycles,13591
kutchel_tc_eco,bench_engines,4
kutchel_tc_eco,cell_area_um2,4.17077e+06
kutchel_tc_eco,copy_gbps_per_engine,4
kutchel_tc_eco,core_area_um2,8.27503e+06
kutchel_tc_eco,die_area_um2,8.63625e+06
kutchel_tc_eco,eco_cells_added,0
kutchel_tc_eco,eco_cells_moved,0
kutchel_tc_eco,eco_cells_removed,0
kutchel_tc_eco,eco_cells_resized,0
kutchel_tc_eco,excepted_endpoints,23322
kutchel_tc_eco,exceptions,8
kutchel_tc_eco,hold_slack_ns,0.116846
kutchel_tc_eco,max_delays_ns,12
kutchel_tc_eco,period_ns,8
kutchel_tc_eco,power_mw,230.775
kutchel_tc_eco,setup_slack_ns,0.177934
kutchel_tc_eco,synth_cells,177498
kutchel_tc_eco,timed_endpoints,163989
kutchel_tc_eco,wire_length_um,1.51757e+07
