module usw_axi_regs
  import usw_pkg::*;
(
  input  logic                              clk,
  input  logic                              axi_reset,
  input  logic                              outputs_held,
  input  logic                              test_mode,

  // AXI4-Lite
  input  logic [11:0]                       s_axi_awaddr,
  input  logic                              s_axi_awvalid,
  output logic                              s_axi_awready,
  input  logic [31:0]                       s_axi_wdata,
  input  logic [3:0]                        s_axi_wstrb,
  input  logic                              s_axi_wvalid,
  output logic                              s_axi_wready,
  output logic [1:0]                        s_axi_bresp,
  output logic                              s_axi_bvalid,
  input  logic                              s_axi_bready,
  input  logic [11:0]                       s_axi_araddr,
  input  logic                              s_axi_arvalid,
  output logic                              s_axi_arready,
  output logic [31:0]                       s_axi_rdata,
  output logic [1:0]                        s_axi_rresp,
  output logic                              s_axi_rvalid,
  input  logic                              s_axi_rready,

  // writes to the core side
  output logic                              core_request,
  output logic                              core_request_probe,
  output logic [DEVID_W-1:0]                core_request_index,
  output logic [6:0]                        core_request_data,
  input  logic                              core_taken,

  // master DeviceID table
  output logic [DEVICES*(PORT_W+1)-1:0]     table_entries,

  // status from the core side
  output logic [PORT_W-1:0]                 counter_port,
  output logic [2:0]                        counter_index,
  input  logic [COUNT_W-1:0]                counter_value,
  input  logic                              ready,
  input  logic [PORTS-1:0]                  link_up,
  input  logic [6:0]                        probe_select,
  input  logic [15:0]                       probe_commit,
  input  logic [15:0]                       probe_stall
);

  // handshake outputs stay low while the register block is in reset, also at
  // power-up, when cfg_clk stands still and their flops have not been reset
  // yet; the gate follows the reset at cfg_clk's rising edges
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;

  assign s_axi_awready = awready_q & ~outputs_held;
  assign s_axi_wready = wready_q & ~outputs_held;
  assign s_axi_arready = arready_q & ~outputs_held;
  assign s_axi_bvalid = bvalid_q & ~outputs_held;
  assign s_axi_rvalid = rvalid_q & ~outputs_held;

  localparam logic [31:0] ID_VALUE = 32'h5553_5701;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // cfg_clk cycles from setting the counter select to sampling
  // counter_value; the round trip through the partition takes 6 core cycles,
  // and the wait leaves 6 more for a deeper partition pipeline
  localparam int COUNTER_WAIT = 6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CORE,
    STATE_COUNTER,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  logic reset_retimed;
  logic reset;

  state_t state;
  state_t state_next;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] write_address;
  logic        write_flag;
  logic [6:0]  write_value;
  logic        unused_data;
  logic [3:0]  write_strobe;
  logic [11:0] read_address;

  logic [PORT_W:0] device_table [DEVICES];

  logic [3:0] wait_count;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic start_write;
  logic start_read;

  logic [11:0]        address;
  logic               address_aligned;
  logic               is_id;
  logic               is_status;
  logic               is_probe_select;
  logic               is_probe_commit;
  logic               is_probe_stall;
  logic               is_table;
  logic               is_counter;
  logic               is_listed;
  logic               is_core_side;
  logic [DEVID_W-1:0] table_index;
  logic [PORT_W:0]    table_entry;

  logic        write_error;
  logic        write_to_core;
  logic        read_error;
  logic [31:0] read_value;

  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;
  logic read_alone_next;
  logic idle_next;

  // the reset comes from a core_clk register; one cfg_clk register gives its
  // wide fanout a whole cfg_clk cycle, and the ready outputs, which take the
  // reset a cfg_clk edge earlier, are low at every edge at which the block is
  // in reset
  always_ff @(posedge clk) begin
    reset_retimed <= axi_reset;
  end

  assign reset = reset_retimed & ~test_mode;

  // handshakes
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // a write that is complete goes ahead of a held read
  assign start_write = (state == STATE_IDLE) & aw_held & w_held;
  assign start_read = (state == STATE_IDLE) & ar_held & ~aw_held & ~w_held;

  // address decode
  assign address = start_write ? write_address : read_address;
  assign address_aligned = address[1:0] == 2'b00;
  assign is_id = address == 12'h000;
  assign is_status = address == 12'h004;
  assign is_probe_select = address == 12'h008;
  assign is_probe_commit = address == 12'h00C;
  assign is_probe_stall = address == 12'h010;
  assign is_table = address_aligned & (address[11:10] == 2'b00) & (address[9] ^ address[8]);
  assign is_counter = address_aligned & (address[11:8] == 4'h4) & (address[4:2] < 3'(COUNTERS));
  assign is_listed = is_id | is_status | is_probe_select | is_probe_commit | is_probe_stall | is_table | is_counter;
  assign is_core_side = is_probe_select | is_probe_commit | is_probe_stall | is_table | is_counter;
  assign table_index = {address[9], address[7:2]};
  assign table_entry = device_table[table_index];

  // outcomes
  assign write_error = ~is_listed | (write_strobe != 4'hF) | (is_core_side & ~ready);
  assign write_to_core = ~write_error & (is_table | is_probe_select);
  assign read_error = ~is_listed | (is_core_side & ~ready);

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_status) begin
      read_value[15:8] = link_up;
      read_value[0] = ready;
    end
    if (is_probe_select) begin
      read_value[6:0] = probe_select;
    end
    if (is_probe_commit) begin
      read_value[15:0] = probe_commit;
    end
    if (is_probe_stall) begin
      read_value[15:0] = probe_stall;
    end
    if (is_table) begin
      read_value[31] = table_entry[PORT_W];
      read_value[PORT_W-1:0] = table_entry[PORT_W-1:0];
    end
    if (read_error) begin
      read_value = '0;
    end
  end

  // next state
  always_comb begin
    state_next = state;
    aw_held_next = aw_held | aw_take;
    w_held_next = w_held | w_take;
    ar_held_next = ar_held | ar_take;

    case (state)
      STATE_IDLE: begin
        if (start_write) begin
          state_next = write_to_core ? STATE_CORE : STATE_WRITE_RESPONSE;
        end else if (start_read) begin
          state_next = (~read_error & is_counter) ? STATE_COUNTER : STATE_READ_RESPONSE;
        end
      end
      STATE_CORE: begin
        if (core_taken) begin
          state_next = STATE_WRITE_RESPONSE;
        end
      end
      STATE_COUNTER: begin
        if (wait_count == 4'd0) begin
          state_next = STATE_READ_RESPONSE;
        end
      end
      STATE_WRITE_RESPONSE: begin
        if (s_axi_bready) begin
          state_next = STATE_IDLE;
          aw_held_next = 1'b0;
          w_held_next = 1'b0;
        end
      end
      STATE_READ_RESPONSE: begin
        if (s_axi_rready) begin
          state_next = STATE_IDLE;
          ar_held_next = 1'b0;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    // a read taken alone runs before any later write
    idle_next = state_next == STATE_IDLE;
    read_alone_next = ar_held_next & ~aw_held_next & ~w_held_next;
  end

  // channel state and ready outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      state <= state_next;
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_reset) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= idle_next & ~aw_held_next & ~read_alone_next;
      wready_q <= idle_next & ~w_held_next & ~read_alone_next;
      arready_q <= idle_next & ~ar_held_next & ~aw_held_next & ~w_held_next;
    end
  end

  // address and data
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      write_flag <= 1'b0;
      write_value <= '0;
      write_strobe <= '0;
      read_address <= '0;
    end else begin
      if (aw_take) begin
        write_address <= s_axi_awaddr;
      end
      if (w_take) begin
        write_flag <= s_axi_wdata[31];
        write_value <= s_axi_wdata[6:0];
        write_strobe <= s_axi_wstrb;
      end
      if (ar_take) begin
        read_address <= s_axi_araddr;
      end
    end
  end

  // no register has fields in these bits
  assign unused_data = ^s_axi_wdata[30:7];

  // master DeviceID table, cleared only by the register block reset
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int n = 0; n < DEVICES; n++) begin
        device_table[n] <= '0;
      end
    end else if (start_write & write_to_core & is_table) begin
      device_table[table_index] <= {write_flag, write_value[PORT_W-1:0]};
    end
  end

  for (genvar n = 0; n < DEVICES; n++) begin : g_table
    assign table_entries[n*(PORT_W+1) +: PORT_W+1] = device_table[n];
  end

  // request to the core_clk stage, held until it is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      core_request <= 1'b0;
      core_request_probe <= 1'b0;
      core_request_index <= '0;
      core_request_data <= '0;
    end else if (start_write & write_to_core) begin
      core_request <= 1'b1;
      core_request_probe <= is_probe_select;
      core_request_index <= table_index;
      core_request_data <= is_probe_select ? write_value : {3'b000, write_flag, write_value[PORT_W-1:0]};
    end else if ((state == STATE_CORE) & core_taken) begin
      core_request <= 1'b0;
    end
  end

  // counter select and wait
  always_ff @(posedge clk) begin
    if (reset) begin
      counter_port <= '0;
      counter_index <= '0;
      wait_count <= '0;
    end else if (start_read) begin
      counter_port <= address[7:5];
      counter_index <= address[4:2];
      wait_count <= 4'(COUNTER_WAIT - 1);
    end else if ((state == STATE_COUNTER) & (wait_count != 4'd0)) begin
      wait_count <= wait_count - 4'd1;
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (reset) begin
      bvalid_q <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (start_write & ~write_to_core) begin
      bvalid_q <= 1'b1;
      s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if ((state == STATE_CORE) & core_taken) begin
      bvalid_q <= 1'b1;
      s_axi_bresp <= RESP_OKAY;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // read response
  always_ff @(posedge clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else if (start_read & ~(~read_error & is_counter)) begin
      rvalid_q <= 1'b1;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      s_axi_rdata <= read_value;
    end else if ((state == STATE_COUNTER) & (wait_count == 4'd0)) begin
      // READY stays low through the whole reload after a core reset, far
      // longer than the wait, so a count taken with READY high is whole
      rvalid_q <= 1'b1;
      s_axi_rresp <= ready ? RESP_OKAY : RESP_SLVERR;
      s_axi_rdata <= ready ? counter_value : '0;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

endmodule
