name,figure,value
lre_slice,bench_line_rate_pct,100
lre_slice,bench_mixed_tx_pct,100
lre_slice,bench_passthrough_cycles,8
lre_slice,cell_area_um2,883791
lre_slice,core_area_um2,1.76844e+06
lre_slice,die_area_um2,1.79132e+06
lre_slice,excepted_endpoints,1368
lre_slice,exceptions,6
lre_slice,hold_slack_ns,0.050859
lre_slice,max_delays_ns,6
lre_slice,period_ns,8
lre_slice,power_mw,55.5797
lre_slice,setup_slack_ns,0.826804
lre_slice,synth_cells,40123
lre_slice,timed_endpoints,30726
lre_slice,wire_length_um,2.385e+06
lre_top,bench_line_rate_pct,100
lre_top,bench_mixed_tx_pct,100
lre_top,bench_passthrough_cycles,8
lre_top,bench_up_rx_load_pct,36.95
lre_top,bench_up_tx_load_pct,69.56
lre_top,cell_area_um2,509513
lre_top,core_area_um2,8.19905e+06
lre_top,die_area_um2,8.25328e+06
lre_top,excepted_endpoints,10472
lre_top,exceptions,11
lre_top,hold_slack_ns,0.065288
lre_top,max_delays_ns,10
lre_top,period_ns,8
lre_top,power_mw,244.379
lre_top,setup_slack_ns,0.63289
lre_top,synth_cells,16633
lre_top,timed_endpoints,31229
lre_top,wire_length_um,2.37486e+06
