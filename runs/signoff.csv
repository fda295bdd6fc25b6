name,figure,value
usw_port,bench_commit_cycles,9
usw_port,bench_frame_cycles,36
usw_port,bench_line_share_pct,89.1
usw_port,cell_area_um2,6969.2
usw_port,core_area_um2,11173.4
usw_port,die_area_um2,11636
usw_port,excepted_endpoints,25008
usw_port,exceptions,14
usw_port,hold_slack_ns,0.004276
usw_port,max_delays_ns,9.281
usw_port,period_ns,0.851
usw_port,power_mw,16.0943
usw_port,setup_slack_ns,0.084288
usw_port,synth_cells,32574
usw_port,timed_endpoints,62101
usw_port,wire_length_um,200881
