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

# the shift constraints time the inputs from the test clock's mean arrival at
# the registers that the level sees; where the level names a lead, in ps, the
# ECO takes their least delay that much earlier, for the registers inside the
# partitions that the whole design's mean counts too
if {[info exists eco(input_hold_lead)]} {
  if {[info exists eco(modes)]} {
    set_mode shift
  }
  set shift_inputs [delete_from_list [all_inputs] [get_ports {scan_clk scan_en test_mode}]]
  set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$eco(input_hold_lead)}] $shift_inputs
}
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

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# clock sinks below a net, through buffers and inverters: register, gate,
# memory and block clock pins
proc sinks_below {net} {
  set count 0
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        incr count
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $count
}

# leaf nets of the clock trees whose loads read over eco(clock_slew) ps on the
# routed wires, each with its worst load's slew; nets with more than
# eco(clock_split_sinks) sinks below them, nets of one load and those held as
# built are named and left as they are, as are nets whose driver's input
# reads over eco(clock_split_input) ps, since the copy's input joins that net:
# a trunk split in the ECO moved the arrival of half a tree, and hold at TT and
# FF fell to -16.9 and -34.0 ps after the route (on run top_route 20's
# database). Leaf nets, whose loads are all clock sinks (register, gate and
# memory clock pins), are named over eco(clock_leaf_slew) ps where the level
# sets it; with leaves_only set, only they are named
proc slow_clock_nets {{leaves_only 0}} {
  set found {}
  if {![info exists ::eco(clock_slew)]} {
    return $found
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set sta_net [get_nets -quiet [string map {\[ \\[ \] \\]} [$net getName]]]
    if {$sta_net eq ""} {
      continue
    }
    set worst 0
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    set leaf_slew [expr {[info exists ::eco(clock_leaf_slew)] ? $::eco(clock_leaf_slew) : $::eco(clock_slew)}]
    if {$worst <= min($::eco(clock_slew), $leaf_slew)} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set sinks [sinks_below $net]
    set leaf [expr {$sinks == $loads}]
    if {($leaves_only && !$leaf) || $worst <= ($leaf ? $leaf_slew : $::eco(clock_slew))} {
      continue
    }
    # the copy's input joins the net above, whose wire is routed again too
    set input_slew 0
    if {$driver ne ""} {
      set input_pin [get_pins -quiet -of_objects [get_cells -quiet [string map {\[ \\[ \] \\]} [[$driver getInst] getName]]] -filter "direction == input"]
      foreach pin $input_pin {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $input_slew} {
          set input_slew $slew
        }
      }
    }
    if {$driver eq "" || $loads < 2 || $sinks > $::eco(clock_split_sinks) || $input_slew > $::eco(clock_split_input)
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [$net isDoNotTouch] || [[$driver getInst] isDoNotTouch]} {
      puts [format "eco: clock net %s reads %.1f ps (%d loads, %d sinks below, %.1f ps at its driver's input), left as it is" \
        [$net getName] $worst $loads $sinks $input_slew]
      continue
    }
    puts [format "eco: clock net %s, %d sinks below" [$net getName] $sinks]
    lappend found [list $net $driver $worst]
  }
  return $found
}

