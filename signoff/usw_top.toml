include = "signoff/usw_top.limits.toml"
design = "design.json"
# a top with eight partitions flat takes the tools about three times their usual time
patience = 3

[files]
synth = "build/usw_top/1_synth.v"
def = "build/usw_top/6_2_final.def"
gds = "build/usw_top/6_2_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/usw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usw_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "usw_port"
lef = "build/usw_port/abstract/usw_port.lef"
gds = "build/usw_port/6_2_final.gds"
lib = { slow = "build/usw_port/abstract/usw_port_SS.lib", typical = "build/usw_port/abstract/usw_port_TT.lib", fast = "build/usw_port/abstract/usw_port_FF.lib" }

# cfg_phase, a core_clk output timed like the partition boundary
[[timing.port]]
name = ["cfg_phase"]
modes = ["func"]
output_ns = [0.0, 0.511]

# shift mode, every port on scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata"]
reason = "the writable fields are PROBE_SEL bits 6:0 and a DeviceID entry's bits 31 and 2:0, so the other write data bits are ignored, as the register map says"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["axi_rst_n", "core_rst_n"]
to = ["u_cfg_clock.u_hold_sync.stage", "u_reset.u_axi_sync.stage", "u_reset.u_core_sync.stage"]
reason = "each asynchronous reset enters its domain through usw_reset_sync"

[[crossing]]
scheme = "other"
from = ["p*_tx_rst_n", "p*_rx_rst_n", "core_rst_n"]
to = ["u_port*.tx_rst_n", "u_port*.rx_rst_n", "u_port*.core_rst_n"]
reason = "asynchronous resets passed to the partitions, which synchronize each in its own domain (the partition's own crossing entries)"
