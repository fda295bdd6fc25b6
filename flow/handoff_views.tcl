set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# timing view of the one corner whose libraries are loaded
if {[info exists ::env(OUT_LIB)]} {
  read_spef $::env(SPEF)
  write_timing_model -library_name $::env(VIEW_NAME) $::env(OUT_LIB)
}

if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# constraints of the mode as the final timing reads them
if {[info exists ::env(OUT_SDC)]} {
  write_sdc -digits 4 $::env(OUT_SDC)
}
