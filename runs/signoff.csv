name,figure,value
twite_cce,bench_cycles,74440
twite_cce,bench_event_rate_pct,100
twite_cce,bench_header_to_dma_cycles,5
twite_cce,cell_area_um2,686741
twite_cce,core_area_um2,4.16087e+06
twite_cce,die_area_um2,4.27836e+06
twite_cce,excepted_endpoints,16
twite_cce,exceptions,8
twite_cce,hold_slack_ns,0.110274
twite_cce,max_delays_ns,8
twite_cce,period_ns,8.333
twite_cce,power_mw,21.2824
twite_cce,setup_slack_ns,0.817406
twite_cce,synth_cells,21305
twite_cce,timed_endpoints,31072
twite_cce,wire_length_um,3.55958e+06
twite_cce_133,bench_cycles,74428
twite_cce_133,bench_event_rate_pct,100
twite_cce_133,bench_header_to_dma_cycles,5
twite_cce_133,cell_area_um2,699876
twite_cce_133,core_area_um2,4.16087e+06
twite_cce_133,die_area_um2,4.27836e+06
twite_cce_133,excepted_endpoints,16
twite_cce_133,exceptions,8
twite_cce_133,hold_slack_ns,0.117615
twite_cce_133,max_delays_ns,7
twite_cce_133,period_ns,7.5
twite_cce_133,power_mw,23.5461
twite_cce_133,setup_slack_ns,0.310098
twite_cce_133,synth_cells,21352
twite_cce_133,timed_endpoints,31122
twite_cce_133,wire_length_um,3.91846e+06
twite_cce_2x1,bench_cycles,74428
twite_cce_2x1,bench_event_rate_pct,100
twite_cce_2x1,bench_header_to_dma_cycles,5
twite_cce_2x1,cell_area_um2,688784
twite_cce_2x1,core_area_um2,4.16178e+06
twite_cce_2x1,die_area_um2,4.25824e+06
twite_cce_2x1,excepted_endpoints,16
twite_cce_2x1,exceptions,8
twite_cce_2x1,hold_slack_ns,0.121564
twite_cce_2x1,max_delays_ns,8
twite_cce_2x1,period_ns,8.333
twite_cce_2x1,power_mw,20.8776
twite_cce_2x1,setup_slack_ns,1.15156
twite_cce_2x1,synth_cells,21427
twite_cce_2x1,timed_endpoints,31126
twite_cce_2x1,wire_length_um,3.56868e+06
twite_cce_eco,bench_cycles,74428
twite_cce_eco,bench_event_rate_pct,100
twite_cce_eco,bench_header_to_dma_cycles,5
twite_cce_eco,cell_area_um2,689042
twite_cce_eco,core_area_um2,4.16087e+06
twite_cce_eco,die_area_um2,4.27836e+06
twite_cce_eco,excepted_endpoints,16
twite_cce_eco,exceptions,8
twite_cce_eco,hold_slack_ns,0.110274
twite_cce_eco,max_delays_ns,8
twite_cce_eco,period_ns,8.333
twite_cce_eco,power_mw,21.179
twite_cce_eco,setup_slack_ns,0.816424
twite_cce_eco,synth_cells,21374
twite_cce_eco,timed_endpoints,31126
twite_cce_eco,wire_length_um,3.57942e+06
twite_cce_meco,bench_cycles,74428
twite_cce_meco,bench_event_rate_pct,100
twite_cce_meco,bench_header_to_dma_cycles,5
twite_cce_meco,cell_area_um2,689042
twite_cce_meco,core_area_um2,4.16087e+06
twite_cce_meco,die_area_um2,4.27836e+06
twite_cce_meco,excepted_endpoints,16
twite_cce_meco,exceptions,8
twite_cce_meco,hold_slack_ns,0.110274
twite_cce_meco,max_delays_ns,8
twite_cce_meco,period_ns,8.333
twite_cce_meco,power_mw,21.1816
twite_cce_meco,setup_slack_ns,0.81638
twite_cce_meco,synth_cells,21427
twite_cce_meco,timed_endpoints,31126
twite_cce_meco,wire_length_um,3.58293e+06
