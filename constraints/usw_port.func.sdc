# clocks
create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name rx_clk -period 3430 [get_ports rx_clk]
create_clock -name tx_clk -period 3430 [get_ports tx_clk]

set_clock_uncertainty -setup 25.6 [get_clocks core_clk]
set_clock_uncertainty -setup 102.9 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# clock transition at every pin of the trees, as the clock chapter budgets it
set_max_transition 80 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# the clock muxes pass the functional clocks and the synchronized resets act
set_case_analysis 0 [get_ports test_mode]

# the partition's timing views are written with ::timing_view set: they leave
# out the driving cell, which would count into every arc, and the bounds on the
# asynchronous and static ports, which the top sets from its own ports and
# which would otherwise count twice
set timing_view [expr {[info exists ::timing_view] && $::timing_view}]

# the PHY clock's duty cycle may lie anywhere from 40% to 60%, which moves the
# falling edge of rx_clk 343 ps either way. Paths between its two edges get
# that much more uncertainty: the receive inputs and the retiming registers
# are timed at both ends of the range. The timing view leaves it out, since
# the top sets it on its own PHY clocks.
if {!$timing_view} {
    set_clock_uncertainty -rise_from [get_clocks rx_clk] -fall_to [get_clocks rx_clk] -setup [expr {102.9 + 343}]
    set_clock_uncertainty -fall_from [get_clocks rx_clk] -rise_to [get_clocks rx_clk] -setup [expr {102.9 + 343}]
    set_clock_uncertainty -rise_from [get_clocks rx_clk] -fall_to [get_clocks rx_clk] -hold [expr {10 + 343}]
    set_clock_uncertainty -fall_from [get_clocks rx_clk] -rise_to [get_clocks rx_clk] -hold [expr {10 + 343}]
}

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

# the replay macro has a typical view only, so it gets twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# RMMI receive and transmit
# the receive budget counts from rx_clk at the partition's pin, which the PHY
# drives across the partition's outward edge. At a 40% duty cycle the falling
# edge leaves 172 ps of the window, which the tree's insertion to the receive
# registers widens and which the mean arrival would take away. The transmit
# budget counts from the mean arrival of tx_clk at the registers, which adds
# the insertion delay to its window. The top holds both interfaces to its pins.
set rmmi_receive [get_ports {rmmi_rx_data[*] rmmi_rx_flag[*]}]
set_input_delay -clock rx_clk -max 1200 $rmmi_receive
set_input_delay -clock rx_clk -min 150 $rmmi_receive

set rmmi_transmit [get_ports {rmmi_tx_data[*] rmmi_tx_flag[*]}]
set transmit_outside [at_mean_arrival tx_clk]
set_output_delay {*}$transmit_outside -max 1200 $rmmi_transmit
set_output_delay {*}$transmit_outside -min -100 $rmmi_transmit

# inward interfaces on core_clk
#
# every signal between the partition and the top runs from a register on one
# side to a register on the other. The partition's registers stand at its
# inward edge, within about 50 um of the pins, while the top's part of a hop
# carries up to 300 um of wire across the centre band. The top therefore takes
# 60% of the period (511 ps) and the partition keeps the rest, 314 ps after
# setup uncertainty, about twice what a slow-corner register, a port buffer and
# 50 um of wire need. The least delays are 0 ps from the mean clock arrival, so
# the partition closes hold alone and the skew between the levels is left to
# the flat timing of the whole switch.
set inward_inputs [get_ports {gr_* xo_* cfg_*}]
set inward_outputs [get_ports {bw_* rq_* cr_* st_*}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 511 $inward_inputs
set_input_delay {*}$core_outside -min 0 $inward_inputs
set_output_delay {*}$core_outside -max 511 $inward_outputs
set_output_delay {*}$core_outside -min 0 $inward_outputs

# crossings between core_clk and the PHY clocks
# only Gray pointers and synchronizers cross, and the bound of one core_clk
# period keeps the bits of a pointer within one capture period of each other
set_max_delay 851 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_clk tx_clk}]
set_max_delay 851 -ignore_clock_latency -from [get_clocks {rx_clk tx_clk}] -to [get_clocks core_clk]
# the synchronizers make hold between asynchronous clocks meaningless
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk tx_clk}]
set_false_path -hold -from [get_clocks {rx_clk tx_clk}] -to [get_clocks core_clk]

# asynchronous and static ports
if {!$timing_view} {

    # asynchronous resets
    # each reset reaches only the first stage of its synchronizer, within one period of its clock
    set_max_delay 851 -ignore_clock_latency -from [get_ports core_rst_n]
    set_max_delay 3430 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
    # asynchronous inputs have no hold relation to the capturing clock
    set_false_path -hold -from [get_ports {core_rst_n rx_rst_n tx_rst_n}]

    # scan ports in functional mode
    # scan_en and scan_in change only while the functional clocks are stopped, and
    # must settle within half a scan_clk period
    set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en scan_in[*]}]
    set_max_delay 5000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # nothing captures scan ports in functional operation
    set_false_path -hold -from [get_ports {scan_en scan_in[*]}]
    set_false_path -hold -to [get_ports {scan_out[*]}]
}
