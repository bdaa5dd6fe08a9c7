name,figure,value
bmrx,bench_idle_end_ns,1145.9
bmrx,bench_idle_start_ns,441.1
bmrx,bench_load_end_ns,3128.1
bmrx,bench_load_start_ns,1312.1
bmrx,bench_samples_per_cycle,8
bmrx,cell_area_um2,7053.45
bmrx,core_area_um2,17154.5
bmrx,die_area_um2,18335.8
bmrx,excepted_endpoints,658
bmrx,exceptions,13
bmrx,hold_slack_ns,0.009659
bmrx,max_delays_ns,0.8889
bmrx,period_ns,0.8889
bmrx,power_mw,82.451
bmrx,setup_slack_ns,0.024706
bmrx,synth_cells,39328
bmrx,timed_endpoints,52882
bmrx,wire_length_um,364143
