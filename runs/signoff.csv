name,figure,value
mju,bench_pairs_per_cycle,1
mju,bench_rows_per_cycle,1
mju,bench_tie_cycles,3
mju,cell_area_um2,11889.5
mju,core_area_um2,29801.5
mju,die_area_um2,31324.8
mju,excepted_endpoints,892
mju,exceptions,18
mju,hold_slack_ns,0.005639
mju,max_delays_ns,1.176
mju,period_ns,1.176
mju,power_mw,96.6505
mju,setup_slack_ns,0.01425
mju,synth_cells,72784
mju,timed_endpoints,56052
mju,wire_length_um,597136
mju_b,bench_pairs_per_cycle,1
mju_b,bench_rows_per_cycle,1
mju_b,bench_tie_cycles,3
mju_b,cell_area_um2,11962.3
mju_b,core_area_um2,29801.5
mju_b,die_area_um2,31324.8
mju_b,excepted_endpoints,892
mju_b,exceptions,18
mju_b,hold_slack_ns,0.005124
mju_b,max_delays_ns,1.176
mju_b,moved_pct,0
mju_b,period_ns,1.176
mju_b,power_mw,96.8
mju_b,setup_slack_ns,0.042602
mju_b,synth_cells,72784
mju_b,timed_endpoints,56052
mju_b,wire_length_um,598970
mju_fast,bench_pairs_per_cycle,1
mju_fast,bench_rows_per_cycle,1
mju_fast,bench_tie_cycles,3
mju_fast,cell_area_um2,12536.7
mju_fast,core_area_um2,29801.5
mju_fast,die_area_um2,31324.8
mju_fast,excepted_endpoints,876
mju_fast,exceptions,18
mju_fast,hold_slack_ns,0.008448
mju_fast,max_delays_ns,1
mju_fast,period_ns,1
mju_fast,power_mw,112.984
mju_fast,setup_slack_ns,0.011261
mju_fast,synth_cells,72535
mju_fast,timed_endpoints,55432
mju_fast,wire_length_um,623960
