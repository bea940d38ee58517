name,figure,value
channel_tracker,bench_symbol_cycles,6690
channel_tracker,cell_area_um2,13223.5
channel_tracker,core_area_um2,38790.7
channel_tracker,die_area_um2,40545.9
channel_tracker,excepted_endpoints,800
channel_tracker,exceptions,18
channel_tracker,hold_slack_ns,0.008804
channel_tracker,max_delays_ns,16.017
channel_tracker,period_ns,1.01725
channel_tracker,power_mw,64.8927
channel_tracker,setup_slack_ns,0.070918
channel_tracker,synth_cells,73982
channel_tracker,timed_endpoints,64626
channel_tracker,wire_length_um,676278
channel_tracker_mends,bench_symbol_cycles,6690
channel_tracker_mends,cell_area_um2,13050
channel_tracker_mends,core_area_um2,38790.7
channel_tracker_mends,die_area_um2,40545.9
channel_tracker_mends,excepted_endpoints,892
channel_tracker_mends,exceptions,18
channel_tracker_mends,hold_slack_ns,0.003722
channel_tracker_mends,max_delays_ns,16.017
channel_tracker_mends,period_ns,1.01725
channel_tracker_mends,power_mw,40.33
channel_tracker_mends,setup_slack_ns,0.054437
channel_tracker_mends,synth_cells,72374
channel_tracker_mends,timed_endpoints,65296
channel_tracker_mends,wire_length_um,721444
channel_tracker_noise,bench_symbol_cycles,6690
channel_tracker_noise,cell_area_um2,13279.3
channel_tracker_noise,core_area_um2,38790.7
channel_tracker_noise,die_area_um2,40545.9
channel_tracker_noise,excepted_endpoints,868
channel_tracker_noise,exceptions,18
channel_tracker_noise,hold_slack_ns,0.00866
channel_tracker_noise,max_delays_ns,16.017
channel_tracker_noise,period_ns,1.01725
channel_tracker_noise,power_mw,64.5013
channel_tracker_noise,setup_slack_ns,0.066069
channel_tracker_noise,synth_cells,74992
channel_tracker_noise,timed_endpoints,64830
channel_tracker_noise,wire_length_um,688408
channel_tracker_recovery,bench_symbol_cycles,6690
channel_tracker_recovery,cell_area_um2,12527.4
channel_tracker_recovery,core_area_um2,38790.7
channel_tracker_recovery,die_area_um2,40545.9
channel_tracker_recovery,excepted_endpoints,868
channel_tracker_recovery,exceptions,18
channel_tracker_recovery,hold_slack_ns,0.00807
channel_tracker_recovery,max_delays_ns,16.017
channel_tracker_recovery,period_ns,1.01725
channel_tracker_recovery,power_mw,59.702
channel_tracker_recovery,setup_slack_ns,0.02772
channel_tracker_recovery,synth_cells,71392
channel_tracker_recovery,timed_endpoints,65806
channel_tracker_recovery,wire_length_um,656895
channel_tracker_repairs,bench_symbol_cycles,6690
channel_tracker_repairs,cell_area_um2,13068
channel_tracker_repairs,core_area_um2,38790.7
channel_tracker_repairs,die_area_um2,40545.9
channel_tracker_repairs,excepted_endpoints,892
channel_tracker_repairs,exceptions,18
channel_tracker_repairs,hold_slack_ns,0.009022
channel_tracker_repairs,max_delays_ns,16.017
channel_tracker_repairs,period_ns,1.01725
channel_tracker_repairs,power_mw,40.1675
channel_tracker_repairs,setup_slack_ns,0.053882
channel_tracker_repairs,synth_cells,72437
channel_tracker_repairs,timed_endpoints,65288
channel_tracker_repairs,wire_length_um,709316
channel_tracker_spares,bench_symbol_cycles,6690
channel_tracker_spares,cell_area_um2,12773.5
channel_tracker_spares,core_area_um2,38790.7
channel_tracker_spares,die_area_um2,40545.9
channel_tracker_spares,excepted_endpoints,868
channel_tracker_spares,exceptions,18
channel_tracker_spares,hold_slack_ns,0.002998
channel_tracker_spares,max_delays_ns,16.017
channel_tracker_spares,period_ns,1.01725
channel_tracker_spares,power_mw,40.413
channel_tracker_spares,setup_slack_ns,0.054795
channel_tracker_spares,synth_cells,71181
channel_tracker_spares,timed_endpoints,64206
channel_tracker_spares,wire_length_um,649411
channel_tracker_sram_gating,bench_symbol_cycles,6690
channel_tracker_sram_gating,cell_area_um2,12598.7
channel_tracker_sram_gating,core_area_um2,38790.7
channel_tracker_sram_gating,die_area_um2,40545.9
channel_tracker_sram_gating,excepted_endpoints,868
channel_tracker_sram_gating,exceptions,18
channel_tracker_sram_gating,hold_slack_ns,0.010066
channel_tracker_sram_gating,max_delays_ns,16.017
channel_tracker_sram_gating,period_ns,1.01725
channel_tracker_sram_gating,power_mw,39.8526
channel_tracker_sram_gating,setup_slack_ns,0.053974
channel_tracker_sram_gating,synth_cells,71181
channel_tracker_sram_gating,timed_endpoints,64206
channel_tracker_sram_gating,wire_length_um,647887
channel_tracker_status,bench_symbol_cycles,6690
channel_tracker_status,cell_area_um2,12773.5
channel_tracker_status,core_area_um2,38790.7
channel_tracker_status,die_area_um2,40545.9
channel_tracker_status,excepted_endpoints,868
channel_tracker_status,exceptions,18
channel_tracker_status,hold_slack_ns,0.003394
channel_tracker_status,max_delays_ns,16.017
channel_tracker_status,period_ns,1.01725
channel_tracker_status,power_mw,40.3961
channel_tracker_status,setup_slack_ns,0.054825
channel_tracker_status,synth_cells,71525
channel_tracker_status,timed_endpoints,64206
channel_tracker_status,wire_length_um,649803
