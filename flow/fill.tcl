set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# the strips kept free in front of the buffer macros' pins serve placement only;
# left without fill they cut the rows' n-wells off from the taps at the row ends
if {[info exists macros(pin_keepout)]} {
  set width [expr {round($macros(pin_keepout) * [$block getDbUnitsPerMicron])}]
  set cleared 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [[$blockage getBBox] getDX] == $width} {
      odb::dbBlockage_destroy $blockage
      incr cleared
    }
  }
  puts "fill: $cleared pin keep-outs cleared"
}

filler_placement $route(fill_cells)
global_connect
check_placement -verbose

save_stage
