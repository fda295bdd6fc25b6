source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set scan_twins [dict create {*}$floorplan(scan_twins)]
set enable_net [[$block findBTerm $scan(enable_port)] getNet]

# every flop to its scan twin, keeping its name and nets; the twins have QN only, as the
# plain flops that synthesis may use, so shift data inverts at every stage of a chain
set swapped [dict create]
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    if {[string match $scan(plain_flops) $base]} {
      lappend refused "[$inst getName] ($base)"
    }
    continue
  }
  set twin [$db findMaster "[dict get $scan_twins $base]$suffix"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  set flop [odb::dbInst_create $block $twin "${name}.scan"]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $flop rename $name
  dict incr swapped "$base -> [dict get $scan_twins $base]"
}

if {[llength $refused] > 0} {
  puts "scan_swap: [llength $refused] registers have no scan twin, first: [lrange $refused 0 9]"
  exit 1
}
dict for {pair count} $swapped {
  puts "scan_swap: $count $pair"
}

# registers by clock domain, for the chain count
proc scan_flops {clock edge} {
  set flops {}
  foreach cell [all_registers -${edge}_clock $clock -cells] {
    if {[string match SDF* [get_property [get_property $cell liberty_cell] name]]} {
      lappend flops $cell
    }
  }
  return $flops
}
foreach clock $scan(domains) {
  set rising [llength [scan_flops $clock rise]]
  set falling [llength [scan_flops $clock fall]]
  puts "scan_swap: $clock has [expr {$rising + $falling}] registers ($falling on the falling edge),\
    [expr {int(ceil(($rising + $falling) / double($scan(max_length))))}] chains"
}

save_stage
