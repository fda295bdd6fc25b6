module usw_top_divider (
  input  logic clk,
  input  logic hold,
  output logic divided
);

  always_ff @(posedge clk) begin
    if (hold) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

endmodule
