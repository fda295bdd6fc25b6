set failures 0

proc fail {text} {
  puts "check_layout: FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "check_layout: pass $text"
}

# pending rows that cover a failing check of this level (NAME:CHECK or NAME:CHECK:ITEM)
proc pending {check} {
  if {![file exists signoff/pending]} {
    return 0
  }
  set rows [open signoff/pending]
  set covered 0
  while {[gets $rows line] >= 0} {
    lassign [split [lindex [split [string trim $line]] 0] :] name listed
    if {$name ne "" && [string match $name $::env(LEVEL)] && $listed eq $check} {
      set covered 1
    }
  }
  close $rows
  return $covered
}

proc fail_unless_pending {check text} {
  if {[pending $check]} {
    puts "check_layout: open $text, listed in signoff/pending"
  } else {
    fail $text
  }
}

foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
# with the tree built, the constraints propagate the clocks and count the port
# budgets from the tree's arrivals, as the flow's own timing does
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  fail "[llength $unconnected] supply pins are unconnected, such as [lrange $unconnected 0 3]"
} else {
  pass "every supply pin is connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "power grid of [$net getName]: $message"
    } else {
      pass "power grid of [$net getName]"
    }
  }
}

# placement
# check_placement here stands in for the open tool's, which stops on the
# L-shaped top; it judges sites, rows and overlaps, and the outline and the
# taps are judged below
source $::env(SETTINGS)
set microns [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::microns}]]
}

# faults of check_placement by category, from its report
close [file tempfile report check_placement.json]
file delete $report
set placement_error [catch {check_placement -verbose -report_file_name $report} placement_message]
set categories {}
if {[file exists $report]} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  file delete $report
  set headers {}
  foreach {match name} [regexp -all -indices -inline {"(\w+)": \{"description"} $text] {
    lappend headers [list [lindex $match 0] [string range $text {*}$name]]
  }
  foreach header $headers next [lrange $headers 1 end] {
    lassign $header start category
    set end [expr {$next eq "" ? [string length $text] : [lindex $next 0] - 1}]
    set body [string range $text $start $end]
    set count [regexp -all {\{"shape"} $body]
    set cells [lmap {match cell} [regexp -all -inline {"type": "inst", "name": "([^"]+)"} $body] {
      string map {\\\\ \\} $cell
    }]
    dict set categories $category [list $count [join [lrange [lsort -unique $cells] 0 3] ", "]]
  }
}
if {$placement_error && [dict size $categories] == 0} {
  fail "check_placement stopped with '$placement_message' and left no fault that could be read, so sites, rows and overlaps are not judged"
} else {
  set off_site {}
  set overlaps {}
  dict for {category found} $categories {
    lassign $found count cells
    if {$count == 0} {
      fail "check_placement lists $category, with no fault that could be read"
    } elseif {[string match -nocase *overlap* $category]} {
      lappend overlaps "$count $category, such as $cells"
    } else {
      lappend off_site "$count $category, such as $cells"
    }
  }
  if {[llength $off_site] > 0} {
    fail "cells off their sites or rows (check_placement): [join $off_site {; }]"
  } else {
    pass "every cell is on a site of a row (check_placement)"
  }
  if {[llength $overlaps] > 0} {
    fail "cells overlap (check_placement): [join $overlaps {; }]"
  } else {
    pass "no cells overlap (check_placement)"
  }
}

# the die's polygon in horizontal slabs: y from, y to, x intervals inside
proc slabs {points} {
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set edges {}
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x y
    lassign $next next_x next_y
    if {$x == $next_x && $y != $next_y} {
      lappend edges [list $x [expr {min($y, $next_y)}] [expr {max($y, $next_y)}]]
    }
  }
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set slabs {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set xs [lsort -integer [lmap edge $edges {
      lassign $edge x edge_low edge_high
      if {$edge_low < $middle && $middle < $edge_high} {set x} else continue
    }]]
    lappend slabs [list $low $high $xs]
  }
  return $slabs
}

