set failures 0
set utilization_limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 0.64}]
set channel_width [expr {[info exists ::env(CHANNEL_WIDTH)] ? $::env(CHANNEL_WIDTH) : 10.0}]
set channel_ceiling [expr {[info exists ::env(CHANNEL_CEILING)] ? $::env(CHANNEL_CEILING) : 12.0}]
set partition_master usw_port
set physical_cells {FILLER* DECAP*}

proc fail {text} {
  puts "check_util: FAIL $text"
  incr ::failures
}

proc finish {} {
  puts "check_util: $::failures failed"
  exit [expr {$::failures > 0}]
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "check_util: FAIL no placed database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {given}}]"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
if {[llength [$block getInsts]] == 0} {
  fail "$::env(CHECK_DB) holds no instances"
  finish
}

proc area {box} {
  return [expr {double([$box dx]) * [$box dy] / ($::microns * $::microns)}]
}

# standard cells over the core less its macros and partitions
set core_area [expr {[area [$block getCoreArea]]}]
set polygon [$block getCoreAreaPolygon]
if {$polygon ne "NULL" && $polygon ne ""} {
  set points [$polygon getPoints]
  set twice 0.0
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x2 y2
    set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
  }
  set core_area [expr {abs($twice) / 2 / ($microns * $microns)}]
}
set cell_area 0.0
set cell_count 0
set block_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set block_area [expr {$block_area + [area [$inst getBBox]]}]
    if {[$master getName] eq $partition_master} {
      lappend partitions $inst
    }
    continue
  }
  set skip 0
  foreach pattern $physical_cells {
    if {[string match $pattern [$master getName]]} {
      set skip 1
    }
  }
  if {$skip || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
  incr cell_count
}
set free_area [expr {$core_area - $block_area}]
if {$free_area <= 0} {
  fail "the macros cover the core"
  finish
}
set utilization [expr {$cell_area / $free_area}]

puts ""
puts "database $::env(CHECK_DB)"
puts [format "%-40s %12s %10s" figure value limit]
puts [format "%-40s %12.1f" "core area (um2)" $core_area]
puts [format "%-40s %12.1f" "macro and partition area (um2)" $block_area]
puts [format "%-40s %12d" "standard cells, taps included" $cell_count]
puts [format "%-40s %12.1f" "standard-cell area (um2)" $cell_area]
if {[llength $partitions] == 0} {
  puts [format "%-40s %11.1f%% %9.0f%%" "utilization of the core less macros" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
  puts ""
  if {$utilization > $utilization_limit} {
    fail [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
  }
} else {
  puts [format "%-40s %11.1f%%" "utilization of the core less blocks" [expr {100 * $utilization}]]
}

# channels: the gap from each partition to its nearest neighbour on each side
set rows {}
set narrow {}
set wide {}
foreach inst $partitions {
  set box [$inst getBBox]
  set nearest [dict create west {} east {} south {} north {}]
  foreach other $partitions {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    if {$overlap_y > 0 && $overlap_x > 0} {
      fail "[$inst getName] overlaps [$other getName]"
      continue
    }
    if {$overlap_y > 0} {
      set gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]) / $microns}]
      set side [expr {[$other_box xMin] > [$box xMin] ? "east" : "west"}]
    } elseif {$overlap_x > 0} {
      set gap [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]) / $microns}]
      set side [expr {[$other_box yMin] > [$box yMin] ? "north" : "south"}]
    } else {
      continue
    }
    if {[dict get $nearest $side] eq "" || $gap < [lindex [dict get $nearest $side] 0]} {
      dict set nearest $side [list $gap [$other getName]]
    }
  }
  dict for {side found} $nearest {
    if {$found ne ""} {
      lappend rows [list [$inst getName] $side {*}$found]
    }
  }
}
if {[llength $partitions] > 0} {
  if {[llength $partitions] < 2} {
    fail "fewer than two partitions, no channel to measure"
  }
  puts ""
  puts [format "%-10s %-8s %-10s %10s %10s %12s" partition side neighbour "gap (um)" "floor (um)" "ceiling (um)"]
  foreach row [lsort -index 0 $rows] {
    lassign $row name side gap neighbour
    # the centre band between the two rows is no channel, so only the floor holds above and below
    set in_row [expr {$side in {west east}}]
    set ceiling [expr {$in_row ? [format %.1f $channel_ceiling] : "-"}]
    puts [format "%-10s %-8s %-10s %10.3f %10.1f %12s" $name $side $neighbour $gap $channel_width $ceiling]
    if {$gap < $channel_width} {
      dict set narrow [lsort [list $name $neighbour]] [format "channel between %s and %s is %.3f um, narrower than %.1f um" $name $neighbour $gap $channel_width]
    }
    if {$in_row && $gap > $channel_ceiling} {
      dict set wide [lsort [list $name $neighbour]] [format "channel between %s and %s is %.3f um, wider than %.1f um" $name $neighbour $gap $channel_ceiling]
    }
  }
  puts "west and east: neighbours in the same row, whose channel has the ceiling"
}
puts ""
dict for {pair text} $narrow {
  fail $text
}
dict for {pair text} $wide {
  fail $text
}

finish
