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

# the test clock gets a tree of its own to the blocks' test clock pins; the
# tree builder traces clocks through the clock muxes whatever their select, so
# the muxes' test inputs are taken off the net while the tree is built, and go
# back on at its root, ahead of the tree that they feed
set test_loads {}
if {[info exists cts(test_clock)]} {
  lassign $cts(test_clock) test_clock test_period
  # the functional constraints hold the test clock low
  unset_case_analysis [get_ports $test_clock]
  create_clock -name $test_clock -period $test_period [get_ports $test_clock]
  set_clock_groups -physically_exclusive -group [get_clocks $test_clock] \
    -group [delete_from_list [all_clocks] [get_clocks $test_clock]]
  set test_net [[$block findBTerm $test_clock] getNet]

  # placement repaired the port's net as data: its buffers go, so that the
  # tree is built from the port
  set pending [list $test_net]
  set removed 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[$load getInst] ne $inst} {
            $load disconnect
            $load connect $test_net
          }
        }
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
      lappend pending $test_net
      break
    }
  }
  puts "cts: $removed buffers taken off $test_clock"

  foreach iterm [$test_net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend test_loads $iterm
      $iterm disconnect
    }
  }
  puts "cts: [llength $test_loads] loads of $test_clock other than blocks taken off for the tree"
}

# options of the tree builder's own, where the tool set has any
set tree_options {}
if {[info exists ::env(CTS_HOOKS)] && [file exists $::env(CTS_HOOKS)]} {
  source $::env(CTS_HOOKS)
}
# the longest wire between two cells of the tree, where the level bounds it
if {[info exists cts(buffer_distance)]} {
  lappend tree_options -distance_between_buffers $cts(buffer_distance)
}
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -max_skew $cts(max_skew) {*}$tree_options

foreach iterm $test_loads {
  $iterm connect $test_net
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] back on $test_clock at its root"
}

# a divided clock's register drives its own tree's root and data loads (its
# next state, and the scan path to scan_out where it ends a chain); loads more
# than cts(divider_feed_reach) um away go behind a cts(divider_feed_buffer)
# beside the register, once the timing repair's buffers that placement put on
# that net are gone, and the register's output net is kept as it is, so that
# the repairs do not put the far loads' wire, or a buffer for it, into the
# divided clock's path
if {[info exists cts(divider_feed_buffer)]} {
  set microns [$block getDbUnitsPerMicron]
  set feed_master [[ord::get_db] findMaster $cts(divider_feed_buffer)]
  set feeds 0
  set dividers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach tap $cts(divider_taps) {
      if {[string match [lindex $tap 0] $name] && [lsearch -exact $dividers $inst] < 0} {
        lappend dividers $inst
      }
    }
  }
  foreach inst $dividers {
    set name [string map {\\ ""} [$inst getName]]
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      # buffers that placement's repairs put on the net go first, their loads onto the net
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$load getMaster] getName]]
            || ![string match rebuffer* [$load getName]]} {
          continue
        }
        set buffered_net [[$load findITerm Y] getNet]
        if {$buffered_net ne "NULL" && [llength [$buffered_net getBTerms]] > 0} {
          continue
        }
        if {$buffered_net ne "NULL"} {
          foreach moved [$buffered_net getITerms] {
            if {[$moved getInst] ne $load} {
              $moved disconnect
              $moved connect $net
            }
          }
          odb::dbNet_destroy $buffered_net
        }
        odb::dbInst_destroy $load
      }
      lassign [pin_location $output] x y
      set far {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [pin_location $iterm] load_x load_y
        if {double(abs($load_x - $x) + abs($load_y - $y)) / $microns > $cts(divider_feed_reach)} {
          lappend far $iterm
        }
      }
      set buffered [expr {[llength $far] > 0 || [llength [$net getBTerms]] > 0}]
      if {$buffered} {
        set buffer [odb::dbInst_create $block $feed_master clkbuf_divider_feed_[incr feeds]]
        set feed_net [odb::dbNet_create $block divider_feed_$feeds]
        foreach iterm $far {
          $iterm disconnect
          $iterm connect $feed_net
        }
        foreach bterm [$net getBTerms] {
          $bterm disconnect
          $bterm connect $feed_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $feed_net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
      }
      $net setDoNotTouch 1
      puts [format "cts: %s/%s keeps %d near loads, %d further ones behind %s" $name [[$output getMTerm] getName] \
        [expr {[llength [$net getITerms]] - 1 - $buffered}] [llength $far] $cts(divider_feed_buffer)]
    }
  }
  detailed_placement
}

