set check report_handoff
source [file join [file dirname [info script]] load_netlists.tcl]

foreach name {MODE CORNER REPORT SUMMARY} {
  if {[env_value $name ""] eq ""} {
    fail "$name is not given"
    finish
  }
}
if {!$::clock_tree_built} {
  fail "no clock tree is built, so hold and the trees mean nothing"
  finish
}
set mode $::env(MODE)
set corner $::env(CORNER)

# the partitions' own crossings, which their constraints bound and the top's do
# not see, as the timing check sets them: each PHY clock meets only core_clk,
# through Gray pointers and synchronizers
if {[llength $partitions] > 0 && $mode eq "func"} {
  set core_clock [get_clocks core_clk]
  set phy_clocks [get_clocks -quiet {p*_rx_clk p*_tx_clk}]
  if {[llength $phy_clocks] == 0} {
    fail "no PHY clocks in $::env(SDC)"
    finish
  }
  set core_period [get_property $core_clock period]
  set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $phy_clocks
  set_max_delay $core_period -ignore_clock_latency -from $phy_clocks -to $core_clock
  set_false_path -hold -from $core_clock -to $phy_clocks
  set_false_path -hold -from $phy_clocks -to $core_clock
}

set report [open $::env(REPORT) w]
set summary [open $::env(SUMMARY) w]

proc csv_line {fields} {
  return [join [lmap field $fields {
    expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
  }] ,]
}

proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

proc ps {value} {
  return [format %.1f $value]
}

puts $report "level $::env(LEVEL), mode $mode, corner $corner"
puts $report "netlist [concat $::env(NETLIST) [env_list PARTITION_NETLIST]]"
puts $report "parasitics [concat $::env(SPEF) [env_list PARTITION_SPEF]]"
puts $report "constraints $::env(SDC)"
if {[llength $partitions] > 0} {
  puts $report "the top is timed flat, each of its [llength $partitions] partitions with the partition's own netlist and parasitics"
}
puts $report ""

# hold
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {![string is double -strict $worst] || ![string is double -strict $total]} {
  fail "no hold slack in $mode at $corner"
  finish
}
set violations 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  if {[get_property $path slack] < 0} {
    incr violations
  }
}
puts $report "Hold"
puts $report [format "  worst slack %s ps, total negative slack %s ps, %d violating endpoints" [ps $worst] [ps $total] $violations]
puts $summary [csv_line [list hold [ps $worst] [ps $total] $violations]]

# five worst hold paths, one an endpoint
set paths [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : ([get_property $a slack] > [get_property $b slack])}
}}} $paths] 0 4]
if {[llength $paths] == 0} {
  fail "no hold path in $mode at $corner"
  finish
}
puts $report ""
puts $report [format "  %-4s %10s  %-14s %-14s %s" rank "slack ps" launch capture "startpoint -> endpoint"]
set rank 0
foreach path $paths {
  incr rank
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "" ? "-" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [ps [get_property $path slack]]
  puts $report [format "  %-4d %10s  %-14s %-14s %s -> %s" $rank $slack $launch $capture $start $end]
  puts $summary [csv_line [list path $rank $slack $launch $capture $start $end]]
}
puts $report ""
puts $report [captured {sta::report_path_ends $paths}]

# clock trees
# the netlist is walked from each clock's sources to the register and memory
# clock pins, through buffers, inverters, clock gates and muxes and into the
# partitions; levels count the buffers and inverters on the way
proc region {name} {
  return [expr {[regexp {^(u_port\d+)/} $name -> partition] ? $partition : "top"}]
}

proc walk {clock} {
  set sinks {}
  set buffers {}
  set entries {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list [get_nets -quiet -of_objects $source] 0 0]
  }
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth inner
    if {$net eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne "input" || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[get_property $pin is_hierarchical]} {
        dict set entries [region $name] $pin
        lappend queue [list [get_nets -quiet $name] $depth 0]
        continue
      }
      set cell [get_property $pin instance]
      if {![get_property $cell is_clock_gate] && ([get_property $pin is_register_clock]
          || [get_property $cell is_sequential] || [get_property $cell is_macro] || [get_property $cell is_memory])} {
        dict set sinks $name [list $depth $inner]
        continue
      }
      set step [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
      if {$step} {
        dict set buffers [get_full_name $cell] 1
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend queue [list [get_nets -quiet -of_objects $output] [expr {$depth + $step}] [expr {$inner + $step}]]
      }
    }
  }
  return [list $sinks $buffers $entries]
}

