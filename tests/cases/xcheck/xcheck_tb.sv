`timescale 1ns/1ps

module xcheck_tb;

  import usw_pkg::*;

  localparam real CORE_PERIOD = 0.851;
  localparam real PHY_PERIOD = 3.430;

  // minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 64;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int PHY_RESET_CYCLES = 16;

  // checked after each reset: READY comes about 260 core cycles on, INIT after INIT_HOLD (512)
  localparam int SETTLE_CYCLES = 1200;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;
  logic [PORTS-1:0] tx_clk = '0;
  logic [PORTS-1:0] rx_rst_n = '0;
  logic [PORTS-1:0] tx_rst_n = '0;
  logic [RMMI_W-1:0] rx_data [PORTS];
  logic [RMMI_FLAGS-1:0] rx_flag [PORTS];
  wire [RMMI_W-1:0] tx_data [PORTS];
  wire [RMMI_FLAGS-1:0] tx_flag [PORTS];

  wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, cfg_phase;
  wire [1:0] s_axi_bresp, s_axi_rresp;
  wire [31:0] s_axi_rdata;
  wire [SCAN_CHAINS-1:0] scan_out;

  // the PHY sends two IDLE beats a word: 0xBC with its flag in bytes 0 and 8, which are bytes 0 and 2 of lane 0
  localparam logic [RMMI_W-1:0] IDLE_DATA = {96'h0, 32'h00BC_00BC};
  localparam logic [RMMI_FLAGS-1:0] IDLE_FLAG = 16'h0005;
  initial begin
    for (int port = 0; port < PORTS; port++) begin
      rx_data[port] = IDLE_DATA;
      rx_flag[port] = IDLE_FLAG;
    end
  end

  `define PORT_PINS(N) \
    .p``N``_rx_clk(rx_clk[N]), .p``N``_rx_rst_n(rx_rst_n[N]), .p``N``_rmmi_rx_data(rx_data[N]), \
    .p``N``_rmmi_rx_flag(rx_flag[N]), .p``N``_tx_clk(tx_clk[N]), .p``N``_tx_rst_n(tx_rst_n[N]), \
    .p``N``_rmmi_tx_data(tx_data[N]), .p``N``_rmmi_tx_flag(tx_flag[N]),

  usw_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .axi_rst_n(axi_rst_n),
    `PORT_PINS(0) `PORT_PINS(1) `PORT_PINS(2) `PORT_PINS(3)
    `PORT_PINS(4) `PORT_PINS(5) `PORT_PINS(6) `PORT_PINS(7)
    .s_axi_awaddr('0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready),
    .s_axi_wdata('0), .s_axi_wstrb('0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0),
    .s_axi_araddr('0), .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0),
    .cfg_phase(cfg_phase),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  `undef PORT_PINS

  // clocks, each PHY at its own phase
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  for (genvar port = 0; port < PORTS; port++) begin : g_phy_clocks
    initial begin
      #(0.37 * port);
      forever #(PHY_PERIOD / 2) rx_clk[port] = ~rx_clk[port];
    end
    initial begin
      #(0.29 * port + 0.11);
      forever #(PHY_PERIOD / 2) tx_clk[port] = ~tx_clk[port];
    end
  end

  // outputs, with the AXI payloads that are don't-care while their valid is low
  typedef enum int {TX_DATA, TX_FLAG, AW_READY, W_READY, B_VALID, B_RESP, AR_READY, R_VALID, R_DATA, R_RESP,
                    CFG_PHASE, SCAN_OUT, OUTPUTS} output_e;
  string output_names [OUTPUTS] = '{"p*_rmmi_tx_data", "p*_rmmi_tx_flag", "s_axi_awready", "s_axi_wready",
                                    "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
                                    "s_axi_rdata", "s_axi_rresp", "cfg_phase", "scan_out"};
  int unknown_samples [OUTPUTS];
  int reset_samples [OUTPUTS];
  int wait_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  // samples while a reset or the wait after it lasts are counted apart and do not fail
  bit settling = 1'b1;
  bit in_reset = 1'b1;
  string phase = "power-up";

  function automatic void note(output_e which, bit unknown);
    if (!unknown) return;
    if (settling) begin
      if (reset_samples[which] + wait_samples[which] == 0) begin
        $display("xcheck_tb: note %s unknown at %0.3f ns, %s, before the wait after it ended", output_names[which],
                 $realtime, phase);
      end
      if (in_reset) reset_samples[which]++;
      else wait_samples[which]++;
    end else begin
      if (unknown_samples[which] == 0) begin
        first_unknown[which] = $realtime;
        $display("xcheck_tb: %s unknown at %0.3f ns, after %s", output_names[which], $realtime, phase);
      end
      unknown_samples[which]++;
    end
  endfunction

  always @(negedge core_clk) begin
    bit data_unknown;
    bit flag_unknown;
    data_unknown = 1'b0;
    flag_unknown = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      data_unknown |= $isunknown(tx_data[port]);
      flag_unknown |= $isunknown(tx_flag[port]);
    end
    note(TX_DATA, data_unknown);
    note(TX_FLAG, flag_unknown);
    note(AW_READY, $isunknown(s_axi_awready));
    note(W_READY, $isunknown(s_axi_wready));
    note(B_VALID, $isunknown(s_axi_bvalid));
    note(B_RESP, s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp));
    note(AR_READY, $isunknown(s_axi_arready));
    note(R_VALID, $isunknown(s_axi_rvalid));
    note(R_DATA, s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata));
    note(R_RESP, s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp));
    note(CFG_PHASE, $isunknown(cfg_phase));
    note(SCAN_OUT, $isunknown(scan_out));
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic phy_cycles(int count);
    repeat (count) @(posedge rx_clk[0]);
  endtask

  task automatic settle(int wait_cycles);
    in_reset = 1'b0;
    core_cycles(wait_cycles);
    settling = 1'b0;
    core_cycles(SETTLE_CYCLES);
    settling = 1'b1;
    in_reset = 1'b1;
  endtask

  initial begin
    // the design's assertions start from unknown state, so they act once every reset has been
    // applied for its minimum length
    $assertoff;

    // a run that leaves the register block without its reset, to see that the bench notices
    if ($test$plusargs("without_axi_reset")) axi_rst_n = 1'b1;

    // power-up: every reset asserted for its minimum length
    fork
      core_cycles(CORE_RESET_CYCLES);
      core_cycles(AXI_RESET_CYCLES);
      phy_cycles(PHY_RESET_CYCLES + 1);
    join
    $asserton;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    settle(CORE_RESET_CYCLES);

    // each reset alone at its minimum length
    phase = "core_rst_n alone";
    core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    settle(CORE_RESET_CYCLES);

    phase = "axi_rst_n alone";
    axi_rst_n = 1'b0;
    core_cycles(AXI_RESET_CYCLES);
    axi_rst_n = 1'b1;
    settle(AXI_RESET_CYCLES);

    for (int port = 0; port < PORTS; port++) begin
      phase = $sformatf("p%0d_rx_rst_n alone", port);
      rx_rst_n[port] = 1'b0;
      repeat (PHY_RESET_CYCLES) @(posedge rx_clk[port]);
      rx_rst_n[port] = 1'b1;
      in_reset = 1'b0;
      repeat (PHY_RESET_CYCLES) @(posedge rx_clk[port]);
      settle(0);

      phase = $sformatf("p%0d_tx_rst_n alone", port);
      tx_rst_n[port] = 1'b0;
      repeat (PHY_RESET_CYCLES) @(posedge tx_clk[port]);
      tx_rst_n[port] = 1'b1;
      in_reset = 1'b0;
      repeat (PHY_RESET_CYCLES) @(posedge tx_clk[port]);
      settle(0);
    end

    begin
      automatic int failed = 0;
      for (int which = 0; which < OUTPUTS; which++) begin
        $display("xcheck_tb: %s: %0d unknown samples in reset, %0d in the wait after release, %0d after it%s",
                 output_names[which], reset_samples[which], wait_samples[which], unknown_samples[which],
                 unknown_samples[which] ? $sformatf(" from %0.3f ns  FAIL", first_unknown[which]) : "");
        if (unknown_samples[which]) failed++;
      end
      $display("%0d passed, %0d failed", OUTPUTS - failed, failed);
      if (failed) $error("xcheck_tb: %0d outputs of usw_top are unknown after reset", failed);
    end
    $finish;
  end

endmodule
