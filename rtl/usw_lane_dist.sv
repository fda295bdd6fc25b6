module usw_lane_dist
  import usw_pkg::*;
(
  input  logic                   tx_clk,
  input  logic                   tx_rst,
  input  logic [RMMI_W-1:0]      word_data,
  input  logic [RMMI_FLAGS-1:0]  word_flag,
  output logic [RMMI_W-1:0]      rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]  rmmi_tx_flag
);

  localparam logic [RMMI_W-1:0] IDLE_DATA = {56'd0, SYM_IDLE, 56'd0, SYM_IDLE};
  localparam logic [RMMI_FLAGS-1:0] IDLE_FLAG = 16'h0101;

  logic [RMMI_W-1:0]     lane_data;
  logic [RMMI_FLAGS-1:0] lane_flag;
  logic [RMMI_W-1:0]     idle_data;
  logic [RMMI_FLAGS-1:0] idle_flag;

  // byte j of the word goes to byte j/4 of lane j%4
  for (genvar j = 0; j < 16; j++) begin : g_byte
    assign lane_data[32*(j%4) + 8*(j/4) +: 8] = word_data[8*j +: 8];
    assign lane_flag[4*(j%4) + j/4] = word_flag[j];
    assign idle_data[32*(j%4) + 8*(j/4) +: 8] = IDLE_DATA[8*j +: 8];
    assign idle_flag[4*(j%4) + j/4] = IDLE_FLAG[j];
  end

  // output registers
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      rmmi_tx_data <= idle_data;
      rmmi_tx_flag <= idle_flag;
    end else begin
      rmmi_tx_data <= lane_data;
      rmmi_tx_flag <= lane_flag;
    end
  end

endmodule
