name,figure,value
ssbic,bench_cycles,3635
ssbic,bench_latency_cycles,27
ssbic,bench_symbols_per_cycle,16
ssbic,cell_area_um2,3950.83
ssbic,core_area_um2,123728
ssbic,die_area_um2,123728
ssbic,excepted_endpoints,4
ssbic,exceptions,6
ssbic,hold_slack_ns,0.004579
ssbic,max_delays_ns,0.889
ssbic,period_ns,0.889
ssbic,power_mw,225.77
ssbic,setup_slack_ns,0.065316
ssbic,synth_cells,17933
ssbic,timed_endpoints,29874
ssbic,wire_length_um,540639
ssbic_eco,bench_cycles,3635
ssbic_eco,bench_latency_cycles,27
ssbic_eco,bench_symbols_per_cycle,16
ssbic_eco,cell_area_um2,3979.04
ssbic_eco,core_area_um2,123728
ssbic_eco,die_area_um2,123728
ssbic_eco,excepted_endpoints,4
ssbic_eco,exceptions,6
ssbic_eco,hold_slack_ns,0.004924
ssbic_eco,max_delays_ns,0.889
ssbic_eco,period_ns,0.889
ssbic_eco,power_mw,225.852
ssbic_eco,setup_slack_ns,0.065314
ssbic_eco,synth_cells,18140
ssbic_eco,timed_endpoints,29954
ssbic_eco,wire_length_um,543138
ssbic_tile,bench_cycles,3635
ssbic_tile,bench_latency_cycles,27
ssbic_tile,bench_symbols_per_cycle,16
ssbic_tile,cell_area_um2,3447.88
ssbic_tile,core_area_um2,5928.81
ssbic_tile,die_area_um2,6060.5
ssbic_tile,excepted_endpoints,0
ssbic_tile,exceptions,2
ssbic_tile,hold_slack_ns,0.007996
ssbic_tile,period_ns,0.889
ssbic_tile,power_mw,10.1861
ssbic_tile,setup_slack_ns,0.039378
ssbic_tile,synth_cells,23954
ssbic_tile,timed_endpoints,9352
ssbic_tile,wire_length_um,105878
