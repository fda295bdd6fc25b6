# floorplan
set floorplan(shape) L
set floorplan(site) asap7sc7p5t
set floorplan(partition_master) usw_port
set floorplan(buffer_master) fakeregfile_128x64
# port number in partition and buffer instance names
set floorplan(index_pattern) {(\d+)}
set floorplan(south_ports) {0 1 2 3 4}
set floorplan(north_ports) {5 6 7}
set floorplan(channel) 10.0
set floorplan(strip) 5.0
set floorplan(edge) 5.0
set floorplan(notch_width) 0.40
set floorplan(notch_height) 0.45
set floorplan(core_margin) 1.08
# outline at RTL freeze (run top_route 9): the die less its north-east notch
set floorplan(die_size) {552.960 345.600}
set floorplan(notch_size) {221.184 155.520}
set floorplan(centre_logic) {u_allocator.* u_crossbar.*}
set floorplan(corner_logic) {u_axi_regs.* u_axi_core.* u_cfg_clock.* u_cfg_clock_mux.* u_core_clock_mux.*}
set floorplan(scan_twins) {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set floorplan(signal_layers) M2-M7
set floorplan(clock_layers) M4-M7
set floorplan(width_step) 0.432
set floorplan(height_step) 2.16

# macros
set macros(row_halo) 1.08
set macros(tap_master) TAPCELL_ASAP7_75t_R
set macros(tap_distance) 25
set macros(row_min_width) 14
set macros(logic_gap) 18.0
set macros(partition_gap) 4.32
set macros(guide_density) 0.5
# the buffer macros' 211 pins sit on one edge within 33.6 um
set macros(pin_keepout) 2.0
# M5 kept off the pin column up to the macro's M4 obstruction, 0.1 um in
set macros(pin_column) {M5 0.1}

# pins
set pins(vertical_layer) M5
set pins(horizontal_layer) M4
set pins(spacing_tracks) 2
set pins(notch_tracks) 4
set pins(notch_offset) 1.0
set pins(notch_wall) {core_clk core_rst_n axi_rst_n cfg_phase s_axi_ar* s_axi_r*}
set pins(notch_ledge) {s_axi_aw* s_axi_w* s_axi_b*}
set pins(test) {scan_clk scan_en test_mode}
set pins(east_test_ports) {3 4}
set pins(notch_depth) 0.2
# the router takes the notch for wide metal, which needs 0.072 um to a pin on M4 or M5
set pins(notch_setback) 0.08

# power grid
set pdn(rails) {M1 M2}
set pdn(rail_width) 0.018
set pdn(rail_pitch) 0.54
set pdn(straps) {
  {M5 0.12 0.072 2.16 1.5}
  {M6 0.288 0.096 4.32 1.504}
  {M7 0.544 0.576 10.8 2.0}
  {M8 1.6 1.6 21.6 4.0}
  {M9 1.6 1.6 21.6 4.0}
}
# via arrays on M6 to M7 and M8 to M9 spaced apart for the deck's via spacing rules
set pdn(connects) {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set pdn(pin_layers) M9
set pdn(macro_grids) {
  {memories fakeregfile* {{M4 M5} {M5 M6}} {{M5 0.12 0.072 1.08 0.54}}}
  {partitions usw_port {{M6 M7 0.078}}}
}
set pdn(macro_halo) 1.0

# scan
set scan(domains) {core_clk cfg_clk}
set scan(max_length) 1400
set scan(plain_flops) {D[FHL][FL]*}
set scan(enable_port) scan_en
set scan(sync_first_stage) {*.stage\[0\]*}
set scan(band) 2.16
set scan(buffer) BUFx2_ASAP7_75t_L
# chains keep the flops of one clock gate together, as in the partition, where
# links between branches of the tree took most of the shift-mode hold buffers
set scan(by_clock_gate) 1
# the divider register is clocked ahead of the core_clk leaves, so it ends its
# chain and its output goes only to scan_out, whose hold is budgeted at the pin
set scan(chain_tail) {u_cfg_clock.u_cfg_div.divided*}

# placement
set place(density) 0.60
set place(signal_layers) M2-M7
set place(clock_layers) M4-M7
set place(report_paths) 200
# repair keeps to the flavours that synthesis maps to
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R *_ASAP7_75t_SRAM}

# corners timed and repaired from the clock tree on
set corners {SS TT FF}

# clock tree
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts(root_buffer) BUFx12_ASAP7_75t_SL
set cts(wire_layer) M5
set cts(max_skew) 40
# trunk nets of run top_route 17 ran 274 um (core_clk) and 241 um (scan_clk)
# from one BUFx12 to two or three loads, and gave 82.4 and 86.6 ps of slew at
# SS at the leaf buffers that they drive, over the clock paths' 80 ps; a bound
# on the way between tree cells (run top_route 18) left them as long, since it
# bounds the way from the driver to each load. Copies of the driver for each
# further load of trunks over 150 um (run top_route 20) cured those, but a
# divided-clock net of four loads over 146 um read 94.0 ps after routing: a
# trunk net of up to four loads over 120 um gets a copy of its driver for each
# further load
set cts(clone_span) 120
set cts(clone_loads) 4
set cts(macro_clock_pins) {fakeregfile_128x64/wclk fakeregfile_128x64/rclk}
# each memory clock pin (25 fF) gets a leaf buffer of its own: hung on a register
# leaf, two to six of them slowed its registers' clock edge to 250 ps at TT
set cts(macro_buffer) BUFx8_ASAP7_75t_SL
# the divider clocked six buffer levels ahead of the leaves, just below the first
# buffer of the tree, so that cfg_clk's own tree ends about where core_clk's does
set cts(divider_taps) {{u_cfg_clock.u_cfg_div.divided* 6}}
# the divider's output also feeds the scan path to scan_out, 67 um away, and
# the repair after the tree put a BUFx2 for that wire into cfg_clk's path
# (49.8 ps, and a 127.5 ps edge at the inverter to the mux, at SS): loads
# beyond 15 um go behind a BUFx4 of their own
set cts(divider_feed_buffer) BUFx4_ASAP7_75t_SL
set cts(divider_feed_reach) 15
# scan_clk gets a tree of its own to the partitions' scan_clk pins, which the
# top's registers meet behind the clock muxes
set cts(test_clock) {scan_clk 10000}
set cts(test_select) test_mode
# clock pins balanced after the tree with the top's registers, by clock, with
# the test select at the value that passes that clock; where the partitions'
# registers come later, the clock muxes' test inputs are held back instead.
# In shift mode, held back to the partitions' latest, the paths out of the
# partitions missed hold on 1,480 endpoints after routing, and 5,353 of the
# top's 13,117 hold buffers hung straight on partition outputs, while the
# paths into the partitions needed none (run top_route 31): the feed pins
# take buffers only while the top's registers come more than 55 ps, plus
# half a buffer, ahead of the partitions' latest (two buffers, 51.0 ps ahead,
# in run top_route 44's tree step). At 20 ps (two feed buffers more) the
# ECO's first round still put 3,556 hold buffers on shift paths out of the
# partitions into the top's registers behind clock gates, which came after
# the partitions' in shift mode (run top_route 37)
set cts(balance) {
  {core_clk 0 {usw_port/core_clk fakeregfile_128x64/wclk fakeregfile_128x64/rclk}}
  {scan_clk 1 {usw_port/scan_clk} {u_core_clock_mux.u_mux/A1 u_cfg_clock_mux.u_mux/A1} 55}
}
# in test mode the core and cfg trees' registers, behind their muxes, come together
set cts(align) {scan_clk 1 {{u_core_clock_mux.u_mux/A1 core_clk} {u_cfg_clock_mux.u_mux/A1 cfg_clk}}}
# the test clock's port drives one strong buffer beside it
set cts(test_port_buffer) BUFx12_ASAP7_75t_SL
# the clock muxes stand some 330 um from the scan_clk port along the band, and
# that one wire gave the first buffers of their feeds 482 ps of slew and 186 ps
# of delay (run top_route 13): repeaters every 60 um at most
set cts(test_feed_step) 60
set cts(test_feed_buffer) BUFx12_ASAP7_75t_SL
set cts(balance_buffer) BUFx4_ASAP7_75t_SL
set cts(balance_step) 20
set cts(balance_limit) 12
# in the functional mode the partitions' registers aim 25 ps after the top's
# mean and the memories' clock pins 20 ps ahead of it. At the mean, the top's
# write registers behind clock gates came up to 65 ps after the partitions'
# registers at FF, and the memories' clocks 34 ps after their data registers
# (hold time 50 ps), which took 4,903 and 3,277 hold buffers; the paths into
# the partitions met hold by 50 ps at FF and those out of them setup by 80 ps
# at SS. A memory pin that is balanced takes a whole BUFx4 on its 25 fF pin,
# and three such pins came last of the top's sinks, 65.9 ps after the first
# (runs top_route 36 and 43, runs/release_1_4.rst)
set cts(balance_offsets) {
  {core_clk usw_port/core_clk 25}
  {core_clk fakeregfile_128x64/* -20}
}

# timing repair, in ps
set repair(setup_margin) 10
set repair(hold_margin) 10
set repair(max_utilization) 80
# the scan shift paths need more hold delay than the default share of buffers
# gives, so the platform's delay cells are freed for hold repair
set repair(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set repair(hold_buffer_percent) 40

# routing
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
# M4 and M6 carry no cell pins, and over the partitions no horizontal layer is
# free, so the band between the partition rows keeps most of their tracks
set route(adjustments) {{M2 0.5} {M3 0.4} {M4 0.1} {M5 0.2} {M6 0.05} {M7 0.2}}
set route(fill_cells) {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL FILLER*_ASAP7_75t_R}

# shift-mode ECO
# the functional mode is timed beside it, since the hold buffers and the routes
# done again move its hold too
set eco(modes) {func}
# setup margin, in ps, that the ECO's cell sizing aims for
set eco(setup_sizing) 5
# nets over their slew limit after routing: drivers sized up, other drivers buffered
set eco(slew_buffer) BUFx6f_ASAP7_75t_L
# the ECO's routing stops after 12 rounds, since a few violations swap back and forth
set eco(route_iterations) 12
# leaf nets that routing takes round the band's congestion: clknet_leaf_93 of
# core_clk's tree behind its mux, a BUFx8 to 16 loads over 77.6 um, was routed
# over 157.3 um and read 89.4 ps at SS against the clock paths' 80 ps (run
# top_route 21); a leaf net over 75 ps after routing is split in the ECO,
# where at most 700 clock sinks hang below it (a split of the divided clock's
# root, with half its tree below, on run top_route 20's database moved that
# half, and hold at TT and FF fell to -16.9 and -34.0 ps; at 400, run
# top_route 33 left a net of 18 loads and 666 sinks below at 92.5 ps, which
# split in run 34 with hold at +8.4 ps at FF), and where its driver's input
# reads at most 60 ps, since the copy's input joins the net above. At 70 ps (release 1.1)
# three nets of 70.5 to 73.7 ps were split as well, within the 80 ps limit, and
# the registers below the first of them, 391 sinks, came earliest of the tree
set eco(clock_slew) 75
# register clock pins may see 60 ps of transition at TT, and a leaf net read
# 70.2 ps at SS and 61.15 ps at TT on run top_route 34: leaf nets, whose loads
# are all clock sinks, are split over 66 ps at SS (about 57.5 ps at TT), in
# every round of the ECO, since later rounds' routes can slow them. Nets that
# also drive tree buffers keep the 75 ps: split at 66 ps (run top_route 41),
# two of them loaded the trunk above, whose other leaf buffer read 84.6 ps,
# and the ECO's balance then left core_clk's skew at 72.3 ps at SS
set eco(clock_leaf_slew) 66
set eco(clock_split_sinks) 700
set eco(clock_split_input) 60
# the ECO's hold repair takes the delay cells that the repair after the tree
# has, in place of strings of buffers (run top_route 13 put 5,888 buffers on
# 713 endpoints); a margin of 20 ps there took 15,217 cells for 10,317 scan
# shift endpoints, most of which met, and was stopped (run top_route 14)
set eco(hold_cells) $repair(hold_cells)
# the ECO's own route took mended nets of the centre band round its congestion
# again, and sign-off read 29 pins over 320 ps at SS, three of them within
# 5 ps of it (run top_route 14): the ECO's repairs and mends aim at 280 ps, in
# up to two rounds
set eco(slew_target) 280
# release 1.1's ECO left 5 pins over that target after its second round, and
# sign-off read 4 of them over 320 ps at SS (worst 393.8 ps, on a hold cell
# that the second round's hold repair had put on a 30 um net routed over
# 105 um): a third round mends them, and rounds after the second repair hold
# only where it is missed
set eco(slew_rounds) 3
set eco(late_hold_margin) 0
# core_clk's tree behind its mux, balanced on the routed wires: the branches
# of the trunk copies came up to 20 ps ahead of the tree's other half on
# release 1.1, whose top's own sinks then spread over 70.1 ps at SS against
# the 60 ps limit; branches whose earliest sink is more than 50 ps ahead of the
# tree's latest get a BUFx4 (about 20 ps at SS) in front of them, where the net
# that feeds them spans at most 80 um (a trunk of 135 um that took the buffer
# was routed round the band's congestion and moved its branches 30 ps later)
set eco(clock_balance) {{u_core_clock_mux.u_mux/Y 50 20 80}}
set eco(clock_balance_buffer) BUFx4_ASAP7_75t_SL
# in shift mode the inputs count from scan_clk's mean arrival, which the flow
# takes over the top's registers and the flat timing over the partitions' as
# well; the AXI inputs into the register block met hold in the flow and
# missed it by up to 6.8 ps at FF in flat timing (run top_route 31), so the
# ECO repairs them as if they changed 15 ps earlier
set eco(input_hold_lead) 15
# test_mode is held by case analysis in both modes (1 in shift), so no mode
# timed the slew of its buffer tree, and sign-off read 361.9 ps on one of its
# nets (a BUFx2 to 16 loads over 182 um, run top_route 15) where the flow read
# 152.2 ps; its case analysis is released while the ECO reads slew
set eco(released_cases) {{test_mode 1}}
# two core_clk tree nets in the band read 82.5 and 81.1 ps of slew at SS
# against the clock paths' 80 ps (run top_route 15): a trunk of 274 um on a
# BUFx12 and a leaf that routing took to 93 um. Sizing such drivers in the ECO
# (eco(clock_sizing), run top_route 16) cascaded: the larger inputs loaded the
# nets above them to 138 ps at a trunk buffer, and eight data pins went over
# their limit, so the trees stay as built

# layout stream, with macros that have no drawn view
set gds(allow_empty) {fakeram* fakeregfile*}