# a trunk net of the tree (at most cts(clone_loads) loads) whose pins span more
# than cts(clone_span) um gets a copy of its driver for each load after the
# first; the copies stand beside the driver, on the same input, and each
# drives one load, so that no pin of the trunk hangs on the whole span's wire.
# Each copy's net takes the non-default rule of the net that it splits
if {[info exists cts(clone_span)]} {
  set microns [$block getDbUnitsPerMicron]
  set clone_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2 || [llength $loads] > $cts(clone_loads)} {
      continue
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $microns}]
    if {$span > $cts(clone_span)} {
      lappend clone_nets [list $net $driver $loads $span]
    }
  }
  foreach entry $clone_nets {
    lassign $entry net driver loads span
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    set index 0
    foreach load [lrange $loads 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$index"]
      set copy_net [odb::dbNet_create $block "[$net getName]_copy_$index"]
      $copy_net setSigType CLOCK
      # the copy's wire keeps the rule that the tree gave the net
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        $copy_net setNonDefaultRule $rule
      }
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      $load disconnect
      $load connect $copy_net
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
    puts [format "cts: %s spans %.1f um to %d loads: %d copies of %s beside it" \
      [$net getName] $span [llength $loads] $index [$inst getName]]
  }
  detailed_placement
}

# the port drives one strong buffer beside it, which drives the tree's root and
# the muxes, so that no long wire hangs on the port
if {[llength $test_loads] > 0 && [info exists cts(test_port_buffer)]} {
  set master [[ord::get_db] findMaster $cts(test_port_buffer)]
  set buffer [odb::dbInst_create $block $master clkbuf_test_port]
  set driven [odb::dbNet_create $block clknet_test_port]
  $driven setSigType CLOCK
  foreach iterm [$test_net getITerms] {
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $test_net
  [$buffer findITerm Y] connect $driven
  set port_box [[$block findBTerm $test_clock] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$port_box xMin] + [$port_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$port_box yMin] + [$port_box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: $test_clock drives [$master getName] beside its port"
}

# where the muxes stand far from the port, their feed wire gets repeaters at
# most cts(test_feed_step) um apart along the way, so that no clock pin sees
# the slew of one long wire; the muxes then hang on the last of them. Where the
# loads stand apart (end_at_loads), the last repeater stands at their centre,
# so that the branches to them start there
proc feed_repeaters {test_clock loads {end_at_loads 0}} {
  set block $::block
  set microns [$block getDbUnitsPerMicron]
  set feed_net [[lindex $loads 0] getNet]
  set feed_driver ""
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed_driver $iterm
    }
  }
  if {$feed_driver ne ""} {
    lassign [pin_location $feed_driver] from_x from_y
  } else {
    set port_box [[$block findBTerm $test_clock] getBBox]
    set from_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set from_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  }
  set to_x 0
  set to_y 0
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    set to_x [expr {$to_x + $x}]
    set to_y [expr {$to_y + $y}]
  }
  set to_x [expr {$to_x / [llength $loads]}]
  set to_y [expr {$to_y / [llength $loads]}]
  set span_x [expr {$to_x - $from_x}]
  set span_y [expr {$to_y - $from_y}]
  set distance [expr {abs($span_x) + abs($span_y)}]
  set count [expr {int(ceil(double($distance) / ($::cts(test_feed_step) * $microns))) - 1}]
  set spaces [expr {$count + 1}]
  if {$end_at_loads} {
    incr count
    set spaces $count
  }
  set master [[ord::get_db] findMaster $::cts(test_feed_buffer)]
  set core [$block getCoreArea]
  set previous $feed_net
  for {set index 1} {$index <= $count} {incr index} {
    # along x first, then y, at even steps
    set along [expr {double($distance) * $index / $spaces}]
    if {$along <= abs($span_x)} {
      set x [expr {$from_x + ($span_x < 0 ? -$along : $along)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($span_y < 0 ? -1 : 1) * ($along - abs($span_x))}]
    }
    set x [expr {int(max([$core xMin], min([$core xMax] - [$master getWidth], $x)))}]
    set y [expr {int(max([$core yMin], min([$core yMax] - [$master getHeight], $y)))}]
    set buffer [odb::dbInst_create $block $master clkbuf_test_feed_$index]
    set net [odb::dbNet_create $block clknet_test_feed_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set previous $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $previous
  }
  puts [format "cts: %d repeaters on the %.1f um from %s's feed to its muxes" \
    [expr {max($count, 0)}] [expr {double($distance) / $microns}] $test_clock]
}
if {[llength $test_loads] > 0 && [info exists cts(test_feed_step)]} {
  feed_repeaters $test_clock $test_loads
}

