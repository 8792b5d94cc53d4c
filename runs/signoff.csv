name,figure,value
dvf,bench_event_cycles,455
dvf,bench_fill_cycles,492
dvf,cell_area_um2,7112.23
dvf,core_area_um2,14808.6
dvf,die_area_um2,16124.3
dvf,excepted_endpoints,5776
dvf,exceptions,10
dvf,hold_slack_ns,0.005156
dvf,max_delays_ns,2.9
dvf,period_ns,0.8928
dvf,power_mw,34.1766
dvf,setup_slack_ns,0.019673
dvf,synth_cells,39084
dvf,timed_endpoints,33760
dvf,wire_length_um,292908
