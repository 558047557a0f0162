name,figure,value
lre_slice,bench_line_rate_pct,100
lre_slice,bench_mixed_tx_pct,100
lre_slice,bench_passthrough_cycles,8
lre_slice,cell_area_um2,882756
lre_slice,core_area_um2,1.73638e+06
lre_slice,die_area_um2,1.764e+06
lre_slice,excepted_endpoints,1352
lre_slice,exceptions,6
lre_slice,hold_slack_ns,0.073372
lre_slice,max_delays_ns,8
lre_slice,period_ns,8
lre_slice,power_mw,55.1082
lre_slice,setup_slack_ns,0.837312
lre_slice,synth_cells,40673
lre_slice,timed_endpoints,30670
lre_slice,wire_length_um,2.40288e+06
lre_top,bench_line_rate_pct,100
lre_top,bench_mixed_tx_pct,100
lre_top,bench_passthrough_cycles,8
lre_top,bench_up_rx_load_pct,37.2
lre_top,bench_up_tx_load_pct,69.56
lre_top,cell_area_um2,481010
lre_top,core_area_um2,8.07507e+06
lre_top,die_area_um2,8.136e+06
lre_top,excepted_endpoints,10456
lre_top,exceptions,11
lre_top,hold_slack_ns,0.064972
lre_top,max_delays_ns,8
lre_top,period_ns,8
lre_top,power_mw,241.571
lre_top,setup_slack_ns,0.344953
lre_top,synth_cells,16356
lre_top,timed_endpoints,28741
lre_top,wire_length_um,2.1818e+06
