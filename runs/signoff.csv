name,figure,value
dpd_tile,bench_cycles,10061
dpd_tile,bench_latency_cycles,13
dpd_tile,bench_symbols_per_cycle,48
dpd_tile,cell_area_um2,3767.94
dpd_tile,core_area_um2,6639.62
dpd_tile,die_area_um2,6670.64
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.005138
dpd_tile,period_ns,0.903
dpd_tile,power_mw,13.2618
dpd_tile,setup_slack_ns,0.011076
dpd_tile,synth_cells,26798
dpd_tile,timed_endpoints,12376
dpd_tile,wire_length_um,160144