# each such net is split: a copy of its driver beside it, on the same input,
# takes the loads beyond their median along the longer side of their spread,
# so that each half hangs on half the wire and half the pins. Returns the
# nets whose loads moved, whose wires are then routed again
proc split_clock_nets {nets} {
  set changed {}
  foreach entry $nets {
    lassign $entry net driver worst
    set inst [$driver getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set index [incr ::clock_splits]
    set copy [odb::dbInst_create $::block [$inst getMaster] "[$inst getName]_split_$index"]
    set copy_net [odb::dbNet_create $::block "[$net getName]_split_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load [lrange $loads $half end] {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [$inst getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend changed $net $copy_net
    puts [format "eco: clock net %s reads %.1f ps: %d of its %d loads on %s" \
      [$net getName] $worst [expr {[llength $loads] - $half}] [llength $loads] [$copy getName]]
  }
  return $changed
}

# clock tree balance after routing
# the trunk copies of the tree step and the splits above speed up the branches
# that they drive, and the routed wires move whole branches against the tree
# builder's estimate: on release 1.1's top the branches of two trunk copies
# came 20 ps ahead of the other half of core_clk's tree and the skew among the
# top's own sinks read 70.1 ps at SS (limit 60). Each entry of
# eco(clock_balance), {pin window step span}, names the pin that drives a tree,
# the spread that its sinks may take, the delay of one
# eco(clock_balance_buffer) in front of a tree cell, and the longest net, by
# the span of its pins in um, that may take the buffer's input; branches whose
# earliest sink comes more than the window before the tree's latest get that
# buffer at their top, as high in the tree as their latest sink and the span
# allow. The span keeps the trunks as routed: a buffer on the 135 um net below
# the root of core_clk's tree sent it round the band's congestion when it was
# routed again, and moved the branches that it drives 30 ps later (on release
# 1.1's routed database, with no bound). Registers on the pin's own net are
# clock-generation points and stay out, as do the partitions' clock pins, whose
# registers the views time

# clock cells through which a tree goes on, and the pin that carries it
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV)} $master]} {
    return [$inst findITerm A]
  }
  if {[regexp {^ICG} $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# {earliest latest} arrival of the sinks below a net, in ps; each tree cell's
# own figures go into the dict named by cells_var
proc branch_arrivals {net cells_var} {
  upvar 1 $cells_var cells
  set least Inf
  set most -Inf
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set input [tree_input $inst]
    if {$input ne "NULL" && [$input getNet] eq $net} {
      set output [tree_output $inst]
      if {$output eq "NULL"} {
        continue
      }
      lassign [branch_arrivals $output cells] low high
      dict set cells [$inst getName] [list $inst $low $high]
    } else {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet [string map {\[ \\[ \] \\]} $name]]
      if {$pin eq ""} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        continue
      }
      set low $arrival
      set high $arrival
    }
    set least [expr {min($least, $low)}]
    set most [expr {max($most, $high)}]
  }
  return [list $least $most]
}

# span of a net's pins, in um
proc net_span {net} {
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / [$::block getDbUnitsPerMicron]}]
}

# one buffer in front of a tree cell, beside it; returns the nets it changed
proc delay_ahead {inst} {
  set input [tree_input $inst]
  set above [$input getNet]
  set master [[ord::get_db] findMaster $::eco(clock_balance_buffer)]
  set index [incr ::clock_balance_buffers]
  set buffer [odb::dbInst_create $::block $master clkbuf_eco_balance_$index]
  set net [odb::dbNet_create $::block clknet_eco_balance_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $above
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $above $net]
}

