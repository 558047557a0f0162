name,figure,value
lre_slice,bench_line_rate_pct,100
lre_slice,bench_mixed_tx_pct,100
lre_slice,bench_passthrough_cycles,8
lre_slice,cell_area_um2,787408
lre_slice,core_area_um2,1.54638e+06
lre_slice,die_area_um2,1.56778e+06
lre_slice,excepted_endpoints,1362
lre_slice,exceptions,6
lre_slice,hold_slack_ns,0.063126
lre_slice,max_delays_ns,6
lre_slice,period_ns,8
lre_slice,power_mw,27.6821
lre_slice,setup_slack_ns,0.556855
lre_slice,synth_cells,32772
lre_slice,timed_endpoints,30672
lre_slice,wire_length_um,2.15653e+06
lre_top,bench_line_rate_pct,100
lre_top,bench_mixed_tx_pct,100
lre_top,bench_passthrough_cycles,8
lre_top,bench_up_rx_load_pct,36.87
lre_top,bench_up_tx_load_pct,69.56
lre_top,cell_area_um2,494634
lre_top,core_area_um2,7.21435e+06
lre_top,die_area_um2,7.26379e+06
lre_top,excepted_endpoints,10464
lre_top,exceptions,10
lre_top,hold_slack_ns,0.076846
lre_top,max_delays_ns,8
lre_top,period_ns,8
lre_top,power_mw,122.882
lre_top,setup_slack_ns,0.857888
lre_top,synth_cells,13987
lre_top,timed_endpoints,31737
lre_top,wire_length_um,2.25133e+06
lre_top_drill,bench_line_rate_pct,100
lre_top_drill,bench_mixed_tx_pct,100
lre_top_drill,bench_passthrough_cycles,8
lre_top_drill,bench_up_rx_load_pct,36.95
lre_top_drill,bench_up_tx_load_pct,69.56
lre_top_drill,cell_area_um2,494538
lre_top_drill,core_area_um2,7.21435e+06
lre_top_drill,die_area_um2,7.26379e+06
lre_top_drill,excepted_endpoints,10472
lre_top_drill,exceptions,11
lre_top_drill,hold_slack_ns,0.089831
lre_top_drill,max_delays_ns,10
lre_top_drill,period_ns,8
lre_top_drill,power_mw,122.823
lre_top_drill,setup_slack_ns,1.15696
lre_top_drill,synth_cells,13955
lre_top_drill,timed_endpoints,31729
lre_top_drill,wire_length_um,2.24304e+06
