name,figure,value
dvf,bench_event_cycles,455
dvf,bench_fill_cycles,492
dvf,cell_area_um2,7107.21
dvf,core_area_um2,14808.6
dvf,die_area_um2,16124.3
dvf,excepted_endpoints,5794
dvf,exceptions,10
dvf,hold_slack_ns,0.005572
dvf,max_delays_ns,2.9
dvf,period_ns,0.8928
dvf,power_mw,33.9243
dvf,setup_slack_ns,0.017731
dvf,synth_cells,39262
dvf,timed_endpoints,33742
dvf,wire_length_um,297672
