set check check_clocks

# budgets of the clock tree, in ps: insertion delay from the source named, skew
# among the level's own sinks, and for the clocks that enter the partitions skew
# across both levels
set budgets {
  core_clk {insertion 650 from "top port" skew 60 across 120}
  cfg_clk  {insertion 450 from "top port" skew 60}
  rx_clk   {insertion 380 from "partition pin" skew 60}
  tx_clk   {insertion 380 from "partition pin" skew 60}
  scan_clk {insertion - from "top port" skew 60 across 120}
}
set mode_clocks {func {core_clk cfg_clk rx_clk tx_clk} shift {scan_clk}}

# clock-generation points: level, sink pattern, clocks, reason
# the tree clocks them ahead of the leaves on purpose, so they stay out of the
# skew figures; their data paths are still timed by the timing check
set generation_points {
  {usw_top u_cfg_clock.u_cfg_div.divided* core_clk
    "The divider of cfg_clk is clocked about six buffer levels ahead of the core_clk leaves, so that cfg_clk's own tree ends where core_clk's does."}
  {usw_top u_cfg_clock.u_cfg_div.divided* scan_clk
    "The divider of cfg_clk takes scan_clk from the same early tap in shift mode, where it ends its chain and drives only scan_out."}
}

if {![info exists ::env(CLOCK_TREE_BUILT)] || !$::env(CLOCK_TREE_BUILT)} {
  puts "$check: FAIL no clock tree is built in [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : {the input}}],\
    insertion delay and skew are not judged before the tree"
  puts "$check: 1 failed"
  exit 1
}

source [file join [file dirname [info script]] load_netlists.tcl]
set_propagated_clock [all_clocks]
set scale [env_value BUDGET_SCALE 1.0]
set mode [env_value MODE func]
if {![dict exists $mode_clocks $mode]} {
  fail "mode $mode has no clocks to judge"
  finish
}
puts "mode $mode"

set partition_names [lmap partition $partitions {get_full_name $partition}]
set memories {}
foreach cell [get_cells -quiet -hierarchical -filter "is_memory == 1"] {
  dict set memories [get_full_name $cell] 1
}

proc instance_of {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

proc in_partition {name} {
  set top [lindex [split $name /] 0]
  return [expr {[lsearch -exact $::partition_names $top] >= 0}]
}

proc generation_reason {clock sink} {
  foreach point $::generation_points {
    lassign $point level pattern domain reason
    if {$level eq $::env(LEVEL) && $domain eq $clock && [string match $pattern [instance_of $sink]]} {
      return $reason
    }
  }
  return ""
}

proc sink_group {clock sink} {
  if {[generation_reason $clock $sink] ne ""} {
    return "clock-generation points"
  }
  set kind [expr {[dict exists $::memories [instance_of $sink]] ? "macros" : "registers"}]
  if {[llength $::partitions] == 0} {
    return $kind
  }
  if {[in_partition $sink]} {
    return "partition $kind"
  }
  return [expr {$kind eq "macros" ? "buffer macros" : "top registers"}]
}

# latency of the active edge at each register or macro clock pin, late arrivals
proc latencies {clock {base_pins {}}} {
  set found {}
  set period [get_property $clock period]
  foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set name [get_full_name $pin]
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival]} {
        continue
      }
      set latency [expr {$arrival - $offset}]
      if {[dict exists $base_pins $clock]} {
        regexp {^([^/]+)/} $name -> partition
        set latency [expr {$arrival - [dict get $base_pins $clock $partition $edge]}]
      }
      dict set found $name $latency
    }
  }
  return $found
}

proc summary {values} {
  set list [dict values $values]
  return [list [llength $list] [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list]]
}

# a tree has buffers or inverters on the clock nets; without one the arrivals mean nothing
set tree_cells 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ CKINV*"] {
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  if {$input ne "" && [llength [get_property $input clocks]] > 0} {
    incr tree_cells
  }
}
if {$tree_cells == 0} {
  fail "no buffer or inverter drives a clock net, so no clock tree is built; insertion delay and skew are not judged"
  finish
}
puts "clock tree: $tree_cells buffers and inverters on clock nets"

