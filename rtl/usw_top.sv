module usw_top
  import usw_pkg::*;
(
  // clocks and resets
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       axi_rst_n,

  // port 0
  input  logic                       p0_rx_clk,
  input  logic                       p0_rx_rst_n,
  input  logic [RMMI_W-1:0]          p0_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p0_rmmi_rx_flag,
  input  logic                       p0_tx_clk,
  input  logic                       p0_tx_rst_n,
  output logic [RMMI_W-1:0]          p0_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p0_rmmi_tx_flag,

  // port 1
  input  logic                       p1_rx_clk,
  input  logic                       p1_rx_rst_n,
  input  logic [RMMI_W-1:0]          p1_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p1_rmmi_rx_flag,
  input  logic                       p1_tx_clk,
  input  logic                       p1_tx_rst_n,
  output logic [RMMI_W-1:0]          p1_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p1_rmmi_tx_flag,

  // port 2
  input  logic                       p2_rx_clk,
  input  logic                       p2_rx_rst_n,
  input  logic [RMMI_W-1:0]          p2_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p2_rmmi_rx_flag,
  input  logic                       p2_tx_clk,
  input  logic                       p2_tx_rst_n,
  output logic [RMMI_W-1:0]          p2_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p2_rmmi_tx_flag,

  // port 3
  input  logic                       p3_rx_clk,
  input  logic                       p3_rx_rst_n,
  input  logic [RMMI_W-1:0]          p3_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p3_rmmi_rx_flag,
  input  logic                       p3_tx_clk,
  input  logic                       p3_tx_rst_n,
  output logic [RMMI_W-1:0]          p3_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p3_rmmi_tx_flag,

  // port 4
  input  logic                       p4_rx_clk,
  input  logic                       p4_rx_rst_n,
  input  logic [RMMI_W-1:0]          p4_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p4_rmmi_rx_flag,
  input  logic                       p4_tx_clk,
  input  logic                       p4_tx_rst_n,
  output logic [RMMI_W-1:0]          p4_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p4_rmmi_tx_flag,

  // port 5
  input  logic                       p5_rx_clk,
  input  logic                       p5_rx_rst_n,
  input  logic [RMMI_W-1:0]          p5_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p5_rmmi_rx_flag,
  input  logic                       p5_tx_clk,
  input  logic                       p5_tx_rst_n,
  output logic [RMMI_W-1:0]          p5_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p5_rmmi_tx_flag,

  // port 6
  input  logic                       p6_rx_clk,
  input  logic                       p6_rx_rst_n,
  input  logic [RMMI_W-1:0]          p6_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p6_rmmi_rx_flag,
  input  logic                       p6_tx_clk,
  input  logic                       p6_tx_rst_n,
  output logic [RMMI_W-1:0]          p6_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p6_rmmi_tx_flag,

  // port 7
  input  logic                       p7_rx_clk,
  input  logic                       p7_rx_rst_n,
  input  logic [RMMI_W-1:0]          p7_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p7_rmmi_rx_flag,
  input  logic                       p7_tx_clk,
  input  logic                       p7_tx_rst_n,
  output logic [RMMI_W-1:0]          p7_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p7_rmmi_tx_flag,

  // AXI4-Lite
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [11:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic                       cfg_phase,

  // test
  input  logic                       scan_clk,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

endmodule
