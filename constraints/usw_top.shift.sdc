# clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# clock transition at every pin of the trees, as the clock chapter budgets it
set_max_transition 80 -clock_path [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# every clock mux passes scan_clk and the synchronized resets stay inactive
set_case_analysis 1 [get_ports test_mode]
# the chains shift on every scan_clk edge
set_case_analysis 1 [get_ports scan_en]
# the functional clocks, which the partitions take at pins of their own, are held low
set_case_analysis 0 [get_ports {core_clk p*_rx_clk p*_tx_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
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

# scan chains, 40% of the period outside each way
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# functional ports while shifting
# they carry no test data, but every port is timed in every mode, so they get
# the scan ports' budget; the functional clock ports carry no clock here and
# are bounded like the rest
set functional_inputs [delete_from_list [all_inputs] [get_ports {scan_clk scan_en test_mode scan_in[*]}]]
set functional_outputs [delete_from_list [all_outputs] [get_ports {scan_out[*]}]]
set_input_delay {*}$scan_outside -max 4000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