# a level whose test clock has no tree of its own (cts(align) alone) reaches
# the clock muxes' test inputs from the port's input buffer; where
# cts(test_feed_step) is set, that buffer becomes cts(test_port_buffer) and the
# feed gets repeaters as above, before the trees behind the muxes are aligned
if {![info exists cts(test_clock)] && [info exists cts(align)] && [info exists cts(test_feed_step)]} {
  lassign $cts(align) align_clock align_value align_feeds
  set align_loads {}
  foreach feed $align_feeds {
    lassign [split [lindex $feed 0] /] inst_name pin_name
    lappend align_loads [[$block findInst $inst_name] findITerm $pin_name]
  }
  set feed_net [[lindex $align_loads 0] getNet]
  foreach iterm [$feed_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[ord::get_db] findMaster $cts(test_port_buffer)]
      puts "cts: [$inst getName] on $align_clock's feed, [[$inst getMaster] getName], becomes [$master getName]"
      $inst swapMaster $master
    }
  }
  feed_repeaters $align_clock $align_loads 1
}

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

# block and memory clock pins balanced with the top's registers
# the tree builder counts a block's insertion from its view, but its estimate
# left the partitions' registers and the memories tens of ps away from the
# top's registers; each such pin gets clock buffers in front of it until its
# registers, at the pin's arrival plus the view's insertion, come within half
# a buffer of the mean of the top's own registers

# mean insertion of a block's clock pin, from the clock tree paths of its slow view at the given slew
proc view_insertion {master pin_name slew} {
  set file ""
  foreach lib [env_list ADDITIONAL_LIBS] {
    if {[string match "${master}_*" [file tail $lib]]} {
      set file $lib
    }
  }
  if {$file eq ""} {
    return 0.0
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set templates {}
  set found {}
  set inside 0
  foreach line [split $text "\n"] {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
      set current_template $template
    }
    if {[info exists current_template] && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
      dict set templates $current_template [split $index ,]
      unset current_template
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set inside [expr {$name eq $pin_name}]
    }
    if {!$inside} {
      continue
    }
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
      set path_kind $kind
    }
    if {[info exists path_kind] && [regexp {cell_rise\((\w+)\)} $line -> table]} {
      set path_table $table
    }
    if {[info exists path_table] && [regexp {values\("([^"]+)"\)} $line -> values]} {
      dict set found $path_kind [list [dict get $templates $path_table] [split $values ,]]
      unset path_kind path_table
    }
  }
  if {[dict size $found] != 2} {
    puts "cts: no clock tree paths for $master/$pin_name in $file"
    exit 1
  }
  set total 0.0
  dict for {kind table} $found {
    lassign $table index values
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2.0}]
}

