source [file join [file dirname [info script]] load.tcl]

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

proc um {value} {
  return [expr {round($value * $::microns)}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s (%s) at %.3f %.3f to %.3f %.3f, %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($::microns)}] [expr {[$box yMin] / double($::microns)}] \
    [expr {[$box xMax] / double($::microns)}] [expr {[$box yMax] / double($::microns)}] $orient]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# macro pins on M4 tracks and macro edges on row boundaries
set m4_pitch [[$tech findLayer M4] getPitchY]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_step [expr {$m4_pitch * $row_height / [gcd $m4_pitch $row_height]}]

proc snap_step {value} {
  return [expr {round(double($value) / $::macro_step) * $::macro_step}]
}

# replay buffer flush against the side edge, pins facing the logic
if {[info exists macros(replay_master)]} {
  foreach inst [instances_of $macros(replay_master)] {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set y [snap_step [expr {$core_bottom + $macros(replay_centre) * ($core_top - $core_bottom) - $height / 2}]]
    if {$macros(replay_side) eq "right"} {
      place_macro $inst [expr {$core_right - $width}] $y R0
      set strip [list [expr {$core_right - $width - [um $macros(hold_strip)]}] $y [expr {$core_right - $width}] [expr {$y + $height}]]
    } else {
      place_macro $inst $core_left $y MY
      set strip [list [expr {$core_left + $width}] $y [expr {$core_left + $width + [um $macros(hold_strip)]}] [expr {$y + $height}]]
    }

    # keep global placement off a strip at the pin edge, so that the hold buffers that the
    # macro's 50 ps input hold needs later land beside the pins; detailed placement may use it
    set blockage [odb::dbBlockage_create $block {*}$strip]
    $blockage setSoft
  }
}

# partitions: ports 0 to 4 on the south edge, 5 to 7 mirrored on the west leg's north edge
if {[info exists floorplan(partition_master)]} {
  set die_height [[$block getDieArea] yMax]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set m5_pitch [[$tech findLayer M5] getPitchX]
  set grid_x [expr {$m5_pitch * $site_width / [gcd $m5_pitch $site_width]}]
  set partitions [dict create]
  foreach inst [instances_of $floorplan(partition_master)] {
    regexp $floorplan(index_pattern) [$inst getName] -> index
    dict set partitions $index $inst
  }
  set master [[dict get $partitions 0] getMaster]
  set partition_width [$master getWidth]
  set partition_height [$master getHeight]
  # the pitch is rounded up to the placement grid, so that no channel comes out under its width
  set pitch [expr {int(ceil(double($partition_width + [um $floorplan(channel)]) / $grid_x)) * $grid_x}]
  set south_y [snap_step [um $floorplan(strip)]]
  set north_y [snap_step [expr {$die_height - [um $floorplan(strip)] - $partition_height}]]
  set inward_edges [dict create]
  foreach row {south north} {
    set column 0
    foreach index $floorplan(${row}_ports) {
      set x [expr {round(double([um $floorplan(edge)]) / $grid_x) * $grid_x + $column * $pitch}]
      if {$row eq "south"} {
        place_macro [dict get $partitions $index] $x $south_y R0
        dict set inward_edges $index [list $x [expr {$south_y + $partition_height}] 1]
      } else {
        place_macro [dict get $partitions $index] $x $north_y MX
        dict set inward_edges $index [list $x $north_y -1]
      }
      incr column
    }
  }

  # the strips between the die edge and the partitions' outward edges hold the top's port
  # buffers: keep global placement out of them, detailed placement may still use them
  set core [$block getCoreArea]
  set north_x 0
  foreach index $floorplan(north_ports) {
    set north_x [expr {max($north_x, [[[dict get $partitions $index] getBBox] xMax])}]
  }
  set strips [list \
    [list [$core xMin] [$core yMin] [$core xMax] $south_y] \
    [list [$core xMin] [expr {$north_y + $partition_height}] $north_x [$core yMax]]]
  foreach strip $strips {
    [odb::dbBlockage_create $block {*}$strip] setSoft
  }

  # each port's buffers in the band inward of its partition, pins facing the logic between them:
  # the first faces east, the other two west, each with a gap for its drivers in front
  set buffers [dict create]
  foreach inst [instances_of $floorplan(buffer_master)] {
    regexp $floorplan(index_pattern) [$inst getName] -> index
    dict lappend buffers $index $inst
  }
  set buffer_master [[lindex [dict get $buffers 0] 0] getMaster]
  set buffer_width [$buffer_master getWidth]
  set buffer_height [$buffer_master getHeight]
  set gap [um $macros(logic_gap)]
  set group_width [expr {3 * $buffer_width + 2 * $gap}]
  dict for {index edge} $inward_edges {
    lassign $edge x y direction
    if {$direction > 0} {
      set row_y [snap_step [expr {$y + [um $macros(partition_gap)]}]]
    } else {
      set row_y [snap_step [expr {$y - [um $macros(partition_gap)] - $buffer_height}]]
    }
    set left [expr {round(($x + ($partition_width - $group_width) / 2.0) / $grid_x) * $grid_x}]

    # the north row stands a share of the macro pitch east of the south row, so that
    # no line across the band meets a buffer macro in both rows
    if {$direction < 0 && [info exists macros(north_stagger)]} {
      set shift [expr {round($macros(north_stagger) * ($buffer_width + $gap) / $grid_x) * $grid_x}]
      set left [expr {min($left + $shift, $x + $partition_width - $group_width)}]
    }
    set orients {MY R0 R0}
    set offsets [list 0 [expr {$buffer_width + $gap}] [expr {2 * ($buffer_width + $gap)}]]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $buffers $index]] \
        orient $orients offset $offsets {
      place_macro $inst [expr {$left + $offset}] $row_y $orient

      # a strip kept free of cells in front of the pin edge, beyond the row halo
      # and its end caps, gives the router room to reach the dense pins
      if {[info exists macros(pin_keepout)]} {
        set box [$inst getBBox]
        set clear [um [expr {$macros(row_halo) + 0.5}]]
        set keep [um $macros(pin_keepout)]
        if {$orient eq "MY"} {
          set x0 [expr {[$box xMax] + $clear}]
          set x1 [expr {$x0 + $keep}]
        } else {
          set x1 [expr {[$box xMin] - $clear}]
          set x0 [expr {$x1 - $keep}]
        }
        odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
      }

      # no wire over the pin column on the layer above the pins: where a track of that
      # layer lies on the column, the router drops vias onto the pins from it, and the
      # stacked stubs of neighbouring pins short, so the pins are reached on their own layer
      if {[info exists macros(pin_column)]} {
        lassign $macros(pin_column) layer depth
        set box [$inst getBBox]
        if {$orient eq "MY"} {
          set x1 [$box xMax]
          set x0 [expr {$x1 - [um $depth]}]
        } else {
          set x0 [$box xMin]
          set x1 [expr {$x0 + [um $depth]}]
        }
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
      }
    }
  }
}

