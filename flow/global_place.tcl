source [file join [file dirname [info script]] load.tcl]

# first spread, for the scan stitch
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
global_placement -density $place(density)

save_stage
