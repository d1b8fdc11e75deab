name,figure,value
vmg,bench_cycles_per_pair,2048
vmg,cell_area_um2,8023.3
vmg,core_area_um2,22074.6
vmg,die_area_um2,30934.8
vmg,excepted_endpoints,331
vmg,exceptions,18
vmg,hold_slack_ns,0.010689
vmg,max_delays_ns,1.111
vmg,period_ns,1.111
vmg,power_mw,124.862
vmg,setup_slack_ns,0.078184
vmg,synth_cells,42360
vmg,timed_endpoints,43087
vmg,wire_length_um,376617
