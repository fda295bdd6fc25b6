# clocks
create_clock -name core_clk -period 851 [get_ports core_clk]

foreach port {0 1 2 3 4 5 6 7} {
    create_clock -name p${port}_rx_clk -period 3430 [get_ports p${port}_rx_clk]
    create_clock -name p${port}_tx_clk -period 3430 [get_ports p${port}_tx_clk]
}

# cfg_clk is core_clk divided by two, defined on the clock mux behind the
# divider register, because the tree builder fails on a clock defined at the
# register itself
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_cfg_clock_mux.u_mux/Y]

set_clock_uncertainty -setup 25.6 [get_clocks core_clk]
set_clock_uncertainty -setup 51.1 [get_clocks cfg_clk]
set_clock_uncertainty -setup 102.9 [get_clocks {p*_rx_clk p*_tx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# the PHY clocks' duty cycle may lie anywhere from 40% to 60%, which moves the
# falling edge 343 ps either way: paths between the two edges of a receive
# clock, which the partitions' receive registers capture on, get that much
# more uncertainty
foreach port {0 1 2 3 4 5 6 7} {
    set receive_clock [get_clocks p${port}_rx_clk]
    set_clock_uncertainty -rise_from $receive_clock -fall_to $receive_clock -setup [expr {102.9 + 343}]
    set_clock_uncertainty -fall_from $receive_clock -rise_to $receive_clock -setup [expr {102.9 + 343}]
    set_clock_uncertainty -rise_from $receive_clock -fall_to $receive_clock -hold [expr {10 + 343}]
    set_clock_uncertainty -fall_from $receive_clock -rise_to $receive_clock -hold [expr {10 + 343}]
}

# clock transition at every pin of the trees, as the clock chapter budgets it
set_max_transition 80 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# the clock muxes pass the functional clocks and the synchronized resets act
set_case_analysis 0 [get_ports test_mode]
# scan_clk, which the partitions take at pins of their own, is held low
set_case_analysis 0 [get_ports scan_clk]

# a timing view of the top is written with ::timing_view set and leaves out
# the driving cell, which would count into every arc
set timing_view [expr {[info exists ::timing_view] && $::timing_view}]

# drivers and loads
if {!$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the buffer macros have a typical view only, so they get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# RMMI receive and transmit, from each PHY clock at the pin
foreach port {0 1 2 3 4 5 6 7} {
    set rmmi_receive [get_ports "p${port}_rmmi_rx_data[*] p${port}_rmmi_rx_flag[*]"]
    set_input_delay -clock p${port}_rx_clk -max 1200 $rmmi_receive
    set_input_delay -clock p${port}_rx_clk -min 150 $rmmi_receive

    set rmmi_transmit [get_ports "p${port}_rmmi_tx_data[*] p${port}_rmmi_tx_flag[*]"]
    set_output_delay -clock p${port}_tx_clk -max 1200 $rmmi_transmit
    set_output_delay -clock p${port}_tx_clk -min -100 $rmmi_transmit
}

# AXI4-Lite on cfg_clk
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 770 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 770 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# the gate in front of the handshake outputs is a core_clk register loaded only
# on the edges that are cfg_clk rising edges (assertion
# a_outputs_held_on_cfg_edge in usw_top_reset), so it has a whole cfg_clk cycle
set axi_output_gate [get_cells {u_reset.outputs_held*}]
set_multicycle_path 2 -setup -start -from $axi_output_gate -to $axi_outputs
set_multicycle_path 1 -hold -start -from $axi_output_gate -to $axi_outputs

# cfg_phase on core_clk
# its register stands beside the notch pins like the partitions' boundary
# registers, so it gets their budget: 60% of the period outside the top
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 511 [get_ports cfg_phase]
set_output_delay {*}$core_outside -min 0 [get_ports cfg_phase]

# asynchronous resets
# each reset reaches only the first stage of its synchronizers, within one period of their clock
set_max_delay 851 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_max_delay 3430 -ignore_clock_latency -from [get_ports {p*_rx_rst_n p*_tx_rst_n}]
# asynchronous inputs have no hold relation to the capturing clock
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n p*_rx_rst_n p*_tx_rst_n}]

# scan ports in functional mode
# scan_en and scan_in change only while the functional clocks are stopped, and
# must settle within half a scan_clk period
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}]
set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# nothing captures scan ports in functional operation
set_false_path -hold -from [get_ports {scan_en scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
