name,figure,value
kittiwake,bench_cycles,30981
kittiwake,bench_lookups_per_cycle,1
kittiwake,bench_redirect_latency_cycles,4
kittiwake,bench_scan_bank_lookups_per_cycle,0.444
kittiwake,bench_single_bank_lookups_per_cycle,0.472
kittiwake,cell_area_um2,8397.45
kittiwake,core_area_um2,38607.3
kittiwake,die_area_um2,40826.9
kittiwake,excepted_endpoints,476
kittiwake,exceptions,8
kittiwake,hold_slack_ns,0.005462
kittiwake,max_delays_ns,1.25
kittiwake,period_ns,1.25
kittiwake,power_mw,75.1537
kittiwake,setup_slack_ns,0.08204
kittiwake,synth_cells,52033
kittiwake,timed_endpoints,43270
kittiwake,wire_length_um,407001
kittiwake_multihost,bench_cycles,31237
kittiwake_multihost,bench_lookups_per_cycle,1
kittiwake_multihost,bench_redirect_latency_cycles,4
kittiwake_multihost,bench_scan_bank_lookups_per_cycle,0.444
kittiwake_multihost,bench_single_bank_lookups_per_cycle,0.472
kittiwake_multihost,cell_area_um2,9462.92
kittiwake_multihost,core_area_um2,38607.3
kittiwake_multihost,die_area_um2,40826.9
kittiwake_multihost,excepted_endpoints,608
kittiwake_multihost,exceptions,8
kittiwake_multihost,hold_slack_ns,0.006762
kittiwake_multihost,max_delays_ns,1.25
kittiwake_multihost,period_ns,1.25
kittiwake_multihost,power_mw,76.9278
kittiwake_multihost,setup_slack_ns,0.052091
kittiwake_multihost,synth_cells,58960
kittiwake_multihost,timed_endpoints,47532
kittiwake_multihost,wire_length_um,470035
