module tb;

  timeunit 1ns;
  timeprecision 1fs;

  import usw_pkg::SCAN_CHAINS;
  import usw_ref::*;
  import usw_tb_pkg::*;

  localparam realtime PHY_PERIOD_NS = 3.430;

  // minimum reset lengths in cycles of the clock each one must cover
  localparam int PORT_RESET_CYCLES = 16;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int AXI_RESET_CYCLES = 6;

  // time for a reset to reach the outputs before they are judged
  localparam realtime PORT_SETTLE_NS = 10 * PHY_PERIOD_NS;
  localparam int AXI_SETTLE_CYCLES = 12;

  localparam logic [31:0] ID_VALUE = 32'h5553_5701;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_PROBE_SEL = 12'h008;
  localparam logic [11:0] ADDRESS_PROBE_COMMIT = 12'h00C;
  localparam logic [11:0] ADDRESS_PROBE_STALL = 12'h010;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int FRAME_CYCLES_GOAL = 36;
  localparam int AFC_REFRESH_CYCLES = 256;
  localparam int COMMIT_CYCLES_GOAL = 10;

  // clocks and resets
  realtime core_period;
  logic core_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic rx_clk [PORTS];
  logic tx_clk [PORTS];
  logic rx_rst_n [PORTS];
  logic tx_rst_n [PORTS];
  realtime rx_period [PORTS];
  realtime tx_period [PORTS];
  realtime rx_slip [PORTS];

  // RMMI
  logic [143:0] rx_word [PORTS];
  wire [127:0] tx_data [PORTS];
  wire [15:0] tx_flag [PORTS];

  // AXI4-Lite
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 0;
  wire cfg_phase;

  // test
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  usw_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .p0_rx_clk(rx_clk[0]),
    .p0_rx_rst_n(rx_rst_n[0]),
    .p0_rmmi_rx_data(rx_word[0][127:0]),
    .p0_rmmi_rx_flag(rx_word[0][143:128]),
    .p0_tx_clk(tx_clk[0]),
    .p0_tx_rst_n(tx_rst_n[0]),
    .p0_rmmi_tx_data(tx_data[0]),
    .p0_rmmi_tx_flag(tx_flag[0]),
    .p1_rx_clk(rx_clk[1]),
    .p1_rx_rst_n(rx_rst_n[1]),
    .p1_rmmi_rx_data(rx_word[1][127:0]),
    .p1_rmmi_rx_flag(rx_word[1][143:128]),
    .p1_tx_clk(tx_clk[1]),
    .p1_tx_rst_n(tx_rst_n[1]),
    .p1_rmmi_tx_data(tx_data[1]),
    .p1_rmmi_tx_flag(tx_flag[1]),
    .p2_rx_clk(rx_clk[2]),
    .p2_rx_rst_n(rx_rst_n[2]),
    .p2_rmmi_rx_data(rx_word[2][127:0]),
    .p2_rmmi_rx_flag(rx_word[2][143:128]),
    .p2_tx_clk(tx_clk[2]),
    .p2_tx_rst_n(tx_rst_n[2]),
    .p2_rmmi_tx_data(tx_data[2]),
    .p2_rmmi_tx_flag(tx_flag[2]),
    .p3_rx_clk(rx_clk[3]),
    .p3_rx_rst_n(rx_rst_n[3]),
    .p3_rmmi_rx_data(rx_word[3][127:0]),
    .p3_rmmi_rx_flag(rx_word[3][143:128]),
    .p3_tx_clk(tx_clk[3]),
    .p3_tx_rst_n(tx_rst_n[3]),
    .p3_rmmi_tx_data(tx_data[3]),
    .p3_rmmi_tx_flag(tx_flag[3]),
    .p4_rx_clk(rx_clk[4]),
    .p4_rx_rst_n(rx_rst_n[4]),
    .p4_rmmi_rx_data(rx_word[4][127:0]),
    .p4_rmmi_rx_flag(rx_word[4][143:128]),
    .p4_tx_clk(tx_clk[4]),
    .p4_tx_rst_n(tx_rst_n[4]),
    .p4_rmmi_tx_data(tx_data[4]),
    .p4_rmmi_tx_flag(tx_flag[4]),
    .p5_rx_clk(rx_clk[5]),
    .p5_rx_rst_n(rx_rst_n[5]),
    .p5_rmmi_rx_data(rx_word[5][127:0]),
    .p5_rmmi_rx_flag(rx_word[5][143:128]),
    .p5_tx_clk(tx_clk[5]),
    .p5_tx_rst_n(tx_rst_n[5]),
    .p5_rmmi_tx_data(tx_data[5]),
    .p5_rmmi_tx_flag(tx_flag[5]),
    .p6_rx_clk(rx_clk[6]),
    .p6_rx_rst_n(rx_rst_n[6]),
    .p6_rmmi_rx_data(rx_word[6][127:0]),
    .p6_rmmi_rx_flag(rx_word[6][143:128]),
    .p6_tx_clk(tx_clk[6]),
    .p6_tx_rst_n(tx_rst_n[6]),
    .p6_rmmi_tx_data(tx_data[6]),
    .p6_rmmi_tx_flag(tx_flag[6]),
    .p7_rx_clk(rx_clk[7]),
    .p7_rx_rst_n(rx_rst_n[7]),
    .p7_rmmi_rx_data(rx_word[7][127:0]),
    .p7_rmmi_rx_flag(rx_word[7][143:128]),
    .p7_tx_clk(tx_clk[7]),
    .p7_tx_rst_n(tx_rst_n[7]),
    .p7_rmmi_tx_data(tx_data[7]),
    .p7_rmmi_tx_flag(tx_flag[7]),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .cfg_phase(cfg_phase),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  string test_name;
  int unsigned seed;
  usw_ref_switch model;
  usw_tb_link links [PORTS];
  usw_tb_random traffic;
  int serial [PORTS];
  longint unsigned core_cycles = 0;
  bit axi_checks = 0;
  longint unsigned axi_reset_cycles = 0;

  // master DeviceID table as the registers hold it
  bit master_valid [DEVICES];
  int master_port [DEVICES];
  int route_devices [PORTS][$];

  // core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.851;
    forever begin
      #(core_period / 2) core_clk = 1;
      #(core_period / 2) core_clk = 0;
    end
  end

  always #5 scan_clk = ~scan_clk;

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // PHY clocks: each within 100 ppm of nominal, each with its own phase
  for (genvar n = 0; n < PORTS; n++) begin : g_clock
    initial begin
      int unsigned clock_seed;
      usw_tb_random clock_random;
      if (!$value$plusargs("seed=%d", clock_seed)) clock_seed = 1;
      clock_random = new(clock_seed * 97 + n);
      rx_period[n] = PHY_PERIOD_NS * (1.0 + clock_random.range(-100, 100) * 1.0e-6);
      rx_slip[n] = 0;
      rx_clk[n] = 0;
      #(clock_random.range(1, 3400) * 1.0e-3);
      forever begin
        realtime stretch;
        #(rx_period[n] / 2) rx_clk[n] = 1;
        #(rx_period[n] / 2) rx_clk[n] = 0;

        // a phase step is taken in low phases stretched by a tenth of the period at most, which keeps the duty
        // cycle within 40% to 60%
        if (rx_slip[n] > 0) begin
          stretch = rx_slip[n] < rx_period[n] / 10 ? rx_slip[n] : rx_period[n] / 10;
          rx_slip[n] -= stretch;
          #(stretch);
        end
      end
    end

    initial begin
      int unsigned clock_seed;
      usw_tb_random clock_random;
      if (!$value$plusargs("seed=%d", clock_seed)) clock_seed = 1;
      clock_random = new(clock_seed * 89 + n + 1000);
      tx_period[n] = PHY_PERIOD_NS * (1.0 + clock_random.range(-100, 100) * 1.0e-6);
      tx_clk[n] = 0;
      #(clock_random.range(1, 3400) * 1.0e-3);
      forever #(tx_period[n] / 2) tx_clk[n] = ~tx_clk[n];
    end

    initial begin
      rx_rst_n[n] = 0;
      tx_rst_n[n] = 0;
      rx_word[n] = pack_word(idle_beat(), idle_beat());
    end

    // receive data changes with the rising edge, which the falling-edge capture cannot tell from the PHY's
    // 150 ps launch. Port 0 keeps the launch delay; on every port it would add a time step of its own.
    if (n == 0) begin : g_launch
      always @(posedge rx_clk[n]) begin
        if (links[n] != null) rx_word[n] <= #0.150 links[n].transmit_word();
      end
    end else begin : g_edge
      always @(posedge rx_clk[n]) begin
        if (links[n] != null) rx_word[n] <= links[n].transmit_word();
      end
    end

    always @(posedge tx_clk[n]) begin
      if (links[n] != null) links[n].receive_word(tx_data[n], tx_flag[n]);
    end
  end

  // AXI4-Lite master, moving on the core_clk edge after a cycle with cfg_phase high
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [1:0] seen_rresp;
  logic [31:0] seen_rdata;
  bit write_busy = 0;
  bit read_busy = 0;
  usw_tb_random axi_random;

  task automatic cfg_edge();
    do @(negedge core_clk); while (cfg_phase !== 1'b1);
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
    @(posedge core_clk);
    #0.1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done = 0;
    bit data_done = 0;
    bit have_response = 0;
    bit ready_at_edge;
    int cycles = 0;
    int delay = axi_random.chance(30) ? axi_random.range(1, 3) : 0;
    while (write_busy) @(posedge core_clk);
    write_busy = 1;
    cfg_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = value;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1;
    s_axi_bready = 0;
    while (!(address_done && data_done)) begin
      cfg_edge();
      if (axi_rst_n !== 1'b1) break;
      if (seen_bvalid === 1'b1) begin
        report_error($sformatf("AXI: bvalid before the write to %h was taken", address));
        break;
      end
      if (!address_done && seen_awready === 1'b1) begin
        address_done = 1;
        s_axi_awvalid = 0;
        s_axi_awaddr = 12'(axi_random.next());
      end
      if (!data_done && seen_wready === 1'b1) begin
        data_done = 1;
        s_axi_wvalid = 0;
        s_axi_wdata = axi_random.next();
      end
      if (++cycles > 2000) begin
        report_error($sformatf("AXI: write to %h not taken", address));
        break;
      end
    end
    cycles = 0;
    while (axi_rst_n === 1'b1) begin
      if (cycles >= delay) s_axi_bready = 1;
      ready_at_edge = s_axi_bready;
      cfg_edge();
      if (axi_rst_n !== 1'b1) break;
      if (seen_bvalid === 1'b1) begin
        if (have_response && seen_bresp !== response)
          report_error($sformatf("AXI: bresp of the write to %h changed while waiting", address));
        response = seen_bresp;
        have_response = 1;
        if (ready_at_edge) break;
      end else if (have_response) begin
        report_error($sformatf("AXI: bvalid of the write to %h dropped before bready", address));
        break;
      end
      if (++cycles > 2000) begin
        report_error($sformatf("AXI: no response to the write to %h", address));
        response = 2'bxx;
        break;
      end
    end
    // the master is reset with the register block and drops the transfer
    if (axi_rst_n !== 1'b1) begin
      response = 2'bxx;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      while (axi_rst_n !== 1'b1) @(posedge core_clk);
    end
    s_axi_bready = 0;
    write_busy = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    bit have_response = 0;
    bit ready_at_edge;
    int cycles = 0;
    int delay = axi_random.chance(30) ? axi_random.range(1, 3) : 0;
    while (read_busy) @(posedge core_clk);
    read_busy = 1;
    cfg_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    while (axi_rst_n === 1'b1) begin
      cfg_edge();
      if (axi_rst_n !== 1'b1) break;
      if (seen_rvalid === 1'b1) begin
        report_error($sformatf("AXI: rvalid before the read of %h was taken", address));
        break;
      end
      if (seen_arready === 1'b1) break;
      if (++cycles > 2000) begin
        report_error($sformatf("AXI: read of %h not taken", address));
        break;
      end
    end
    s_axi_arvalid = 0;
    s_axi_araddr = 12'(axi_random.next());
    cycles = 0;
    while (axi_rst_n === 1'b1) begin
      if (cycles >= delay) s_axi_rready = 1;
      ready_at_edge = s_axi_rready;
      cfg_edge();
      if (axi_rst_n !== 1'b1) break;
      if (seen_rvalid === 1'b1) begin
        if (have_response && (seen_rresp !== response || seen_rdata !== value))
          report_error($sformatf("AXI: read data of %h changed while waiting", address));
        response = seen_rresp;
        value = seen_rdata;
        have_response = 1;
        if (ready_at_edge) break;
      end else if (have_response) begin
        report_error($sformatf("AXI: rvalid of the read of %h dropped before rready", address));
        break;
      end
      if (++cycles > 2000) begin
        report_error($sformatf("AXI: no data for the read of %h", address));
        response = 2'bxx;
        value = 'x;
        break;
      end
    end
    if (axi_rst_n !== 1'b1) begin
      response = 2'bxx;
      value = 'x;
      s_axi_arvalid = 0;
      while (axi_rst_n !== 1'b1) @(posedge core_clk);
    end
    s_axi_rready = 0;
    read_busy = 0;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value,
                              input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, value, strobe, response);
    if (response !== expected)
      report_error($sformatf("AXI: write %h to %h (strobe %h) answered %0d, expected %0d", value, address, strobe,
                             response, expected));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response = OKAY, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== expected_response)
      report_error($sformatf("AXI: read of %h answered %0d, expected %0d", address, response, expected_response));
    else if (response === OKAY && (value & mask) !== (expected & mask))
      report_error($sformatf("AXI: read of %h gave %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== OKAY) report_error($sformatf("AXI: read of %h answered %0d", address, response));
  endtask

  function automatic logic [11:0] counter_address(int port, int counter);
    return 12'h400 + 12'(32 * port + 4 * counter);
  endfunction

  function automatic logic [11:0] device_address(int device);
    return 12'h100 + 12'(4 * device);
  endfunction

  // no AXI transfer is accepted while the register block is in reset
  bit trace_axi = 0;

  always @(negedge core_clk) begin
    if (trace_axi)
      $display("%0.3f ns axi phase %b aw %b%b %h w %b%b %h b %b%b %0d ar %b%b %h r %b%b %0d %h", $realtime, cfg_phase,
               s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_bvalid,
               s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready,
               s_axi_rresp, s_axi_rdata);
    if (axi_rst_n === 1'b0 && core_rst_n === 1'b1) axi_reset_cycles <= axi_reset_cycles + 1;
    else axi_reset_cycles <= 0;
    if (axi_reset_cycles > AXI_SETTLE_CYCLES &&
        (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
         s_axi_rvalid !== 1'b0))
      report_error("AXI: a ready or valid output is not low while axi_rst_n is asserted");
    if (axi_checks && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, cfg_phase}))
      report_error("AXI: unknown value on a control output");
  end

  // frames
  function automatic usw_tb_frame make_frame(int source, int traffic_class, int device, int length);
    usw_tb_frame frame = new(source, traffic_class, serial[source]);
    serial[source]++;
    frame.data = new[length];
    foreach (frame.data[i]) frame.data[i] = 8'(traffic.next());
    frame.data[0] = {traffic.next() % 2 == 1, 7'(device)};
    if (length > 1) frame.data[1] = 8'(16 * source + traffic_class);
    if (length > 3) begin
      frame.data[2] = 8'(frame.serial);
      frame.data[3] = 8'(frame.serial >> 8);
    end
    return frame;
  endfunction

  function automatic int device_for(int output_port);
    return route_devices[output_port][traffic.range(0, route_devices[output_port].size() - 1)];
  endfunction

  function automatic usw_tb_frame send_device(int source, int traffic_class, int device, int length,
                                              inject_t inject = INJECT_NONE);
    usw_tb_frame frame = make_frame(source, traffic_class, device, length);
    frame.inject = inject;
    links[source].send(frame);
    return frame;
  endfunction

  function automatic usw_tb_frame send(int source, int traffic_class, int output_port, int length,
                                       inject_t inject = INJECT_NONE);
    return send_device(source, traffic_class, device_for(output_port), length, inject);
  endfunction

  // DeviceID table: the master table in the registers and the copies in the model
  task automatic write_route(int device, bit valid, int port);
    expect_write(device_address(device), {valid, 28'(traffic.next()), 3'(port)});
    master_valid[device] = valid;
    master_port[device] = port;
    model.set_route(device, valid, port);
  endtask

  function automatic void index_routes();
    for (int p = 0; p < PORTS; p++) route_devices[p].delete();
    for (int d = 0; d < DEVICES; d++)
      if (model.route_valid[d]) route_devices[model.route_port[d]].push_back(d);
  endfunction

  // two devices for each output, in a random order of ports
  task automatic configure_routes();
    int order [PORTS];
    foreach (order[p]) order[p] = p;
    for (int p = PORTS - 1; p > 0; p--) begin
      int k = traffic.range(0, p);
      int swap = order[p];
      order[p] = order[k];
      order[k] = swap;
    end
    for (int d = 0; d < 2 * PORTS; d++) write_route(d, 1, order[d % PORTS]);
    index_routes();
  endtask

  function automatic void forget_master_table();
    foreach (master_valid[d]) begin
      master_valid[d] = 0;
      master_port[d] = 0;
    end
  endfunction

  // a core reset loads every copy from the master table
  function automatic void copy_master_table();
    foreach (master_valid[d]) model.set_route(d, master_valid[d], master_port[d]);
    index_routes();
  endfunction

  // waiting
  task automatic wait_receive_edge(int port);
    case (port)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      3: @(posedge rx_clk[3]);
      4: @(posedge rx_clk[4]);
      5: @(posedge rx_clk[5]);
      6: @(posedge rx_clk[6]);
      default: @(posedge rx_clk[7]);
    endcase
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // up at both ends, with the credits of both ends known at the other
  function automatic bit links_up();
    foreach (links[p])
      if (!links[p].link_up || !links[p].credit_known[0] || !links[p].credit_known[1] ||
          !links[p].credit_given[0] || !links[p].credit_given[1]) return 0;
    return 1;
  endfunction

  task automatic wait_links_up(realtime timeout = 3000);
    realtime start = $realtime;
    while (!links_up()) begin
      #10;
      if ($realtime - start > timeout) begin
        string text = "";
        foreach (links[p])
          text = {text, $sformatf(" %0d:%0d%0d%0d%0d%0d", p, links[p].link_up, links[p].credit_known[0],
                                  links[p].credit_known[1], links[p].credit_given[0], links[p].credit_given[1])};
        report_error({"links did not come up:", text});
        return;
      end
    end
  endtask

  task automatic wait_ready(logic [7:0] links_expected = 8'hff, realtime timeout = 3000);
    realtime start = $realtime;
    logic [31:0] value;
    logic [1:0] response;
    forever begin
      axi_read(ADDRESS_STATUS, value, response);
      if (response === OKAY && value[0] === 1'b0 && value[15:8] !== 8'h00)
        report_error($sformatf("STATUS %h: a link is up before the tables are written", value));
      if (response === OKAY && value[0] === 1'b1 && value[15:8] === links_expected) break;
      if ($realtime - start > timeout) begin
        report_error($sformatf("STATUS stays %h with response %0d", value, response));
        return;
      end
    end
    if ((value & ~32'h0000_ff01) != 0) report_error($sformatf("STATUS %h has bits set outside its fields", value));
  endtask

  function automatic bit traffic_done();
    foreach (links[p]) if (!links[p].idle()) return 0;
    return model.outstanding() == 0;
  endfunction

  task automatic drain_all(realtime timeout = 6000);
    realtime start = $realtime;
    while (!traffic_done()) begin
      #20;
      if ($realtime - start > timeout) begin
        string text = "";
        foreach (links[p])
          text = {text, $sformatf("\n  port %0d: up %0d, queued %0d, unacknowledged TC0 %0d TC1 %0d, credit %0d %0d",
                                  p, links[p].link_up, links[p].queue[0].size() + links[p].queue[1].size(),
                                  links[p].unacked[0].size(), links[p].unacked[1].size(), links[p].available(0),
                                  links[p].available(1))};
        report_error($sformatf("traffic did not drain, %0d frames outstanding:%s", model.outstanding(), text));
        return;
      end
    end
  endtask

  function automatic bit credits_back();
    foreach (links[p])
      for (int c = 0; c < CLASSES; c++)
        if (links[p].link_up && links[p].available(c) != BUFFER_UNITS[c]) return 0;
    return 1;
  endfunction

  // once the switch is empty every buffer unit is free again, at the latest after an AFC refresh
  task automatic check_credits();
    realtime start = $realtime;
    while (!credits_back() && $realtime - start < 400) #10;
    foreach (links[p])
      for (int c = 0; c < CLASSES; c++)
        if (links[p].link_up && links[p].available(c) != BUFFER_UNITS[c])
          report_error($sformatf("port %0d: switch offers %0d units of TC%0d when empty, %0d expected", p,
                                 links[p].available(c), c, BUFFER_UNITS[c]));
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < COUNTERS; k++) begin
        read_register(counter_address(p, k), value);
        if (!model.count_matches(p, k, value))
          report_error($sformatf("port %0d counter %0d reads %0d, expected %0d to %0d", p, k, value,
                                 model.count_low[p][k], model.count_high[p][k]));
      end
  endtask

  // resets: the far end learns of them only from the switch's INIT after its quiet time
  localparam int INIT_HOLD_CYCLES = 512;

  function automatic void reset_starts(int port);
    links[port].restart_expected = 1;
    links[port].awaiting_restart = 1;
    links[port].in_reset = 1;
    model.output_uncertain(port);
  endfunction

  function automatic void reset_ends(int port);
    links[port].check_idle = 0;
    links[port].in_reset = 0;
    links[port].quiet_until = $realtime + (INIT_HOLD_CYCLES - 8) * core_period;
  endfunction

  function automatic realtime port_reset_length(int port, bit transmit_side);
    return PORT_RESET_CYCLES * (transmit_side ? tx_period[port] : rx_period[port]);
  endfunction

  function automatic realtime core_reset_length();
    return CORE_RESET_CYCLES * core_period;
  endfunction

  function automatic realtime axi_reset_length();
    return AXI_RESET_CYCLES * core_period;
  endfunction

  // a length of zero stands for the reset's minimum
  task automatic port_reset(int port, bit transmit_side, realtime length = 0);
    if (length == 0) length = port_reset_length(port, transmit_side);
    reset_starts(port);
    if (transmit_side) tx_rst_n[port] = 0;
    else rx_rst_n[port] = 0;
    if (length > PORT_SETTLE_NS) begin
      #(PORT_SETTLE_NS);
      links[port].check_idle = 1;
      #(length - PORT_SETTLE_NS);
    end else begin
      #(length);
    end
    if (transmit_side) tx_rst_n[port] = 1;
    else rx_rst_n[port] = 1;
    reset_ends(port);
  endtask

  task automatic core_reset(realtime length = 0);
    if (length == 0) length = core_reset_length();
    foreach (links[p]) reset_starts(p);
    core_rst_n = 0;
    model.core_reset();
    #(PORT_SETTLE_NS);
    foreach (links[p]) links[p].check_idle = 1;
    #(length - PORT_SETTLE_NS);
    core_rst_n = 1;
    foreach (links[p]) reset_ends(p);
    copy_master_table();
  endtask

  task automatic axi_reset(realtime length = 0);
    if (length == 0) length = axi_reset_length();
    axi_rst_n = 0;
    #(length);
    axi_rst_n = 1;
    forget_master_table();
  endtask

  // every reset asserted together, each released after its own minimum; a port restarts when the last
  // reset that reaches it ends
  task automatic power_up();
    realtime last = core_reset_length();
    core_rst_n = 0;
    axi_rst_n = 0;
    foreach (links[p]) begin
      rx_rst_n[p] = 0;
      tx_rst_n[p] = 0;
      reset_starts(p);
    end
    fork
      begin
        #(axi_reset_length());
        axi_rst_n = 1;
      end
      begin
        #(core_reset_length());
        core_rst_n = 1;
      end
    join_none
    for (int p = 0; p < PORTS; p++) begin
      automatic int port = p;
      fork
        begin
          #(port_reset_length(port, 0));
          rx_rst_n[port] = 1;
        end
        begin
          #(port_reset_length(port, 1));
          tx_rst_n[port] = 1;
        end
        begin
          realtime restart = core_reset_length();
          if (port_reset_length(port, 0) > restart) restart = port_reset_length(port, 0);
          if (port_reset_length(port, 1) > restart) restart = port_reset_length(port, 1);
          #(restart);
          reset_ends(port);
        end
      join_none
      if (port_reset_length(port, 0) > last) last = port_reset_length(port, 0);
      if (port_reset_length(port, 1) > last) last = port_reset_length(port, 1);
    end
    #(last);
    forget_master_table();
    copy_master_table();
    model.clear_counters();
    wait_cycles(40);
    axi_checks = 1;
    foreach (links[p]) links[p].check_known = 1;
  endtask

  task automatic start_up();
    power_up();
    wait_links_up();
    wait_ready();
    expect_read(ADDRESS_ID, ID_VALUE);
    configure_routes();
  endtask

  // sustained traffic from every input while enabled
  bit feeding = 0;
  int feed_length_min = 288;
  int feed_length_max = 288;
  int feed_tc1_percent = 25;
  int feed_depth = 3;

  task automatic feeder(int source);
    int k = source;
    while (feeding) begin
      if (links[source].queue[0].size() + links[source].queue[1].size() < feed_depth && links[source].link_up) begin
        void'(send(source, traffic.chance(feed_tc1_percent), k % PORTS, traffic.range(feed_length_min,
                                                                                        feed_length_max)));
        k++;
      end else begin
        wait_receive_edge(source);
      end
    end
  endtask

  task automatic start_feeding();
    feeding = 1;
    for (int p = 0; p < PORTS; p++) begin
      automatic int source = p;
      fork
        feeder(source);
      join_none
    end
  endtask

  task automatic stop_feeding();
    feeding = 0;
    #10;
  endtask

  // probes
  task automatic read_probes(int source, int traffic_class, int output_port, output int commit, output int stall);
    logic [31:0] value;
    read_register(ADDRESS_PROBE_COMMIT, value);
    commit = value;
    read_register(ADDRESS_PROBE_STALL, value);
    stall = value;
  endtask

  task automatic select_probe(int source, int traffic_class, int output_port);
    expect_write(ADDRESS_PROBE_SEL, {25'h0, 3'(output_port), 1'(traffic_class), 3'(source)});
  endtask

  function automatic void print_summary();
    foreach (links[p])
      $display("port %0d: sent %0d (replayed %0d), received %0d (%0d bytes), NACs in %0d out %0d, replays seen %0d, duplicates %0d, restarts %0d, latency max %0.1f ns mean %0.1f ns",
               p, links[p].frames_sent, links[p].frames_replayed, links[p].frames_received,
               links[p].bytes_received, links[p].nacs_seen, links[p].nacs_sent, links[p].replays_seen,
               links[p].duplicates_seen, links[p].restarts, links[p].latency_max,
               links[p].latency_count > 0 ? links[p].latency_sum / links[p].latency_count : 0.0);
    $display("frames delivered %0d, dropped %0d, lost in restarts %0d", model.delivered_frames,
             model.dropped_frames, model.lost_frames);
  endfunction

  bit run_complete = 0;

  task automatic finish_run();
    string report;
    int missing = model.finish(report);
    if (missing > 0) report_error($sformatf("%0d frames never arrived:\n%s", missing, report));
    print_summary();
    run_complete = 1;
    $finish;
  endtask

  // the verdict comes last, after the simulator's own line about $finish
  final begin
    $display("%s: %0d errors at %0.1f ns", test_name, error_count, $realtime);
    if (run_complete && error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
  end

  // common end of a run: everything delivered, credits back, counters as the model
  task automatic end_of_run();
    drain_all();
    check_credits();
    check_counters();
    finish_run();
  endtask

  // sustained workload: 288-byte frames from every input to every output, both classes
  task automatic test_workload();
    int stall_max = 0;
    int commit;
    int stall;
    realtime window_start;
    realtime window;
    longint unsigned bytes_start [PORTS];
    longint unsigned line_start [PORTS];
    longint unsigned data_start [PORTS];
    longint unsigned framing_start [PORTS];
    longint unsigned control_start [PORTS];
    longint unsigned sent_start [PORTS];
    longint unsigned sent_data_start [PORTS];
    real share_min = 100.0;
    real share_sum = 0.0;
    real refresh_beats;
    real floor_pct;
    start_up();
    feed_length_min = 288;
    feed_length_max = 288;
    feed_tc1_percent = 25;
    start_feeding();
    #400;
    window_start = $realtime;
    foreach (bytes_start[p]) begin
      bytes_start[p] = links[p].bytes_received;
      line_start[p] = links[p].line_beats;
      data_start[p] = links[p].data_beats;
      framing_start[p] = links[p].framing_beats;
      control_start[p] = links[p].control_beats;
      sent_start[p] = links[p].sent_beats;
      sent_data_start[p] = links[p].sent_data_beats;
    end
    for (int o = 0; o < PORTS; o++) begin
      select_probe(o, 0, o);
      #350;
      read_probes(o, 0, o, commit, stall);
      $display("output %0d: PROBE_STALL %0d", o, stall);
      if (stall > stall_max) stall_max = stall;
    end
    window = $realtime - window_start;
    stop_feeding();
    for (int p = 0; p < PORTS; p++) begin
      real gbps = (links[p].bytes_received - bytes_start[p]) * 8.0 / window;
      real beats = links[p].line_beats - line_start[p];
      real share = 100.0 * (links[p].data_beats - data_start[p]) / beats;
      real framing = 100.0 * (links[p].framing_beats - framing_start[p]) / beats;
      real control = 100.0 * (links[p].control_beats - control_start[p]) / beats;
      real input_share = 100.0 * (links[p].sent_data_beats - sent_data_start[p]) /
                         (links[p].sent_beats - sent_start[p]);
      $display("port %0d: in %0.1f%% data, out %0.2f Gbps: %0.1f%% data %0.1f%% SOF/EOF %0.1f%% control %0.1f%% idle",
               p, input_share, gbps, share, framing, control, 100.0 - share - framing - control);
      if (share < share_min) share_min = share;
      share_sum += share;
    end

    // a busy line carries each 288-byte frame as 38 beats, with at most two AFC beside it (the commit of the
    // frame coming back and the credit it returns) and an AFC refresh of each class every AFC_REFRESH cycles
    refresh_beats = 2.0 * AFC_REFRESH_CYCLES * core_period / PHY_PERIOD_NS;
    floor_pct = 100.0 * 36.0 / (38.0 + 2.0 + 2.0 * 40.0 / refresh_beats);
    $display("lowest output %0.1f%% of its line in frame data", share_min);
    $display("FIGURE line_share_pct %0.1f", share_sum / PORTS);
    $display("FIGURE frame_cycles %0d", FRAME_CYCLES_GOAL + stall_max);
    if (stall_max > 0) report_error($sformatf("frame time %0d cycles, over %0d", FRAME_CYCLES_GOAL + stall_max,
                                              FRAME_CYCLES_GOAL));

    // the line share is judged last, because the first error ends the run
    drain_all();
    check_credits();
    check_counters();
    if (share_sum / PORTS < floor_pct)
      report_error($sformatf("the outputs carry %0.1f%% of their line in frame data, under the %0.1f%% of a busy line",
                             share_sum / PORTS, floor_pct));
    finish_run();
  endtask

  // one frame at a time, each through its own queue
  task automatic test_latency();
    int commit_max = 0;
    int commit;
    int stall;
    start_up();
    for (int k = 0; k < 12; k++) begin
      int source = k % PORTS;
      int traffic_class = (k / 2) % 2;
      int output_port = (3 * k + 1) % PORTS;
      usw_tb_frame frame;
      realtime start;
      select_probe(source, traffic_class, output_port);
      read_probes(source, traffic_class, output_port, commit, stall);
      if (commit != 0 || stall != 0)
        report_error($sformatf("probes read %0d and %0d after PROBE_SEL was written", commit, stall));
      frame = send(source, traffic_class, output_port, k < 8 ? 288 : traffic.range(1, 287));
      start = $realtime;
      while (!frame.delivered && $realtime - start < 2000) #5;
      #50;
      read_probes(source, traffic_class, output_port, commit, stall);
      $display("input %0d TC%0d output %0d: PROBE_COMMIT %0d, PROBE_STALL %0d, %0.1f ns from SOF to EOF",
               source, traffic_class, output_port, commit, stall, frame.delivered_at - frame.sent_at);
      if (commit < 1) report_error("PROBE_COMMIT did not see the frame");
      if (stall != 0) report_error($sformatf("PROBE_STALL %0d without contention", stall));
      if (commit > commit_max) commit_max = commit;
    end
    $display("FIGURE commit_cycles %0d", commit_max);
    if (commit_max > COMMIT_CYCLES_GOAL)
      report_error($sformatf("commit to first beat takes %0d cycles, over %0d", commit_max, COMMIT_CYCLES_GOAL));
    end_of_run();
  endtask

  // frame lengths through every output: by default each length once, and at every output the
  // lengths around each unit boundary, because every length at every output takes 10 us of line time
  task automatic test_lengths();
    string scope;
    if (!$value$plusargs("lengths=%s", scope)) scope = "boundaries";
    start_up();
    for (int length = 1; length <= MAX_FRAME_BYTES; length++) begin
      if (scope == "all") begin
        for (int p = 0; p < PORTS; p++) void'(send(p, traffic.chance(30), (p + length) % PORTS, length));
      end else begin
        void'(send(length % PORTS, traffic.chance(30), (length / PORTS) % PORTS, length));
      end
    end
    if (scope != "all")
      for (int o = 0; o < PORTS; o++)
        for (int unit = 0; unit < 9; unit++) begin
          int offsets [3] = '{1, 8 * (1 + (o + unit) % 3) + (o + unit) % 8, 32};
          foreach (offsets[k]) void'(send((o + unit + k) % PORTS, traffic.chance(30), o, 32 * unit + offsets[k]));
        end
    drain_all(20000);
    end_of_run();
  endtask

  // register map, responses and the DeviceID table in use
  task automatic test_registers();
    logic [11:0] unlisted [$] = '{12'h014, 12'h018, 12'h0FC, 12'h001, 12'h102, 12'h300, 12'h3FC, 12'h414, 12'h418,
                                  12'h41C, 12'h4F4, 12'h4FC, 12'h500, 12'h7FC, 12'hFFC};
    logic [31:0] value;
    logic [31:0] counted;
    power_up();
    wait_links_up();
    wait_ready();

    // fixed registers
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_write(ADDRESS_ID, 32'h0);
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_STATUS, 32'h0000_ff01);
    expect_write(ADDRESS_STATUS, 32'hffff_ffff);
    expect_read(ADDRESS_STATUS, 32'h0000_ff01);

    // probe selection
    expect_write(ADDRESS_PROBE_SEL, 32'hffff_ffff);
    expect_read(ADDRESS_PROBE_SEL, 32'h0000_007f);
    expect_write(ADDRESS_PROBE_SEL, 32'h1234_565a);
    expect_read(ADDRESS_PROBE_SEL, 32'h0000_005a);
    expect_write(ADDRESS_PROBE_COMMIT, 32'hffff_ffff);
    expect_write(ADDRESS_PROBE_STALL, 32'hffff_ffff);
    expect_read(ADDRESS_PROBE_COMMIT, 0);
    expect_read(ADDRESS_PROBE_STALL, 0);

    // the master table reads back invalid after power-up
    for (int d = 0; d < DEVICES; d += 9) expect_read(device_address(d), 0, OKAY, 32'hffff_fff8);

    // every entry written with noise in the unused bits, then read back
    for (int d = 0; d < DEVICES; d++) begin
      bit valid = traffic.chance(85);
      int port = traffic.range(0, PORTS - 1);
      expect_write(device_address(d), {valid, 28'(traffic.next()), 3'(port)});
      master_valid[d] = valid;
      master_port[d] = port;
    end
    for (int d = 0; d < DEVICES; d++) expect_read(device_address(d), {master_valid[d], 28'h0, 3'(master_port[d])});
    copy_master_table();

    // unlisted addresses and partial strobes answer SLVERR and change nothing
    foreach (unlisted[k]) begin
      expect_read(unlisted[k], 0, SLVERR);
      expect_write(unlisted[k], 32'hffff_ffff, SLVERR);
    end
    for (int k = 0; k < 6; k++) begin
      int d = traffic.range(0, DEVICES - 1);
      logic [3:0] strobe = (k == 0) ? 4'h0 : (k == 1) ? 4'h8 : (k == 2) ? 4'h7 : 4'(traffic.range(1, 14));
      expect_write(device_address(d), {!master_valid[d], 28'h0, 3'(master_port[d] + 1)}, SLVERR, strobe);
      expect_read(device_address(d), {master_valid[d], 28'h0, 3'(master_port[d])});
    end
    expect_write(ADDRESS_PROBE_SEL, 32'h0000_0011, SLVERR, 4'h1);
    expect_read(ADDRESS_PROBE_SEL, 32'h0000_005a);
    read_register(counter_address(3, 0), counted);
    expect_write(counter_address(3, 0), 32'h5555_5555);
    expect_read(counter_address(3, 0), counted);

    // a read and a write in one cycle: the write goes first
    for (int k = 0; k < 3; k++) begin
      int d = 40 + k;
      logic [31:0] written = {1'b1, 28'h0, 3'(k + 2)};
      logic [1:0] write_response;
      logic [1:0] read_response;
      cfg_edge();
      fork
        axi_write(device_address(d), written, 4'hF, write_response);
        axi_read(device_address(d), value, read_response);
      join
      if (write_response !== OKAY || read_response !== OKAY || value !== written)
        report_error($sformatf("read beside a write of %h to entry %0d gave %h (%0d, %0d)", written, d, value,
                               write_response, read_response));
      master_valid[d] = 1;
      master_port[d] = k + 2;
      model.set_route(d, 1, k + 2);
    end
    expect_write(ADDRESS_PROBE_SEL, 32'h0000_0033);
    fork
      expect_write(ADDRESS_PROBE_SEL, 32'h0000_0044);
      begin
        cfg_edge();
        expect_read(ADDRESS_PROBE_SEL, 32'h0000_0044);
      end
    join
    index_routes();

    // a frame from every input to every device, with the table as written and then with every entry valid
    // and its port inverted, so that each bit of every copy is seen at both values
    every_route();
    for (int d = 0; d < DEVICES; d++)
      write_route(d, 1, master_valid[d] ? master_port[d] ^ 7 : traffic.range(0, PORTS - 1));
    index_routes();
    #20;
    every_route();

    // entries changed between frames take effect for the next frame
    for (int k = 0; k < 8; k++) begin
      int d = traffic.range(0, DEVICES - 1);
      write_route(d, 1, traffic.range(0, PORTS - 1));
      index_routes();
      #20;
      for (int j = 0; j < 4; j++) void'(send_device(traffic.range(0, PORTS - 1), traffic.chance(30), d,
                                                     traffic.range(1, 288)));
      drain_all();
    end
    end_of_run();
  endtask

  task automatic every_route();
    for (int d = 0; d < DEVICES; d++)
      for (int p = 0; p < PORTS; p++) void'(send_device(p, traffic.chance(30), d, traffic.range(1, 8)));
    drain_all();
  endtask

  // link errors from the far end, errors toward it, unknown devices and credit exhaustion
  task automatic test_errors();
    inject_t inject_of [6] = '{INJECT_CRC, INJECT_DROP_DATA, INJECT_SEQUENCE, INJECT_DUPLICATE, INJECT_SYMBOL,
                               INJECT_DROP_EOF};
    int stalls_before;
    start_up();
    feed_length_min = 1;
    feed_length_max = 288;
    feed_tc1_percent = 40;
    feed_depth = 2;
    start_feeding();
    #150;

    // errors on frames into the switch, one kind per port
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 6; p++)
        void'(send(p, traffic.chance(40), traffic.range(0, PORTS - 1), traffic.range(1, 288), inject_of[p]));
      #250;
    end

    // frames toward port 6 refused once, acknowledgements from port 7 lost until the switch times out
    links[6].reject_next[0] = 2;
    links[6].reject_next[1] = 1;
    links[7].suppress_afc_until[0] = $realtime + 1500;
    links[7].suppress_afc_until[1] = $realtime + 1200;
    links[1].ignore_afc[0] = 3;

    // frames to devices without a valid entry
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 3; k++) void'(send_device(p, traffic.chance(50), 100 + 3 * p + k, traffic.range(1, 288)));

    // port 4 stops taking frames, so the switch runs out of its credit and the inputs out of theirs
    links[4].drain_hold[0] = 1;
    links[4].drain_hold[1] = 1;
    #1200;
    if (links[4].free_units[0] > 8 && links[4].free_units[1] > 8)
      report_error("port 4 held its buffer, but the switch did not fill it");
    links[4].drain_hold[0] = 0;
    links[4].drain_hold[1] = 0;
    #600;
    stop_feeding();
    if (links[7].replays_seen == 0) report_error("port 7 lost its acknowledgements, but the switch did not replay");
    if (links[6].replays_seen == 0) report_error("port 6 refused frames, but the switch did not replay");
    foreach (inject_of[p])
      if (inject_of[p] != INJECT_DUPLICATE && links[p].nacs_seen == 0)
        report_error($sformatf("port %0d sent bad frames, but saw no NAC", p));

    // length failures on a quiet link, where counter 1 moves for nothing else
    drain_all();
    length_failures(7, 2);
    end_of_run();
  endtask

  function automatic bit all_delivered(usw_tb_frame frames [$]);
    foreach (frames[k]) if (!frames[k].delivered) return 0;
    return 1;
  endfunction

  task automatic wait_delivered(usw_tb_frame frames [$], realtime timeout, string what);
    realtime start = $realtime;
    while (!all_delivered(frames)) begin
      #10;
      if ($realtime - start > timeout) begin
        report_error($sformatf("%s: frames not delivered within %0.0f ns", what, timeout));
        return;
      end
    end
  endtask

  // short frames from several inputs keep one output busy while bigger frames wait
  bit hammering = 0;

  // each input keeps at most 16 units inside the switch, so that the backlog left behind drains in a few
  // hundred ns while the output still sees a short head from every input in each cycle
  task automatic hammer(int source, int output_port, int traffic_class);
    while (hammering) begin
      if (links[source].queue[traffic_class].size() < 4 &&
          BUFFER_UNITS[traffic_class] - links[source].available(traffic_class) < 16)
        void'(send(source, traffic_class, output_port, 32));
      else wait_receive_edge(source);
    end
  endtask

  task automatic start_hammer(int first, int last, int output_port, int traffic_class);
    hammering = 1;
    for (int p = first; p <= last; p++) begin
      automatic int source = p;
      fork
        hammer(source, output_port, traffic_class);
      join_none
    end
  endtask

  // the covering cases of the design review
  task automatic test_review();
    usw_tb_frame frames [$];
    usw_tb_frame frame;
    int commit;
    int stall;
    int nacs_before;
    int afcs_before;
    realtime start;
    longint unsigned bytes_before;
    start_up();

    // R1: one 288-byte frame through the idle switch
    select_probe(0, 0, 5);
    frame = send(0, 0, 5, 288);
    frames = '{frame};
    wait_delivered(frames, 1000, "R1 single frame");
    #20;
    read_probes(0, 0, 5, commit, stall);
    if (commit < 1 || commit > COMMIT_CYCLES_GOAL || stall != 0)
      report_error($sformatf("R1: one frame through the idle switch: PROBE_COMMIT %0d, PROBE_STALL %0d", commit, stall));

    // R1: back-to-back 288-byte frames from two inputs to one output, with a NAC there
    select_probe(1, 0, 3);
    frames.delete();
    for (int k = 0; k < 6; k++) begin
      frames.push_back(send(1, 0, 3, 288));
      frames.push_back(send(2, 0, 3, 288));
    end
    links[3].reject_next[0] = 1;
    wait_delivered(frames, 4000, "R1 back-to-back frames");
    read_probes(1, 0, 3, commit, stall);
    if (stall != 0) report_error($sformatf("R1: PROBE_STALL %0d at output 3 across a replay", stall));
    if (links[3].nacs_sent == 0) report_error("R1: the NAC toward the switch was not sent");

    // R2: 1-unit frames to a blocked output between 7-unit frames to a free one, then a 288-byte frame
    links[6].drain_hold[0] = 1;
    frames.delete();
    for (int k = 0; k < 8; k++) frames.push_back(send(4, 0, 6, 256));
    wait_delivered(frames, 3000, "R2 filling port 6");
    nacs_before = links[0].nacs_seen;
    frames.delete();
    for (int k = 0; k < 8; k++) begin
      void'(send(0, 0, 6, traffic.range(1, 32)));
      frames.push_back(send(0, 0, 7, traffic.range(193, 224)));
    end
    wait_delivered(frames, 3000, "R2 7-unit frames");
    frames = '{send(0, 0, 7, 288)};
    wait_delivered(frames, 2000, "R2 288-byte frame");
    if (links[0].nacs_seen != nacs_before) report_error("R2: the switch sent a NAC to port 0");
    links[6].drain_hold[0] = 0;
    drain_all();

    // R4: 9-unit heads of input 0 against 1-unit frames from inputs 1 to 4, all to output 5
    select_probe(0, 0, 5);
    start_hammer(1, 4, 5, 0);
    #200;
    frames.delete();
    for (int k = 0; k < 4; k++) frames.push_back(send(0, 0, 5, 288));
    for (int k = 0; k < 8; k++) frames.push_back(send(0, 0, 2, traffic.range(1, 64)));
    wait_delivered(frames, 3000, "R4 hotspot");
    hammering = 0;
    read_probes(0, 0, 5, commit, stall);
    $display("R4: longest wait of a 9-unit head %0d cycles", commit);
    if (commit < 1 || commit > 500) report_error($sformatf("R4: a 9-unit head waited %0d cycles, over 500", commit));
    drain_all();

    // S3: 1-unit TC0 frames hammer output 6 while a 288-byte TC1 frame waits
    select_probe(0, 1, 6);
    start_hammer(1, 4, 6, 0);
    #200;
    frames = '{send(0, 1, 6, 288)};
    wait_delivered(frames, 2000, "S3 TC1 frame");
    hammering = 0;
    read_probes(0, 1, 6, commit, stall);
    $display("S3: the TC1 frame waited %0d cycles", commit);
    if (commit < 1 || commit > 500) report_error($sformatf("S3: the TC1 frame waited %0d cycles, over 500", commit));
    drain_all();

    // S1: a duplicate into a full TC1 buffer is acknowledged again and overwrites nothing
    links[4].drain_hold[1] = 1;
    frames.delete();
    for (int k = 0; k < 4; k++) frames.push_back(send(6, 1, 4, 256));
    wait_delivered(frames, 2000, "S1 filling port 4");
    for (int k = 0; k < 4; k++) void'(send(1, 1, 4, 256));
    start = $realtime;
    while ((links[1].unacked[1].size() > 0 || links[1].queue[1].size() > 0) && $realtime - start < 2000) #10;
    if (links[1].available(1) != 0) report_error($sformatf("S1: input 1 still has %0d TC1 units", links[1].available(1)));
    nacs_before = links[1].nacs_seen;
    afcs_before = links[1].afcs_seen;
    if (!links[1].send_old_duplicate(1)) report_error("S1: no acknowledged frame to repeat");
    #200;
    if (links[1].nacs_seen != nacs_before) report_error("S1: the duplicate was answered with a NAC");
    if (links[1].afcs_seen == afcs_before) report_error("S1: the duplicate was not acknowledged again");
    links[4].drain_hold[1] = 0;
    drain_all();

    // S2: transmit reset of port 2 in the middle of a 288-byte frame to it, then full-rate traffic to it
    for (int k = 0; k < 4; k++) void'(send(5, 0, 2, 288));
    start = $realtime;
    while (!links[2].frame_active && $realtime - start < 1000) @(posedge tx_clk[2]);
    repeat (6) @(posedge tx_clk[2]);
    port_reset(2, 1);
    wait_links_up();
    frames.delete();
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < 4; p++) frames.push_back(send(p == 2 ? 7 : p, k % 2, 2, 288));
    // the window opens at the first frame delivered, so that the inputs' own line time is not counted
    start = $realtime;
    bytes_before = links[2].bytes_received;
    while (links[2].bytes_received == bytes_before && $realtime - start < 1000) #5;
    start = $realtime;
    bytes_before = links[2].bytes_received;
    #1000;
    begin
      real gbps = (links[2].bytes_received - bytes_before) * 8.0 / ($realtime - start);
      $display("S2: output 2 carries %0.2f Gbps after its reset", gbps);
      if (gbps < 0.75 * 128.0 / tx_period[2]) report_error($sformatf("S2: output 2 carries only %0.2f Gbps", gbps));
    end
    wait_delivered(frames, 4000, "S2 traffic after the reset");

    // S4: one end restarts alone and traffic resumes
    feed_length_min = 1;
    feed_length_max = 288;
    start_feeding();
    #150;
    links[3].restart();
    #100;
    links[5].restart();
    wait_links_up();
    #150;
    stop_feeding();
    end_of_run();
  endtask

  // every reset takes the links of the ports it reaches down
  task automatic port_reset_pair(int port);
    fork
      port_reset(port, 0);
      port_reset(port, 1);
    join
  endtask

  task automatic all_resets();
    foreach (links[p]) links[p].send_enable = 0;
    model.core_reset();
    power_up();
    wait_links_up();
    wait_ready();
    configure_routes();
    foreach (links[p]) links[p].send_enable = 1;
  endtask

  // a table access in the first cycle after a core reset, then READY, then the routes as written before it
  task automatic check_after_core_reset();
    expect_read(device_address(0), 0, SLVERR);
    wait_ready();
    for (int d = 0; d < 2 * PORTS; d++) expect_read(device_address(d), {master_valid[d], 28'h0, 3'(master_port[d])});
  endtask

  task automatic rewrite_routes();
    for (int d = 0; d < 2 * PORTS; d++) write_route(d, model.route_valid[d], model.route_port[d]);
    index_routes();
  endtask

  // each reset alone in mid-traffic, at its minimum length, then together
  task automatic test_resets();
    logic [1:0] response;
    start_up();
    foreach (links[p]) links[p].ghost_enable = 1;
    feed_length_min = 1;
    feed_length_max = 288;
    feed_tc1_percent = 30;
    start_feeding();
    #150;

    // receive side of each port, then transmit side, one at a time
    for (int side = 0; side < 2; side++) begin
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        automatic int transmit_side = side;
        fork
          port_reset(port, transmit_side);
        join_none
        #(port_reset_length(port, transmit_side) + traffic.range(20000, 40000) * 1.0e-3);
      end
      wait_links_up();
      wait_ready();
      #100;
    end

    // R5: axi_rst_n alone in the middle of a write, then a read in the first cycle after it
    // the entry written carries no traffic, because a write cut by the reset may or may not reach the copies
    fork
      axi_write(device_address(64), 32'h8000_0007, 4'hF, response);
      begin
        wait (s_axi_awvalid === 1'b1);
        cfg_edge();
        axi_reset();
        expect_read(ADDRESS_ID, ID_VALUE);
      end
    join

    // a long one too, so that the ready outputs are seen low while the register block is held
    axi_reset(8 * axi_reset_length());
    expect_read(ADDRESS_ID, ID_VALUE);
    for (int d = 0; d < 2 * PORTS; d++) expect_read(device_address(d), 0, OKAY, 32'hffff_fff8);
    expect_read(device_address(64), 0, OKAY, 32'hffff_fff8);
    #100;
    rewrite_routes();

    // S5 and R5: core_rst_n alone while the registers are polled, the routes kept over it
    fork
      core_reset();
      begin
        #(PORT_SETTLE_NS);
        expect_read(ADDRESS_STATUS, 0);
        expect_read(ADDRESS_ID, ID_VALUE);
        expect_read(counter_address(2, 0), 0, SLVERR);
      end
    join
    check_after_core_reset();
    wait_links_up();
    #100;

    // core-side registers answer SLVERR for the whole of a core reset
    fork
      core_reset(4 * core_reset_length());
      begin
        #(PORT_SETTLE_NS);
        expect_read(ADDRESS_PROBE_STALL, 0, SLVERR);
        expect_write(ADDRESS_PROBE_SEL, 0, SLVERR);
        expect_write(device_address(5), 32'h8000_0001, SLVERR);
        expect_read(ADDRESS_STATUS, 0);
      end
    join
    check_after_core_reset();
    wait_links_up();
    #100;

    // both sides of one port together, and every reset together
    port_reset_pair(4);
    wait_links_up();
    #(traffic.range(100000, 300000) * 1.0e-3);
    all_resets();

    // random resets at random times into random traffic, so that they meet the logic in states no directed case
    // sets up
    for (int round = 0; round < 3; round++) begin
      int port = traffic.range(0, PORTS - 1);
      int choice = traffic.range(0, 3);
      #(traffic.range(50000, 250000) * 1.0e-3);
      case (choice)
        0: port_reset(port, traffic.chance(50));
        1: port_reset_pair(port);
        2: begin
          core_reset();
          check_after_core_reset();
        end
        default: begin
          fork
            port_reset(port, 0);
            begin
              #(traffic.range(0, 3430) * 1.0e-3);
              port_reset((port + 1) % PORTS, 1);
            end
          join
        end
      endcase
      wait_links_up();
    end
    #100;
    stop_feeding();
    end_of_run();
  endtask

  // resets started at every step of the clock-crossing transfers
  task automatic test_resets_sweep();
    logic [1:0] response;
    logic [31:0] value;
    start_up();
    foreach (links[p]) links[p].ghost_enable = 1;
    feed_length_min = 1;
    feed_length_max = 120;
    feed_tc1_percent = 30;
    feed_depth = 4;
    start_feeding();
    #150;

    // R6: port resets at sixteen successive cycles and phases of each FIFO's traffic
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        automatic int port = p;
        automatic int step = p + PORTS * (round % 2);
        automatic int transmit_side = round / 2;
        fork
          begin
            #(step * PHY_PERIOD_NS * (1.0 + 1.0 / 16));
            port_reset(port, transmit_side);
          end
        join_none
      end
      #(17 * PHY_PERIOD_NS + port_reset_length(0, 0) * 1.001);
      wait_links_up();
      #150;
    end

    // core reset started at each core cycle of a table write's way into core_clk
    for (int k = 0; k < 5; k++) begin
      int device = 20 + k;
      int port = traffic.range(0, PORTS - 1);
      fork
        axi_write(device_address(device), {1'b1, 28'h0, 3'(port)}, 4'hF, response);
        begin
          wait (s_axi_awvalid === 1'b1);
          wait (s_axi_awvalid === 1'b0);
          repeat (k) @(posedge core_clk);
          #0.2;
          core_reset();
        end
      join
      if (response === OKAY) begin
        master_valid[device] = 1;
        master_port[device] = port;
      end else if (response !== SLVERR) begin
        report_error($sformatf("table write beside a core reset answered %0d", response));
      end
      $display("core reset %0d cycles after a table write: response %0d", k, response);
      check_after_core_reset();
      expect_read(device_address(device), {master_valid[device], 28'h0, 3'(master_port[device])});
      copy_master_table();
      wait_links_up();
      for (int p = 0; p < PORTS; p++) void'(send_device(p, traffic.chance(50), device, traffic.range(1, 64)));
      #100;
    end

    // axi_rst_n started at each core cycle of a table write; the write may be lost, the bus must not hang
    for (int k = 0; k < 4; k++) begin
      fork
        axi_write(device_address(30), 32'h8000_0003, 4'hF, response);
        begin
          wait (s_axi_awvalid === 1'b1);
          wait (s_axi_awvalid === 1'b0);
          repeat (k) @(posedge core_clk);
          #0.2;
          axi_reset();
          expect_read(ADDRESS_ID, ID_VALUE);
        end
      join
      expect_read(device_address(30), 0, OKAY, 32'hffff_fff8);
      expect_read(device_address(3), 0, OKAY, 32'hffff_fff8);
    end
    read_register(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1) report_error("READY fell after an AXI reset alone");
    rewrite_routes();
    #100;
    stop_feeding();
    end_of_run();
  endtask

  // counterexamples of the link models, each as a directed case
  task automatic test_protocol();
    usw_tb_frame frames [$];
    start_up();
    feed_length_min = 1;
    feed_length_max = 96;
    feed_tc1_percent = 30;
    feed_depth = 2;
    start_feeding();
    #200;

    // stale-afc-up: port 1 in SEEN gets AFC and frames but never our INIT with SEEN set
    links[1].stale_mode = 1;
    links[1].restart();

    // stale-init-up: stale INIT beats at port 2 while the switch is quiet after a reset, then INIT with UP set
    links[2].stale_mode = 2;
    fork
      port_reset(2, 0);
    join_none

    // staged-overrun: port 3 stops acknowledging, so frames wait in staging; it restarts with two units
    links[3].suppress_afc_until[0] = $realtime + 100000;
    links[3].suppress_afc_until[1] = $realtime + 100000;
    frames.delete();
    for (int k = 0; k < 40; k++) frames.push_back(send(k % PORTS, k % 2, 3, traffic.range(1, 32)));
    #700;
    links[1].stale_mode = 0;
    links[2].stale_mode = 0;
    links[3].suppress_afc_until[0] = 0;
    links[3].suppress_afc_until[1] = 0;
    links[3].buffer_units[0] = 2;
    links[3].buffer_units[1] = 1;
    links[3].restart();
    wait_links_up();
    #600;
    links[3].buffer_units[0] = BUFFER_UNITS[0];
    links[3].buffer_units[1] = BUFFER_UNITS[1];
    links[3].restart();
    wait_links_up();
    wait_ready();
    #200;
    stop_feeding();
    drain_all();

    // stale-init-up again, through a core reset
    links[2].stale_mode = 2;
    core_reset();
    check_after_core_reset();
    #300;
    links[2].stale_mode = 0;
    wait_links_up();

    // hold-stale-frame: port 4 sends frames and AFC while the switch holds the link after a receive reset
    links[4].stale_mode = 4;
    port_reset(4, 0);
    wait_links_up();
    links[4].stale_mode = 0;
    if (links[4].restarts == 0) report_error("hold-stale-frame: port 4 did not restart");
    test_silent_up(5);
    test_duplicate_and_overrun(0, 7);
    test_empty_replay(1, 6);
    end_of_run();
  endtask

  // silent-up: every INIT of the switch lost; it must come up on ours and answer each INIT with SEEN set
  task automatic test_silent_up(int port);
    realtime start;
    int answers;
    int inits;
    links[port].stale_mode = 3;
    links[port].stale_count = 0;
    links[port].restart();
    start = $realtime;
    while (!links[port].link_up && $realtime - start < 2000) #10;
    if (!links[port].link_up) report_error($sformatf("silent-up: port %0d did not come up", port));

    // answers to the INIT beats still on their way when the first answer came are not counted
    #250;
    answers = links[port].up_answers;
    for (int k = 0; k < 3; k++) begin
      links[port].control.push_back(control_beat(SYM_INIT, 8'h01, 0));
      #60;
    end
    #250;
    if (links[port].up_answers != answers + 3)
      report_error($sformatf("silent-up: %0d answers to 3 INIT with SEEN set", links[port].up_answers - answers));
    inits = links[port].inits_seen;
    links[port].control.push_back(control_beat(SYM_INIT, 8'h03, 0));
    #120;
    if (links[port].inits_seen != inits) report_error("silent-up: the switch answered an INIT with UP set");
    links[port].stale_mode = 0;
    wait_links_up();
  endtask

  // duplicate-deliver with the TC0 buffer free and full, then an in-order frame with no unit free
  task automatic test_duplicate_and_overrun(int source, int output_port);
    usw_tb_frame frames [$];
    usw_tb_frame frame;
    int nacs_before;
    int afcs_before;
    realtime start;
    for (int full = 0; full < 2; full++) begin
      if (full) begin
        links[output_port].drain_hold[0] = 1;
        for (int k = 0; k < 20; k++) frames.push_back(send(source, 0, output_port, 256));
        start = $realtime;
        while ((links[source].available(0) != 0 || links[source].unacked[0].size() > 0) && $realtime - start < 3000)
          #10;
        if (links[source].available(0) != 0)
          report_error($sformatf("no-free-unit: input %0d keeps %0d TC0 units", source, links[source].available(0)));
      end else begin
        frames.push_back(send(source, 0, output_port, 64));
        wait_delivered(frames, 1000, "duplicate-deliver first copy");
        start = $realtime;
        while (links[source].unacked[0].size() > 0 && $realtime - start < 1000) #10;
      end
      frame = links[source].last_acknowledged_frame[0];
      nacs_before = links[source].nacs_seen;
      afcs_before = links[source].afcs_seen;
      if (!links[source].send_old_duplicate(0)) report_error("duplicate-deliver: no acknowledged frame to repeat");
      #150;
      if (links[source].nacs_seen != nacs_before) report_error("duplicate-deliver: the copy was answered with a NAC");
      if (links[source].afcs_seen == afcs_before) report_error("duplicate-deliver: the copy was not acknowledged");
      else if (frame != null && links[source].last_afc_acknowledged[0] != frame.sequence_number)
        report_error($sformatf("duplicate-deliver: the copy of %0d was answered with AFC %0d", frame.sequence_number,
                               links[source].last_afc_acknowledged[0]));
    end

    // no-free-unit: the next frame goes out against no credit
    nacs_before = links[source].nacs_seen;
    links[source].overrun_next[0] = 1;
    #300;
    if (links[source].nacs_seen != nacs_before + 1)
      report_error($sformatf("no-free-unit: %0d NAC for a frame with no unit free, 1 expected",
                             links[source].nacs_seen - nacs_before));
    links[source].overrun_next[0] = 0;
    links[output_port].drain_hold[0] = 0;
    start = $realtime;
    while (links[source].available(0) < 9 && $realtime - start < 2000) #10;
    links[source].start_replay(0);
    wait_delivered(frames, 4000, "no-free-unit frames");
  endtask

  // empty-replay: a NAC and then an AFC that acknowledges all, so nothing is left to replay
  task automatic test_empty_replay(int source, int output_port);
    usw_tb_frame frames [$];
    realtime start;
    int replays;
    int duplicates;
    links[output_port].suppress_afc_until[0] = $realtime + 100000;
    for (int k = 0; k < 4; k++) frames.push_back(send(source, 0, output_port, traffic.range(1, 64)));
    wait_delivered(frames, 1000, "empty-replay frames");
    replays = links[output_port].replays_seen;
    duplicates = links[output_port].duplicates_seen;
    links[output_port].suppress_afc_until[0] = 0;
    links[output_port].nac_then_acknowledge(0);
    #100;
    frames.delete();
    for (int k = 0; k < 4; k++) frames.push_back(send(source, 0, output_port, traffic.range(1, 64)));
    wait_delivered(frames, 1000, "empty-replay new frames");
    if (links[output_port].replays_seen != replays || links[output_port].duplicates_seen != duplicates)
      report_error($sformatf("empty-replay: port %0d replayed %0d frames after a NAC with nothing unacknowledged",
                             output_port, links[output_port].replays_seen - replays +
                             links[output_port].duplicates_seen - duplicates));
  endtask

  `include "tb/usw_tb_cases.svh"

  // run selection and watchdog
  initial begin
    realtime limit;
    int trace_port;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model = new();
    traffic = new(seed);
    axi_random = new(seed + 77);
    foreach (serial[p]) serial[p] = 0;
    foreach (links[p]) links[p] = new(p, model, seed);
    if ($value$plusargs("trace_port=%d", trace_port)) links[trace_port].trace = 1;
    trace_axi = $test$plusargs("trace_axi");
    forget_master_table();
    if (!$value$plusargs("limit_ns=%f", limit)) limit = 60000;

    // the design's assertions hold only once the power-up reset has reached its registers, a few edges after time 0
    $assertoff;
    fork
      begin
        repeat (8) @(posedge core_clk);
        $asserton;
      end
    join_none

    fork
      begin
        #(limit);
        report_error($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit));
        print_summary();
        $finish;
      end
    join_none
    $display("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "lengths": test_lengths();
      "registers": test_registers();
      "errors": test_errors();
      "review": test_review();
      "resets": test_resets();
      "resets_sweep": test_resets_sweep();
      "protocol": test_protocol();
      "replays": test_replays();
      "full_buffers": test_full_buffers();
      "control_beats": test_control_beats();
      default: begin
        report_error($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
