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
