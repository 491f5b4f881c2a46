name,figure,value
juliaca,bench_req_latency_cycles,8
juliaca,bench_sweep_probes_per_kcycle,3997
juliaca,cell_area_um2,9832.29
juliaca,core_area_um2,34032.6
juliaca,die_area_um2,142699
juliaca,excepted_endpoints,5446
juliaca,exceptions,10
juliaca,hold_slack_ns,0.008643
juliaca,max_delays_ns,14.8696
juliaca,period_ns,0.8696
juliaca,power_mw,234.925
juliaca,setup_slack_ns,0.017862
juliaca,synth_cells,50247
juliaca,timed_endpoints,52376
juliaca,wire_length_um,1.09146e+06
juliaca_eco,bench_req_latency_cycles,8
juliaca_eco,bench_sweep_probes_per_kcycle,3997
juliaca_eco,cell_area_um2,9832.43
juliaca_eco,core_area_um2,34032.6
juliaca_eco,die_area_um2,142699
juliaca_eco,eco_cells_pct,0.0754444
juliaca_eco,excepted_endpoints,5446
juliaca_eco,exceptions,10
juliaca_eco,hold_slack_ns,0.008643
juliaca_eco,max_delays_ns,14.8333
juliaca_eco,period_ns,0.8333
juliaca_eco,power_mw,240.256
juliaca_eco,setup_slack_ns,0.018415
juliaca_eco,synth_cells,50247
juliaca_eco,timed_endpoints,52376
juliaca_eco,wire_length_um,1.09144e+06
juliaca_eco_fix,bench_req_latency_cycles,8
juliaca_eco_fix,bench_sweep_probes_per_kcycle,3997
juliaca_eco_fix,cell_area_um2,9840.92
juliaca_eco_fix,core_area_um2,34032.6
juliaca_eco_fix,die_area_um2,142699
juliaca_eco_fix,eco_cells_pct,0.387784
juliaca_eco_fix,excepted_endpoints,5456
juliaca_eco_fix,exceptions,10
juliaca_eco_fix,hold_slack_ns,0.007962
juliaca_eco_fix,max_delays_ns,14.8333
juliaca_eco_fix,period_ns,0.8333
juliaca_eco_fix,power_mw,240.265
juliaca_eco_fix,setup_slack_ns,0.018415
juliaca_eco_fix,synth_cells,50200
juliaca_eco_fix,timed_endpoints,52376
juliaca_eco_fix,wire_length_um,1.09274e+06
juliaca_fix,bench_req_latency_cycles,8
juliaca_fix,bench_sweep_probes_per_kcycle,3997
juliaca_fix,cell_area_um2,9840.77
juliaca_fix,core_area_um2,34032.6
juliaca_fix,die_area_um2,142699
juliaca_fix,eco_cells_pct,0.313849
juliaca_fix,excepted_endpoints,5456
juliaca_fix,exceptions,10
juliaca_fix,hold_slack_ns,0.007958
juliaca_fix,max_delays_ns,14.8696
juliaca_fix,period_ns,0.8696
juliaca_fix,power_mw,234.918
juliaca_fix,setup_slack_ns,0.017859
juliaca_fix,synth_cells,50200
juliaca_fix,timed_endpoints,52376
juliaca_fix,wire_length_um,1.09273e+06
tag_bank,bench_req_latency_cycles,8
tag_bank,bench_sweep_probes_per_kcycle,3997
tag_bank,cell_area_um2,3688.57
tag_bank,core_area_um2,23291.5
tag_bank,die_area_um2,24748.4
tag_bank,excepted_endpoints,0
tag_bank,exceptions,1
tag_bank,hold_slack_ns,0.011559
tag_bank,period_ns,0.8696
tag_bank,power_mw,51.1077
tag_bank,setup_slack_ns,0.010491
tag_bank,synth_cells,21234
tag_bank,timed_endpoints,19574
tag_bank,wire_length_um,233053
tag_bank_eco,bench_req_latency_cycles,8
tag_bank_eco,bench_sweep_probes_per_kcycle,3997
tag_bank_eco,cell_area_um2,3688.57
tag_bank_eco,core_area_um2,23291.5
tag_bank_eco,die_area_um2,24748.4
tag_bank_eco,eco_cells_pct,0.526595
tag_bank_eco,excepted_endpoints,0
tag_bank_eco,exceptions,1
tag_bank_eco,hold_slack_ns,0.006529
tag_bank_eco,period_ns,0.8333
tag_bank_eco,power_mw,52.2273
tag_bank_eco,setup_slack_ns,0.00634
tag_bank_eco,synth_cells,21234
tag_bank_eco,timed_endpoints,19574
tag_bank_eco,wire_length_um,233048
