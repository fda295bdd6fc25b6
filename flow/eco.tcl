set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set_dont_use $place(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# modes that the level names are timed beside the shift mode, a scene for each corner,
# so that the hold repair and the wires routed again keep them met too
if {[info exists eco(modes)]} {
  read_sdc -mode shift $::env(SDC)
  foreach mode $eco(modes) {
    set_mode $mode
    foreach corner $corners {
      if {$corner eq "SS"} {
        set libs [concat $::env(LIB_FILES) [env_list ADDITIONAL_LIBS]]
      } else {
        set libs [concat $::env(LIB_FILES_$corner) [env_list ADDITIONAL_LIBS_$corner]]
      }
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
    read_sdc -mode $mode constraints/$level.$mode.sdc
  }
  set_mode shift
}

# slack of those modes, a line a corner
proc report_modes {stage} {
  if {![info exists ::eco(modes)]} {
    return
  }
  set saved $::corners
  foreach mode $::eco(modes) {
    set ::corners [lmap corner $saved {string cat ${mode}_ $corner}]
    report_corners ${stage}_$mode
  }
  set ::corners $saved
}

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_corners eco_before
report_modes eco_before

# the stage is given the scan shift mode, which the repairs before routing never saw;
# its setup misses are port budgets, so only hold is mended here
if {[sta::worst_slack_cmd min] >= 0} {
  puts "eco: hold met at every corner, nothing changed"
} else {
  # cells as they stand, to find what the repair touches
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $repair(hold_margin) -max_utilization $repair(max_utilization)

  # only new and resized cells move in legalisation
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net on a new, resized or moved cell are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"

  global_route -end_incremental
  set route_options {}
  if {[info exists eco(route_iterations)]} {
    set route_options [list -droute_end_iter $eco(route_iterations)]
  }
  detailed_route -output_drc [file rootname $::env(OUT_DB)].drc.rpt {*}$route_options
  check_antennas
  filler_placement $route(fill_cells)
  global_connect
  check_placement -verbose

  extract_parasitics -ext_model_file $rules -for_timing
  report_corners eco_after
  report_modes eco_after
}

save_stage
