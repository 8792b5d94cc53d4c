name,figure,value
dvf,bench_event_cycles,455
dvf,bench_fill_cycles,492
dvf,bench_fill_cycles_mean,451.3
dvf,bench_fill_cycles_min,416
dvf,bench_fill_events,24
dvf,bench_two_bank_fill_cycles,776
dvf,bench_two_bank_list_exact,1
dvf,cell_area_um2,7268.03
dvf,core_area_um2,14808.6
dvf,die_area_um2,16124.3
dvf,excepted_endpoints,5776
dvf,exceptions,10
dvf,hold_slack_ns,0.011917
dvf,max_delays_ns,2.9
dvf,period_ns,0.8928
dvf,power_mw,34.3786
dvf,setup_slack_ns,0.042914
dvf,synth_cells,39084
dvf,timed_endpoints,33760
dvf,wire_length_um,296123
dvf_1200,bench_event_cycles,455
dvf_1200,bench_fill_cycles,492
dvf_1200,bench_fill_cycles_mean,451.3
dvf_1200,bench_fill_cycles_min,416
dvf_1200,bench_fill_events,24
dvf_1200,bench_two_bank_fill_cycles,776
dvf_1200,bench_two_bank_list_exact,1
dvf_1200,cell_area_um2,7363.48
dvf_1200,core_area_um2,14808.6
dvf_1200,die_area_um2,16124.3
dvf_1200,excepted_endpoints,5854
dvf_1200,exceptions,10
dvf_1200,hold_slack_ns,0.012
dvf_1200,max_delays_ns,2.9
dvf_1200,period_ns,0.8333
dvf_1200,power_mw,37.1475
dvf_1200,setup_slack_ns,0.045759
dvf_1200,synth_cells,39709
dvf_1200,timed_endpoints,33916
dvf_1200,wire_length_um,297921
dvf_eco1,bench_event_cycles,455
dvf_eco1,bench_fill_cycles,492
dvf_eco1,bench_fill_cycles_mean,451.3
dvf_eco1,bench_fill_cycles_min,416
dvf_eco1,bench_fill_events,24
dvf_eco1,bench_two_bank_fill_cycles,776
dvf_eco1,bench_two_bank_list_exact,1
dvf_eco1,cell_area_um2,7307.31
dvf_eco1,core_area_um2,14808.6
dvf_eco1,die_area_um2,16124.3
dvf_eco1,excepted_endpoints,5854
dvf_eco1,exceptions,10
dvf_eco1,hold_slack_ns,0.011867
dvf_eco1,max_delays_ns,2.9
dvf_eco1,period_ns,0.8928
dvf_eco1,power_mw,34.4997
dvf_eco1,setup_slack_ns,0.042904
dvf_eco1,synth_cells,39285
dvf_eco1,timed_endpoints,33916
dvf_eco1,wire_length_um,301526
dvf_eco2,bench_event_cycles,455
dvf_eco2,bench_fill_cycles,492
dvf_eco2,bench_fill_cycles_mean,451.3
dvf_eco2,bench_fill_cycles_min,416
dvf_eco2,bench_fill_events,24
dvf_eco2,bench_two_bank_fill_cycles,776
dvf_eco2,bench_two_bank_list_exact,1
dvf_eco2,cell_area_um2,7059.42
dvf_eco2,core_area_um2,14808.6
dvf_eco2,die_area_um2,16124.3
dvf_eco2,excepted_endpoints,5856
dvf_eco2,exceptions,9
dvf_eco2,hold_slack_ns,0.012474
dvf_eco2,max_delays_ns,2.9
dvf_eco2,period_ns,0.8928
dvf_eco2,power_mw,31.7704
dvf_eco2,setup_slack_ns,0.02504
dvf_eco2,synth_cells,39297
dvf_eco2,timed_endpoints,42452
dvf_eco2,wire_length_um,304265
dvf_lp,bench_event_cycles,455
dvf_lp,bench_fill_cycles,492
dvf_lp,bench_fill_cycles_mean,451.3
dvf_lp,bench_fill_cycles_min,416
dvf_lp,bench_fill_events,24
dvf_lp,bench_two_bank_fill_cycles,776
dvf_lp,bench_two_bank_list_exact,1
dvf_lp,cell_area_um2,6902.83
dvf_lp,core_area_um2,14808.6
dvf_lp,die_area_um2,16124.3
dvf_lp,excepted_endpoints,5856
dvf_lp,exceptions,10
dvf_lp,hold_slack_ns,0.012537
dvf_lp,max_delays_ns,2.9
dvf_lp,period_ns,0.8928
dvf_lp,power_mw,31.1744
dvf_lp,setup_slack_ns,0.035067
dvf_lp,synth_cells,39285
dvf_lp,timed_endpoints,33918
dvf_lp,wire_length_um,299051
dvf_spare,bench_event_cycles,455
dvf_spare,bench_fill_cycles,492
dvf_spare,bench_fill_cycles_mean,451.3
dvf_spare,bench_fill_cycles_min,416
dvf_spare,bench_fill_events,24
dvf_spare,bench_two_bank_fill_cycles,776
dvf_spare,bench_two_bank_list_exact,1
dvf_spare,cell_area_um2,7059.42
dvf_spare,core_area_um2,14808.6
dvf_spare,die_area_um2,16124.3
dvf_spare,excepted_endpoints,5856
dvf_spare,exceptions,10
dvf_spare,hold_slack_ns,0.012474
dvf_spare,max_delays_ns,2.9
dvf_spare,period_ns,0.8928
dvf_spare,power_mw,31.7703
dvf_spare,setup_slack_ns,0.02504
dvf_spare,synth_cells,39285
dvf_spare,timed_endpoints,33918
dvf_spare,wire_length_um,304197