# each clock-generation point of a domain, named with its latency and reason
proc report_generation_points {clock values} {
  foreach point $::generation_points {
    lassign $point level pattern domain reason
    if {$level ne $::env(LEVEL) || $domain ne $clock} {
      continue
    }
    set found 0
    dict for {sink latency} $values {
      if {[string match $pattern [instance_of $sink]]} {
        puts [format "%s: %s at %.1f ps is a clock-generation point, left out of the skew. %s" $clock $sink $latency $reason]
        incr found
      }
    }
    if {$found == 0} {
      fail "clock-generation point $pattern is no sink of $clock"
    }
  }
}

# rows: label, sinks, from, earliest, insertion, its limit, skew, its limit
set rows {}
set failing {}
proc judge {label clock values from insertion_budget skew_budget budget_from} {
  global scale
  set judged [dict filter $values script {sink latency} {expr {[generation_reason $clock $sink] eq ""}}]
  if {[dict size $judged] == 0} {
    fail "$label has no register or macro clock pin"
    return
  }
  lassign [summary $judged] count least largest
  set skew [expr {$largest - $least}]
  set skew_limit [expr {$skew_budget * $scale}]
  set insertion_limit -
  if {$insertion_budget ne "-" && $from eq $budget_from} {
    set insertion_limit [expr {$insertion_budget * $scale}]
  }
  lappend ::rows [list $label $count $from $least $largest $insertion_limit $skew $skew_limit]
  set failed 0
  if {$insertion_limit ne "-" && $largest > $insertion_limit} {
    fail [format "%s insertion delay %.1f ps over %.0f ps" $label $largest $insertion_limit]
    set failed 1
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %.0f ps" $label $skew $skew_limit]
    set failed 1
  }
  if {$failed} {
    lappend ::failing [list $label $clock $values]
  }
}

set level_kind [expr {[llength $partitions] > 0 ? "top" : "partition"}]
set judged_clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  regexp {^(?:p\d+_)?(.*)$} $name -> domain
  if {$domain ni [dict get $mode_clocks $mode]} {
    set other [lindex [dict keys [dict filter $mode_clocks script {key clocks} {expr {$domain in $clocks}}]] 0]
    if {$other ne ""} {
      puts "$name is judged in $other mode"
    } else {
      fail "$name has no budget"
    }
    continue
  }
  lappend judged_clocks $domain
  set budget [dict get $budgets $domain]
  set insertion [dict get $budget insertion]
  set skew [dict get $budget skew]
  set budget_from [dict get $budget from]

  if {$domain in {rx_clk tx_clk}} {
    if {$level_kind eq "partition"} {
      judge $name $name [latencies $clock] "partition pin" $insertion $skew $budget_from
      continue
    }

    # each partition's own PHY clock, measured from its pin
    set port_pins {}
    foreach partition $partition_names {
      set pin [get_pins -quiet "$partition/$domain"]
      set clocks [expr {$pin eq "" ? {} : [get_property $pin clocks]}]
      if {$pin ne "" && [lsearch -exact [lmap item $clocks {get_name $item}] $name] >= 0} {
        dict set port_pins $clock $partition \
          [dict create rise [get_property $pin arrival_max_rise] fall [get_property $pin arrival_max_fall]]
      }
    }
    if {[dict size $port_pins] == 0} {
      fail "$name reaches no partition pin"
      continue
    }
    judge $name $name [latencies $clock $port_pins] "partition pin" $insertion $skew $budget_from
    continue
  }

  set all [latencies $clock]
  if {$level_kind eq "partition"} {
    judge $name $name $all "partition pin" $insertion $skew $budget_from
    continue
  }
  report_generation_points $name $all

  # the partitions take scan_clk at their own pin, and their muxes pass it on
  if {$domain eq "scan_clk"} {
    foreach partition $partition_names {
      set pin [get_pins -quiet "$partition/scan_clk"]
      set clocks [expr {$pin eq "" ? {} : [lmap item [get_property $pin clocks] {get_name $item}]}]
      if {$name ni $clocks} {
        fail "$name does not reach the scan_clk pin of $partition"
      }
    }
  }

  set own [dict filter $all script {pin latency} {expr {![in_partition $pin]}}]
  judge "$name (top)" $name $own "top port" $insertion $skew $budget_from
  if {[dict exists $budget across]} {
    judge "$name (both levels)" $name $all "top port" $insertion [dict get $budget across] $budget_from
  }
}
if {$mode eq "shift" && "scan_clk" ni $judged_clocks} {
  fail "scan_clk is not defined in [file tail $::env(SDC)]"
}

