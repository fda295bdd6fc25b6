set check check_slew

# slew limits as the constraints set them: {value clock_path data_path objects}
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set clock_path [expr {"-clock_path" in $args}]
  set data_path [expr {"-data_path" in $args}]
  set words [lsearch -all -inline -not -regexp $args {^-}]
  lappend ::slew_limits [list [lindex $words 0] $clock_path $data_path [lrange $words 1 end]]
  sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] load_netlists.tcl]
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# the limit of each clock's path: a clock-path limit on the clock or the design, or one for every path
set clock_limits {}
set design [current_design]
foreach limit $slew_limits {
  lassign $limit value clock_path data_path objects
  if {$data_path && !$clock_path} {
    continue
  }
  foreach object $objects {
    set targets {}
    if {[llength [get_clocks -quiet $object]] > 0} {
      set targets [get_clocks $object]
    } elseif {$object eq $design || $object eq [get_name $design]} {
      set targets [all_clocks]
    }
    foreach clock $targets {
      set name [get_name $clock]
      if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
        dict set clock_limits $name $value
      }
    }
  }
}

# every pin of each clock's network: from the clock's sources through buffers,
# inverters, gates and muxes, where the clock arrives, to the clock pins of
# registers and macros, where the walk stops; each pin once a clock
proc carries {pin clock} {
  return [expr {[lsearch -exact [lmap arriving [get_property $pin clocks] {get_name $arriving}] [get_name $clock]] >= 0}]
}

proc clock_network_pins {clock register_pins} {
  set seen [dict create]
  set pins {}
  set pending [get_property $clock sources]
  foreach source $pending {
    dict set seen [get_full_name $source] 1
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {![carries $load $clock] && ![dict exists $register_pins $name]} {
        continue
      }
      lappend pins $load
      if {[dict exists $register_pins $name]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        set output_name [get_full_name $output]
        if {![dict exists $seen $output_name] && [carries $output $clock]} {
          dict set seen $output_name 1
          lappend pins $output
          lappend pending $output
        }
      }
    }
  }
  return $pins
}

# slew at every pin of the clock trees, register and macro clock pins included, rise and fall
puts ""
puts [format "%-6s %-6s %-12s %7s %12s %10s  %s" mode corner clock pins "worst (ps)" "limit (ps)" "worst pin"]
set judged 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst -1
  set worst_pin "-"
  set over 0
  set limit [expr {[dict exists $clock_limits $name] ? [dict get $clock_limits $name] : ""}]
  set register_pins [dict create]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      dict set register_pins [get_full_name $pin] $pin
    }
  }
  set tree_pins [clock_network_pins $clock $register_pins]
  # register pins that the walk did not reach are judged too
  set reached [dict create]
  foreach pin $tree_pins {
    dict set reached [get_full_name $pin] 1
  }
  dict for {pin_name pin} $register_pins {
    if {![dict exists $reached $pin_name]} {
      lappend tree_pins $pin
    }
  }
  set count 0
  set tree_count 0
  foreach pin $tree_pins {
    incr count
    if {![dict exists $register_pins [get_full_name $pin]]} {
      incr tree_count
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "no slew at [get_full_name $pin]"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  if {$count == 0} {
    continue
  }
  puts [format "%-6s %-6s %-12s %7d %12.1f %10s  %s (%d tree pins)" [env_value MODE -] [env_value CORNER -] $name $count $worst \
    [expr {$limit eq "" ? "none" : $limit}] $worst_pin $tree_count]
  if {$limit ne ""} {
    incr judged
    if {$over > 0} {
      fail [format "%d clock pins of %s over %s ps, worst %.1f ps at %s" $over $name $limit $worst $worst_pin]
    }
  }
}
puts ""
if {!$::clock_tree_built} {
  puts "note: no clock tree is built, so clock pins see the slew of untreed clock nets"
}
if {$judged == 0} {
  fail "[file tail $::env(SDC)] sets no slew limit on clock paths, so clock-pin slew is not judged"
}

finish
