include = "signoff/usw_port.limits.toml"
design = "designs/usw_port.json"

[files]
synth = "build/usw_port/1_synth.v"
def = "build/usw_port/6_2_final.def"
gds = "build/usw_port/6_2_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/usw_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usw_port.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# RMMI transmit, the chip's numbers, counted from the mean tx_clk arrival (the
# receive inputs count from rx_clk at the pin, in the limits file)
[[timing.port]]
name = ["rmmi_tx_data*", "rmmi_tx_flag*"]
modes = ["func"]
output_ns = [-0.10, 1.20]

# inward interfaces: the top's part of each hop takes 60% of the core_clk period
[[timing.port]]
name = ["bw_*", "rq_*", "gr_*", "xo_*", "cr_*", "cfg_*", "st_*"]
modes = ["func"]
input_ns = [0.0, 0.511]
output_ns = [0.0, 0.511]

# shift mode, every port on scan_clk; scan_in meets falling-edge flops at half the period
[[timing.port]]
name = ["scan_in*", "rmmi_rx_data*", "rmmi_rx_flag*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_read_side.engaged", "u_rx_fifo.u_read_side.gray", "u_rx_fifo.u_read_side.ready", "u_rx_fifo.u_write_side.engaged", "u_rx_fifo.u_write_side.gray", "u_rx_fifo.u_write_side.ready", "u_tx_fifo.u_read_side.engaged", "u_tx_fifo.u_read_side.gray", "u_tx_fifo.u_read_side.ready", "u_tx_fifo.u_write_side.engaged", "u_tx_fifo.u_write_side.gray", "u_tx_fifo.u_write_side.ready"]
reason = "the FIFOs' Gray-coded pointers and their start handshake cross through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n", "core_rst_n"]
to = ["u_rx_reset.stage", "u_tx_reset.stage", "u_core_reset.stage"]
reason = "each asynchronous reset enters its own domain through usw_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].value"]
to = ["u_rx_fifo.rxb_data", "u_rx_fifo.rxb_flag"]
reason = "receive FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.g_entry[*].value"]
to = ["u_lane_dist.rmmi_tx_data", "u_lane_dist.rmmi_tx_flag"]
reason = "transmit FIFO words, read only behind the synchronized write pointer"

