# Tree step addition, not part of the build: no level's settings name it and
# flow/cts.tcl does not source it. Release 1.3's partition (the layout that
# commit 7a79353 builds) ran it from the tree step, after the test-mode
# alignment, with cts(late_registers) set to
#   {u_lane_merge.capture_* BUFx12_ASAP7_75t_SL 1}
# in flow/settings/usw_port.tcl, while the receive budget counted from the mean
# rx_clk arrival. It is kept for a level whose budget counts from that mean.
#
# registers that capture on the clock's falling edge come later where the
# level names them: on each leaf net their clock pins get buffers of their own,
# which take the edge toward the mean arrival of the clock's registers, against
# which the port budgets count
if {[info exists cts(late_registers)]} {
  lassign $cts(late_registers) pattern late_master late_stages
  set master [[ord::get_db] findMaster $late_master]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        dict lappend leaves [[$iterm getNet] getName] $iterm
      }
    }
  }
  set late_buffers 0
  set late_pins 0
  dict for {net_name iterms} $leaves {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [pin_location $iterm] pin_x pin_y
      set x [expr {$x + $pin_x / [llength $iterms]}]
      set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set net [$block findNet $net_name]
    for {set stage 0} {$stage < $late_stages} {incr stage} {
      set buffer [odb::dbInst_create $block $master clkbuf_late_[incr late_buffers]]
      set late_net [odb::dbNet_create $block clknet_late_$late_buffers]
      $late_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $late_net
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set net $late_net
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr late_pins [llength $iterms]
  }
  puts "cts: $late_pins clock pins matching $pattern behind $late_buffers buffers of their own"
  detailed_placement
  check_placement -verbose
}