# rows: label clock from sinks least greatest mean skew transition buffers levels least_pin greatest_pin
set rows {}
proc tree_row {label clock from latencies slews buffers levels} {
  set values [dict values $latencies]
  set count [llength $values]
  set least [tcl::mathfunc::min {*}$values]
  set greatest [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set transition [tcl::mathfunc::max {*}[dict values $slews]]
  set ordered [lsort -real -stride 2 -index 1 $latencies]
  lappend ::rows [list $label [get_name $clock] $from $count [ps $least] [ps $greatest] [ps $mean] \
    [ps [expr {$greatest - $least}]] [ps $transition] $buffers $levels [lindex $ordered 0] [lindex $ordered end-1]]
}

set level_kind [expr {[llength $partitions] > 0 ? "top" : "partition"}]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [walk $clock] walked buffers entries
  set period [get_property $clock period]

  # latency of the active edge at each register and memory clock pin, late
  # arrivals, from the level's port or, inside a partition, from its pin
  set latency [dict create top {} partitions {} both {}]
  set slew [dict create top {} partitions {} both {}]
  set depth [dict create top 0 partitions 0 both 0]
  foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set pin_name [get_full_name $pin]
      set arrival [get_property $pin arrival_max_$edge]
      set transition [get_property $pin slew_max]
      if {![string is double -strict $arrival] || ![string is double -strict $transition]} {
        fail "$name has no arrival or slew at $pin_name"
        continue
      }
      if {![dict exists $walked $pin_name]} {
        fail "$name reaches $pin_name by no path of buffers, gates and muxes that the walk follows"
        continue
      }
      lassign [dict get $walked $pin_name] levels inner
      set partition [region $pin_name]
      dict set latency both $pin_name [expr {$arrival - $offset}]
      dict set slew both $pin_name $transition
      dict set depth both [expr {max([dict get $depth both], $levels)}]
      if {$partition eq "top"} {
        dict set latency top $pin_name [expr {$arrival - $offset}]
        dict set slew top $pin_name $transition
        dict set depth top [expr {max([dict get $depth top], $levels)}]
      } else {
        set base [get_property [dict get $entries $partition] arrival_max_$edge]
        dict set latency partitions $pin_name [expr {$arrival - $base}]
        dict set slew partitions $pin_name $transition
        dict set depth partitions [expr {max([dict get $depth partitions], $inner)}]
      }
    }
  }
  if {[dict size [dict get $latency both]] == 0} {
    fail "$name reaches no register or memory clock pin"
    continue
  }

  set top_buffers 0
  set partition_buffers 0
  foreach buffer [dict keys $buffers] {
    if {[region $buffer] eq "top"} {
      incr top_buffers
    } else {
      incr partition_buffers
    }
  }
  set from [expr {$level_kind eq "top" ? "top port" : "port"}]
  set in_top [expr {[dict size [dict get $latency top]] > 0}]
  set in_partitions [expr {[dict size [dict get $latency partitions]] > 0}]
  if {$in_top} {
    tree_row [expr {$in_partitions ? "$name (top)" : $name}] $clock $from [dict get $latency top] \
      [dict get $slew top] $top_buffers [dict get $depth top]
  }
  if {$in_partitions} {
    tree_row [expr {$in_top ? "$name (partitions)" : $name}] $clock "partition pin" [dict get $latency partitions] \
      [dict get $slew partitions] $partition_buffers [dict get $depth partitions]
  }
  if {$in_top && $in_partitions} {
    tree_row "$name (both levels)" $clock $from [dict get $latency both] [dict get $slew both] \
      [dict size $buffers] [dict get $depth both]
  }
}
if {[llength $rows] == 0} {
  fail "no clock tree in $mode"
}

puts $report ""
puts $report "Clock trees"
puts $report [format "  %-24s %-14s %7s %9s %9s %9s %8s %10s %8s %7s" \
  domain from sinks "least ps" "most ps" "mean ps" "skew ps" "slew ps" buffers levels]
foreach row $rows {
  lassign $row label clock from count least greatest mean skew transition buffers levels
  puts $report [format "  %-24s %-14s %7d %9s %9s %9s %8s %10s %8d %7d" \
    $label $from $count $least $greatest $mean $skew $transition $buffers $levels]
  puts $summary [csv_line [concat tree $row]]
}
puts $report "  insertion is the late arrival of the active edge at each register or memory clock pin; skew is the"
puts $report "  spread of insertion over the domain; slew is the worst at those pins; levels count buffers and inverters"
puts $report ""
foreach row $rows {
  lassign $row label
  puts $report "  $label: least at [lindex $row end-1], greatest at [lindex $row end]"
}
puts $report ""
puts $report [captured {report_clock_skew -hold -digits 1}]
puts $report [captured {report_clock_skew -setup -digits 1}]
close $report
close $summary

finish
