set failures 0
set partition_master usw_port

proc fail {text} {
  puts "$::check: FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "$::check: pass $text"
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {} {
  puts "$::check: $::failures failed"
  exit [expr {$::failures > 0}]
}

foreach name {LEVEL LIB_FILES NETLIST SDC} {
  if {[env_list $name] eq ""} {
    puts "$check: FAIL $name is not given"
    exit 1
  }
}
foreach file [concat $::env(LIB_FILES) [env_list ADDITIONAL_LIBS] $::env(NETLIST) [env_list PARTITION_NETLIST] \
                [env_list SPEF] [env_list PARTITION_SPEF] $::env(SDC)] {
  if {![file readable $file]} {
    puts "$check: FAIL $file is missing"
    exit 1
  }
}

# libraries of one corner and the macros
foreach lib [concat $::env(LIB_FILES) [env_list ADDITIONAL_LIBS]] {
  read_liberty $lib
}

# the level's netlist, with the partition's netlist under each of its instances
read_verilog $::env(NETLIST)
if {[env_list PARTITION_NETLIST] ne ""} {
  read_verilog $::env(PARTITION_NETLIST)
}
link_design $::env(LEVEL)
set partitions [get_cells -quiet -filter "ref_name == $partition_master" *]
if {[env_list PARTITION_NETLIST] ne "" && [llength $partitions] == 0} {
  fail "no instance of $partition_master in $::env(NETLIST)"
}

# parasitics, extracted from the layout or estimated from the placement
set parasitics [env_value PARASITICS extracted]
if {[env_list SPEF] eq ""} {
  fail "no parasitics given for $::env(LEVEL)"
} else {
  read_spef $::env(SPEF)
}
foreach partition $partitions {
  if {[env_list PARTITION_SPEF] eq ""} {
    fail "no parasitics given for [get_full_name $partition]"
    break
  }
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

set ::clock_tree_built [env_value CLOCK_TREE_BUILT 0]
read_sdc $::env(SDC)

puts ""
puts "level $::env(LEVEL) with [llength $partitions] partitions, [file tail $::env(SDC)], corner [env_value CORNER -]"
puts "netlist [concat $::env(NETLIST) [env_list PARTITION_NETLIST]]"
puts "parasitics $parasitics: [concat [env_list SPEF] [env_list PARTITION_SPEF]]"
if {$parasitics ne "extracted"} {
  puts "note: wires are estimated from the placement, not extracted, and serve every corner alike"
}
