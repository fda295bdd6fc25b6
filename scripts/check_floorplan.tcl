set level $::env(LEVEL)
source $::env(SETTINGS)
set failures 0

proc fail {text} {
  puts "check_floorplan: FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "check_floorplan: pass $text"
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc layer_number {layer} {
  if {![regexp {^M(\d+)$} $layer -> number]} {
    error "check_floorplan: no routing layer $layer"
  }
  return $number
}

# limits of the level
set limits [open $::env(LIMITS)]
set limits_text [read $limits]
close $limits
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(M\d+)"} $limits_text -> top_layer]} {
  error "check_floorplan: no routing top_layer in $::env(LIMITS)"
}

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]

proc area {box} {
  return [expr {double([$box dx]) * [$box dy] / ($::microns * $::microns)}]
}

# utilization where placement starts, flops at their scan twins and taps placed
if {$::env(CHECK_STAGE) eq "start"} {
  if {$floorplan(shape) ne "rectangle"} {
    puts "check_floorplan: utilization not judged, the outline is $floorplan(shape) and has no utilization target"
    exit 0
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [area [$inst getBBox]]}]
  }
  set utilization [expr {$used / [area [$block getCoreArea]]}]
  set target 0.64
  if {abs($floorplan(utilization) - $target) > 1e-6} {
    fail "utilization setting $floorplan(utilization), the floorplan's target is $target"
  } elseif {abs($utilization - $target) > 0.01} {
    fail [format "utilization %.1f%% at the start of placement, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
  } else {
    pass [format "utilization %.1f%% at the start of placement" [expr {100 * $utilization}]]
  }
  puts "check_floorplan: $failures failed"
  exit [expr {$failures > 0}]
}

# the placed design
read_sdc $::env(SDC)

set die [$block getDieArea]
set core [$block getCoreArea]

# keep-outs around macros
set macro_insts {}
set cell_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_insts $inst
  } else {
    lappend cell_insts $inst
  }
}
set halo [expr {round($macros(row_halo) * $microns)}]
foreach macro $macro_insts {
  set box [$macro getBBox]
  set intruders 0
  foreach cell $cell_insts {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo
        && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside the $macros(row_halo) um keep-out of [$macro getName]"
  } else {
    pass "keep-out of [$macro getName] is clear"
  }
}

# macros flush with their side, pins toward the core, and mirrored partitions
set replay_master [expr {[info exists macros(replay_master)] ? $macros(replay_master) : ""}]
foreach macro $macro_insts {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {$master eq $replay_master} {
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set pin_x [expr {$pin_x + $x}]
        incr pin_count
      }
    }
    set pin_x [expr {$pin_count ? $pin_x / $pin_count : 0}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$macros(replay_side) eq "right"} {
      set flush [expr {[$core xMax] - [$box xMax]}]
      set facing [expr {$pin_x < $centre}]
    } else {
      set flush [expr {[$box xMin] - [$core xMin]}]
      set facing [expr {$pin_x > $centre}]
    }
    if {$flush > $microns} {
      fail [format "%s stands %.2f um off the %s edge of the core" $name [expr {double($flush) / $microns}] $macros(replay_side)]
    } elseif {!$facing} {
      fail "$name ([$macro getOrient]) turns its pins away from the core"
    } else {
      pass "$name ([$macro getOrient]) is flush with the $macros(replay_side) edge, pins toward the core"
    }
  } elseif {[info exists floorplan(partition_master)] && $master eq $floorplan(partition_master)} {
    regexp $floorplan(index_pattern) $name -> index
    set wanted [expr {$index in $floorplan(north_ports) ? "MX" : "R0"}]
    if {[$macro getOrient] ne $wanted} {
      fail "$name is [$macro getOrient], its row wants $wanted"
    } else {
      pass "$name is $wanted"
    }
  }
}
if {$floorplan(shape) eq "L"} {
  puts "check_floorplan: buffer macros' pin edges not judged, the floorplan places them by data flow"
}

