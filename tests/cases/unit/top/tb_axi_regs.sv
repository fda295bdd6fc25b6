module tb_axi_regs;
  import usw_pkg::*;

  localparam int CORE_HALF = 426;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks and resets
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  // AXI4-Lite master side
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

  // design under test, wired as in the top
  logic core_clock;
  logic cfg_clk;
  logic cfg_divided;
  logic cfg_phase;
  logic divider_held;
  logic [1:0] core_resets;
  logic axi_reset;
  logic axi_outputs_held;

  logic                          core_request;
  logic                          core_request_probe;
  logic [DEVID_W-1:0]            core_request_index;
  logic [6:0]                    core_request_data;
  logic                          core_taken;
  logic [DEVICES*(PORT_W+1)-1:0] table_entries;
  logic [PORT_W-1:0]             counter_port;
  logic [2:0]                    counter_index;
  logic [COUNT_W-1:0]            counter_value;
  logic                          ready;
  logic [PORTS-1:0]              link_up;
  logic                          probe_write;
  logic [6:0]                    probe_data;
  logic [6:0]                    probe_select;
  logic [15:0]                   probe_commit;
  logic [15:0]                   probe_stall;

  logic [PORTS-1:0]              cfg_wr_valid;
  logic [PORTS*DEVID_W-1:0]      cfg_wr_index;
  logic [PORTS*(PORT_W+1)-1:0]   cfg_wr_entry;
  logic [PORTS-1:0]              cfg_ready;
  logic [PORTS*3-1:0]            cfg_sel;
  logic [PORTS*COUNT_W-1:0]      st_count;
  logic [PORTS-1:0]              cr_link_up = 8'hA5;

  logic [PORTS*QUEUES-1:0]       head_valid = '0;
  logic [PORTS*QUEUES-1:0]       head_tag = '0;
  logic [PORTS-1:0]              grant_valid = '0;
  logic [PORTS*PORT_W-1:0]       grant_input = '0;
  logic [PORTS-1:0]              grant_class = '0;
  logic [PORTS-1:0]              xo_valid = '0;
  logic [PORTS-1:0]              xo_first = '0;
  logic [PORTS-1:0]              xo_last = '0;

  usw_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  usw_cfg_clock u_cfg_clock (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .divided      (cfg_divided),
    .cfg_phase    (cfg_phase),
    .divider_held (divider_held)
  );

  usw_clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_divided),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clk)
  );

  usw_top_reset #(
    .COPIES (2)
  ) u_reset (
    .clk             (core_clock),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (test_mode),
    .divider_held    (divider_held),
    .cfg_phase       (cfg_phase),
    .core_reset      (core_resets),
    .axi_reset       (axi_reset),
    .axi_outputs_held (axi_outputs_held)
  );

  usw_axi_regs u_axi_regs (
    .clk                (cfg_clk),
    .axi_reset          (axi_reset),
    .outputs_held       (axi_outputs_held),
    .test_mode          (test_mode),
    .s_axi_awaddr       (awaddr),
    .s_axi_awvalid      (awvalid),
    .s_axi_awready      (awready),
    .s_axi_wdata        (wdata),
    .s_axi_wstrb        (wstrb),
    .s_axi_wvalid       (wvalid),
    .s_axi_wready       (wready),
    .s_axi_bresp        (bresp),
    .s_axi_bvalid       (bvalid),
    .s_axi_bready       (bready),
    .s_axi_araddr       (araddr),
    .s_axi_arvalid      (arvalid),
    .s_axi_arready      (arready),
    .s_axi_rdata        (rdata),
    .s_axi_rresp        (rresp),
    .s_axi_rvalid       (rvalid),
    .s_axi_rready       (rready),
    .core_request       (core_request),
    .core_request_probe (core_request_probe),
    .core_request_index (core_request_index),
    .core_request_data  (core_request_data),
    .core_taken         (core_taken),
    .table_entries      (table_entries),
    .counter_port       (counter_port),
    .counter_index      (counter_index),
    .counter_value      (counter_value),
    .ready              (ready),
    .link_up            (link_up),
    .probe_select       (probe_select),
    .probe_commit       (probe_commit),
    .probe_stall        (probe_stall)
  );

  usw_axi_core u_axi_core (
    .clk                (core_clock),
    .core_reset         (core_resets[0]),
    .cfg_phase          (cfg_phase),
    .core_request       (core_request),
    .core_request_probe (core_request_probe),
    .core_request_index (core_request_index),
    .core_request_data  (core_request_data),
    .core_taken         (core_taken),
    .table_entries      (table_entries),
    .counter_port       (counter_port),
    .counter_index      (counter_index),
    .counter_value      (counter_value),
    .ready              (ready),
    .link_up            (link_up),
    .probe_write        (probe_write),
    .probe_data         (probe_data),
    .cfg_wr_valid       (cfg_wr_valid),
    .cfg_wr_index       (cfg_wr_index),
    .cfg_wr_entry       (cfg_wr_entry),
    .cfg_ready          (cfg_ready),
    .cfg_sel            (cfg_sel),
    .st_count           (st_count),
    .cr_link_up         (cr_link_up)
  );

  usw_probe u_probe (
    .clk         (core_clock),
    .reset       (core_resets[1]),
    .clear       (axi_reset),
    .write_valid (probe_write),
    .write_data  (probe_data),
    .head_valid  (head_valid),
    .head_tag    (head_tag),
    .grant_valid (grant_valid),
    .grant_input (grant_input),
    .grant_class (grant_class),
    .xo_valid    (xo_valid),
    .xo_first    (xo_first),
    .xo_last     (xo_last),
    .select      (probe_select),
    .commit_max  (probe_commit),
    .stall_max   (probe_stall)
  );

  // partition models: a reset synchronizer, boundary registers, the table copy and a counter mux
  logic [1:0]      port_reset_stage = '0;
  logic            port_reset;
  logic [PORT_W:0] copy [PORTS][DEVICES];
  logic [PORTS-1:0] copy_valid_in;
  logic [DEVID_W-1:0] copy_index_in [PORTS];
  logic [PORT_W:0] copy_entry_in [PORTS];
  logic [PORTS-1:0] copy_ready_in;
  logic [2:0]      sel_in [PORTS];

  function automatic logic [31:0] counter_of(input int port, input int index);
    return 32'hC0DE_0000 | 32'(port * 256 + index * 17);
  endfunction

  always_ff @(posedge core_clock) begin
    port_reset_stage <= {port_reset_stage[0], ~core_rst_n};
  end

  assign port_reset = port_reset_stage[1];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [COUNT_W-1:0] count_out;

    always_ff @(posedge core_clock) begin
      if (port_reset) begin
        copy_valid_in[p] <= 1'b0;
        copy_ready_in[p] <= 1'b0;
        sel_in[p] <= '0;
        count_out <= '0;
        for (int n = 0; n < DEVICES; n++) begin
          copy[p][n] <= '0;
        end
      end else begin
        copy_valid_in[p] <= cfg_wr_valid[p];
        copy_index_in[p] <= cfg_wr_index[p*DEVID_W +: DEVID_W];
        copy_entry_in[p] <= cfg_wr_entry[p*(PORT_W+1) +: PORT_W+1];
        copy_ready_in[p] <= cfg_ready[p];
        sel_in[p] <= cfg_sel[p*3 +: 3];
        count_out <= counter_of(p, int'(sel_in[p]));
        if (copy_valid_in[p]) begin
          copy[p][copy_index_in[p]] <= copy_entry_in[p];
        end
      end
    end

    assign st_count[p*COUNT_W +: COUNT_W] = count_out;
  end

  // bookkeeping
  int passed = 0;
  int failed = 0;
  logic [PORT_W:0] expected [DEVICES];

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("error: %s", what);
    end
  endtask

  // the reset as the register block applies it
  logic block_reset;

  assign block_reset = u_axi_regs.reset;

  // no transfer is accepted while the block is in reset, and once the
  // divider has run the ready outputs are low at every such edge
  int ready_in_reset = 0;
  int accepted_in_reset = 0;
  bit powered_up = 1'b0;

  always @(posedge cfg_clk) begin
    if (block_reset & ((awvalid & awready) | (wvalid & wready) | (arvalid & arready))) begin
      accepted_in_reset++;
    end
    if (powered_up & block_reset & (awready | wready | arready)) begin
      ready_in_reset++;
    end
  end

  // cfg_phase is high exactly in the core cycle before each rising edge of
  // cfg_clk, and low while the divider is held
  int phase_wrong = 0;

  always @(posedge core_clk) begin
    logic phase_before;
    logic divided_before;
    logic held_before;
    phase_before = cfg_phase;
    divided_before = cfg_divided;
    held_before = divider_held;
    #1;
    if (powered_up && (phase_before !== (!divided_before && cfg_divided))) begin
      phase_wrong++;
    end
    if (held_before && divider_held && cfg_phase) begin
      phase_wrong++;
    end
  end

  // every register block reset covers at least two cfg_clk edges
  int reset_edges = 0;
  int reset_edges_least = 1000;

  // counted from the power-up hold on, because a random start state can run
  // the divider for an edge before it
  bit hold_seen = 1'b0;

  always @(posedge core_clock) begin
    if (divider_held) begin
      hold_seen = 1'b1;
    end
  end

  always @(posedge cfg_clk) begin
    if (!hold_seen) begin
      reset_edges = 0;
    end else if (block_reset) begin
      reset_edges++;
    end else if (reset_edges != 0) begin
      if (reset_edges < reset_edges_least) begin
        reset_edges_least = reset_edges;
      end
      reset_edges = 0;
    end
  end

  // no write response may appear once the register block has been in reset
  bit reset_armed = 1'b0;
  bit reset_applied = 1'b0;
  int response_after_reset = 0;

  always @(posedge cfg_clk) begin
    if (reset_armed & block_reset) begin
      reset_applied = 1'b1;
    end
    if (reset_applied & ~block_reset & bvalid) begin
      response_after_reset++;
    end
  end

  // write responses seen by the master
  bit acknowledged = 1'b0;

  always @(posedge cfg_clk) begin
    if (bvalid & bready & (bresp == OKAY)) begin
      acknowledged = 1'b1;
    end
  end

  // a partition copy must be complete when it sees cfg_ready
  int copy_incomplete = 0;
  bit model_live = 1'b0;

  for (genvar p = 0; p < PORTS; p++) begin : g_copy_check
    logic ready_before = 1'b0;

    always @(posedge core_clock) begin
      if (model_live & ~port_reset & copy_ready_in[p] & ~ready_before) begin
        for (int n = 0; n < DEVICES; n++) begin
          if (copy[p][n] !== expected[n]) begin
            copy_incomplete++;
          end
        end
      end
      ready_before = copy_ready_in[p];
    end
  end

  // AXI master, driven and sampled between cfg_clk edges
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    @(negedge cfg_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      address_now = awvalid && awready;
      data_now = wvalid && wready;
      @(negedge cfg_clk);
      if (address_now) begin
        awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_now) begin
        wvalid = 1'b0;
        data_done = 1'b1;
      end
    end
    bready = 1'b1;
    while (!bvalid) begin
      @(negedge cfg_clk);
    end
    response = bresp;
    @(negedge cfg_clk);
    bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    bit address_now;
    @(negedge cfg_clk);
    araddr = address;
    arvalid = 1'b1;
    do begin
      address_now = arvalid && arready;
      @(negedge cfg_clk);
    end while (!address_now);
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) begin
      @(negedge cfg_clk);
    end
    data = rdata;
    response = rresp;
    @(negedge cfg_clk);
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
    check(data[0] && response == OKAY, "READY never rose");
  endtask

  // axi_rst_n alone at its minimum length, then a read from the first
  // cfg_clk edge after the release
  task automatic register_reset(input bit response_pending, input int offset);
    bit address_now;
    reset_armed = 1'b1;
    reset_applied = 1'b0;
    @(negedge cfg_clk);
    check(bvalid == response_pending, "write response state before the register reset");
    core_edges(offset);
    axi_rst_n = 1'b0;
    core_edges(4);
    axi_rst_n = 1'b1;
    @(posedge cfg_clk);
    #1;
    araddr = 12'h000;
    arvalid = 1'b1;
    rready = 1'b1;
    bready = 1'b1;
    do begin
      address_now = arvalid && arready;
      @(negedge cfg_clk);
    end while (!address_now);
    arvalid = 1'b0;
    while (!rvalid) begin
      @(negedge cfg_clk);
    end
    check(rdata == 32'h5553_5701 && rresp == OKAY, "read in the first cycle after the register reset");
    check(reset_applied, "register block reset applied");
    @(negedge cfg_clk);
    rready = 1'b0;
    bready = 1'b0;
    reset_armed = 1'b0;
  endtask

  function automatic logic [11:0] table_address(input int n);
    return 12'(12'h100 + 4 * n);
  endfunction

  function automatic logic [31:0] entry_word(input logic [PORT_W:0] entry);
    return {entry[PORT_W], 28'b0, entry[PORT_W-1:0]};
  endfunction

  task automatic check_copies(input string when);
    int wrong;
    wrong = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int n = 0; n < DEVICES; n++) begin
        if (copy[p][n] !== expected[n]) begin
          wrong++;
        end
      end
    end
    check(wrong == 0, $sformatf("%0d copy entries differ from the master table %s", wrong, when));
  endtask

  // core_clk edges, ending just after the last
  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clock);
    #1;
  endtask

  logic [31:0] data;
  logic [1:0]  response;
  int          bit_index;
  int          head_loaded;
  int          first_registered;

  // core_clk edges since the start, read between edges
  int core_cycle = 0;

  always @(posedge core_clock) begin
    core_cycle <= core_cycle + 1;
  end

  // a grant at output 5, one cycle long, as the allocator's grant register shows it
  task automatic probe_grant(input int input_port, input int class_bit);
    grant_valid[5] = 1'b1;
    grant_input[5*PORT_W +: PORT_W] = 3'(input_port);
    grant_class[5] = class_bit[0];
    core_edges(1);
    grant_valid[5] = 1'b0;
  endtask

  initial begin
    for (int n = 0; n < DEVICES; n++) begin
      expected[n] = '0;
    end

    // power-up at the minimum length
    core_edges(4);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    model_live = 1'b1;
    core_edges(12);
    check(!$isunknown({awready, wready, arready, bvalid, rvalid, cfg_phase, core_taken, ready}),
          "AXI and core-side controls known once the register block reset has been applied");
    check(!$isunknown({cfg_wr_valid, cfg_ready, cfg_sel, probe_write}), "partition controls known after reset");
    wait_ready();
    powered_up = 1'b1;

    read_register(12'h000, data, response);
    check(data == 32'h5553_5701 && response == OKAY, "ID");
    read_register(12'h004, data, response);
    check(data == 32'h0000_A501 && response == OKAY, $sformatf("STATUS %h", data));

    // table writes and read back
    for (int n = 0; n < DEVICES; n += 9) begin
      expected[n] = {1'b1, 3'(n)};
      write_register(table_address(n), entry_word(expected[n]) | 32'h0000_0F08, 4'hF, response);
      check(response == OKAY, "table write");
    end
    for (int n = 0; n < DEVICES; n += 9) begin
      read_register(table_address(n), data, response);
      check(data == entry_word(expected[n]) && response == OKAY, $sformatf("table read %0d: %h", n, data));
    end
    core_edges(8);
    check_copies("after writes");

    // errors
    write_register(table_address(3), 32'h8000_0007, 4'h7, response);
    check(response == SLVERR, "partial strobe gets SLVERR");
    read_register(table_address(3), data, response);
    check(data == 32'h0 && response == OKAY, "partial strobe changes nothing");
    write_register(12'h014, 32'h1, 4'hF, response);
    check(response == SLVERR, "unlisted write");
    read_register(12'h102, data, response);
    check(response == SLVERR, "unaligned read");
    read_register(12'h414, data, response);
    check(response == SLVERR, "counter 5 is not listed");
    read_register(12'h300, data, response);
    check(response == SLVERR, "above the table");
    write_register(12'h000, 32'h1234_5678, 4'hF, response);
    check(response == OKAY, "write to ID is ignored with OKAY");
    read_register(12'h000, data, response);
    check(data == 32'h5553_5701, "ID unchanged");
    write_register(12'h40C, 32'h1, 4'hF, response);
    check(response == OKAY, "write to a counter is ignored with OKAY");

    // counters of every port
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        read_register(12'(12'h400 + 32 * p + 4 * k), data, response);
        check(data == counter_of(p, k) && response == OKAY, $sformatf("counter %0d of port %0d: %h", k, p, data));
      end
    end

    // PROBE_SEL
    write_register(12'h008, 32'hFFFF_FF5A, 4'hF, response);
    check(response == OKAY, "PROBE_SEL write");
    read_register(12'h008, data, response);
    check(data == 32'h5A && response == OKAY, $sformatf("PROBE_SEL read %h", data));

    // write and read in one cycle: the write goes first
    expected[77] = 4'b1101;
    @(negedge cfg_clk);
    awaddr = table_address(77);
    awvalid = 1'b1;
    wdata = entry_word(expected[77]);
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = table_address(77);
    arvalid = 1'b1;
    check(awready && wready && arready, "all channels ready when idle");
    @(negedge cfg_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    while (!bvalid) begin
      check(!rvalid, "no read response ahead of the write response");
      @(negedge cfg_clk);
    end
    check(bresp == OKAY, "write of a write and read pair");
    while (!rvalid) begin
      @(negedge cfg_clk);
    end
    check(rdata == entry_word(expected[77]) && rresp == OKAY, $sformatf("read after write %h", rdata));
    @(negedge cfg_clk);
    rready = 1'b0;
    bready = 1'b0;

    // write data ahead of its address, with a read offered meanwhile
    expected[78] = 4'b1010;
    @(negedge cfg_clk);
    wdata = entry_word(expected[78]);
    wstrb = 4'hF;
    wvalid = 1'b1;
    araddr = table_address(78);
    arvalid = 1'b1;
    check(wready && arready, "data and read address ready when idle");
    @(negedge cfg_clk);
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    core_edges(8);
    check(!rvalid && awready, "read waits for the write address");
    @(negedge cfg_clk);
    awaddr = table_address(78);
    awvalid = 1'b1;
    @(negedge cfg_clk);
    awvalid = 1'b0;
    while (!bvalid) begin
      check(!rvalid, "no read response ahead of the split write");
      @(negedge cfg_clk);
    end
    while (!rvalid) begin
      @(negedge cfg_clk);
    end
    check(rdata == entry_word(expected[78]), $sformatf("read after split write %h", rdata));
    @(negedge cfg_clk);
    rready = 1'b0;
    bready = 1'b0;

    // axi_rst_n alone, at its minimum length, with a write response pending
    core_edges(4);
    check_copies("before the register reset");
    expected[5] = 4'b1110;
    @(negedge cfg_clk);
    awaddr = table_address(5);
    awvalid = 1'b1;
    wdata = entry_word(expected[5]);
    wstrb = 4'hF;
    wvalid = 1'b1;
    bready = 1'b0;
    while (!bvalid) begin
      @(negedge cfg_clk);
      if (awready) begin
        awvalid = 1'b0;
      end
      if (wready) begin
        wvalid = 1'b0;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    register_reset(1'b1, 0);
    check_copies("after a register reset with a response pending");

    // and again between the write address and its data, at each phase
    for (int offset = 0; offset < 4; offset++) begin
      @(negedge cfg_clk);
      awaddr = table_address(6);
      awvalid = 1'b1;
      @(negedge cfg_clk);
      awvalid = 1'b0;
      register_reset(1'b0, offset);
    end
    check_copies("after a register reset between address and data");
    // a pulse shorter than the minimum, which the stretch alone must cover, at both phases
    for (int offset = 0; offset < 2; offset++) begin
      @(negedge cfg_clk);
      core_edges(offset);
      axi_rst_n = 1'b0;
      core_edges(1);
      axi_rst_n = 1'b1;
      core_edges(12);
    end
    read_register(12'h000, data, response);
    check(data == 32'h5553_5701, "ID after short register resets");
    check(ready_in_reset == 0, "ready outputs low while the register block is in reset");
    check(accepted_in_reset == 0, "no transfer accepted while the register block is in reset");
    check(phase_wrong == 0, $sformatf("cfg_phase wrong in %0d cycles", phase_wrong));
    check(reset_edges_least >= 2, $sformatf("a register block reset held %0d cfg_clk edges", reset_edges_least));
    check(response_after_reset == 0, "no write response survives the register reset");
    read_register(table_address(9), data, response);
    check(data == 32'h0 && response == OKAY, "master table reads invalid after the register reset");
    read_register(12'h008, data, response);
    check(data == 32'h0, "PROBE_SEL cleared by the register reset");
    for (int n = 0; n < DEVICES; n++) begin
      expected[n] = '0;
    end
    for (int n = 0; n < DEVICES; n++) begin
      write_register(table_address(n), 32'h0, 4'hF, response);
    end
    core_edges(8);
    check_copies("after clearing the copies");

    // a register reset at each offset from a table write: an acknowledged
    // write must have reached every partition's copy
    for (int offset = 0; offset < 10; offset++) begin
      int n;
      logic [PORT_W:0] value;
      n = 90 + offset;
      value = {1'b1, 3'(offset)};
      acknowledged = 1'b0;
      fork
        begin
          @(negedge cfg_clk);
          awaddr = table_address(n);
          awvalid = 1'b1;
          wdata = entry_word(value);
          wstrb = 4'hF;
          wvalid = 1'b1;
          bready = 1'b1;
          @(negedge cfg_clk);
          awvalid = 1'b0;
          wvalid = 1'b0;
          core_edges(16);
          bready = 1'b0;
        end
        begin
          @(negedge cfg_clk);
          core_edges(offset);
          axi_rst_n = 1'b0;
          core_edges(4);
          axi_rst_n = 1'b1;
        end
      join
      core_edges(8);
      for (int p = 0; p < PORTS; p++) begin
        check(!acknowledged || copy[p][n] == value, $sformatf("acknowledged write lost by a register reset at offset %0d", offset));
      end
    end
    for (int n = 0; n < DEVICES; n++) begin
      write_register(table_address(n), 32'h0, 4'hF, response);
    end
    core_edges(8);
    check_copies("after clearing the copies again");

    // rewrite a few entries and keep them for the core reset
    for (int n = 1; n < DEVICES; n += 9) begin
      expected[n] = {1'b1, 3'(n + 1)};
      write_register(table_address(n), entry_word(expected[n]), 4'hF, response);
    end
    core_edges(8);
    check_copies("after rewriting");

    // core_rst_n alone while polling
    fork
      begin
        core_edges(5);
        core_rst_n = 1'b0;
        core_edges(2);
        core_rst_n = 1'b1;
      end
      begin
        bit seen_low;
        bit seen_error;
        bit ready_before_write;
        seen_low = 1'b0;
        seen_error = 1'b0;
        for (int poll = 0; poll < 220; poll++) begin
          read_register(12'h004, data, response);
          ready_before_write = data[0];
          if (!data[0]) begin
            seen_low = 1'b1;
          end
          check(response == OKAY, "STATUS answers during a core reset");
          read_register(table_address(14), data, response);
          if (response == SLVERR) begin
            seen_error = 1'b1;
          end else begin
            check(data == entry_word(expected[14]), "table read during the reload");
          end
          if (!ready_before_write) begin
            logic [1:0] write_response;
            write_register(table_address(14), entry_word(expected[14]), 4'hF, write_response);
            read_register(12'h004, data, response);
            if (!data[0]) begin
              check(write_response == SLVERR, "table write refused while READY is low");
            end
          end
          if (seen_low && data[0] && response == OKAY) begin
            break;
          end
        end
        check(seen_low && seen_error, "READY low and table accesses refused during the reload");
      end
    join
    wait_ready();
    check_copies("after the reload");
    check(copy_incomplete == 0, $sformatf("cfg_ready seen with %0d entries missing", copy_incomplete));

    // a core reset at each offset from a table write
    for (int offset = 0; offset < 12; offset++) begin
      int n;
      logic [PORT_W:0] value;
      n = 40 + offset;
      value = {1'b1, 3'(offset)};
      fork
        begin
          write_register(table_address(n), entry_word(value), 4'hF, response);
        end
        begin
          @(negedge cfg_clk);
          core_edges(offset);
          core_rst_n = 1'b0;
          core_edges(2);
          core_rst_n = 1'b1;
        end
      join
      if (response == OKAY) begin
        expected[n] = value;
      end
      wait_ready();
      read_register(table_address(n), data, response);
      check(data == entry_word(expected[n]), $sformatf("master entry after a core reset at offset %0d", offset));
      check_copies($sformatf("after a core reset at offset %0d", offset));
    end

    // a core reset at each offset from a counter read
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          read_register(12'h448, data, response);
        end
        begin
          @(negedge cfg_clk);
          core_edges(offset);
          core_rst_n = 1'b0;
          core_edges(2);
          core_rst_n = 1'b1;
        end
      join
      check(response == SLVERR || data == counter_of(2, 2), $sformatf("counter read over a core reset at offset %0d: %h", offset, data));
      wait_ready();
    end

    // probe: queue of input 2, class 1, output 5
    write_register(12'h008, 32'h0000_005A, 4'hF, response);
    bit_index = 2 * QUEUES + 2 * 5 + 1;
    core_edges(4);

    // a frame of another input first, then one of the selected queue with gaps between its beats
    @(posedge core_clock);
    #1;
    grant_valid[5] = 1'b1;
    grant_input[5*PORT_W +: PORT_W] = 3'd6;
    grant_class[5] = 1'b0;
    head_tag[bit_index] = ~head_tag[bit_index];
    head_valid[bit_index] = 1'b1;
    core_edges(1);
    grant_valid[5] = 1'b0;
    core_edges(2);
    grant_valid[5] = 1'b1;
    grant_input[5*PORT_W +: PORT_W] = 3'd2;
    grant_class[5] = 1'b1;
    core_edges(1);
    grant_valid[5] = 1'b0;
    core_edges(1);
    xo_valid[5] = 1'b1;
    xo_first[5] = 1'b1;
    xo_last[5] = 1'b1;
    core_edges(1);
    xo_valid[5] = 1'b0;
    xo_first[5] = 1'b0;
    xo_last[5] = 1'b0;
    core_edges(4);
    xo_valid[5] = 1'b1;
    xo_first[5] = 1'b1;
    core_edges(1);
    xo_first[5] = 1'b0;
    xo_valid[5] = 1'b0;
    core_edges(3);
    xo_valid[5] = 1'b1;
    core_edges(1);
    xo_valid[5] = 1'b0;
    core_edges(2);
    xo_valid[5] = 1'b1;
    xo_last[5] = 1'b1;
    core_edges(1);
    xo_valid[5] = 1'b0;
    xo_last[5] = 1'b0;
    core_edges(4);
    read_register(12'h00C, data, response);
    check(data == 32'd12 && response == OKAY, $sformatf("PROBE_COMMIT %0d", data));
    read_register(12'h010, data, response);
    check(data == 32'd5 && response == OKAY, $sformatf("PROBE_STALL %0d", data));
    write_register(12'h008, 32'h0000_005A, 4'hF, response);
    read_register(12'h00C, data, response);
    check(data == 32'd0, "PROBE_COMMIT cleared by a PROBE_SEL write");
    read_register(12'h010, data, response);
    check(data == 32'd0, "PROBE_STALL cleared by a PROBE_SEL write");

    // frames in flight across a select change: a head loaded before the
    // write is not measured, and the frames granted before it are skipped
    write_register(12'h008, 32'h0000_0003, 4'hF, response);
    probe_grant(6, 0);
    head_tag[bit_index] = ~head_tag[bit_index];
    core_edges(2);
    write_register(12'h008, 32'h0000_005A, 4'hF, response);
    core_edges(30);
    probe_grant(2, 1);
    core_edges(2);
    probe_grant(6, 0);
    core_edges(1);
    head_tag[bit_index] = ~head_tag[bit_index];
    head_loaded = core_cycle - 1;
    core_edges(3);
    probe_grant(2, 1);
    core_edges(2);
    for (int frame = 0; frame < 4; frame++) begin
      xo_valid[5] = 1'b1;
      xo_first[5] = 1'b1;
      xo_last[5] = 1'b1;
      first_registered = core_cycle + 1;
      core_edges(1);
      xo_valid[5] = 1'b0;
      xo_first[5] = 1'b0;
      xo_last[5] = 1'b0;
      core_edges(2);
    end
    core_edges(4);
    read_register(12'h00C, data, response);
    check(data == 32'(first_registered - head_loaded), $sformatf("PROBE_COMMIT %0d across a select change, expected %0d",
          data, first_registered - head_loaded));
    read_register(12'h010, data, response);
    check(data == 32'd0, $sformatf("PROBE_STALL %0d with single-beat frames", data));

    $display("tb_axi_regs: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_axi_regs failed");
    end
    $finish;
  end

  initial begin
    #(CORE_HALF * 2 * 200000);
    $fatal(1, "tb_axi_regs timed out");
  end

endmodule
