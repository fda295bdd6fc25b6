source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set buffer_master [$db findMaster $scan(buffer)]

proc scan_flops {clock edge} {
  set flops {}
  foreach cell [all_registers -${edge}_clock $clock -cells] {
    if {[string match SDF* [get_property [get_property $cell liberty_cell] name]]} {
      lappend flops [$::block findInst [get_full_name $cell]]
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

if {![info exists scan(chain_tail)]} {
  set scan(chain_tail) {}
}

proc sync_first_stage {inst} {
  return [string match $::scan(sync_first_stage) [plain_name $inst]]
}

# serpentine over bands from the inward edge down
proc serpentine {flops} {
  set top [[$::block getDieArea] yMax]
  set band [expr {round($::scan(band) * $::microns)}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {($top - $y) / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

# cell that a flop's clock comes from before the tree, through any buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# flops behind one clock gate (or the free branch) run on together, each group in serpentine
# order and the nearest group next: a link between branches needs hold buffers for their skew
proc by_clock_source {ordered} {
  if {![info exists ::scan(by_clock_gate)] || !$::scan(by_clock_gate)} {
    return $ordered
  }
  set groups [dict create]
  foreach inst $ordered {
    dict lappend groups [clock_source $inst] $inst
  }
  set remaining [dict values $groups]
  set result [lindex $remaining 0]
  set remaining [lrange $remaining 1 end]
  while {[llength $remaining] > 0} {
    lassign [centre [lindex $result end]] x y
    set best 0
    set best_distance Inf
    set best_reversed 0
    for {set i 0} {$i < [llength $remaining]} {incr i} {
      set group [lindex $remaining $i]
      foreach reversed {0 1} end {0 end} {
        lassign [centre [lindex $group $end]] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
          set best_reversed $reversed
        }
      }
    }
    set group [lindex $remaining $best]
    if {$best_reversed} {
      set group [lreverse $group]
    }
    lappend result {*}$group
    set remaining [lreplace $remaining $best $best]
  }
  return $result
}

# chains by domain, cut into strips of equal count, falling-edge flops first in each
set chains {}
set stitched 0
foreach clock $scan(domains) {
  set falling [scan_flops $clock fall]
  set rising [scan_flops $clock rise]
  set flops [concat $falling $rising]
  set falling_set [dict create]
  foreach inst $falling {
    dict set falling_set $inst 1
  }
  set count [llength $flops]
  if {$count == 0} {
    continue
  }
  set chain_count [expr {int(ceil($count / double($scan(max_length))))}]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst [lindex [centre $inst] 0]]
  }
  set by_x {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend by_x [lindex $item 0]
  }
  for {set c 0} {$c < $chain_count} {incr c} {
    set first [expr {$c * $count / $chain_count}]
    set last [expr {($c + 1) * $count / $chain_count - 1}]
    set strip [lrange $by_x $first $last]
    set leading {}
    set following {}
    foreach inst $strip {
      if {[dict exists $falling_set $inst]} {
        lappend leading $inst
      } else {
        lappend following $inst
      }
    }
    set order [concat [by_clock_source [serpentine $leading]] [by_clock_source [serpentine $following]]]

    # the last flop drives scan_out, which must not be a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    if {[sync_first_stage [lindex $order $end]]} {
      for {set j [expr {$end - 1}]} {$j >= 0} {incr j -1} {
        if {![sync_first_stage [lindex $order $j]]} {
          set swap [lindex $order $j]
          lset order $j [lindex $order $end]
          lset order $end $swap
          break
        }
      }
    }
    # flops that end their chain, so their output reaches only scan_out
    foreach pattern $scan(chain_tail) {
      foreach inst $order {
        if {[string match $pattern [plain_name $inst]]} {
          set order [concat [lsearch -all -inline -exact -not $order $inst] [list $inst]]
          puts "scan_stitch: [plain_name $inst] ends its chain"
        }
      }
    }

    set x 0
    set y 0
    foreach inst $strip {
      lassign [centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend chains [list $clock [expr {$x / [llength $strip]}] [expr {$y / [llength $strip]}] $order]
    incr stitched [llength $order]
  }
}

# every register must be on a chain
set total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr total
  }
}
if {$total != $stitched} {
  puts "scan_stitch: [expr {$total - $stitched}] of $total scan flops are in no listed clock domain"
  exit 1
}

# a net held low by a tie cell, directly or through buffers
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      return 1
    }
    if {[string match BUF* $master]} {
      return [tied_low [[$inst findITerm A] getNet]]
    }
  }
  return 0
}

# scan port pairs whose output the netlist still ties low, in order along the edge
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && [tied_low [$bterm getNet]]} {
    set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend ports [list $index [$box xMin] [$box yMin]]
  }
}
if {[llength $chains] > [llength $ports]} {
  puts "scan_stitch: [llength $chains] chains need as many free scan port pairs, the design has [llength $ports]"
  exit 1
}

proc place_near {inst bterm} {
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan_out[k]: the tie and its buffers go, a buffer of the chain drives the port
proc remove_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set input NULL
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if {$input ne "NULL" && [llength [$input getITerms]] == 0} {
      odb::dbNet_destroy $input
    } elseif {$input ne "NULL" && [llength [$input getITerms]] == 1} {
      remove_driver $input
      odb::dbNet_destroy $input
    }
  }
}

proc drive_scan_out {index source_net} {
  set bterm [$::block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  remove_driver $net
  set buffer [odb::dbInst_create $::block $::buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  place_near $buffer $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName].scan_qn"]
    $iterm connect $net
  }
  return $net
}

# chains, west to east, to the nearest free port pair
set free $ports
set order_file $::env(SCAN_CHAINS_FILE)
set out [open $order_file w]
foreach chain [lsort -integer -index 1 $chains] {
  lassign $chain clock x y order
  set best 0
  set nearest Inf
  for {set i 0} {$i < [llength $free]} {incr i} {
    lassign [lindex $free $i] index port_x port_y
    set distance [expr {hypot($port_x - $x, $port_y - $y)}]
    if {$distance < $nearest} {
      set best $i
      set nearest $distance
    }
  }
  set index [lindex $free $best 0]
  set free [lreplace $free $best $best]

  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  drive_scan_out $index $net

  puts $out "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $out [plain_name $inst]
  }
  puts "scan_stitch: chain $index on $clock, [llength $order] flops"
}
close $out

# spare port pairs pass straight through
foreach port $free {
  set index [lindex $port 0]
  drive_scan_out $index [[$block findBTerm "scan_in\[$index\]"] getNet]
  puts "scan_stitch: scan_in\[$index\] passes straight to scan_out\[$index\]"
}

save_stage
