set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set prefix $::env(OUT_PREFIX)

# the placement guides of the floorplan steer placement and legalisation; the
# routed layout carries none, so that a check of its placement judges rows,
# sites and overlaps (the open tool's check stops on the guides over the top's
# rows cut by the partitions), and how many members stand outside each guide
# is told here before it goes
foreach group [$block getGroups] {
  set region [$group getRegion]
  set members [$group getInsts]
  set outside 0
  foreach inst $members {
    set box [$inst getBBox]
    set inside 0
    if {$region ne "NULL"} {
      foreach bound [$region getBoundaries] {
        if {[$box xMin] >= [$bound xMin] && [$box xMax] <= [$bound xMax]
            && [$box yMin] >= [$bound yMin] && [$box yMax] <= [$bound yMax]} {
          set inside 1
          break
        }
      }
    }
    if {!$inside} {
      incr outside
    }
    $group removeInst $inst
  }
  puts "final: guide [$group getName] dropped, [llength $members] cells, $outside of them outside it"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# database and DEF before extraction, which drops the router's patches
save_stage
write_verilog $prefix.v

# one SPEF a corner, each timed alone
set extraction_options {}
if {[info exists ::env(ROUTE_HOOKS)] && [file exists $::env(ROUTE_HOOKS)]} {
  source $::env(ROUTE_HOOKS)
}
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules {*}$extraction_options
foreach corner $corners {
  write_spef ${prefix}_$corner.spef
}
extract_parasitics -ext_model_file $rules -for_timing {*}$extraction_options
report_design_area
report_clock_skew
report_clock_latency -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_corners final
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# layout stream with the cells' and macros' own streams; the LEF paths go in
# whole, since the stream reader takes relative ones from the DEF's folder
set streams {}
foreach flavour {L SL R SRAM} {
  lappend streams $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
exec $::env(PYTHON_EXE) $::env(GDS_SCRIPT) --def $::env(OUT_DEF) --top $level --out $prefix.gds \
  --tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt \
  {*}[concat {*}[lmap lef [concat $::env(TECH_LEF) $::env(SC_LEF) [env_list ADDITIONAL_LEFS]] {list --lef [file normalize $lef]}]] \
  {*}[concat {*}[lmap stream [concat $streams [env_list MACRO_GDS]] {list --gds $stream}]] \
  {*}[concat {*}[lmap pattern $gds(allow_empty) {list --allow-empty $pattern}]] >@ stdout 2>@ stderr
