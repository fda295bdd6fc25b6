set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

filler_placement $route(fill_cells)
global_connect
check_placement -verbose

save_stage
