module tb_top;
  import usw_pkg::*;

  localparam int CORE_HALF = 426;
  localparam int PHY_HALF = 1715;

  logic core_clk = 1'b0;
  logic phy_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic phy_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(PHY_HALF) phy_clk = ~phy_clk;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic        cfg_phase;

  logic [SCAN_CHAINS-1:0] scan_out;

  // idle symbols on every receive lane
  localparam logic [RMMI_W-1:0] IDLE_WORD = {4{32'h0000_00BC}};
  localparam logic [RMMI_FLAGS-1:0] IDLE_FLAGS = {4{4'b0001}};

  logic [PORTS-1:0][RMMI_W-1:0]     tx_data;
  logic [PORTS-1:0][RMMI_FLAGS-1:0] tx_flag;

  usw_top u_top (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .p0_rx_clk       (phy_clk),
    .p0_rx_rst_n     (phy_rst_n),
    .p0_rmmi_rx_data (IDLE_WORD),
    .p0_rmmi_rx_flag (IDLE_FLAGS),
    .p0_tx_clk       (phy_clk),
    .p0_tx_rst_n     (phy_rst_n),
    .p0_rmmi_tx_data (tx_data[0]),
    .p0_rmmi_tx_flag (tx_flag[0]),
    .p1_rx_clk       (phy_clk),
    .p1_rx_rst_n     (phy_rst_n),
    .p1_rmmi_rx_data (IDLE_WORD),
    .p1_rmmi_rx_flag (IDLE_FLAGS),
    .p1_tx_clk       (phy_clk),
    .p1_tx_rst_n     (phy_rst_n),
    .p1_rmmi_tx_data (tx_data[1]),
    .p1_rmmi_tx_flag (tx_flag[1]),
    .p2_rx_clk       (phy_clk),
    .p2_rx_rst_n     (phy_rst_n),
    .p2_rmmi_rx_data (IDLE_WORD),
    .p2_rmmi_rx_flag (IDLE_FLAGS),
    .p2_tx_clk       (phy_clk),
    .p2_tx_rst_n     (phy_rst_n),
    .p2_rmmi_tx_data (tx_data[2]),
    .p2_rmmi_tx_flag (tx_flag[2]),
    .p3_rx_clk       (phy_clk),
    .p3_rx_rst_n     (phy_rst_n),
    .p3_rmmi_rx_data (IDLE_WORD),
    .p3_rmmi_rx_flag (IDLE_FLAGS),
    .p3_tx_clk       (phy_clk),
    .p3_tx_rst_n     (phy_rst_n),
    .p3_rmmi_tx_data (tx_data[3]),
    .p3_rmmi_tx_flag (tx_flag[3]),
    .p4_rx_clk       (phy_clk),
    .p4_rx_rst_n     (phy_rst_n),
    .p4_rmmi_rx_data (IDLE_WORD),
    .p4_rmmi_rx_flag (IDLE_FLAGS),
    .p4_tx_clk       (phy_clk),
    .p4_tx_rst_n     (phy_rst_n),
    .p4_rmmi_tx_data (tx_data[4]),
    .p4_rmmi_tx_flag (tx_flag[4]),
    .p5_rx_clk       (phy_clk),
    .p5_rx_rst_n     (phy_rst_n),
    .p5_rmmi_rx_data (IDLE_WORD),
    .p5_rmmi_rx_flag (IDLE_FLAGS),
    .p5_tx_clk       (phy_clk),
    .p5_tx_rst_n     (phy_rst_n),
    .p5_rmmi_tx_data (tx_data[5]),
    .p5_rmmi_tx_flag (tx_flag[5]),
    .p6_rx_clk       (phy_clk),
    .p6_rx_rst_n     (phy_rst_n),
    .p6_rmmi_rx_data (IDLE_WORD),
    .p6_rmmi_rx_flag (IDLE_FLAGS),
    .p6_tx_clk       (phy_clk),
    .p6_tx_rst_n     (phy_rst_n),
    .p6_rmmi_tx_data (tx_data[6]),
    .p6_rmmi_tx_flag (tx_flag[6]),
    .p7_rx_clk       (phy_clk),
    .p7_rx_rst_n     (phy_rst_n),
    .p7_rmmi_rx_data (IDLE_WORD),
    .p7_rmmi_rx_flag (IDLE_FLAGS),
    .p7_tx_clk       (phy_clk),
    .p7_tx_rst_n     (phy_rst_n),
    .p7_rmmi_tx_data (tx_data[7]),
    .p7_rmmi_tx_flag (tx_flag[7]),
    .s_axi_awaddr    (awaddr),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (awready),
    .s_axi_wdata     (wdata),
    .s_axi_wstrb     (wstrb),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (wready),
    .s_axi_bresp     (bresp),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (bready),
    .s_axi_araddr    (araddr),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (arready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (rready),
    .cfg_phase       (cfg_phase),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("error: %s", what);
    end
  endtask

  // the master samples in the core cycle with cfg_phase high, ahead of the
  // cfg_clk edge, and drives just after that edge
  task automatic before_cfg_edge();
    do begin
      @(posedge core_clk);
      #1;
    end while (!cfg_phase);
  endtask

  task automatic after_cfg_edge();
    before_cfg_edge();
    @(posedge core_clk);
    #1;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_now;
    bit data_now;
    after_cfg_edge();
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b1;
    do begin
      before_cfg_edge();
      address_now = awvalid && awready;
      data_now = wvalid && wready;
      @(posedge core_clk);
      #1;
      if (address_now) begin
        awvalid = 1'b0;
      end
      if (data_now) begin
        wvalid = 1'b0;
      end
    end while (awvalid || wvalid);
    do begin
      before_cfg_edge();
    end while (!bvalid);
    response = bresp;
    @(posedge core_clk);
    #1;
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_now;
    after_cfg_edge();
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    do begin
      before_cfg_edge();
      address_now = arvalid && arready;
      @(posedge core_clk);
      #1;
    end while (!address_now);
    arvalid = 1'b0;
    do begin
      before_cfg_edge();
    end while (!rvalid);
    data = rdata;
    response = rresp;
    @(posedge core_clk);
    #1;
    rready = 1'b0;
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    logic [1:0] response;
    int polls;
    polls = 0;
    do begin
      read_register(12'h004, data, response);
      polls++;
    end while (!data[0] && polls < 400);
    check(data[0] == 1'b1, "READY never rose");
  endtask

  // the DeviceID copy of every partition
  logic [PORTS-1:0][PORT_W:0] copy_of_five;
  logic [PORTS-1:0][PORT_W:0] copy_of_ninety;

  assign copy_of_five[0] = u_top.u_port0.u_router.u_table.g_group[0].g_entry[5].value;
  assign copy_of_five[1] = u_top.u_port1.u_router.u_table.g_group[0].g_entry[5].value;
  assign copy_of_five[2] = u_top.u_port2.u_router.u_table.g_group[0].g_entry[5].value;
  assign copy_of_five[3] = u_top.u_port3.u_router.u_table.g_group[0].g_entry[5].value;
  assign copy_of_five[4] = u_top.u_port4.u_router.u_table.g_group[0].g_entry[5].value;
  assign copy_of_five[5] = u_top.u_port5.u_router.u_table.g_group[0].g_entry[5].value;
  assign copy_of_five[6] = u_top.u_port6.u_router.u_table.g_group[0].g_entry[5].value;
  assign copy_of_five[7] = u_top.u_port7.u_router.u_table.g_group[0].g_entry[5].value;
  assign copy_of_ninety[0] = u_top.u_port0.u_router.u_table.g_group[11].g_entry[2].value;
  assign copy_of_ninety[1] = u_top.u_port1.u_router.u_table.g_group[11].g_entry[2].value;
  assign copy_of_ninety[2] = u_top.u_port2.u_router.u_table.g_group[11].g_entry[2].value;
  assign copy_of_ninety[3] = u_top.u_port3.u_router.u_table.g_group[11].g_entry[2].value;
  assign copy_of_ninety[4] = u_top.u_port4.u_router.u_table.g_group[11].g_entry[2].value;
  assign copy_of_ninety[5] = u_top.u_port5.u_router.u_table.g_group[11].g_entry[2].value;
  assign copy_of_ninety[6] = u_top.u_port6.u_router.u_table.g_group[11].g_entry[2].value;
  assign copy_of_ninety[7] = u_top.u_port7.u_router.u_table.g_group[11].g_entry[2].value;

  logic [31:0] data;
  logic [1:0]  response;

  initial begin
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    phy_rst_n = 1'b1;
    wait_ready();

    read_register(12'h000, data, response);
    check(data == 32'h5553_5701 && response == 2'b00, $sformatf("ID %h", data));

    write_register(12'h100 + 12'(4 * 5), 32'h8000_0006, response);
    write_register(12'h100 + 12'(4 * 90), 32'h8000_0003, response);
    check(response == 2'b00, "table writes");
    repeat (8) @(posedge core_clk);
    check(copy_of_five == {PORTS{4'b1110}} && copy_of_ninety == {PORTS{4'b1011}}, "every partition's copy written");

    // a core reset clears the copies, and the reload writes them again
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    check(copy_of_five == '0, "copies cleared by the core reset");
    wait_ready();
    check(copy_of_five == {PORTS{4'b1110}} && copy_of_ninety == {PORTS{4'b1011}}, "every partition's copy reloaded");

    read_register(12'h400 + 12'(32 * 3), data, response);
    check(response == 2'b00, "counter read");
    write_register(12'h008, 32'h0000_0025, response);
    read_register(12'h008, data, response);
    check(data == 32'h25 && response == 2'b00, $sformatf("PROBE_SEL %h", data));
    check(!$isunknown({awready, wready, arready, bvalid, rvalid, cfg_phase}), "AXI controls known");

    $display("tb_top: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_top failed");
    end
    $finish;
  end

  initial begin
    #(CORE_HALF * 2 * 100000);
    $fatal(1, "tb_top timed out");
  end

endmodule
