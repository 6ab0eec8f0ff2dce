name,figure,value
abancay_dpd,bench_cycles,10061
abancay_dpd,bench_latency_cycles,13
abancay_dpd,bench_symbols_per_cycle,48
abancay_dpd,cell_area_um2,2093.91
abancay_dpd,core_area_um2,69131.9
abancay_dpd,die_area_um2,69151
abancay_dpd,excepted_endpoints,260
abancay_dpd,exceptions,18
abancay_dpd,hold_slack_ns,0.007193
abancay_dpd,max_delays_ns,0.903
abancay_dpd,period_ns,0.903
abancay_dpd,power_mw,132.644
abancay_dpd,setup_slack_ns,0.023313
abancay_dpd,synth_cells,11180
abancay_dpd,timed_endpoints,14762
abancay_dpd,wire_length_um,93834.6
abancay_dpd_adapt,bench_cycles,10061
abancay_dpd_adapt,bench_latency_cycles,13
abancay_dpd_adapt,bench_symbols_per_cycle,48
abancay_dpd_adapt,cell_area_um2,2104.55
abancay_dpd_adapt,core_area_um2,67785.2
abancay_dpd_adapt,die_area_um2,67806.2
abancay_dpd_adapt,excepted_endpoints,260
abancay_dpd_adapt,exceptions,18
abancay_dpd_adapt,hold_slack_ns,0.005784
abancay_dpd_adapt,max_delays_ns,0.903
abancay_dpd_adapt,period_ns,0.903
abancay_dpd_adapt,power_mw,112.174
abancay_dpd_adapt,setup_slack_ns,0.017831
abancay_dpd_adapt,synth_cells,11198
abancay_dpd_adapt,timed_endpoints,14754
abancay_dpd_adapt,wire_length_um,93606.4
abancay_dpd_lowpower,bench_cycles,10061
abancay_dpd_lowpower,bench_latency_cycles,13
abancay_dpd_lowpower,bench_symbols_per_cycle,48
abancay_dpd_lowpower,cell_area_um2,2096.6
abancay_dpd_lowpower,core_area_um2,69131.9
abancay_dpd_lowpower,die_area_um2,69151
abancay_dpd_lowpower,excepted_endpoints,260
abancay_dpd_lowpower,exceptions,18
abancay_dpd_lowpower,hold_slack_ns,0.007193
abancay_dpd_lowpower,max_delays_ns,0.903
abancay_dpd_lowpower,period_ns,0.903
abancay_dpd_lowpower,power_mw,112.104
abancay_dpd_lowpower,setup_slack_ns,0.016973
abancay_dpd_lowpower,synth_cells,11143
abancay_dpd_lowpower,timed_endpoints,14772
abancay_dpd_lowpower,wire_length_um,94279.4
abancay_dpd_polarity,bench_cycles,10061
abancay_dpd_polarity,bench_latency_cycles,13
abancay_dpd_polarity,bench_symbols_per_cycle,48
abancay_dpd_polarity,cell_area_um2,2096.6
abancay_dpd_polarity,core_area_um2,69131.9
abancay_dpd_polarity,die_area_um2,69151
abancay_dpd_polarity,excepted_endpoints,260
abancay_dpd_polarity,exceptions,18
abancay_dpd_polarity,hold_slack_ns,0.007193
abancay_dpd_polarity,max_delays_ns,0.903
abancay_dpd_polarity,period_ns,0.903
abancay_dpd_polarity,power_mw,132.829
abancay_dpd_polarity,setup_slack_ns,0.024464
abancay_dpd_polarity,synth_cells,11143
abancay_dpd_polarity,timed_endpoints,14772
abancay_dpd_polarity,wire_length_um,94279.4
abancay_dpd_recovery,bench_cycles,10061
abancay_dpd_recovery,bench_latency_cycles,13
abancay_dpd_recovery,bench_symbols_per_cycle,48
abancay_dpd_recovery,cell_area_um2,2096.6
abancay_dpd_recovery,core_area_um2,69131.9
abancay_dpd_recovery,die_area_um2,69151
abancay_dpd_recovery,excepted_endpoints,260
abancay_dpd_recovery,exceptions,18
abancay_dpd_recovery,hold_slack_ns,0.007193
abancay_dpd_recovery,max_delays_ns,0.903
abancay_dpd_recovery,period_ns,0.903
abancay_dpd_recovery,power_mw,121.891
abancay_dpd_recovery,setup_slack_ns,0.024464
abancay_dpd_recovery,synth_cells,11143
abancay_dpd_recovery,timed_endpoints,14772
abancay_dpd_recovery,wire_length_um,94279.4
dpd_tile,bench_cycles,10061
dpd_tile,bench_latency_cycles,13
dpd_tile,bench_symbols_per_cycle,48
dpd_tile,cell_area_um2,3783.25
dpd_tile,core_area_um2,6639.62
dpd_tile,die_area_um2,6670.64
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.011634
dpd_tile,period_ns,0.903
dpd_tile,power_mw,13.2663
dpd_tile,setup_slack_ns,0.010938
dpd_tile,synth_cells,26798
dpd_tile,timed_endpoints,12376
dpd_tile,wire_length_um,160440
dpd_tile_adapt,bench_cycles,10061
dpd_tile_adapt,bench_latency_cycles,13
dpd_tile_adapt,bench_symbols_per_cycle,48
dpd_tile_adapt,cell_area_um2,3535.71
dpd_tile_adapt,core_area_um2,6489.85
dpd_tile_adapt,die_area_um2,6520.18
dpd_tile_adapt,excepted_endpoints,0
dpd_tile_adapt,exceptions,2
dpd_tile_adapt,hold_slack_ns,0.01215
dpd_tile_adapt,period_ns,0.903
dpd_tile_adapt,power_mw,10.7062
dpd_tile_adapt,setup_slack_ns,0.003503
dpd_tile_adapt,synth_cells,25754
dpd_tile_adapt,timed_endpoints,10608
dpd_tile_adapt,wire_length_um,144478
dpd_tile_lowpower,bench_cycles,10061
dpd_tile_lowpower,bench_latency_cycles,13
dpd_tile_lowpower,bench_symbols_per_cycle,48
dpd_tile_lowpower,cell_area_um2,3535.49
dpd_tile_lowpower,core_area_um2,6639.62
dpd_tile_lowpower,die_area_um2,6670.64
dpd_tile_lowpower,excepted_endpoints,0
dpd_tile_lowpower,exceptions,2
dpd_tile_lowpower,hold_slack_ns,0.012029
dpd_tile_lowpower,period_ns,0.903
dpd_tile_lowpower,power_mw,10.698
dpd_tile_lowpower,setup_slack_ns,0.002862
dpd_tile_lowpower,synth_cells,25754
dpd_tile_lowpower,timed_endpoints,10608
dpd_tile_lowpower,wire_length_um,144501
dpd_tile_polarity,bench_cycles,10061
dpd_tile_polarity,bench_latency_cycles,13
dpd_tile_polarity,bench_symbols_per_cycle,48
dpd_tile_polarity,cell_area_um2,3795.03
dpd_tile_polarity,core_area_um2,6639.62
dpd_tile_polarity,die_area_um2,6670.64
dpd_tile_polarity,excepted_endpoints,0
dpd_tile_polarity,exceptions,2
dpd_tile_polarity,hold_slack_ns,0.011646
dpd_tile_polarity,period_ns,0.903
dpd_tile_polarity,power_mw,13.2889
dpd_tile_polarity,setup_slack_ns,0.007688
dpd_tile_polarity,synth_cells,25873
dpd_tile_polarity,timed_endpoints,12394
dpd_tile_polarity,wire_length_um,160812
dpd_tile_recovery,bench_cycles,10061
dpd_tile_recovery,bench_latency_cycles,13
dpd_tile_recovery,bench_symbols_per_cycle,48
dpd_tile_recovery,cell_area_um2,3645.79
dpd_tile_recovery,core_area_um2,6639.62
dpd_tile_recovery,die_area_um2,6670.64
dpd_tile_recovery,excepted_endpoints,0
dpd_tile_recovery,exceptions,2
dpd_tile_recovery,hold_slack_ns,0.010858
dpd_tile_recovery,period_ns,0.903
dpd_tile_recovery,power_mw,11.9216
dpd_tile_recovery,setup_slack_ns,0.005624
dpd_tile_recovery,synth_cells,25873
dpd_tile_recovery,timed_endpoints,12394
dpd_tile_recovery,wire_length_um,160955
