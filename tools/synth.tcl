set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries, macros last
read_liberty $::env(SLOW_LIB_FILES)
read_liberty $::env(MACRO_LIB_FILES)
set_dont_use $::env(DONT_USE_CELLS)

# registers keep their names so that the rtl check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes $::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# port budgets count from the registers' mean clock arrival, so the clock
# tree's estimated depth must not be charged to the paths at the ports
set_clock_latency 0 [all_clocks]

# no inferred clock gates: the RTL gates its wide registers through its own
# wrapper, whose test enable is scan_en, and an inferred gate would come with
# its test enable tied low, which stops the chains behind it
set_clock_gating -off

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 500 -format end > $out/synth_endpoints.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_cell_usage -flat > $out/synth_cells.txt
write_netlist $::env(SYNTH_NETLIST)
write_hints $out/hints
file copy -force $::env(SYNTH_SDC) $::env(SYNTH_NETLIST_SDC)
