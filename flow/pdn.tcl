source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc connect_layers {grid pair} {
  lassign $pair lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# standard cell rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layers)
foreach layer $pdn(rails) {
  add_pdn_stripe -grid core -layer $layer -width $pdn(rail_width) -pitch $pdn(rail_pitch) -offset 0 -followpins
}
foreach strap $pdn(straps) {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach pair $pdn(connects) {
  connect_layers core $pair
}

# macros and partitions reach the straps above their own top layer
foreach grid $pdn(macro_grids) {
  lassign $grid name pattern connects stripes
  set masters {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $pattern $master] && [lsearch $masters $master] < 0} {
      lappend masters $master
    }
  }
  if {[llength $masters] == 0} {
    continue
  }
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $masters -halo [lrepeat 4 $pdn(macro_halo)]
  foreach strap $stripes {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach pair $connects {
    connect_layers $name $pair
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
