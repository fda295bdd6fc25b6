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

# the routes that the ECO redoes may take nets round congestion again, so where
# the level names a slew target under the limit, its repairs and mends aim there
if {[info exists eco(slew_target)]} {
  set eco_modes shift
  if {[info exists eco(modes)]} {
    lappend eco_modes {*}$eco(modes)
    foreach mode $eco_modes {
      set_mode $mode
      set_max_transition $eco(slew_target) [current_design]
    }
    set_mode shift
  } else {
    set_max_transition $eco(slew_target) [current_design]
  }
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

# nets that case analysis holds constant in every mode still switch between
# the modes, and sign-off reads their slew as any other's, so where the level
# names such ports ({port value} in the shift mode), their case analysis is
# released while slew is read
proc with_released_cases {script} {
  if {![info exists ::eco(released_cases)]} {
    return [uplevel 1 $script]
  }
  foreach entry $::eco(released_cases) {
    unset_case_analysis [get_ports [lindex $entry 0]]
  }
  set result [uplevel 1 $script]
  foreach entry $::eco(released_cases) {
    set_case_analysis [lindex $entry 1] [get_ports [lindex $entry 0]]
  }
  return $result
}

proc slew_count {} {
  return [with_released_cases {sta::max_slew_violation_count}]
}

# pins over their slew limit on the routed wires
proc slew_violators {} {
  sta::redirect_string_begin
  with_released_cases {report_check_types -max_slew -violators}
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] && [lsearch -exact $found $name] < 0} {
      lappend found $name
    }
  }
  return $found
}

# the driver of each net that routing took round congestion is sized up the
# ladder of its own kind of buffer; a net driven by anything else, such as a
# partition's output, gets a buffer after its driver
proc mend_slew {} {
  set mended [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      puts "eco: $name is neither a pin nor a port, left as it is"
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      puts "eco: $net_name has no driving pin, left as it is"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[dict exists $mended [get_full_name $cell]]} {
      continue
    }
    dict set mended [get_full_name $cell] 1
    set db_net [$::block findNet $net_name]
    set db_inst [$::block findInst [get_full_name $cell]]
    # the trees are left as built, since a resized tree buffer moves the skew that
    # hold repair closed, unless the level asks for their drivers to be sized too;
    # that holds for the test clock's nets held as built as well, whose buffer is
    # then sized in place and held again
    set clock_net [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
    set clock_sizing [expr {$clock_net && [info exists ::eco(clock_sizing)] && $::eco(clock_sizing)}]
    set held [expr {($db_net ne "NULL" && [$db_net isDoNotTouch]) || ($db_inst ne "NULL" && [$db_inst isDoNotTouch])}]
    if {$held && !$clock_sizing} {
      puts "eco: $net_name is held as built, left as it is"
      continue
    }
    if {$clock_net && !$clock_sizing} {
      puts "eco: $net_name is a clock net, left as it is"
      continue
    }
    set stronger ""
    if {[regexp {^BUFx([0-9]+f?)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
      set ladder {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
      foreach step [lrange $ladder [expr {[lsearch -exact $ladder $drive] + 2}] end] {
        if {[llength [get_lib_cells -quiet */BUFx${step}_$flavour]] > 0} {
          set stronger BUFx${step}_$flavour
          break
        }
      }
    }
    if {$clock_net && $stronger eq ""} {
      puts "eco: $net_name is a clock net whose driver $master has no stronger kind, left as it is"
      continue
    }
    if {$stronger ne "" && $held} {
      $db_inst setDoNotTouch 0
      replace_cell [get_full_name $cell] $stronger
      $db_inst setDoNotTouch 1
      puts "eco: $net_name, held driver [get_full_name $cell] $master to $stronger"
    } elseif {$stronger ne ""} {
      replace_cell [get_full_name $cell] $stronger
      puts "eco: $net_name, driver [get_full_name $cell] $master to $stronger"
    } else {
      set index [incr ::slew_buffers]
      insert_buffer -buffer_cell $::eco(slew_buffer) -net $net_name -buffer_name slew_eco_$index -net_name slew_eco_net_$index
      puts "eco: $net_name, driver [get_full_name $driver] ($master), buffered after it"
    }
  }
  return [dict size $mended]
}

# one round: slew mends, hold repair, sizing for setup, legalisation of the
# new and resized cells, and the incremental route of every net they touch
proc eco_round {stage slew_count} {
  global block eco repair route rules
  # cells as they stand, to find what the repair touches
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$slew_count > 0 && [info exists eco(slew_buffer)]} {
    puts "eco: [mend_slew] nets mended for slew"
  }
  # the level may give the ECO delay cells and a margin of its own for hold
  if {[info exists eco(hold_cells)]} {
    unset_dont_use $eco(hold_cells)
  }
  set hold_margin [expr {[info exists eco(hold_margin)] ? $eco(hold_margin) : $repair(hold_margin)}]
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair(max_utilization)
  # setup that the routed wires, and the hold buffers on the same paths, left
  # short is mended by sizing cells alone, which moves few wires
  if {[info exists eco(setup_sizing)]} {
    repair_timing -setup -sequence size -setup_margin $eco(setup_sizing)
  }
  # nets that the hold cells and sizing left over the slew limit, on the routed
  # wires and the new nets' estimates, are mended before the route too
  if {[info exists eco(slew_buffer)] && [slew_count] > 0} {
    puts "eco: [mend_slew] nets mended for slew after the repairs"
  }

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
  report_corners $stage
  report_modes $stage
  puts "eco: [slew_count] pins over their slew limit after $stage"
}

# the stage is given the scan shift mode, which the repairs before routing never saw;
# its setup misses are port budgets, so hold is mended here, and slew where routing
# made wires longer than repair saw them
set slew_count [slew_count]
puts "eco: $slew_count pins over their slew limit"
if {[sta::worst_slack_cmd min] >= 0 && ($slew_count == 0 || ![info exists eco(slew_buffer)])} {
  puts "eco: hold met at every corner and no slew to mend, nothing changed"
} else {
  eco_round eco_after $slew_count
  # the round's own route takes some nets round the congestion again, so the
  # level may ask for more rounds while pins stay over their slew limit
  set rounds [expr {[info exists eco(slew_rounds)] ? $eco(slew_rounds) : 1}]
  for {set round 2} {$round <= $rounds} {incr round} {
    set slew_count [slew_count]
    if {$slew_count == 0 || ![info exists eco(slew_buffer)]} {
      break
    }
    puts "eco: round $round, $slew_count pins over their slew limit after routing"
    eco_round eco_after_$round $slew_count
  }
}

save_stage
