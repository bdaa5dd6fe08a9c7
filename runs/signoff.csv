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
bmrx_compact,bench_idle_end_ns,1145.9
bmrx_compact,bench_idle_start_ns,441.1
bmrx_compact,bench_load_end_ns,3128.1
bmrx_compact,bench_load_start_ns,1312.1
bmrx_compact,bench_samples_per_cycle,8
bmrx_compact,cell_area_um2,7052.36
bmrx_compact,core_area_um2,15326.5
bmrx_compact,die_area_um2,16446.2
bmrx_compact,excepted_endpoints,722
bmrx_compact,exceptions,13
bmrx_compact,hold_slack_ns,0.010544
bmrx_compact,max_delays_ns,0.8889
bmrx_compact,period_ns,0.8889
bmrx_compact,power_mw,82.394
bmrx_compact,setup_slack_ns,0.021531
bmrx_compact,synth_cells,39850
bmrx_compact,timed_endpoints,52882
bmrx_compact,wire_length_um,345707
bmrx_eco1,bench_idle_end_ns,1145.9
bmrx_eco1,bench_idle_start_ns,441.1
bmrx_eco1,bench_load_end_ns,3128.1
bmrx_eco1,bench_load_start_ns,1312.1
bmrx_eco1,bench_samples_per_cycle,8
bmrx_eco1,cell_area_um2,7066.44
bmrx_eco1,core_area_um2,17154.5
bmrx_eco1,die_area_um2,18335.8
bmrx_eco1,excepted_endpoints,722
bmrx_eco1,exceptions,13
bmrx_eco1,hold_slack_ns,0.009659
bmrx_eco1,max_delays_ns,0.8889
bmrx_eco1,period_ns,0.8889
bmrx_eco1,power_mw,82.4523
bmrx_eco1,setup_slack_ns,0.024706
bmrx_eco1,synth_cells,39850
bmrx_eco1,timed_endpoints,52882
bmrx_eco1,wire_length_um,365718
bmrx_eco2,bench_idle_end_ns,1043.3
bmrx_eco2,bench_idle_start_ns,421.1
bmrx_eco2,bench_load_end_ns,2827.3
bmrx_eco2,bench_load_start_ns,1192.9
bmrx_eco2,bench_samples_per_cycle,8
bmrx_eco2,cell_area_um2,7250.08
bmrx_eco2,core_area_um2,17154.5
bmrx_eco2,die_area_um2,18335.8
bmrx_eco2,excepted_endpoints,732
bmrx_eco2,exceptions,13
bmrx_eco2,hold_slack_ns,0.011103
bmrx_eco2,max_delays_ns,0.8
bmrx_eco2,period_ns,0.8
bmrx_eco2,power_mw,91.5347
bmrx_eco2,setup_slack_ns,0.01738
bmrx_eco2,synth_cells,39346
bmrx_eco2,timed_endpoints,52887
bmrx_eco2,wire_length_um,364743
bmrx_fast,bench_idle_end_ns,1043.3
bmrx_fast,bench_idle_start_ns,421.1
bmrx_fast,bench_load_end_ns,2827.3
bmrx_fast,bench_load_start_ns,1192.9
bmrx_fast,bench_samples_per_cycle,8
bmrx_fast,cell_area_um2,7125.99
bmrx_fast,core_area_um2,17154.5
bmrx_fast,die_area_um2,18335.8
bmrx_fast,excepted_endpoints,722
bmrx_fast,exceptions,13
bmrx_fast,hold_slack_ns,0.011003
bmrx_fast,max_delays_ns,0.8
bmrx_fast,period_ns,0.8
bmrx_fast,power_mw,91.5148
bmrx_fast,setup_slack_ns,0.01738
bmrx_fast,synth_cells,39453
bmrx_fast,timed_endpoints,52882
bmrx_fast,wire_length_um,362794
bmrx_repair,bench_idle_end_ns,1043.3
bmrx_repair,bench_idle_start_ns,421.1
bmrx_repair,bench_load_end_ns,2827.3
bmrx_repair,bench_load_start_ns,1192.9
bmrx_repair,bench_samples_per_cycle,8
bmrx_repair,cell_area_um2,7257.12
bmrx_repair,core_area_um2,17154.5
bmrx_repair,die_area_um2,18335.8
bmrx_repair,excepted_endpoints,734
bmrx_repair,exceptions,13
bmrx_repair,hold_slack_ns,0.011043
bmrx_repair,max_delays_ns,0.8
bmrx_repair,period_ns,0.8
bmrx_repair,power_mw,91.8617
bmrx_repair,setup_slack_ns,0.015964
bmrx_repair,synth_cells,39416
bmrx_repair,timed_endpoints,53217
bmrx_repair,wire_length_um,375808
bmrx_spare,bench_idle_end_ns,1043.3
bmrx_spare,bench_idle_start_ns,421.1
bmrx_spare,bench_load_end_ns,2827.3
bmrx_spare,bench_load_start_ns,1192.9
bmrx_spare,bench_samples_per_cycle,8
bmrx_spare,cell_area_um2,7250.08
bmrx_spare,core_area_um2,17154.5
bmrx_spare,die_area_um2,18335.8
bmrx_spare,excepted_endpoints,730
bmrx_spare,exceptions,13
bmrx_spare,hold_slack_ns,0.011103
bmrx_spare,max_delays_ns,0.8
bmrx_spare,period_ns,0.8
bmrx_spare,power_mw,91.5326
bmrx_spare,setup_slack_ns,0.01738
bmrx_spare,synth_cells,39453
bmrx_spare,timed_endpoints,52882
bmrx_spare,wire_length_um,364700
bmrx_mend,bench_idle_end_ns,1043.3
bmrx_mend,bench_idle_start_ns,421.1
bmrx_mend,bench_load_end_ns,2827.3
bmrx_mend,bench_load_start_ns,1192.9
bmrx_mend,bench_samples_per_cycle,8
bmrx_mend,cell_area_um2,7658.19
bmrx_mend,core_area_um2,17154.5
bmrx_mend,die_area_um2,18335.8
bmrx_mend,excepted_endpoints,736
bmrx_mend,exceptions,13
bmrx_mend,hold_slack_ns,0.013085
bmrx_mend,max_delays_ns,0.8
bmrx_mend,period_ns,0.8
bmrx_mend,power_mw,92.6008
bmrx_mend,setup_slack_ns,0.016437
bmrx_mend,synth_cells,42096
bmrx_mend,timed_endpoints,56206
bmrx_mend,wire_length_um,390795