proc box_inside {slabs x_min y_min x_max y_max} {
  if {$y_min < [lindex $slabs 0 0] || $y_max > [lindex $slabs end 1]} {
    return 0
  }
  foreach slab $slabs {
    lassign $slab low high xs
    if {$y_max <= $low || $y_min >= $high} {
      continue
    }
    set inside 0
    foreach {left right} $xs {
      if {$left <= $x_min && $x_max <= $right} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# the core is the die's polygon less the core margin on every side: a box lies
# inside it when the box grown by the margin lies inside the die
set die_points [[$block getDieAreaPolygon] getPoints]
set die_slabs [slabs $die_points]
set die [$block getDieArea]
set margin [expr {round($floorplan(core_margin) * $microns)}]
set notches {}
foreach slab $die_slabs {
  lassign $slab low high xs
  set edge [$die xMin]
  foreach {left right} [concat $xs [$die xMax] [$die xMax]] {
    if {$left > $edge} {
      lappend notches [list $edge $low $left $high]
    }
    set edge $right
  }
}
set corner_count [llength [lsort -unique $die_points]]
if {$floorplan(shape) eq "L" && [llength $notches] == 0} {
  fail "the die of $::env(LEVEL) is a rectangle, not L-shaped as its floorplan"
}
set outline [format "the die's %d-cornered polygon less the %s um core margin" $corner_count $floorplan(core_margin)]

proc inside_core {x_min y_min x_max y_max} {
  return [box_inside $::die_slabs [expr {$x_min - $::margin}] [expr {$y_min - $::margin}] \
    [expr {$x_max + $::margin}] [expr {$y_max + $::margin}]]
}

proc in_notch {x_min y_min x_max y_max} {
  foreach notch $::notches {
    lassign $notch left low right high
    if {$x_min < $right && $left < $x_max && $y_min < $high && $low < $y_max} {
      return 1
    }
  }
  return 0
}

set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "$::env(LEVEL) has no rows"
}
set outside_rows {}
foreach row $rows {
  set box [$row getBBox]
  if {![inside_core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend outside_rows [$row getName]
  }
}
set cell_count 0
set outside_cells {}
set notch_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  incr cell_count
  set box [$inst getBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]
  if {[inside_core $x_min $y_min $x_max $y_max]} {
    continue
  }
  set spot "[$inst getName] at ([microns $x_min], [microns $y_min])"
  lappend outside_cells $spot
  if {[in_notch $x_min $y_min $x_max $y_max]} {
    lappend notch_cells $spot
  }
}
if {[llength $outside_rows] > 0} {
  fail "[llength $outside_rows] rows lie outside the core area ($outline), such as [join [lrange $outside_rows 0 3] ", "]"
}
if {[llength $outside_cells] > 0} {
  fail "[llength $outside_cells] standard cells lie outside the core area ($outline), such as [join [lrange $outside_cells 0 3] ", "]"
} elseif {[llength $outside_rows] == 0} {
  pass "all [llength $rows] rows and $cell_count standard cells lie inside the core area, $outline"
}
if {[llength $notches] == 0} {
  pass "no standard cell lies in a notch, since the die of $::env(LEVEL) is a rectangle"
} else {
  set notch_text [join [lmap notch $notches {
    lassign $notch left low right high
    format "%s x %s um from (%s, %s)" [microns [expr {$right - $left}]] [microns [expr {$high - $low}]] [microns $left] [microns $low]
  }] ", "]
  if {[llength $notch_cells] > 0} {
    fail "[llength $notch_cells] standard cells lie in the notch ($notch_text), such as [join [lrange $notch_cells 0 3] ", "]"
  } else {
    pass "no standard cell lies in the notch, $notch_text"
  }
}

# taps at both ends of every row, and none too far apart
set tap_master $macros(tap_master)
set tap_limit [expr {2 * $macros(tap_distance) * $microns}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set open_ends {}
set wide_gaps {}
set widest 0
foreach row $rows {
  set box [$row getBBox]
  set row_taps {}
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      lassign $tap x_min x_max
      if {$x_min >= [$box xMin] && $x_max <= [$box xMax]} {
        lappend row_taps $tap
      }
    }
  }
  set row_taps [lsort -integer -index 0 $row_taps]
  if {[lindex $row_taps 0 0] ne [$box xMin] || [lindex $row_taps end 1] ne [$box xMax]} {
    lappend open_ends "[$row getName] ([microns [$box xMin]] to [microns [$box xMax]], [microns [$box yMin]])"
  }
  foreach tap [lrange $row_taps 0 end-1] next [lrange $row_taps 1 end] {
    set gap [expr {[lindex $next 0] - [lindex $tap 1]}]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $tap_limit} {
      lappend wide_gaps "[microns $gap] um in [$row getName] from ([microns [lindex $tap 1]], [microns [$box yMin]])"
    }
  }
}
if {[llength $open_ends] > 0} {
  fail "[llength $open_ends] of [llength $rows] rows lack a $tap_master at one end or both, such as [join [lrange $open_ends 0 3] ", "]"
} else {
  pass "all [llength $rows] rows have a $tap_master at both ends"
}
if {[llength $wide_gaps] > 0} {
  fail "[llength $wide_gaps] gaps between taps over [microns $tap_limit] um, twice the tap distance, such as [join [lrange $wide_gaps 0 3] ", "]"
} else {
  pass "no gap between taps in a row is over [microns $tap_limit] um, twice the tap distance, and the widest is [microns $widest] um"
}

