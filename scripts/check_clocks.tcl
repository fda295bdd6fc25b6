set check check_clocks

# budgets of the clock tree, in ps: insertion delay from the source named, skew among the registers
set budgets {
  core_clk {insertion 650 skew 60 from "top port"}
  cfg_clk  {insertion 450 skew 60 from "top port"}
  rx_clk   {insertion 380 skew 60 from "partition pin"}
  tx_clk   {insertion 380 skew 60 from "partition pin"}
}
set core_skew_across_levels 120

if {![info exists ::env(CLOCK_TREE_BUILT)] || !$::env(CLOCK_TREE_BUILT)} {
  puts "$check: FAIL no clock tree is built in [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : {the input}}],\
    insertion delay and skew are not judged before the tree"
  puts "$check: 1 failed"
  exit 1
}

source [file join [file dirname [info script]] load_netlists.tcl]
set_propagated_clock [all_clocks]
set scale [env_value BUDGET_SCALE 1.0]

proc in_partition {name} {
  return [regexp {^u_port\d+/} $name]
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
        regexp {^(u_port\d+)/} $name -> partition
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

# rows: name, domain, sinks, from, least and largest latency
set rows {}
proc judge {label domain values from} {
  global budgets scale
  if {[dict size $values] == 0} {
    fail "$label has no register or macro clock pin"
    return
  }
  lassign [summary $values] count least largest
  set insertion_limit [expr {[dict get $budgets $domain insertion] * $scale}]
  set skew_limit [expr {[dict get $budgets $domain skew] * $scale}]
  set skew [expr {$largest - $least}]
  if {$from ne [dict get $budgets $domain from]} {
    set insertion_limit -
  }
  lappend ::rows [list $label $count $from $least $largest $insertion_limit $skew $skew_limit]
  if {$insertion_limit ne "-" && $largest > $insertion_limit} {
    fail [format "%s insertion delay %.1f ps over %.0f ps" $label $largest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %.0f ps" $label $skew $skew_limit]
  }
}

set level_kind [expr {[llength $partitions] > 0 ? "top" : "partition"}]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name eq "scan_clk"} {
    continue
  }
  if {[regexp {(rx_clk|tx_clk)$} $name -> domain]} {
    if {$level_kind eq "partition"} {
      judge $name $domain [latencies $clock] "partition pin"
      continue
    }

    # each partition's own PHY clock, measured from its pin
    set port_pins {}
    foreach partition $partitions {
      set pin [get_pins -quiet "[get_full_name $partition]/$domain"]
      set clocks [expr {$pin eq "" ? {} : [get_property $pin clocks]}]
      if {$pin ne "" && [lsearch -exact [lmap item $clocks {get_name $item}] $name] >= 0} {
        dict set port_pins $clock [get_full_name $partition] \
          [dict create rise [get_property $pin arrival_max_rise] fall [get_property $pin arrival_max_fall]]
      }
    }
    if {[dict size $port_pins] == 0} {
      fail "$name reaches no partition pin"
      continue
    }
    judge $name $domain [latencies $clock $port_pins] "partition pin"
    continue
  }
  if {![dict exists $budgets $name]} {
    fail "$name has no budget"
    continue
  }
  set all [latencies $clock]
  if {$level_kind eq "partition"} {
    judge $name $name $all "partition pin"
    continue
  }
  set own [dict filter $all script {pin latency} {expr {![in_partition $pin]}}]
  judge "$name (top)" $name $own "top port"
  if {$name eq "core_clk"} {
    dict set budgets core_clk_flat [dict create insertion [dict get $budgets core_clk insertion] \
      skew $core_skew_across_levels from "top port"]
    judge "$name (both levels)" core_clk_flat $all "top port"
  }
}

puts ""
puts [format "%-22s %6s  %-14s %10s %10s %10s %9s %9s" clock sinks from "least ps" "largest ps" "limit ps" "skew ps" "limit ps"]
foreach row $rows {
  lassign $row label count from least largest insertion_limit skew skew_limit
  puts [format "%-22s %6d  %-14s %10.1f %10.1f %10s %9.1f %9.0f" $label $count $from $least $largest $insertion_limit $skew $skew_limit]
}
puts "latencies are late arrivals at each register's or macro's active edge; an insertion limit applies only from its own source"
puts ""

finish