# one clock buffer in front of a pin, just outside its instance on the pin's side;
# on a port's net, where the level asks for it, it stands at the port instead, so
# that the port drives no long wire
proc buffer_pin {iterm} {
  set master [[ord::get_db] findMaster $::cts(balance_buffer)]
  set index [incr ::balance_buffers]
  set buffer [odb::dbInst_create $::block $master clkbuf_balance_$index]
  set net [odb::dbNet_create $::block clknet_balance_$index]
  $net setSigType CLOCK
  set ports [[$iterm getNet] getBTerms]
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net

  lassign [pin_location $iterm] x y
  set box [[$iterm getInst] getBBox]
  set gap [expr {2 * [$master getWidth]}]
  set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set x [expr {[$box xMin] - $gap - [$master getWidth]}] }
    1 { set x [expr {[$box xMax] + $gap}] }
    2 { set y [expr {[$box yMin] - $gap - [$master getHeight]}] }
    3 { set y [expr {[$box yMax] + $gap}] }
  }
  if {[llength $ports] > 0 && [info exists ::cts(buffer_at_port)]} {
    set port_box [[lindex $ports 0] getBBox]
    set x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  }
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# mean arrival of a list of clock pins
proc group_mean {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# register clock pins of a clock, blocks and set-aside registers left out
proc own_register_pins {clock skipped} {
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $blocks [get_property $cell ref_name]] >= 0} {
      continue
    }
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[lsearch -exact [lmap pattern $skipped {string match $pattern $name}] 1] < 0} {
      lappend found $pin
    }
  }
  return $found
}

# mean arrival of the level's own registers of a clock
proc register_mean {clock skipped} {
  return [group_mean [own_register_pins $clock $skipped]]
}

# where a balanced pin's registers should come against the top's mean, in ps:
# cts(balance_offsets) holds {clock pattern offset} entries, by master or
# instance pin name, first match wins
proc balance_offset {clock iterm} {
  if {![info exists ::cts(balance_offsets)]} {
    return 0.0
  }
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set names [list [[$inst getMaster] getName]/$pin_name [string map {\\ ""} [$inst getName]]/$pin_name]
  foreach entry $::cts(balance_offsets) {
    lassign $entry entry_clock pattern offset
    if {$entry_clock eq $clock && ([string match $pattern [lindex $names 0]] || [string match $pattern [lindex $names 1]])} {
      return $offset
    }
  }
  return 0.0
}

# the pins of one entry, by master or instance name, with their instances' insertion, as {iterm pin insertion}
proc balance_pins {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set names [list [$master getName]/$pin_name [string map {\\ ""} [$inst getName]]/$pin_name]
      if {[lsearch -exact [lmap pattern $patterns {expr {[string match $pattern [lindex $names 0]]
          || [string match $pattern [lindex $names 1]]}}] 1] < 0 || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$pin_name"]
      set slew [get_property $pin slew_max_rise]
      set insertion [expr {[$master isBlock] ? [view_insertion [$master getName] $pin_name $slew] : 0.0}]
      lappend found [list $iterm $pin $insertion]
    }
  }
  return $found
}

# trees behind the clock muxes aligned for the test clock
# each functional clock's tree is balanced on its own, so in test mode, where
# every mux passes the test clock, the trees' registers come at different times;
# the mux inputs of the earlier trees get clock buffers until each tree's
# registers, on average, come within half a buffer of the latest tree's

