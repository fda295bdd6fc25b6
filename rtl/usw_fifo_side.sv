module usw_fifo_side #(
  parameter int PTR_W = 4
) (
  input  logic             clk,
  input  logic             own_rst,

  // from the other side, in its clock
  input  logic             peer_ready,
  input  logic             peer_engaged,
  input  logic [PTR_W-1:0] peer_gray,

  input  logic             advance,

  output logic             ready,
  output logic             run,
  output logic             engaged,
  output logic [PTR_W-2:0] address,
  output logic [PTR_W-1:0] gray,
  output logic [PTR_W-1:0] peer_gray_sync
);

  logic peer_ready_sync;
  logic peer_engaged_sync;
  logic clear;
  logic down;
  logic [PTR_W-1:0] count;
  logic [PTR_W-1:0] count_next;

  // the flags are synchronized without a reset, because a reset on this side must not look like the other side stopping
  usw_sync u_peer_ready (
    .clk (clk),
    .rst (1'b0),
    .d   (peer_ready),
    .q   (peer_ready_sync)
  );

  usw_sync u_peer_engaged (
    .clk (clk),
    .rst (1'b0),
    .d   (peer_engaged),
    .q   (peer_engaged_sync)
  );

  for (genvar b = 0; b < PTR_W; b++) begin : g_pointer
    usw_sync u_peer_gray (
      .clk (clk),
      .rst (own_rst),
      .d   (peer_gray[b]),
      .q   (peer_gray_sync[b])
    );
  end

  // start and stop handshake
  // a reset on either side reaches the other as ready going low, and engaged (running, or the other side seen ready) keeps no reset so that it outlives a short one
  // a side starts once the other is ready and engaged, and clears its pointer only while the other is not engaged, so no side runs across the jump
  // resets of 64 core_clk, 16 rx_clk or 16 tx_clk cycles leave both sides stopped at zero when they end, and shorter ones restart as cleanly but later
  assign clear = ~run & ~peer_engaged_sync;
  assign down = run & ~peer_ready_sync;

  always_ff @(posedge clk) begin
    if (own_rst | down) begin
      ready <= 1'b0;
      run <= 1'b0;
    end else begin
      ready <= ready | clear;
      run <= ready & peer_ready_sync & peer_engaged_sync;
    end
  end

  always_ff @(posedge clk) begin
    engaged <= run | peer_ready_sync;
  end

  // pointer
  assign count_next = count + PTR_W'(1);

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      gray <= '0;
    end else if (run & advance) begin
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

  assign address = count[PTR_W-2:0];

endmodule
