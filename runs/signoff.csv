name,figure,value
twite_cce,bench_cycles,73870
twite_cce,bench_event_rate_pct,100
twite_cce,bench_header_to_dma_cycles,5
twite_cce,cell_area_um2,677575
twite_cce,core_area_um2,4.16087e+06
twite_cce,die_area_um2,4.27836e+06
twite_cce,excepted_endpoints,1952
twite_cce,exceptions,8
twite_cce,hold_slack_ns,0.100993
twite_cce,max_delays_ns,8
twite_cce,period_ns,8.333
twite_cce,power_mw,25.465
twite_cce,setup_slack_ns,0.242191
twite_cce,synth_cells,21302
twite_cce,timed_endpoints,30526
twite_cce,wire_length_um,3.48759e+06
