set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_dont_use $place(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
# the router's own settings, where the tool set has any
if {[info exists ::env(ROUTE_HOOKS)] && [file exists $::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}
foreach adjustment $route(adjustments) {
  set_global_routing_layer_adjustment {*}$adjustment
}
set guides [file rootname $::env(OUT_DB)].guide
set congestion [file rootname $::env(OUT_DB)].congestion.rpt
global_route -guide_file $guides -congestion_report_file $congestion -congestion_iterations 100 -verbose

# antennas
repair_antennas -ratio_margin 20
check_antennas

# timing on the global routes, repaired incrementally
estimate_parasitics -global_routing
report_corners global_route_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin) -max_utilization $repair(max_utilization)
detailed_placement
global_route -end_incremental -guide_file $guides -congestion_report_file $congestion
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners global_route
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

save_stage