# with measure_only set, the trees are measured and the number of them over
# their window returned; otherwise the nets changed are returned. Arrivals are
# read in the ECO's own mode, the test clock's: below the clock muxes its
# trees are the functional clocks' own
proc balance_clock_trees {{measure_only 0}} {
  set changed {}
  set over 0
  if {![info exists ::eco(clock_balance)]} {
    return [expr {$measure_only ? 0 : $changed}]
  }
  foreach entry $::eco(clock_balance) {
    lassign $entry pin_name window step span
    lassign [split $pin_name /] inst_name term_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" || [[$inst findITerm $term_name] getNet] eq "NULL"} {
      puts "eco: FAIL clock balance pin $pin_name not found"
      exit 1
    }
    set root [[$inst findITerm $term_name] getNet]
    # the tree's first cells, below the registers on the root net
    set cells [dict create]
    set least Inf
    set most -Inf
    set tops {}
    foreach iterm [$root getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || [tree_input $load] eq "NULL" || [tree_input $load] ne $iterm} {
        continue
      }
      set output [tree_output $load]
      lassign [branch_arrivals $output cells] low high
      dict set cells [$load getName] [list $load $low $high]
      lappend tops [$load getName]
      set least [expr {min($least, $low)}]
      set most [expr {max($most, $high)}]
    }
    puts [format "eco: tree at %s: sinks from %.1f to %.1f ps, %.1f ps against a window of %s" $pin_name $least $most [expr {$most - $least}] $window]
    if {$most - $least <= $window} {
      continue
    }
    incr over
    if {$measure_only} {
      continue
    }
    set threshold [expr {$most - $window}]
    set pending $tops
    set delayed 0
    set left 0
    while {[llength $pending] > 0} {
      set pending [lassign $pending name]
      lassign [dict get $cells $name] cell low high
      if {$low >= $threshold} {
        continue
      }
      if {$high + $step <= $most && [net_span [[tree_input $cell] getNet]] <= $span} {
        # as many buffers as the branch's earliest sink needs, while its latest stays within the tree's
        set count 0
        while {$count == 0 || ($low + $count * $step < $threshold && $high + ($count + 1) * $step <= $most)} {
          lappend changed {*}[delay_ahead $cell]
          incr count
        }
        incr delayed $count
        puts [format "eco: branch of %s, %.1f to %.1f ps: %d buffers ahead of it" $name $low $high $count]
        continue
      }
      set below {}
      foreach iterm [[tree_output $cell] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $cells [$load getName]] && [tree_input $load] eq $iterm} {
          lappend below [$load getName]
        }
      }
      if {[llength $below] == 0} {
        incr left
        puts [format "eco: branch of %s, %.1f to %.1f ps, has registers across the window, left as it is" $name $low $high]
      }
      set pending [concat $below $pending]
    }
    puts "eco: tree at $pin_name: $delayed buffers added, $left leaf nets left across the window"
  }
  return [expr {$measure_only ? $over : $changed}]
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
  # clock trees are balanced on the routed wires, and clock nets that routing
  # made slow are split, ahead of the hold repair, which then sees their new
  # arrivals; in the first round alone, since a split in the second (run
  # top_route 22) rerouted the net above a trunk buffer of the band and left
  # its input at 90.1 ps
  set split_nets {}
  if {$stage eq "eco_after"} {
    set split_nets [balance_clock_trees]
    lappend split_nets {*}[split_clock_nets [slow_clock_nets]]
  } else {
    # the first round's splits and routes move branches again: the second
    # round balances on its wires, and later rounds leave the trunks alone.
    # Leaf nets that the earlier rounds' routes took over their threshold are
    # split in every round: their loads are clock sinks alone, so only their
    # own wire and the stub on the net above are routed again
    if {$stage eq "eco_after_2"} {
      set split_nets [balance_clock_trees]
    }
    lappend split_nets {*}[split_clock_nets [slow_clock_nets 1]]
  }
  # the level may give the ECO delay cells and a margin of its own for hold
  if {[info exists eco(hold_cells)]} {
    unset_dont_use $eco(hold_cells)
  }
  set hold_margin [expr {[info exists eco(hold_margin)] ? $eco(hold_margin) : $repair(hold_margin)}]
  # rounds after the second mend what the earlier routes left, and repair hold
  # only to the level's late margin: on release 1.1's top the second round's
  # hold repair to the full margin put 645 buffers on paths that met, and the
  # route of the 852 nets that they touched left 5 pins over the slew target
  if {[regexp {_([0-9]+)$} $stage -> round] && $round > 2 && [info exists eco(late_hold_margin)]} {
    set hold_margin $eco(late_hold_margin)
  }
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
  foreach net $split_nets {
    dict set touched $net 1
  }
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

# worst hold slack, in ps (the timer's is in seconds), over the shift mode and the modes timed beside it
proc worst_hold {} {
  set worst [sta::worst_slack_cmd min]
  if {[info exists ::eco(modes)]} {
    foreach mode $::eco(modes) {
      set_mode $mode
      set worst [expr {min($worst, [sta::worst_slack_cmd min])}]
    }
    set_mode shift
  }
  return [expr {$worst * 1e12}]
}

# the stage is given the scan shift mode, which the repairs before routing never saw;
# its setup misses are port budgets, so hold is mended here, and slew where routing
# made wires longer than repair saw them
set slew_count [slew_count]
puts "eco: $slew_count pins over their slew limit"
if {[sta::worst_slack_cmd min] >= 0 && ($slew_count == 0 || ![info exists eco(slew_buffer)])
    && [llength [slow_clock_nets]] == 0 && [balance_clock_trees 1] == 0} {
  puts "eco: hold met at every corner and no slew to mend, nothing changed"
} else {
  eco_round eco_after $slew_count
  # the round's own route takes some nets round the congestion again, so the
  # level may ask for more rounds while pins stay over their slew limit
  # rounds go on while pins stay over it or hold is missed in any mode
  set rounds [expr {[info exists eco(slew_rounds)] ? $eco(slew_rounds) : 1}]
  for {set round 2} {$round <= $rounds} {incr round} {
    set slew_count [slew_count]
    set hold [worst_hold]
    set trees_over [expr {$round == 2 ? [balance_clock_trees 1] : 0}]
    set slow_leaves [llength [slow_clock_nets 1]]
    if {($slew_count == 0 || ![info exists eco(slew_buffer)]) && $hold >= 0 && $trees_over == 0 && $slow_leaves == 0} {
      break
    }
    puts [format "eco: round %d, %d pins over their slew limit, hold at %.1f ps, %d clock trees over their window and %d clock leaf nets over the split threshold after routing" \
      $round $slew_count $hold $trees_over $slow_leaves]
    eco_round eco_after_$round $slew_count
  }
}

save_stage
