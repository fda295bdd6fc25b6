set failures 0
set max_chain_length [expr {[info exists ::env(MAX_CHAIN_LENGTH)] ? $::env(MAX_CHAIN_LENGTH) : 1400}]
set partition_master usw_port
# buffers and inverters that the stitch or the repair may put on a chain
set passing_cells {BUF* HB* INV*}
# repair can string over 16 buffers on a chain's way to a far scan_out port
set search_depth 64

proc fail {text} {
  puts "check_scan: FAIL $text"
  incr ::failures
}

proc finish {} {
  puts "check_scan: $::failures failed"
  exit [expr {$::failures > 0}]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

foreach name {CHECK_DB SCAN_CHAINS_FILE LIB_FILES SDC CHAIN_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_scan: FAIL $name is not given"
    exit 1
  }
}
foreach file [list $::env(CHECK_DB) $::env(SCAN_CHAINS_FILE) $::env(SDC)] {
  if {![file readable $file]} {
    puts "check_scan: FAIL $file is missing"
    exit 1
  }
}

foreach lib [concat $::env(LIB_FILES) [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : {}}]] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(SDC)
set block [ord::get_db_block]

# the partition's own chains, for the chains that pass through a partition
set partition_chains {}
if {[info exists ::env(PARTITION_CHAIN_TABLE)] && $::env(PARTITION_CHAIN_TABLE) ne ""} {
  if {![file readable $::env(PARTITION_CHAIN_TABLE)]} {
    puts "check_scan: FAIL $::env(PARTITION_CHAIN_TABLE) is missing"
    exit 1
  }
  set table [open $::env(PARTITION_CHAIN_TABLE)]
  while {[gets $table line] >= 0} {
    if {[regexp {^\s*//\s*chain (\d+) (\S+) length (\d+) inverts (\d)} $line -> index clock length inverts]} {
      dict set partition_chains $index [list $clock $length $inverts]
    }
  }
  close $table
  if {[dict size $partition_chains] == 0} {
    fail "no chains read from $::env(PARTITION_CHAIN_TABLE)"
  }
}

# recorded chains
set recorded {}
set chains_file [open $::env(SCAN_CHAINS_FILE)]
set chain ""
while {[gets $chains_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock declared]} {
    dict set recorded $chain [list $clock $declared {}]
  } elseif {$chain ne "" && [string trim $line] ne ""} {
    lassign [dict get $recorded $chain] clock declared members
    dict set recorded $chain [list $clock $declared [concat $members [list [string trim $line]]]]
  } else {
    fail "unread line in $::env(SCAN_CHAINS_FILE): $line"
  }
}
close $chains_file

# clock domain of every register
set domain {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock $clock -cells] {
      dict lappend domain [plain_name [get_full_name $cell]] [get_name $clock]
    }
  }
}

proc passes {master} {
  foreach pattern $::passing_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# the next element of a chain from a net: a scan input, a partition's scan input or the scan output
proc next_on_chain {net out_name depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_name} {
      lappend found [list port $bterm 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getType] eq "BLOCK" && [$master getName] eq $::partition_master && [regexp {^scan_in\[(\d+)\]$} $pin]} {
      lappend found [list partition $iterm 0]
    } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend found [list flop $inst 0]
    }
  }
  if {[llength $found] > 0 || $depth <= 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![passes $master]} {
      continue
    }
    set inverts [string match INV* $master]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach item [next_on_chain [$output getNet] $out_name [expr {$depth - 1}]] {
          lassign $item kind target parity
          lappend found [list $kind $target [expr {$parity ^ $inverts}]]
        }
      }
    }
  }
  return $found
}

