set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set violations [file rootname $::env(OUT_DB)].drc.rpt
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
check_antennas

save_stage
