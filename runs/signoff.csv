name,figure,value
vmg,bench_cycles_per_pair,2048
vmg,cell_area_um2,7671.1
vmg,core_area_um2,22074.6
vmg,die_area_um2,30934.8
vmg,excepted_endpoints,321
vmg,exceptions,18
vmg,hold_slack_ns,0.017817
vmg,max_delays_ns,1.111
vmg,period_ns,1.111
vmg,power_mw,122.136
vmg,setup_slack_ns,0.12568
vmg,synth_cells,40769
vmg,timed_endpoints,43302
vmg,wire_length_um,359973
