// bench model of the synchronizer: a changing input may resolve one cycle late, chosen at random for each bit
module usw_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;
  logic              late;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
      late <= 1'b0;
    end else if (d != stage[0] && !late && $urandom_range(0, 1) == 0) begin
      stage <= {stage[STAGES-2:0], stage[0]};
      late <= 1'b1;
    end else begin
      stage <= {stage[STAGES-2:0], d};
      late <= 1'b0;
    end
  end

  assign q = stage[STAGES-1];

endmodule
