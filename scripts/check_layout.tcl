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
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
} else {
  pass "placement is legal"
}

# macros and blocks: fixed, inside the core, on the manufacturing grid, unturned, apart
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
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
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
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