# in shift mode every register takes scan_clk
if {$mode eq "shift" && "scan_clk" in $judged_clocks} {
  set clock [get_clocks scan_clk]
  set reached {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      dict set reached [get_full_name $pin] 1
    }
  }
  set missed {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} {
      lappend missed [get_full_name $pin]
    }
  }
  if {[llength $missed] > 0} {
    fail "[llength $missed] register clock pins get no scan_clk, such as [lrange $missed 0 3]"
  } else {
    puts "scan_clk reaches all [dict size $reached] register and macro clock pins"
  }
}

puts ""
puts [format "%-22s %6s  %-14s %11s %12s %9s %9s %9s" clock sinks from "earliest ps" "insertion ps" "limit ps" "skew ps" "limit ps"]
foreach row $rows {
  lassign $row label count from least largest insertion_limit skew skew_limit
  puts [format "%-22s %6d  %-14s %11.1f %12.1f %9s %9.1f %9.0f" $label $count $from $least $largest $insertion_limit $skew $skew_limit]
}
puts "latencies are late arrivals at each register's or macro's active edge; the insertion delay is the latest of them,\
  and a limit applies only from its own source"

# sinks of each failing domain, to read the cause of the miss
proc tally {groups group latency} {
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] number least largest
    dict set groups $group [list [incr number] [expr {min($least, $latency)}] [expr {max($largest, $latency)}]]
  } else {
    dict set groups $group [list 1 $latency $latency]
  }
  return $groups
}

foreach item $failing {
  lassign $item label clock values
  set judged [dict filter [lsort -real -stride 2 -index 1 $values] script {sink latency} \
    {expr {[generation_reason $clock $sink] eq ""}}]
  set count [expr {[dict size $judged]}]
  puts ""
  puts "$label: earliest sinks"
  foreach {sink latency} [lrange $judged 0 9] {
    puts [format "  %9.1f  %s" $latency $sink]
  }
  puts "$label: latest sinks"
  foreach {sink latency} [lrange $judged [expr {2 * max($count - 5, 0)}] end] {
    puts [format "  %9.1f  %s" $latency $sink]
  }

  set groups {}
  set by_partition {}
  dict for {sink latency} $values {
    set groups [tally $groups [sink_group $clock $sink] $latency]
    if {[in_partition $sink]} {
      set by_partition [tally $by_partition [lindex [split $sink /] 0] $latency]
    }
  }
  puts "$label: sinks by group"
  puts [format "  %-26s %7s %11s %11s" group sinks "least ps" "greatest ps"]
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] number least largest
    set note [expr {$group eq "clock-generation points" ? "  (left out of the skew)" : ""}]
    puts [format "  %-26s %7d %11.1f %11.1f%s" $group $number $least $largest $note]
  }

  # where the clock enters each partition, for the figures across both levels
  if {[dict size $by_partition] == 0 || ![string match "* (both levels)" $label]} {
    continue
  }
  puts "$label: sinks by partition, and the arrival at its $clock pin"
  puts [format "  %-26s %7s %11s %11s %11s" partition sinks "least ps" "greatest ps" "pin ps"]
  foreach partition [lsort -dictionary [dict keys $by_partition]] {
    lassign [dict get $by_partition $partition] number least largest
    set pin [get_pins -quiet "$partition/$clock"]
    set arrival [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
    set arrival [expr {[string is double -strict $arrival] ? [format %.1f $arrival] : "-"}]
    puts [format "  %-26s %7d %11.1f %11.1f %11s" $partition $number $least $largest $arrival]
  }
}
puts ""

finish
