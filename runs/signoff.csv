name,figure,value
gila_tpg,bench_bank_latency_cycles,7
gila_tpg,bench_cycles,9754
gila_tpg,bench_cycles_per_crossing,2
gila_tpg,bench_traffic_end_ns,120837
gila_tpg,bench_traffic_start_ns,82237
gila_tpg,cell_area_um2,421173
gila_tpg,core_area_um2,7.44705e+06
gila_tpg,die_area_um2,7.44746e+06
gila_tpg,excepted_endpoints,0
gila_tpg,exceptions,4
gila_tpg,hold_slack_ns,0.019955
gila_tpg,period_ns,12.475
gila_tpg,power_mw,221.597
gila_tpg,setup_slack_ns,-0.085125
gila_tpg,synth_cells,21061
gila_tpg,timed_endpoints,19998
gila_tpg,wire_length_um,4.77554e+06
tower_pair,bench_bank_latency_cycles,7
tower_pair,bench_cycles,9754
tower_pair,bench_cycles_per_crossing,2
tower_pair,bench_traffic_end_ns,120837
tower_pair,bench_traffic_start_ns,82237
tower_pair,cell_area_um2,189297
tower_pair,core_area_um2,298922
tower_pair,die_area_um2,312000
tower_pair,excepted_endpoints,0
tower_pair,exceptions,2
tower_pair,hold_slack_ns,0.076568
tower_pair,period_ns,12.475
tower_pair,power_mw,19.5873
tower_pair,setup_slack_ns,0.071608
tower_pair,synth_cells,13056
tower_pair,timed_endpoints,13324
tower_pair,wire_length_um,514430
