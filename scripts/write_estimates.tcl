foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# the layout's cells with a function, as the final netlist will list them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# wires estimated from where the cells stand, one set for every corner
estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
puts "write_estimates: $::env(NETLIST_OUT) and $::env(SPEF_OUT) from $::env(CHECK_DB)"
