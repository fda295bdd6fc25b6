include = "signoff/usw_port.limits.toml"
design = "designs/usw_port.json"

[files]
synth = "build/usw_port/1_synth.v"
def = "build/usw_port/3_3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/usw_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usw_port.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# RMMI, the chip's numbers, counted from the mean PHY clock arrival
[[timing.port]]
name = ["rmmi_rx_data*", "rmmi_rx_flag*"]
modes = ["func"]
input_ns = [0.15, 1.20]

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

# shift mode, every port on scan_clk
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
