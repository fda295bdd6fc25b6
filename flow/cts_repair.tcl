# port budgets count from the built tree's mean arrival, so the SDC is read with the tree in place
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_dont_use $place(dont_use)
# delay cells for hold, where the level frees them
if {[info exists repair(hold_cells)]} {
  unset_dont_use $repair(hold_cells)
}
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# slew, capacitance and fanout, then setup and hold at every corner
repair_design
repair_timing -setup -setup_margin $repair(setup_margin)
set hold_options {}
if {[info exists repair(hold_buffer_percent)]} {
  set hold_options [list -max_buffer_percent $repair(hold_buffer_percent)]
}
repair_timing -hold -hold_margin $repair(hold_margin) -max_utilization $repair(max_utilization) {*}$hold_options

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners cts_repair
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

save_stage
