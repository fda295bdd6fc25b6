# floorplan
set floorplan(shape) rectangle
set floorplan(utilization) 0.64
# height over width, as in the first cut of the outline
set floorplan(aspect) [expr {100.0 / 86.0}]
set floorplan(site) asap7sc7p5t
set floorplan(core_margin) 1.08
set floorplan(width_step) 0.432
set floorplan(height_step) 0.54
# outline at RTL freeze (run port_final): die 100.224 x 116.100 um
set floorplan(core_size) {98.064 113.940}
set floorplan(scan_twins) {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set floorplan(signal_layers) M2-M6
set floorplan(clock_layers) M4-M6

# pins
set pins(vertical_layer) M5
set pins(horizontal_layer) M4
set pins(spacing_tracks) 2
set pins(spread) 1.2
set pins(outward) bottom
set pins(inward) top
set pins(receive) {rmmi_rx_data* rmmi_rx_flag* rx_clk rx_rst_n}
set pins(transmit) {rmmi_tx_data* rmmi_tx_flag* tx_clk tx_rst_n}
set pins(inward_groups) {
  {bw_* rq_*}
  {gr_* cfg_* st_* core_clk core_rst_n scan_clk scan_en test_mode scan_in* scan_out*}
  {xo_* cr_*}
}

# macros
set macros(replay_master) fakeram_256x64
set macros(replay_side) right
set macros(replay_centre) 0.45
set macros(row_halo) 1.08
set macros(hold_strip) 2.16
set macros(tap_master) TAPCELL_ASAP7_75t_R
set macros(tap_distance) 25
set macros(row_min_width) 14

# power grid
set pdn(rails) {M1 M2}
set pdn(rail_width) 0.018
set pdn(rail_pitch) 0.54
# straps twice as dense as the kit's example grid, for the partition's 0.5% share of the drop
set pdn(straps) {
  {M5 0.12 0.072 2.16 1.5}
  {M6 0.288 0.096 4.32 1.504}
}
set pdn(connects) {{M1 M2} {M2 M5} {M5 M6}}
set pdn(pin_layers) M6
set pdn(macro_grids) {
  {memories fakeram* {{M4 M5}}}
}
set pdn(macro_halo) 1.0

# scan
set scan(domains) {core_clk rx_clk tx_clk}
set scan(max_length) 1400
set scan(plain_flops) {D[FHL][FL]*}
set scan(enable_port) scan_en
set scan(sync_first_stage) {*.stage\[0\]*}
set scan(band) 2.16
set scan(buffer) BUFx2_ASAP7_75t_L
# chains keep the flops of one clock gate together, since links between
# branches of the tree took most of the shift-mode hold buffers
set scan(by_clock_gate) 1

# placement
set place(density) 0.70
set place(signal_layers) M2-M6
set place(clock_layers) M4-M6
set place(report_paths) 200
# repair keeps to the flavours that synthesis maps to
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R *_ASAP7_75t_SRAM}

# abstract
set abstract(top_layer) M6

# corners timed and repaired from the clock tree on
set corners {SS TT FF}

# clock tree
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts(root_buffer) BUFx12_ASAP7_75t_SL
set cts(wire_layer) M5
set cts(max_skew) 40
set cts(macro_clock_pins) {fakeram_256x64/clk}
# the replay macro's 25 fF clock pin gets a leaf buffer of its own, as it
# slowed the register leaf that it was hung on past the clock-pin slew limit
set cts(macro_buffer) BUFx8_ASAP7_75t_SL
# in test mode scan_clk passes the core, receive and transmit muxes, whose
# trees end at different times (the transmit tree about 90 ps ahead of the
# receive tree at SS, run port_final), so the earlier trees' mux inputs are
# held back until the three come together
set cts(test_select) test_mode
set cts(align) {scan_clk 1 {{u_core_clock.u_mux/A1 core_clk} {u_rx_clock.u_mux/A1 rx_clk} {u_tx_clock.u_mux/A1 tx_clk}}}
# the scan_clk port's input buffer (BUFx3) drove the three muxes' test inputs
# over 174 um of wire, 142.9 ps of slew at SS in shift mode (run port_final 3):
# the buffer becomes a BUFx12, and the feed gets BUFx12 repeaters at most 60 um
# apart, the last at the muxes' centre
set cts(test_port_buffer) BUFx12_ASAP7_75t_SL
set cts(test_feed_step) 60
set cts(test_feed_buffer) BUFx12_ASAP7_75t_SL
set cts(balance_buffer) BUFx4_ASAP7_75t_SL
set cts(balance_step) 20
set cts(balance_limit) 12

# timing repair, in ps
set repair(setup_margin) 10
# hold inside the partition reads a few ps worse in the top's flat timing
set repair(hold_margin) 6
set repair(max_utilization) 80

# routing
set route(signal_layers) M2-M6
set route(clock_layers) M4-M6
set route(adjustments) {{M2 0.5} {M3 0.4} {M4 0.3} {M5 0.2} {M6 0.2}}
set route(fill_cells) {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}

# layout stream, with macros that have no drawn view
set gds(allow_empty) {fakeram*}
