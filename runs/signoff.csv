name,figure,value
usw_port,bench_commit_cycles,9
usw_port,bench_frame_cycles,36
usw_port,bench_line_share_pct,89.2
usw_port,cell_area_um2,6973.98
usw_port,core_area_um2,11173.4
usw_port,die_area_um2,11636
usw_port,excepted_endpoints,25038
usw_port,exceptions,14
usw_port,hold_slack_ns,0.002639
usw_port,max_delays_ns,9.281
usw_port,period_ns,0.851
usw_port,power_mw,16.0669
usw_port,setup_slack_ns,0.055768
usw_port,synth_cells,32623
usw_port,timed_endpoints,62168
usw_port,wire_length_um,190901
usw_top,bench_commit_cycles,9
usw_top,bench_frame_cycles,36
usw_top,bench_line_share_pct,89.2
usw_top,cell_area_um2,9999.4
usw_top,core_area_um2,189167
usw_top,die_area_um2,191103
usw_top,excepted_endpoints,28410
usw_top,exceptions,14
usw_top,hold_slack_ns,0.00842
usw_top,max_delays_ns,9.281
usw_top,multicycles,3
usw_top,period_ns,0.851
usw_top,power_mw,338.319
usw_top,setup_slack_ns,0.030034
usw_top,synth_cells,49960
usw_top,timed_endpoints,80071
usw_top,wire_length_um,1.20139e+06
