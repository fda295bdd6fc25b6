module usw_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] stage;

  // no flop here has an asynchronous reset, so rst_n_in must stay low for at least two clk cycles
  always_ff @(posedge clk) begin
    stage <= {stage[0], ~rst_n_in};
  end

  assign rst_out = stage[1] & ~test_mode;

endmodule