# pin sides, by the edges of the die outline
set die_edges {}
set points [[$block getDieAreaPolygon] getPoints]
set low_x [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
set high_x [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
set low_y [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
set high_y [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x1 y1
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x2 y2
  if {$y1 == $y2} {
    set edge [expr {$y1 == $low_y ? "bottom" : ($y1 == $high_y ? "top" : "ledge")}]
  } else {
    set edge [expr {$x1 == $low_x ? "left" : ($x1 == $high_x ? "right" : "wall")}]
  }
  lappend die_edges [list $edge $x1 $y1 $x2 $y2]
}

proc edge_of {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set best ""
  foreach segment $::die_edges {
    lassign $segment edge x1 y1 x2 y2
    set near_x [expr {max(min($x1, $x2), min(max($x1, $x2), $x))}]
    set near_y [expr {max(min($y1, $y2), min(max($y1, $y2), $y))}]
    set gap [expr {hypot($x - $near_x, $y - $near_y)}]
    if {$best eq "" || $gap < $least} {
      set best $edge
      set least $gap
    }
  }
  return $best
}

proc check_side {patterns edge what} {
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [plain_name [$bterm getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        if {[edge_of $bterm] ne $edge} {
          lappend wrong $name
        }
        break
      }
    }
  }
  if {$count == 0} {
    fail "no $what pins match $patterns"
  } elseif {[llength $wrong] > 0} {
    fail "[llength $wrong] of $count $what pins are off the $edge edge, such as [lrange $wrong 0 3]"
  } else {
    pass "$count $what pins on the $edge edge"
  }
}

if {$floorplan(shape) eq "rectangle"} {
  check_side [concat $pins(receive) $pins(transmit)] $pins(outward) outward
  check_side [concat {*}$pins(inward_groups)] $pins(inward) inward
} else {
  foreach index $floorplan(south_ports) {
    check_side [list "p${index}_rmmi_*"] bottom "port $index RMMI"
  }
  foreach index $floorplan(north_ports) {
    check_side [list "p${index}_rmmi_*"] top "port $index RMMI"
  }
  check_side $pins(notch_wall) wall "notch wall"
  check_side $pins(notch_ledge) ledge "notch ledge"
}

# scan chains
set domain [dict create]
foreach clock $scan(domains) {
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock $clock -cells] {
      set name [get_full_name $cell]
      if {[[[$block findInst $name] getMaster] getType] eq "BLOCK"} {
        continue
      }
      dict set domain [plain_name $name] [list $clock $edge]
    }
  }
}
set chains [open $::env(SCAN_CHAINS_FILE)]
set chain ""
set stitched 0
set chain_count 0
proc close_chain {} {
  upvar chain chain members members clock clock
  if {$chain eq ""} {
    return
  }
  set length [llength $members]
  if {$length > 1400 || $length > $::scan(max_length)} {
    fail "chain $chain holds $length flops, more than 1,400"
  }
  set foreign 0
  set rising_seen 0
  set misordered 0
  foreach name $members {
    if {![dict exists $::domain $name]} {
      incr foreign
      continue
    }
    lassign [dict get $::domain $name] own edge
    if {$own ne $clock} {
      incr foreign
    }
    if {$edge eq "rise"} {
      set rising_seen 1
    } elseif {$rising_seen} {
      incr misordered
    }
  }
  if {$foreign > 0} {
    fail "chain $chain on $clock holds $foreign flops of another or no clock"
  }
  if {$misordered > 0} {
    fail "chain $chain has $misordered falling-edge flops behind rising-edge ones"
  }
  if {[string match $::scan(sync_first_stage) [lindex $members end]]} {
    fail "chain $chain ends on a synchronizer's first stage, [lindex $members end]"
  }
}
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> next_chain next_clock declared]} {
    close_chain
    set chain $next_chain
    set clock $next_clock
    set members {}
    incr chain_count
  } elseif {$chain ne ""} {
    lappend members [string trim $line]
    incr stitched
  } else {
    fail "unread line in $::env(SCAN_CHAINS_FILE): $line"
  }
}
close_chain
close $chains
set scan_flops [dict size $domain]
if {$stitched != $scan_flops} {
  fail "$stitched flops on chains, the design has $scan_flops registers in its scan domains"
} else {
  pass "$chain_count chains hold all $stitched flops"
}

# routing layers
foreach setting {floorplan(signal_layers) floorplan(clock_layers) place(signal_layers) place(clock_layers)} {
  if {![info exists $setting]} {
    continue
  }
  set highest [lindex [split [set $setting] -] end]
  if {[layer_number $highest] > [layer_number $top_layer]} {
    fail "$setting reaches $highest, above $top_layer"
  } elseif {[string match *signal* $setting] && $highest ne $top_layer} {
    fail "$setting ends at $highest, the level routes to $top_layer"
  } else {
    pass "$setting [set $setting] within $top_layer"
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > [layer_number $top_layer]} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal nets are routed above $top_layer"
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
