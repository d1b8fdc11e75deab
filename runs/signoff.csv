name,figure,value
vmg,bench_cycles_per_pair,2048
vmg,cell_area_um2,7659.4
vmg,core_area_um2,22074.6
vmg,die_area_um2,30934.8
vmg,excepted_endpoints,323
vmg,exceptions,18
vmg,hold_slack_ns,0.018368
vmg,max_delays_ns,1.111
vmg,period_ns,1.111
vmg,power_mw,122.122
vmg,setup_slack_ns,0.055696
vmg,synth_cells,40817
vmg,timed_endpoints,44812
vmg,wire_length_um,366098
vmg_1ghz,bench_cycles_per_pair,2048
vmg_1ghz,cell_area_um2,7652.01
vmg_1ghz,core_area_um2,22074.6
vmg_1ghz,die_area_um2,30934.8
vmg_1ghz,excepted_endpoints,321
vmg_1ghz,exceptions,22
vmg_1ghz,hold_slack_ns,0.016113
vmg_1ghz,max_delays_ns,1.5
vmg_1ghz,period_ns,1
vmg_1ghz,power_mw,82.201
vmg_1ghz,setup_slack_ns,0.091371
vmg_1ghz,synth_cells,41056
vmg_1ghz,timed_endpoints,77711
vmg_1ghz,wire_length_um,368226
vmg_compact,bench_cycles_per_pair,2048
vmg_compact,cell_area_um2,7713.96
vmg_compact,core_area_um2,24885.1
vmg_compact,die_area_um2,26282.5
vmg_compact,excepted_endpoints,329
vmg_compact,exceptions,22
vmg_compact,hold_slack_ns,0.015462
vmg_compact,max_delays_ns,1.5
vmg_compact,period_ns,1
vmg_compact,power_mw,82.5603
vmg_compact,setup_slack_ns,0.125785
vmg_compact,synth_cells,41056
vmg_compact,timed_endpoints,77723
vmg_compact,wire_length_um,369681
vmg_eco1,bench_cycles_per_pair,2048
vmg_eco1,cell_area_um2,7671.09
vmg_eco1,core_area_um2,22074.6
vmg_eco1,die_area_um2,30934.8
vmg_eco1,excepted_endpoints,323
vmg_eco1,exceptions,18
vmg_eco1,hold_slack_ns,0.017199
vmg_eco1,max_delays_ns,1.111
vmg_eco1,period_ns,1.111
vmg_eco1,power_mw,122.108
vmg_eco1,setup_slack_ns,0.125639
vmg_eco1,synth_cells,40843
vmg_eco1,timed_endpoints,43328
vmg_eco1,wire_length_um,360992
