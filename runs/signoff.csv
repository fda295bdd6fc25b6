name,figure,value
usw_port,bench_commit_cycles,9
usw_port,cell_area_um2,7234.11
usw_port,core_area_um2,11124.2
usw_port,die_area_um2,11585.9
usw_port,excepted_endpoints,24982
usw_port,exceptions,14
usw_port,hold_slack_ns,0.005868
usw_port,max_delays_ns,9.281
usw_port,period_ns,0.851
usw_port,setup_slack_ns,0.0668
usw_port,synth_cells,32326
usw_port,timed_endpoints,62036
usw_port,wire_length_um,198175
