name,figure,value
dbm_bank,bench_credit_return_cycles,5
dbm_bank,bench_cycles,2000
dbm_bank,bench_random_reads_per_cycle,1.916
dbm_bank,bench_random_writes_per_cycle,1.961
dbm_bank,bench_reads_per_cycle,1.958
dbm_bank,bench_window_end_ns,2293.7
dbm_bank,bench_window_start_ns,627.7
dbm_bank,bench_writes_per_cycle,1.961
dbm_bank,cell_area_um2,3188.12
dbm_bank,core_area_um2,17360.7
dbm_bank,die_area_um2,17934.6
dbm_bank,excepted_endpoints,0
dbm_bank,exceptions,2
dbm_bank,hold_slack_ns,0.004136
dbm_bank,period_ns,0.833
dbm_bank,power_mw,45.816
dbm_bank,setup_slack_ns,0.019062
dbm_bank,synth_cells,13960
dbm_bank,timed_endpoints,21700
dbm_bank,wire_length_um,148305
dbm_top,bench_credit_return_cycles,5
dbm_top,bench_cycles,2000
dbm_top,bench_random_reads_per_cycle,1.916
dbm_top,bench_random_writes_per_cycle,1.961
dbm_top,bench_reads_per_cycle,1.958
dbm_top,bench_window_end_ns,2293.7
dbm_top,bench_window_start_ns,627.7
dbm_top,bench_writes_per_cycle,1.961
dbm_top,cell_area_um2,9776.11
dbm_top,core_area_um2,163242
dbm_top,die_area_um2,165125
dbm_top,excepted_endpoints,1036
dbm_top,exceptions,14
dbm_top,hold_slack_ns,0.009612
dbm_top,max_delays_ns,0.833
dbm_top,period_ns,0.833
dbm_top,power_mw,310.006
dbm_top,reads_behind_writes,0.003
dbm_top,setup_slack_ns,0.017028
dbm_top,synth_cells,39090
dbm_top,timed_endpoints,63021
dbm_top,wire_length_um,1.96533e+06
dbm_top_rev2,bench_credit_return_cycles,5
dbm_top_rev2,bench_cycles,2000
dbm_top_rev2,bench_random_reads_per_cycle,1.894
dbm_top_rev2,bench_random_writes_per_cycle,1.96
dbm_top_rev2,bench_reads_per_cycle,1.958
dbm_top_rev2,bench_window_end_ns,2293.7
dbm_top_rev2,bench_window_start_ns,627.7
dbm_top_rev2,bench_writes_per_cycle,1.96
dbm_top_rev2,cell_area_um2,9802.43
dbm_top_rev2,core_area_um2,163242
dbm_top_rev2,die_area_um2,165125
dbm_top_rev2,excepted_endpoints,1036
dbm_top_rev2,exceptions,14
dbm_top_rev2,hold_slack_ns,0.004267
dbm_top_rev2,max_delays_ns,0.833
dbm_top_rev2,period_ns,0.833
dbm_top_rev2,power_mw,309.693
dbm_top_rev2,setup_slack_ns,0.019344
dbm_top_rev2,synth_cells,39103
dbm_top_rev2,timed_endpoints,63031
dbm_top_rev2,wire_length_um,2.02022e+06
