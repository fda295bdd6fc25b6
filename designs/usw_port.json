{
 "top": "usw_port",
 "files": [
  "rtl/usw_pkg.sv",
  "rtl/usw_clock_gate.sv",
  "rtl/usw_clock_mux.sv",
  "rtl/usw_crc16.sv",
  "rtl/usw_fifo_side.sv",
  "rtl/usw_lane_dist.sv",
  "rtl/usw_lane_merge.sv",
  "rtl/usw_link_control_beat.sv",
  "rtl/usw_link_framer.sv",
  "rtl/usw_link_packer.sv",
  "rtl/usw_link_parser.sv",
  "rtl/usw_link_replay_table.sv",
  "rtl/usw_link_rx.sv",
  "rtl/usw_link_stage.sv",
  "rtl/usw_link_tx.sv",
  "rtl/usw_port.sv",
  "rtl/usw_replay_ram.sv",
  "rtl/usw_reset_sync.sv",
  "rtl/usw_router.sv",
  "rtl/usw_router_free_list.sv",
  "rtl/usw_router_queues.sv",
  "rtl/usw_router_table.sv",
  "rtl/usw_rx_fifo.sv",
  "rtl/usw_sync.sv",
  "rtl/usw_tx_fifo.sv",
  "tb/macros/fakeram_256x64.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.851,
   "target_ns": 0.851
  },
  {
   "port": "rx_clk",
   "period_ns": 3.43,
   "target_ns": 3.43
  },
  {
   "port": "tx_clk",
   "period_ns": 3.43,
   "target_ns": 3.43
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tb",
  "files": [
   "rtl/usw_allocator.sv",
   "rtl/usw_axi_core.sv",
   "rtl/usw_axi_regs.sv",
   "rtl/usw_buffer_ram.sv",
   "rtl/usw_cfg_clock.sv",
   "rtl/usw_crossbar.sv",
   "rtl/usw_input_buffer.sv",
   "rtl/usw_probe.sv",
   "rtl/usw_top.sv",
   "rtl/usw_top_divider.sv",
   "rtl/usw_top_reset.sv",
   "tb/macros/fakeregfile_128x64.sv",
   "model/usw_ref.sv",
   "tb/usw_tb_pkg.sv",
   "tb/usw_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=lengths",
   "+test=registers",
   "+test=errors",
   "+test=review",
   "+test=resets",
   "+test=resets_sweep",
   "+test=protocol",
   "+test=replays",
   "+test=full_buffers",
   "+test=control_beats"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/usw_ref.sv",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/usw_port.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}