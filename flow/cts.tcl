source [file join [file dirname [info script]] load.tcl]

set_dont_use $place(dont_use)
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# clock wires estimated on the upper layers that the tree is routed on
set_wire_rc -clock -layer $cts(wire_layer)

# registers that share a clock pin's net, by name
proc clock_neighbours {iterm} {
  set registers {}
  foreach load [[$iterm getNet] getITerms] {
    if {$load ne $iterm && [$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"
        && ![[[$load getInst] getMaster] isBlock]} {
      lappend registers [list [[$load getInst] getName] [[$load getMTerm] getName]]
    }
  }
  return $registers
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock net of the nearest of the registers after the tree is built; names, not
# handles, since the tree builder may replace the cells it drives
proc nearest_leaf {iterm registers} {
  lassign [pin_location $iterm] x y
  set best ""
  set best_distance 0
  foreach name $registers {
    lassign $name inst_name pin_name
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set register [$inst findITerm $pin_name]
    if {$register eq "NULL" || [$register getNet] eq "NULL"} {
      continue
    }
    lassign [pin_location $register] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "cts: no register left beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    exit 1
  }
  return [$best getNet]
}

# net that drives the buffer in front of a clock net, or the net itself at the root
proc net_above {net} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] == 1 && [[[$driver getInst] getMaster] getName] in $::cts(buffers)} {
      return [[lindex $inputs 0] getNet]
    }
  }
  return $net
}

# memory clock pins off the tree
# the tree builder would put the memories on a macro tree of their own, clocked
# well ahead of their registers, so each pin is taken off its net here and hung
# on the leaf of the nearest register of that net once the tree stands
set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set pin $master/[[$iterm getMTerm] getName]
    if {[lsearch -exact $cts(macro_clock_pins) $pin] < 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
    set registers [clock_neighbours $iterm]
    # a pin whose net clocks no register stays where it is, since the tree may drop that net
    if {[llength $registers] == 0} {
      puts "cts: [$inst getName]/[[$iterm getMTerm] getName] stays on [[$iterm getNet] getName], no register shares it"
      continue
    }
    lappend macro_pins [list $iterm $registers 0]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] memory clock pins taken off the tree"

# clock dividers off the tree
# a divided clock starts at its register's output and gets a tree of its own,
# so the register is clocked a few buffer levels above the master's leaves, for
# the divided tree to end about where the master's does
if {![info exists cts(divider_taps)]} {
  set cts(divider_taps) {}
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach tap $cts(divider_taps) {
    lassign $tap pattern levels
    if {![string match $pattern $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend macro_pins [list $iterm [clock_neighbours $iterm] $levels]
        $iterm disconnect
      }
    }
  }
}

clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -max_skew $cts(max_skew)

# a memory pin's load is that of a whole leaf of registers, so where the level names a
# buffer for it the pin gets a leaf of its own, fed from the net above its neighbours' leaf
proc macro_leaf {iterm net} {
  set master [[ord::get_db] findMaster $::cts(macro_buffer)]
  set index [incr ::macro_leaves]
  set buffer [odb::dbInst_create $::block $master clkbuf_macro_$index]
  set leaf [odb::dbNet_create $::block clknet_macro_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf

  # beside the pin, on the logic's side of the macro; detailed placement legalises it
  lassign [pin_location $iterm] x y
  set macro [[$iterm getInst] getBBox]
  set core [$::block getCoreArea]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {[$macro xMin] - 2 * [$master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + [$master getWidth]}]
  }
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $leaf
}

# pins back on the tree: on the nearest register's leaf, or the given levels above it
foreach entry $macro_pins {
  lassign $entry iterm registers levels
  set net [nearest_leaf $iterm $registers]
  for {set level 0} {$level < $levels} {incr level} {
    set net [net_above $net]
  }
  if {$levels == 0 && [info exists cts(macro_buffer)]} {
    set net [macro_leaf $iterm [net_above $net]]
    $iterm connect $net
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], its own leaf beside a register's"
    continue
  }
  $iterm connect $net
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName], $levels levels above a leaf"
}

detailed_placement
check_placement -verbose

# tree at every corner, before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -digits 1
report_corners cts

save_stage
