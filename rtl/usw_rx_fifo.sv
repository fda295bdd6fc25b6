module usw_rx_fifo
  import usw_pkg::*;
(
  // write side
  input  logic                   rx_clk,
  input  logic                   rx_rst,
  input  logic [RMMI_W-1:0]      word_data,
  input  logic [RMMI_FLAGS-1:0]  word_flag,

  // read side
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  output logic                   rxb_valid,
  output logic [W-1:0]           rxb_data,
  output logic [BYTES_PER_BEAT-1:0] rxb_flag,
  output logic                   running
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;
  localparam int WORD_W = RMMI_W + RMMI_FLAGS;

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
  logic             read_empty;
  logic             read_half;
  logic             read_beat;
  logic [WORD_W-1:0] read_word;

  // write side, one word every rx_clk cycle
  usw_fifo_side #(
    .PTR_W (PTR_W)
  ) u_write_side (
    .clk            (rx_clk),
    .own_rst        (rx_rst),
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
  assign write = write_run & ~write_full;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [WORD_W-1:0] value;

    usw_clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write & write_address == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {word_flag, word_data};
    end

    assign memory[e] = value;
  end

  // read side, two beats a word
  usw_fifo_side #(
    .PTR_W (PTR_W)
  ) u_read_side (
    .clk            (core_clk),
    .own_rst        (core_rst),
    .peer_ready     (write_ready),
    .peer_engaged   (write_engaged),
    .peer_gray      (write_gray),
    .advance        (read_half),
    .ready          (read_ready),
    .run            (read_run),
    .engaged        (read_engaged),
    .address        (read_address),
    .gray           (read_gray),
    .peer_gray_sync (read_peer_gray)
  );

  assign read_empty = read_gray == read_peer_gray;
  assign read_beat = read_run & ~read_empty;
  assign read_word = memory[read_address];

  always_ff @(posedge core_clk) begin
    if (core_rst | ~read_run) begin
      read_half <= 1'b0;
      rxb_valid <= 1'b0;
      rxb_data <= '0;
      rxb_flag <= '0;
    end else begin
      rxb_valid <= read_beat;
      if (read_beat) begin
        read_half <= ~read_half;
        rxb_data <= read_half ? read_word[2*W-1:W] : read_word[W-1:0];
        rxb_flag <= read_half ? read_word[RMMI_W+RMMI_FLAGS-1:RMMI_W+BYTES_PER_BEAT] : read_word[RMMI_W+BYTES_PER_BEAT-1:RMMI_W];
      end
    end
  end

  assign running = read_run;

  // the core side drains two words for every one written, so the write side never finds the FIFO full
  a_no_overflow: assert property (@(posedge rx_clk) disable iff (rx_rst) !write_run || !write_full);

endmodule