# macros and blocks: fixed, inside the core, on the manufacturing grid, unturned, apart
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocks $inst
  }
}
set illegal 0
foreach inst $blocks {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if {![inside_core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    fail "$name lies outside the core"
    incr illegal
  }
  if {$x % $grid || $y % $grid} {
    fail "$name at ($x, $y) is off the manufacturing grid"
    incr illegal
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "$name is turned to [$inst getOrient]"
    incr illegal
  }
}
for {set i 0} {$i < [llength $blocks]} {incr i} {
  set first [[lindex $blocks $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
    set second [[lindex $blocks $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "[[lindex $blocks $i] getName] overlaps [[lindex $blocks $j] getName]"
      incr illegal
    }
  }
}
if {$illegal == 0} {
  pass "[llength $blocks] macros and blocks are legal"
}

# routing, once the router has run
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
if {$routed == 0} {
  puts "check_layout: routing not judged, nothing is routed yet"
} elseif {[llength $unrouted] > 0} {
  fail "[llength $unrouted] nets are unrouted, such as [lrange $unrouted 0 3]"
} else {
  pass "every signal net is routed"
}
if {[info exists ::env(ROUTER_VIOLATIONS)]} {
  set count [exec grep -c "violation type" $::env(ROUTER_VIOLATIONS)]
  if {$count > 0} {
    fail_unless_pending routing "$count router DRC violations"
  } else {
    pass "no router DRC violation"
  }
}

# setup at the slow corner, and hold once the clock tree is built
# the final database has its own extraction, against which the router's estimate
# read over 300 ps pessimistic at the top
if {$routed > 0 && [info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  puts "check_layout: parasitics from $::env(SPEF)"
} elseif {$routed > 0} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set slacks [list setup [sta::worst_slack_cmd max]]
if {$::env(CLOCK_TREE_BUILT)} {
  lappend slacks hold [sta::worst_slack_cmd min]
} else {
  puts "check_layout: hold not judged before the clock tree"
}
foreach {kind slack} $slacks {
  set text [format "%s slack %.1f ps" $kind [sta::time_sta_ui $slack]]
  if {$slack < 0} {
    fail_unless_pending slack $text
  } else {
    pass $text
  }
}

puts "check_layout: $failures failed"
exit [expr {$failures > 0}]
