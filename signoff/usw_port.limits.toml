# Port partition (usw_port), hardened once and placed eight times.
kind = "block"
kit = "asap7"
cells = 68000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0

# functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.010, 0.0256]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 3.430
uncertainty_ns = [0.010, 0.1029]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 3.430
uncertainty_ns = [0.010, 0.1029]

# scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# RMMI receive, timed from rx_clk at the pin
[[timing.port]]
name = ["rmmi_rx_data*", "rmmi_rx_flag*"]
modes = ["func"]
input_ns = [0.15, 1.20]
against = "pin"

# drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# outline at RTL freeze: 100.224 x 116.100 um, the core at 64% utilization
[[goal]]
figure = "die_area_um2"
max = 11640
