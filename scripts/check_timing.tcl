set check check_timing
source [file join [file dirname [info script]] load_netlists.tcl]
set required_slack [env_value REQUIRED_SLACK_PS 0.0]

# the partition's own crossings, which its constraints bound and the top's do not see: each
# PHY clock of a partition meets only core_clk, through Gray pointers and synchronizers
if {[llength $partitions] > 0 && [env_value MODE ""] eq "func"} {
  set core_clock [get_clocks core_clk]
  set core_period [get_property $core_clock period]
  set phy_clocks [get_clocks -quiet {p*_rx_clk p*_tx_clk}]
  if {[llength $phy_clocks] == 0} {
    fail "no PHY clocks in $::env(SDC)"
  } else {
    set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $phy_clocks
    set_max_delay $core_period -ignore_clock_latency -from $phy_clocks -to $core_clock
    set_false_path -hold -from $core_clock -to $phy_clocks
    set_false_path -hold -from $phy_clocks -to $core_clock
  }
}

# setup and hold
set corner [env_value CORNER ""]
set mode [env_value MODE ""]
if {$corner eq "" || $mode eq ""} {
  fail "CORNER and MODE must be given"
  finish
}
if {!$::clock_tree_built} {
  puts "note: no clock tree is built, so clocks are ideal and hold is only indicative"
}
puts ""
puts [format "%-6s %-6s %-6s %12s %14s %10s  %s" mode corner check "worst (ps)" "total (ps)" violations "worst endpoint"]
foreach {type kind} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
  set endpoint "-"
  set violations 0
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    set endpoint [get_full_name [get_property $path endpoint]]
  }
  foreach end_path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max [sta::time_ui_sta $required_slack]] {
    incr violations
  }
  puts [format "%-6s %-6s %-6s %12.1f %14.1f %10d  %s" $mode $corner $type $worst $total $violations $endpoint]
  set figures($type) $worst
}
puts ""
foreach type {setup hold} {
  if {$figures($type) < $required_slack} {
    fail [format "%s %s slack %.1f ps at %s, below %.1f ps" $mode $type $figures($type) $corner $required_slack]
  }
}

finish
