module usw_lane_merge
  import usw_pkg::*;
(
  input  logic                   rx_clk,
  input  logic [RMMI_W-1:0]      rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]  rmmi_rx_flag,
  output logic [RMMI_W-1:0]      word_data,
  output logic [RMMI_FLAGS-1:0]  word_flag
);

  logic [RMMI_W-1:0]     capture_data;
  logic [RMMI_FLAGS-1:0] capture_flag;
  logic [RMMI_W-1:0]     lane_data;
  logic [RMMI_FLAGS-1:0] lane_flag;

  // the PHY changes the lanes 150 ps after the clock pin, too early for a rising-edge capture, so they are taken on the falling edge
  always_ff @(negedge rx_clk) begin
    capture_data <= rmmi_rx_data;
    capture_flag <= rmmi_rx_flag;
  end

  // retime
  always_ff @(posedge rx_clk) begin
    lane_data <= capture_data;
    lane_flag <= capture_flag;
  end

  // byte j of the word is byte j/4 of lane j%4
  for (genvar j = 0; j < 16; j++) begin : g_byte
    assign word_data[8*j +: 8] = lane_data[32*(j%4) + 8*(j/4) +: 8];
    assign word_flag[j] = lane_flag[4*(j%4) + j/4];
  end

endmodule