# trace every scan port pair from scan_in to scan_out
set rows {}
set table_rows {}
set pairs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend pairs $index
  }
}
set pairs [lsort -integer $pairs]
if {[llength $pairs] == 0 || [lindex $pairs end] != [llength $pairs] - 1} {
  fail "scan_in ports of $::env(CHECK_DB) are not numbered 0 to [expr {[llength $pairs] - 1}]"
  finish
}
foreach index $pairs {
  set out_name "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set members {}
  set inverts 0
  set length 0
  set through ""
  set clocks {}
  set problem ""
  set visited {}
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "breaks on an unconnected pin after [llength $members] flops"
      break
    }
    set next [next_on_chain $net $out_name $search_depth]
    if {[llength $next] == 0} {
      set problem "breaks at net [$net getName] after [llength $members] flops"
      break
    }
    if {[llength $next] > 1} {
      set problem "forks at net [$net getName] after [llength $members] flops"
      break
    }
    lassign [lindex $next 0] kind target parity
    set inverts [expr {$inverts ^ $parity}]
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "partition"} {
      set inst [$target getInst]
      regexp {^scan_in\[(\d+)\]$} [[$target getMTerm] getName] -> inner
      if {![dict exists $partition_chains $inner]} {
        set problem "passes through [$inst getName] chain $inner, which the partition's table lacks"
        break
      }
      lassign [dict get $partition_chains $inner] inner_clock inner_length inner_inverts
      set through "[$inst getName] chain $inner"
      lappend clocks $inner_clock
      incr length $inner_length
      set inverts [expr {$inverts ^ $inner_inverts}]
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      continue
    }
    if {[dict exists $visited $target]} {
      set problem "loops back to [$target getName]"
      break
    }
    dict set visited $target 1
    set name [plain_name [$target getName]]
    lappend members $name
    incr length
    set inverts [expr {$inverts ^ 1}]
    if {[dict exists $domain $name]} {
      lappend clocks {*}[dict get $domain $name]
    } else {
      lappend clocks none
    }
    set net [[$target findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]

  # against the record and the limits
  set recorded_length -
  if {$problem eq "" && [dict exists $recorded $index]} {
    lassign [dict get $recorded $index] recorded_clock declared recorded_members
    set recorded_length [llength $recorded_members]
    if {$declared != [llength $recorded_members]} {
      set problem "record declares $declared flops and lists [llength $recorded_members]"
    } elseif {$members ne $recorded_members} {
      set problem "netlist order differs from the record"
    } elseif {$clocks ne [list $recorded_clock]} {
      set problem "holds flops of [join $clocks {, }], recorded as $recorded_clock"
    }
  } elseif {$problem eq "" && $length > 0 && $through eq ""} {
    set problem "not in the record"
  }
  if {$problem eq "" && [llength $clocks] > 1} {
    set problem "holds flops of [join $clocks {, }]"
  }
  if {$problem eq "" && $length > $max_chain_length} {
    set problem "$length flops, over $max_chain_length"
  }
  if {$problem ne ""} {
    fail "chain $index $problem"
  }
  set clock [expr {[llength $clocks] ? [join $clocks ,] : "-"}]
  lappend rows [list $index $clock $length $recorded_length $inverts [expr {$through eq "" ? "-" : $through}] \
    [expr {$problem eq "" ? "ok" : "FAIL"}]]
  lappend table_rows [list $index $clock $length $inverts]
}
dict for {index chain} $recorded {
  if {$index ni $pairs} {
    fail "recorded chain $index has no scan port pair"
  }
}

puts ""
puts "database $::env(CHECK_DB), record $::env(SCAN_CHAINS_FILE)"
puts [format "%-6s %-10s %7s %9s %8s  %-20s %s" chain clock flops recorded inverts through result]
set longest 0
foreach row $rows {
  lassign $row index clock length recorded_length inverts through result
  puts [format "%-6s %-10s %7d %9s %8s  %-20s %s" $index $clock $length $recorded_length \
    [expr {$inverts ? "yes" : "no"}] $through $result]
  set longest [expr {max($longest, $length)}]
}
puts "[llength $rows] scan port pairs, longest chain $longest flops, limit $max_chain_length"
puts ""

# chain table for the shift simulation
set table [open $::env(CHAIN_TABLE) w]
puts $table "// generated by scripts/check_scan.tcl from $::env(CHECK_DB) and $::env(SCAN_CHAINS_FILE)"
foreach row $table_rows {
  lassign $row index clock length inverts
  puts $table "// chain $index $clock length $length inverts $inverts"
}
puts $table "localparam int SCAN_PAIRS = [llength $table_rows];"
puts $table "localparam int CHAIN_LENGTH \[SCAN_PAIRS\] = '{[join [lmap row $table_rows {lindex $row 2}] {, }]};"
puts $table "localparam bit CHAIN_INVERTS \[SCAN_PAIRS\] = '{[join [lmap row $table_rows {lindex $row 3}] {, }]};"
close $table

finish
