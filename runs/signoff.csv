name,figure,value
juliaca,bench_req_latency_cycles,8
juliaca,bench_sweep_probes_per_kcycle,3997
juliaca,cell_area_um2,9436
juliaca,core_area_um2,34032.6
juliaca,die_area_um2,142699
juliaca,excepted_endpoints,5180
juliaca,exceptions,10
juliaca,hold_slack_ns,0.009342
juliaca,max_delays_ns,14.8696
juliaca,period_ns,0.8696
juliaca,power_mw,234.185
juliaca,setup_slack_ns,0.01139
juliaca,synth_cells,48485
juliaca,timed_endpoints,51236
juliaca,wire_length_um,1.09308e+06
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
