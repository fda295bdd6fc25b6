module usw_cfg_clock (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic divided,
  output logic cfg_phase,
  output logic divider_held
);

  logic power_up_n;
  logic started;
  logic divider_hold;

  // held only while both resets are asserted
  assign power_up_n = core_rst_n | axi_rst_n;

  usw_reset_sync u_hold_sync (
    .clk       (core_clk),
    .rst_n_in  (power_up_n),
    .test_mode (test_mode),
    .rst_out   (divider_held)
  );

  // the first rising edge comes one cycle after the release, so that cfg_phase can announce it
  always_ff @(posedge core_clk) begin
    if (divider_held) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign divider_hold = divider_held | ~started;

  usw_top_divider u_cfg_div (
    .clk     (core_clk),
    .hold    (divider_hold),
    .divided (divided)
  );

  // the phase flop runs beside the divider and holds its complement once
  // started, so the divided clock net never feeds data; it stays low while
  // the divider is held
  always_ff @(posedge core_clk) begin
    if (divider_held) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= ~started | ~cfg_phase;
    end
  end

endmodule
