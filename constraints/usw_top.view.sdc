# the top's timing view serves both modes: the functional constraints as a
# view, with test_mode left free so that every clock mux passes both its
# clocks, and scan_clk beside the functional clocks, which it never runs with;
# the functional constraints hold scan_clk low, which would leave the view
# without the arcs of the chains
set timing_view 1
source constraints/usw_top.func.sdc
unset_case_analysis [get_ports {test_mode scan_clk}]

# scan_clk, as in the shift constraints
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# cfg_clk is defined at the output of its clock mux, which stops scan_clk
# there, so a second clock through the mux's scan input carries the arcs of
# the register block's ports in shift mode
create_generated_clock -name cfg_scan_clk -source [get_ports scan_clk] -master_clock scan_clk \
    -combinational -add [get_pins u_cfg_clock_mux.u_mux/Y]

set scan_clocks [get_clocks {scan_clk cfg_scan_clk}]
set_clock_uncertainty -setup 300 $scan_clocks
set_clock_uncertainty -hold 10 $scan_clocks
set_max_transition 80 -clock_path $scan_clocks
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock $scan_clocks
}

set_clock_groups -physically_exclusive -group $scan_clocks \
    -group [get_clocks {core_clk cfg_clk p*_rx_clk p*_tx_clk}]
