# the clock of every input and output delay, as the constraints set it
set delay_clocks {}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set at [lsearch -exact $args -clock]
    if {$at >= 0} {
      set clock [lindex $args $at+1]
      set found [get_clocks -quiet $clock]
      if {[llength $found] > 0} {
        set clock $found
      }
      foreach port [get_ports [lindex $args end]] {
        foreach object $clock {
          dict set ::delay_clocks [get_full_name $port] [get_name $object] 1
        }
      }
    }
    sdc_COMMAND {*}$args
  }]
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]

proc fail {text} {
  puts "write_pin_order: FAIL $text"
  exit 1
}

proc um {value} {
  return [format %.3f [expr {$value / double($::microns)}]]
}

proc csv_line {fields} {
  return [join [lmap field $fields {
    expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
  }] ,]
}

# edges of the die outline, each named by the side of the bounding box that it
# lies on; the edges of a notch lie inside the box
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
if {[llength $points] < 4} {
  fail "no die outline in $::env(IN_DB)"
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set edges {}
for {set index 0} {$index < [llength $points]} {incr index} {
  lassign [lindex $points $index] x0 y0
  lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x1 y1
  if {$y0 == $y1} {
    if {$y0 == [$die yMin]} {
      set side south
    } elseif {$y0 == [$die yMax]} {
      set side north
    } else {
      set side "notch ledge"
    }
  } elseif {$x0 == $x1} {
    if {$x0 == [$die xMin]} {
      set side west
    } elseif {$x0 == [$die xMax]} {
      set side east
    } else {
      set side "notch wall"
    }
  } else {
    fail "die edge from ($x0, $y0) to ($x1, $y1) is neither horizontal nor vertical"
  }
  lappend edges [list $side [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

proc nearest_edge {x y} {
  set best ""
  foreach edge $::edges {
    lassign $edge side x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

proc interface {name} {
  if {$name in {VDD VSS}} {
    return power
  }
  if {[regexp {^p(\d+)_rmmi_(rx|tx)_} $name -> port way]} {
    return "RMMI [expr {$way eq "rx" ? "receive" : "transmit"}] $port"
  }
  if {[regexp {^rmmi_(rx|tx)_} $name -> way]} {
    return "RMMI [expr {$way eq "rx" ? "receive" : "transmit"}]"
  }
  if {[regexp {^(p\d+_)?(rx|tx|core)_clk$} $name]} {
    return clocks
  }
  if {[regexp {_rst_n$} $name]} {
    return resets
  }
  if {[regexp {^(scan_|test_mode$)} $name]} {
    return "scan and test"
  }
  if {[string match s_axi_* $name]} {
    return AXI4-Lite
  }
  set buses {
    bw_ "buffer write" rq_ "queue heads" gr_ "grant and release" xo_ "crossbar output"
    cr_ credits st_ counters cfg_ configuration
  }
  foreach {prefix label} $buses {
    if {[string match $prefix* $name]} {
      return "$label ($prefix)"
    }
  }
  return other
}

# the clock a port is timed against: the clock on a clock port, the clock of
# the input or output delay on the others; a port bounded only by a largest
# delay is unclocked
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict lappend port_clocks [get_full_name $source] [get_name $clock]
    }
  }
}

proc port_clock {name} {
  if {[dict exists $::port_clocks $name]} {
    return [join [dict get $::port_clocks $name] " "]
  }
  if {[dict exists $::delay_clocks $name]} {
    return [join [lsort [dict keys [dict get $::delay_clocks $name]]] " "]
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [llength [find_timing_paths -through $port -path_delay min_max -group_path_count 1]] > 0} {
    return unclocked
  }
  return "-"
}

# pins of the level in order along each edge: west to east on horizontal
# edges, south to north on vertical ones; power pins lie over the die
set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set power [expr {[$bterm getSigType] in {POWER GROUND}}]
  set clock [expr {$power ? "-" : [port_clock $name]}]
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set side [expr {$power ? "over the die" : [nearest_edge $x $y]}]
      set along [expr {$side in {south north "notch ledge" "over the die"} ? $x : $y}]
      lappend rows [list $side $along $name $direction [interface $name] [[$box getTechLayer] getName] \
        [um $x] [um $y] $clock]
      if {!$power} {
        break
      }
    }
    if {!$power && $boxes > 0} {
      break
    }
  }
  if {$boxes == 0} {
    fail "$name has no pin shape"
  }
}

set side_order {south east "notch ledge" "notch wall" north west "over the die"}
set out [open $::env(PIN_ORDER) w]
puts $out [csv_line {side order pin direction interface layer x y clock}]
set count 0
foreach side $side_order {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 -exact $rows $side]] {
    lassign $row side along name direction interface layer x y clock
    puts $out [csv_line [list $side [incr order] $name $direction $interface $layer $x $y $clock]]
    incr count
  }
  if {$order > 0} {
    puts "write_pin_order: $side $order pins"
  }
}
close $out
if {$count != [llength $rows]} {
  fail "[expr {[llength $rows] - $count}] pins on no known side"
}
puts "write_pin_order: $count pins of $level to $::env(PIN_ORDER)"

# each partition instance with the absolute position of every signal pin;
# the supplies join the top's grid over the whole partition
if {[info exists ::env(PARTITION_PINS)]} {
  if {![info exists floorplan(partition_master)]} {
    fail "the settings of $level name no partition"
  }
  set placement_file [open $::env(PARTITION_PLACEMENT) w]
  puts $placement_file [csv_line {instance master orientation x y x_min y_min x_max y_max pins}]
  set pins_file [open $::env(PARTITION_PINS) w]
  puts $pins_file [csv_line {instance orientation pin direction interface layer x y side net}]
  set instances 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {[$master getName] ne $floorplan(partition_master)} {
      continue
    }
    incr instances
    set box [$inst getBBox]
    set inst_name [string map {\\ ""} [$inst getName]]
    set pin_count 0
    set pin_rows {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set layer ""
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL"} {
            set layer [[$geometry getTechLayer] getName]
            break
          }
        }
      }
      if {$layer eq ""} {
        fail "$inst_name/[$mterm getName] has no pin shape"
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      set distances [list \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
        west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ ""} [$net getName]]}]
      set pin_name [$mterm getName]
      lappend pin_rows [list $inst_name [$inst getOrient] $pin_name [string tolower [$mterm getIoType]] \
        [interface $pin_name] $layer [um $x] [um $y] $side $net_name]
      incr pin_count
    }
    foreach row [lsort -index 2 -dictionary $pin_rows] {
      puts $pins_file [csv_line $row]
    }
    lassign [$inst getOrigin] origin_x origin_y
    puts $placement_file [csv_line [list $inst_name [$master getName] [$inst getOrient] [um $origin_x] [um $origin_y] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $pin_count]]
  }
  close $pins_file
  close $placement_file
  if {$instances == 0} {
    fail "no instance of $floorplan(partition_master) in $::env(IN_DB)"
  }
  puts "write_pin_order: $instances partition instances to $::env(PARTITION_PLACEMENT) and $::env(PARTITION_PINS)"
}
