name,figure,value
vmg,bench_cycles_per_pair,2048
vmg,cell_area_um2,7972.0
vmg,core_area_um2,22074.6
vmg,die_area_um2,30934.8
vmg,excepted_endpoints,325
vmg,exceptions,18
vmg,hold_slack_ns,0.011829
vmg,max_delays_ns,1.111
vmg,period_ns,1.111
vmg,power_mw,122.399
vmg,setup_slack_ns,0.145711
vmg,synth_cells,40769
vmg,timed_endpoints,43306
vmg,wire_length_um,369068
