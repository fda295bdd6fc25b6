# Switch top (usw_top), with the eight port partitions as hardened blocks.
kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

# functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.010, 0.0256]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.702
uncertainty_ns = [0.010, 0.0511]

[[timing.clock]]
name = ["p*_rx_clk"]
modes = ["func"]
period_ns = 3.430
uncertainty_ns = [0.010, 0.1029]

[[timing.clock]]
name = ["p*_tx_clk"]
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
name = ["p*_rmmi_rx_data*", "p*_rmmi_rx_flag*"]
modes = ["func"]
input_ns = [0.15, 1.20]
against = "pin"

# RMMI transmit, timed from tx_clk at the pin
[[timing.port]]
name = ["p*_rmmi_tx_data*", "p*_rmmi_tx_flag*"]
modes = ["func"]
output_ns = [-0.10, 1.20]
against = "pin"

# AXI4-Lite, on cfg_clk
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.77]

# drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_frame_cycles"
max = 36

[[goal]]
figure = "bench_commit_cycles"
max = 10