# guidance: allocator and crossbar at the centroid of the inward edges, register block at the notch corner
proc guide {name cells box} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "macros: %s guides %d cells into %.1f %.1f %.1f %.1f" $name [llength $cells] \
    {*}[lmap value $box {expr {$value / double($::microns)}}]]
}

if {[info exists floorplan(partition_master)]} {
  set centre_x 0.0
  dict for {index edge} $inward_edges {
    set centre_x [expr {$centre_x + ([lindex $edge 0] + $partition_width / 2.0) / [dict size $inward_edges]}]
  }
  puts [format "macros: centroid of the inward edges at %.3f of the die width" \
    [expr {$centre_x / [[$block getDieArea] xMax]}]]

  # between the two buffer rows, two columns wide
  set centre_width [expr {2 * $pitch}]
  set south_top [expr {$south_y + $partition_height + [um $macros(partition_gap)] + $buffer_height + [um $macros(row_halo)]}]
  set north_bottom [expr {$north_y - [um $macros(partition_gap)] - $buffer_height - [um $macros(row_halo)]}]
  guide centre [guided_cells $floorplan(centre_logic)] [list [expr {round($centre_x - $centre_width / 2)}] $south_top \
    [expr {round($centre_x + $centre_width / 2)}] $north_bottom]

  # the notch's inner corner is the one die corner inside the bounding box
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      lassign $point corner_x corner_y
    }
  }
  set cells [guided_cells $floorplan(corner_logic)]
  set side [expr {round(sqrt([cell_area $cells] * $microns * $microns / $macros(guide_density)))}]
  guide corner $cells [list $corner_x [expr {$corner_y - $side}] [expr {$corner_x + $side}] $corner_y]
}

# taps and end caps, no row pieces too short to hold a tap
tapcell -tapcell_master $macros(tap_master) -endcap_master $macros(tap_master) \
  -distance $macros(tap_distance) -halo_width_x $macros(row_halo) -halo_width_y $macros(row_halo) \
  -row_min_width $macros(row_min_width)

save_stage
