name,figure,value
kutchel_tc,bench_cycles,8336
kutchel_tc,cell_area_um2,4.07219e+06
kutchel_tc,core_area_um2,8.27503e+06
kutchel_tc,die_area_um2,8.63625e+06
kutchel_tc,excepted_endpoints,22348
kutchel_tc,exceptions,8
kutchel_tc,hold_slack_ns,0.117623
kutchel_tc,max_delays_ns,12
kutchel_tc,period_ns,8
kutchel_tc,setup_slack_ns,-0.243715
kutchel_tc,synth_cells,176619
kutchel_tc,timed_endpoints,161471
kutchel_tc,wire_length_um,1.51599e+07
