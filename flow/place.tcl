source [file join [file dirname [info script]] load.tcl]

set_dont_use $place(dont_use)
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
global_placement -timing_driven -skip_initial_place -density $place(density)

# port buffers, then drive strength, slew and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
improve_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_design_area

# cells by threshold flavour
set flavours [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {_ASAP7_75t_(\w+)$} $master -> flavour]} {
    dict incr flavours $flavour
    incr cells
  }
}
dict for {flavour count} $flavours {
  puts [format "place: %s %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3

# worst slack, total negative slack and failing endpoints by path group
foreach group [lsort [sta::path_group_names]] {
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  if {[llength $worst] == 0} {
    continue
  }
  set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $ends {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "place: group %-14s wns %8.1f ps  tns %10.1f ps  %d failing endpoints" \
    $group [get_property [lindex $worst 0] slack] $total [llength $ends]]
}

# start and end registers of the failing endpoints
set failing [find_timing_paths -path_delay max -group_path_count $place(report_paths) \
  -endpoint_path_count 1 -slack_max 0]
puts "place: [llength $failing] failing endpoints listed"
foreach path $failing {
  puts [format "place: %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

save_stage
