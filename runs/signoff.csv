name,figure,value
kittiwake,bench_cycles,30981
kittiwake,bench_lookups_per_cycle,1
kittiwake,bench_redirect_latency_cycles,4
kittiwake,bench_scan_bank_lookups_per_cycle,0.444
kittiwake,bench_single_bank_lookups_per_cycle,0.472
kittiwake,cell_area_um2,8344.28
kittiwake,core_area_um2,38607.3
kittiwake,die_area_um2,40826.9
kittiwake,excepted_endpoints,472
kittiwake,exceptions,8
kittiwake,hold_slack_ns,0.004985
kittiwake,max_delays_ns,1.25
kittiwake,period_ns,1.25
kittiwake,power_mw,75.2071
kittiwake,setup_slack_ns,0.157142
kittiwake,synth_cells,52281
kittiwake,timed_endpoints,43220
kittiwake,wire_length_um,402319
kittiwake_multihost,bench_cycles,31237
kittiwake_multihost,bench_lookups_per_cycle,1
kittiwake_multihost,bench_redirect_latency_cycles,4
kittiwake_multihost,bench_scan_bank_lookups_per_cycle,0.444
kittiwake_multihost,bench_single_bank_lookups_per_cycle,0.472
kittiwake_multihost,cell_area_um2,9403.85
kittiwake_multihost,core_area_um2,38607.3
kittiwake_multihost,die_area_um2,40826.9
kittiwake_multihost,excepted_endpoints,604
kittiwake_multihost,exceptions,8
kittiwake_multihost,hold_slack_ns,0.007699
kittiwake_multihost,max_delays_ns,1.25
kittiwake_multihost,period_ns,1.25
kittiwake_multihost,power_mw,76.7927
kittiwake_multihost,setup_slack_ns,0.093348
kittiwake_multihost,synth_cells,59230
kittiwake_multihost,timed_endpoints,47418
kittiwake_multihost,wire_length_um,459324
