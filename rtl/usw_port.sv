module usw_port
  import usw_pkg::*;
(
  // clocks and resets
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       rx_clk,
  input  logic                       rx_rst_n,
  input  logic                       tx_clk,
  input  logic                       tx_rst_n,

  // RMMI receive
  input  logic [RMMI_W-1:0]          rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      rmmi_rx_flag,

  // RMMI transmit
  output logic [RMMI_W-1:0]          rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      rmmi_tx_flag,

  // buffer write
  output logic                       bw_valid,
  output logic                       bw_class,
  output logic [LINE_W-1:0]          bw_line,
  output logic [W-1:0]               bw_data,
  output logic                       bw_link_valid,
  output logic                       bw_link_class,
  output logic [UNIT_W-1:0]          bw_link_unit,
  output logic [UNIT_W-1:0]          bw_link_next,

  // queue heads
  output logic [QUEUES-1:0]          rq_valid,
  output logic [QUEUES-1:0]          rq_tag,
  output logic [QUEUES*UNIT_W-1:0]   rq_unit,
  output logic [QUEUES*LEN_W-1:0]    rq_bytes,

  // grants and releases
  input  logic                       gr_valid,
  input  logic [QUEUE_W-1:0]         gr_queue,
  input  logic                       gr_free_valid,
  input  logic                       gr_free_class,
  input  logic [UNIT_W-1:0]          gr_free_unit,

  // crossbar output
  input  logic                       xo_valid,
  input  logic                       xo_first,
  input  logic                       xo_last,
  input  logic                       xo_class,
  input  logic [2:0]                 xo_bytes,
  input  logic [W-1:0]               xo_data,
  input  logic                       xo_quiet,

  // output credits and link state
  output logic                       cr_stage_valid,
  output logic [3:0]                 cr_stage_units,
  output logic [CLASSES-1:0]         cr_far_valid,
  output logic [CLASSES*7-1:0]       cr_far_units,
  output logic                       cr_link_up,

  // configuration and status
  input  logic                       cfg_wr_valid,
  input  logic [DEVID_W-1:0]         cfg_wr_index,
  input  logic [PORT_W:0]            cfg_wr_entry,
  input  logic                       cfg_ready,
  input  logic [2:0]                 cfg_sel,
  output logic [COUNT_W-1:0]         st_count,

  // test
  input  logic                       scan_clk,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

endmodule
