source [file join [file dirname [info script]] load.tcl]

# timing view of the one corner whose libraries are loaded, on the routed wires
# written ahead of the obstructions below
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
write_timing_model -library_name $::env(VIEW_NAME) $::env(OUT_LIB)

# the top may route over the partition only above its own routing layers
set core [$block getCoreArea]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $abstract(top_layer)] getRoutingLevel]} {
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
}
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
