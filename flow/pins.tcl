source [file join [file dirname [info script]] load.tcl]

set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($microns)}]
set die_right [expr {[$die xMax] / double($microns)}]
set die_width [expr {$die_right - $die_left}]
set pitch [expr {[[$tech findLayer $pins(vertical_layer)] getPitchX] / double($microns)}]
set pin_step [expr {$pins(spacing_tracks) * $pitch}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

if {$floorplan(shape) eq "rectangle"} {

  # PHY side: receive in the west half, transmit in the east half
  set middle [expr {$die_left + $die_width / 2.0}]
  set_io_pin_constraint -pin_names [port_names $pins(receive)] \
    -region $pins(outward):[format %.3f $die_left]-[format %.3f $middle]
  set_io_pin_constraint -pin_names [port_names $pins(transmit)] \
    -region $pins(outward):[format %.3f $middle]-[format %.3f $die_right]

  # crossbar side: one centred span, split by group in data-flow order
  set group_names {}
  set total 0
  foreach patterns $pins(inward_groups) {
    set names [port_names $patterns]
    lappend group_names $names
    incr total [llength $names]
  }
  set span [expr {min($total * $pin_step * $pins(spread), $die_width - 2.0)}]
  set start [expr {$die_left + ($die_width - $span) / 2.0}]
  foreach names $group_names {
    set length [expr {$span * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names \
      -region $pins(inward):[format %.3f $start]-[format %.3f [expr {$start + $length}]]
    puts [format "pins: %d on %s from %.1f to %.1f um" [llength $names] $pins(inward) $start [expr {$start + $length}]]
    set start [expr {$start + $length}]
  }
}

proc on_track {value layer direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$direction eq "x"} {
    lassign [$grid getGridPatternX 0] offset count pitch
  } else {
    lassign [$grid getGridPatternY 0] offset count pitch
  }
  set dbu [expr {round($value * $::microns)}]
  return [expr {($offset + round(double($dbu - $offset) / $pitch) * $pitch) / double($::microns)}]
}

if {$floorplan(shape) eq "L"} {

  # PHY pins over each partition's outward edge
  set band_bottom [$die yMin]
  set band_top [$die yMax]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $floorplan(partition_master)} {
      continue
    }
    regexp $floorplan(index_pattern) [$inst getName] -> index
    set box [$inst getBBox]
    set region [format %.3f-%.3f [expr {[$box xMin] / double($microns)}] [expr {[$box xMax] / double($microns)}]]
    if {[lsearch $floorplan(south_ports) $index] >= 0} {
      set_io_pin_constraint -pin_names [port_names "p${index}_*"] -region bottom:$region
      set band_bottom [expr {max($band_bottom, [$box yMax])}]
    } else {
      set_io_pin_constraint -pin_names [port_names "p${index}_*"] -region top:$region
      set band_top [expr {min($band_top, [$box yMin])}]
    }
    set partition_chains 0
    foreach mterm [$master getMTerms] {
      if {[string match {scan_in*} [$mterm getName]]} {
        incr partition_chains
      }
    }
  }

  # AXI, clock and resets along the notch's two edges from its inner corner, core_clk first
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set corner_x [expr {$x / double($microns)}]
      set corner_y [expr {$y / double($microns)}]
    }
  }
  set depth $pins(notch_depth)
  # the router counts the notch's edges as an obstruction, so a pin that touches one breaks
  # its end-of-line spacing however it is wired: those pins stand back from the edge
  set setback 0.0
  if {[info exists pins(notch_setback)]} {
    set setback $pins(notch_setback)
  }
  set step [expr {$pins(notch_tracks) * $pitch}]
  set offset $pins(notch_offset)
  set width [expr {[[$tech findLayer $pins(horizontal_layer)] getWidth] / double($microns)}]
  foreach name [port_names $pins(notch_wall)] {
    set y [on_track [expr {$corner_y + $offset}] $pins(horizontal_layer) y]
    place_pin -pin_name $name -layer $pins(horizontal_layer) -pin_size [list $depth $width] \
      -location [list [expr {$corner_x - $setback - $depth / 2}] $y]
    set offset [expr {$offset + $step}]
  }
  set offset $pins(notch_offset)
  set width [expr {[[$tech findLayer $pins(vertical_layer)] getWidth] / double($microns)}]
  foreach name [port_names $pins(notch_ledge)] {
    set x [on_track [expr {$corner_x + $offset}] $pins(vertical_layer) x]
    place_pin -pin_name $name -layer $pins(vertical_layer) -pin_size [list $width $depth] \
      -location [list $x [expr {$corner_y - $setback - $depth / 2}]]
    set offset [expr {$offset + $step}]
  }

  # test ports on the west edge across the band, those of the east leg's partitions on the east edge
  set east_names {}
  set west_names [port_names $pins(test)]
  foreach name [port_names {scan_in* scan_out*}] {
    regexp {\[(\d+)\]} $name -> chain
    if {[lsearch $pins(east_test_ports) [expr {$chain / $partition_chains}]] >= 0} {
      lappend east_names $name
    } else {
      lappend west_names $name
    }
  }
  set band_bottom [expr {$band_bottom / double($microns)}]
  set band_top [expr {$band_top / double($microns)}]
  set_io_pin_constraint -pin_names $west_names -region left:[format %.3f-%.3f $band_bottom $band_top]
  set_io_pin_constraint -pin_names $east_names -region right:[format %.3f-%.3f $band_bottom $corner_y]
}

place_pins -hor_layers $pins(horizontal_layer) -ver_layers $pins(vertical_layer) \
  -min_distance $pins(spacing_tracks) -min_distance_in_tracks

save_stage
