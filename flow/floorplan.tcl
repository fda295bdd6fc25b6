source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
foreach lib [$db getLibs] {
  set found [$lib findSite $floorplan(site)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {[$site getHeight] / double($microns)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# cell area with every flop at its scan twin
set scan_twins [dict create {*}$floorplan(scan_twins)]
set logic_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  if {[$master getType] eq "BLOCK"} {
    if {[info exists floorplan(partition_master)] && [$master getName] eq $floorplan(partition_master)} {
      set block_area [expr {$block_area + $area}]
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix
  if {[dict exists $scan_twins $base]} {
    set twin [$db findMaster "[dict get $scan_twins $base]$suffix"]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($microns * $microns)}]
  }
  set logic_area [expr {$logic_area + $area}]
}
puts [format "floorplan: cells %.1f um2 (flops at scan twins), macros %.1f um2, blocks %.1f um2" \
  $logic_area $macro_area $block_area]

if {$floorplan(shape) eq "rectangle"} {

  # core from the area at placement start, taps included
  set tap_master [$db findMaster $macros(tap_master)]
  set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($microns * $microns)}]
  set tap_count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($logic_area + $macro_area + $tap_count * $tap_area) / $floorplan(utilization)}]
    set core_height [snap [expr {sqrt($core_area * $floorplan(aspect))}] $floorplan(height_step)]
    set core_width [snap [expr {$core_area / $core_height}] $floorplan(width_step)]
    set rows [expr {round($core_height / $row_height)}]
    set tap_count [expr {$rows * (int($core_width / (2.0 * $macros(tap_distance))) + 3)}]
  }

  # the outline frozen with the RTL stands, whatever the netlist's area
  if {[info exists floorplan(core_size)]} {
    puts [format "floorplan: core from the area would be %.3f x %.3f um, the frozen outline's is %s um" \
      $core_width $core_height [join $floorplan(core_size) " x "]]
    lassign $floorplan(core_size) core_width core_height
    set rows [expr {round($core_height / $row_height)}]
    set tap_count [expr {$rows * (int($core_width / (2.0 * $macros(tap_distance))) + 3)}]
  }
  set margin $floorplan(core_margin)
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, about %d taps, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height $tap_count \
    [expr {100.0 * ($logic_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]]

  initialize_floorplan -site $floorplan(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
}

if {$floorplan(shape) eq "L"} {

  # partitions and buffer macros as placed blocks
  set partition [$db findMaster $floorplan(partition_master)]
  set partition_width [expr {[$partition getWidth] / double($microns)}]
  set partition_height [expr {[$partition getHeight] / double($microns)}]
  set buffer [$db findMaster $floorplan(buffer_master)]
  set buffer_height [expr {[$buffer getHeight] / double($microns)}]
  set halo $macros(row_halo)

  # five partitions and four channels across, partition, band and partition up the west leg
  # the partition pitch is rounded up to the step, as the macro placement does
  set pitch [expr {ceil(($partition_width + $floorplan(channel)) / $floorplan(width_step)) * $floorplan(width_step)}]
  set die_width [expr {ceil((2 * $floorplan(edge) + 4 * $pitch + $partition_width) / $floorplan(width_step)) \
    * $floorplan(width_step)}]
  set leg [expr {$floorplan(strip) + $partition_height}]
  # the centre band holds both buffer rows and, between them over two columns, the allocator and crossbar
  set buffer_row [expr {$macros(partition_gap) + $buffer_height + $halo}]
  set centre_area [cell_area [guided_cells $floorplan(centre_logic)]]
  set centre_width [expr {2 * ($partition_width + $floorplan(channel))}]
  set centre_height [expr {$centre_area / $macros(guide_density) / $centre_width + 2 * $halo}]
  set band [expr {2 * $buffer_row + max($floorplan(channel), $centre_height)}]
  puts [format "floorplan: allocator and crossbar %.1f um2, %.2f um of the band over %.1f um" \
    $centre_area $centre_height $centre_width]
  set die_height [expr {max(2 * $leg + $band, $leg / $floorplan(notch_height),
    ($leg + $buffer_row) / (1 - $floorplan(notch_height)))}]
  set die_height [snap $die_height $floorplan(height_step)]
  set notch_x [snap [expr {(1 - $floorplan(notch_width)) * $die_width}] $floorplan(width_step)]
  set notch_y [snap [expr {(1 - $floorplan(notch_height)) * $die_height}] $row_height]

  # the outline frozen with the RTL stands, whatever the netlist's area
  if {[info exists floorplan(die_size)]} {
    puts [format "floorplan: die from the areas would be %.3f x %.3f um less %.3f x %.3f um, the frozen outline's is %s um less %s um" \
      $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] \
      [join $floorplan(die_size) " x "] [join $floorplan(notch_size) " x "]]
    lassign $floorplan(die_size) die_width die_height
    lassign $floorplan(notch_size) notch_width notch_height
    set notch_x [expr {$die_width - $notch_width}]
    set notch_y [expr {$die_height - $notch_height}]
    set band [expr {$die_height - 2 * $leg}]
  }
  puts [format "floorplan: die %.3f x %.3f um less a notch %.3f x %.3f um (%.3f W, %.3f H), band %.2f um" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] \
    [expr {1 - $notch_x / $die_width}] [expr {1 - $notch_y / $die_height}] $band]
  puts [format "floorplan: partition %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
    $partition_width $partition_height $logic_area $macro_area]

  set margin $floorplan(core_margin)
  set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
  set core [list $margin $margin [expr {$die_width - $margin}] $margin \
    [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
  initialize_floorplan -site $floorplan(site) -die_area $die -core_area $core
}

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $floorplan(signal_layers) -clock $floorplan(clock_layers)

save_stage