if {[info exists cts(align)]} {
  lassign $cts(align) test_clock test_value feeds
  if {[llength [get_clocks -quiet $test_clock]] == 0} {
    create_clock -name $test_clock -period 10000 [get_ports $test_clock]
    set_clock_groups -physically_exclusive -group [get_clocks $test_clock] \
      -group [delete_from_list [all_clocks] [get_clocks $test_clock]]
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set groups {}
  foreach feed $feeds {
    lassign $feed feed_pin clock
    dict set groups $feed_pin [own_register_pins $clock {}]
  }
  # a clock generated behind a mux stops the test clock there, and is not wanted in test mode
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  set_case_analysis $test_value [get_ports $cts(test_select)]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set latest [tcl::mathfunc::max {*}[lmap feed_pin [dict keys $groups] {group_mean [dict get $groups $feed_pin]}]]
  foreach feed $feeds {
    lassign $feed feed_pin clock
    set entry [lindex [balance_pins [list $feed_pin]] 0]
    set mean [group_mean [dict get $groups $feed_pin]]
    set added 0
    while {$latest - $mean > $cts(balance_step) / 2.0 && $added < $cts(balance_limit)} {
      buffer_pin [lindex $entry 0]
      incr added
      estimate_parasitics -placement
      set mean [group_mean [dict get $groups $feed_pin]]
    }
    puts [format "cts: %s registers at %.1f ps in test mode, the latest tree's at %.1f ps, %d buffers at %s" \
      $clock $mean $latest $added $feed_pin]
  }
  set_case_analysis [expr {1 - $test_value}] [get_ports $cts(test_select)]
  detailed_placement
  check_placement -verbose
}

if {[info exists cts(balance)]} {
  set skipped [lmap tap $cts(divider_taps) {lindex $tap 0}]
  foreach entry $cts(balance) {
    lassign $entry clock select_value pin_patterns feed_patterns lead
    if {$lead eq ""} {
      set lead 0
    }
    set_case_analysis $select_value [get_ports $cts(test_select)]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set target [register_mean $clock $skipped]
    set balanced [balance_pins $pin_patterns]
    puts [format "cts: %s registers of the top at %.1f ps on average" $clock $target]

    # where the blocks' registers come later than the top's, the top's tree is
    # held back at its feed pins (the clock muxes' inputs) instead, to the
    # entry's lead (ps) ahead of the blocks' latest
    set latest [tcl::mathfunc::max {*}[lmap entry $balanced {expr {[get_property [lindex $entry 1] arrival_max_rise] + [lindex $entry 2]}}]]
    set feeds [expr {$feed_patterns eq "" ? {} : [balance_pins $feed_patterns]}]
    set added 0
    while {[llength $feeds] > 0 && $latest - $lead - $target > $cts(balance_step) / 2.0 && $added < $cts(balance_limit) * [llength $feeds]} {
      buffer_pin [lindex $feeds [expr {$added % [llength $feeds]}] 0]
      incr added
      estimate_parasitics -placement
      set target [register_mean $clock $skipped]
      set latest [tcl::mathfunc::max {*}[lmap entry $balanced {expr {[get_property [lindex $entry 1] arrival_max_rise] + [lindex $entry 2]}}]]
    }
    if {[llength $feeds] > 0} {
      puts [format "cts: %s registers of the top at %.1f ps with %d buffers at the feed pins, the blocks' latest at %.1f ps" \
        $clock $target $added $latest]
    }

    foreach entry $balanced {
      lassign $entry iterm pin insertion
      set arrival [expr {[get_property $pin arrival_max_rise] + $insertion}]
      set offset [balance_offset $clock $iterm]
      set added 0
      while {$target + $offset - $arrival > $cts(balance_step) / 2.0 && $added < $cts(balance_limit)} {
        buffer_pin $iterm
        incr added
        estimate_parasitics -placement
        set arrival [expr {[get_property $pin arrival_max_rise] + $insertion}]
      }
      puts [format "cts: %s/%s at %.1f ps with %.1f ps inside, %d buffers added (aim %+.0f ps)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$arrival - $insertion}] $insertion $added $offset]
    }
  }
  set_case_analysis 0 [get_ports $cts(test_select)]
  detailed_placement
  check_placement -verbose
}

# the test clock's nets keep their buffers
# in the functional mode the test clock's nets are data to the repairs, which
# rebuffered them after the tree and undid the balance (in a partition's test
# mode the core tree's registers came 130 ps ahead of the receive tree's), so
# every net and buffer from the port down to the blocks' pins and the muxes'
# inputs stays as built
proc hold_tree {net} {
  set held 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    $net setDoNotTouch 1
    incr held
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $held
}
foreach name {test_clock align} {
  if {[info exists cts($name)]} {
    set test_port [lindex $cts($name) 0]
    puts "cts: [hold_tree [[$block findBTerm $test_port] getNet]] nets of $test_port held as built"
    break
  }
}

# tree at every corner, before repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -digits 1
report_corners cts

save_stage
