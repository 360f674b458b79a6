name,figure,value
dbm_bank,bench_credit_return_cycles,5
dbm_bank,bench_cycles,2000
dbm_bank,bench_random_reads_per_cycle,1.894
dbm_bank,bench_random_writes_per_cycle,1.96
dbm_bank,bench_reads_per_cycle,1.958
dbm_bank,bench_window_end_ns,2293.7
dbm_bank,bench_window_start_ns,627.7
dbm_bank,bench_writes_per_cycle,1.96
dbm_bank,cell_area_um2,3050.69
dbm_bank,core_area_um2,17360.7
dbm_bank,die_area_um2,17934.6
dbm_bank,excepted_endpoints,0
dbm_bank,exceptions,2
dbm_bank,hold_slack_ns,0.007346
dbm_bank,period_ns,0.833
dbm_bank,power_mw,45.2962
dbm_bank,setup_slack_ns,0.022466
dbm_bank,synth_cells,13900
dbm_bank,timed_endpoints,21700
dbm_bank,wire_length_um,146291
dbm_top,bench_credit_return_cycles,5
dbm_top,bench_cycles,2000
dbm_top,bench_random_reads_per_cycle,1.894
dbm_top,bench_random_writes_per_cycle,1.96
dbm_top,bench_reads_per_cycle,1.958
dbm_top,bench_window_end_ns,2293.7
dbm_top,bench_window_start_ns,627.7
dbm_top,bench_writes_per_cycle,1.96
dbm_top,cell_area_um2,11374.6
dbm_top,core_area_um2,163242
dbm_top,die_area_um2,165125
dbm_top,excepted_endpoints,652
dbm_top,exceptions,14
dbm_top,hold_slack_ns,0.008571
dbm_top,max_delays_ns,0.833
dbm_top,period_ns,0.833
dbm_top,setup_slack_ns,0.00437
dbm_top,synth_cells,37909
dbm_top,timed_endpoints,62995
dbm_top,wire_length_um,2.15884e+06
