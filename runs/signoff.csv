name,figure,value
usw_port,bench_commit_cycles,9
usw_port,bench_frame_cycles,36
usw_port,bench_line_share_pct,89.1
usw_port,cell_area_um2,6963.63
usw_port,core_area_um2,11173.4
usw_port,die_area_um2,11636
usw_port,excepted_endpoints,25008
usw_port,exceptions,14
usw_port,hold_slack_ns,0.007492
usw_port,max_delays_ns,9.281
usw_port,period_ns,0.851
usw_port,power_mw,16.0876
usw_port,setup_slack_ns,0.085315
usw_port,synth_cells,32574
usw_port,timed_endpoints,62101
usw_port,wire_length_um,200215
usw_top,bench_commit_cycles,9
usw_top,bench_frame_cycles,36
usw_top,bench_line_share_pct,89.1
usw_top,cell_area_um2,10196
usw_top,core_area_um2,189167
usw_top,die_area_um2,191103
usw_top,excepted_endpoints,28410
usw_top,exceptions,14
usw_top,hold_slack_ns,0.00401
usw_top,max_delays_ns,9.281
usw_top,multicycles,3
usw_top,period_ns,0.851
usw_top,power_mw,338.976
usw_top,setup_slack_ns,0.032025
usw_top,synth_cells,49960
usw_top,timed_endpoints,80071
usw_top,wire_length_um,1.28935e+06
