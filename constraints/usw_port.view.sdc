# the partition's timing view serves the top in both modes: the functional
# constraints as a view, with test_mode left free so that every clock mux
# passes both its clocks, and scan_clk beside the functional clocks, which it
# never runs with
set timing_view 1
source constraints/usw_port.func.sdc
unset_case_analysis [get_ports test_mode]

# scan_clk, as in the shift constraints
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
set_max_transition 80 -clock_path [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk rx_clk tx_clk}]
