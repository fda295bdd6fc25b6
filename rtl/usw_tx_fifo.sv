module usw_tx_fifo
  import usw_pkg::*;
(
  // write side
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   txw_valid,
  output logic                   txw_ready,
  input  logic [RMMI_W-1:0]      txw_data,
  input  logic [RMMI_FLAGS-1:0]  txw_flag,
  output logic                   running,

  // read side
  input  logic                   tx_clk,
  input  logic                   tx_rst,
  output logic [RMMI_W-1:0]      word_data,
  output logic [RMMI_FLAGS-1:0]  word_flag
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;
  localparam int WORD_W = RMMI_W + RMMI_FLAGS;

  // idle beats in both halves of the word
  localparam logic [RMMI_W-1:0] IDLE_DATA = {56'd0, SYM_IDLE, 56'd0, SYM_IDLE};
  localparam logic [RMMI_FLAGS-1:0] IDLE_FLAG = 16'h0101;

  logic [WORD_W-1:0] memory [DEPTH];

  logic             write_ready;
  logic             write_run;
  logic             write_engaged;
  logic [PTR_W-2:0] write_address;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_peer_gray;
  logic             write_full;
  logic             write;

  logic             read_ready;
  logic             read_run;
  logic             read_engaged;
  logic [PTR_W-2:0] read_address;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_peer_gray;
  logic             read;
  logic [WORD_W-1:0] read_word;

  // write side
  usw_fifo_side #(
    .PTR_W (PTR_W)
  ) u_write_side (
    .clk            (core_clk),
    .own_rst        (core_rst),
    .peer_ready     (read_ready),
    .peer_engaged   (read_engaged),
    .peer_gray      (read_gray),
    .advance        (write),
    .ready          (write_ready),
    .run            (write_run),
    .engaged        (write_engaged),
    .address        (write_address),
    .gray           (write_gray),
    .peer_gray_sync (write_peer_gray)
  );

  assign write_full = write_gray == {~write_peer_gray[PTR_W-1:PTR_W-2], write_peer_gray[PTR_W-3:0]};
  assign txw_ready = write_run & ~write_full;
  assign write = txw_valid & txw_ready;
  assign running = write_run;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [WORD_W-1:0] value;

    usw_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write & write_address == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {txw_flag, txw_data};
    end

    assign memory[e] = value;
  end

  // read side, one word every tx_clk cycle, idle when empty or stopped
  usw_fifo_side #(
    .PTR_W (PTR_W)
  ) u_read_side (
    .clk            (tx_clk),
    .own_rst        (tx_rst),
    .peer_ready     (write_ready),
    .peer_engaged   (write_engaged),
    .peer_gray      (write_gray),
    .advance        (read),
    .ready          (read_ready),
    .run            (read_run),
    .engaged        (read_engaged),
    .address        (read_address),
    .gray           (read_gray),
    .peer_gray_sync (read_peer_gray)
  );

  assign read = read_run & read_gray != read_peer_gray;
  assign read_word = memory[read_address];
  assign word_data = read ? read_word[RMMI_W-1:0] : IDLE_DATA;
  assign word_flag = read ? read_word[WORD_W-1:RMMI_W] : IDLE_FLAG;

endmodule
