module usw_top_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              axi_rst_n,
  input  logic              test_mode,
  input  logic              divider_held,
  input  logic              cfg_phase,
  output logic [COPIES-1:0] core_reset,
  output logic              axi_reset,
  output logic              axi_outputs_held
);

  // minimum lengths at the pins, in core_clk cycles: core_rst_n 2, and
  // axi_rst_n 6 (three cfg_clk cycles). The AXI reset passes two synchronizer
  // stages, the stretch register, which moves only on every second core edge,
  // and the gate in front of the handshake outputs, which moves only on
  // cfg_clk rising edges, so the outputs are held and the register block is in
  // reset 3 to 5 core cycles after the fall, and 6 where the first stage
  // misses the fall. A shorter pulse can end before that, and an access in
  // flight is then answered after the release.

  logic              core_synced;
  logic [COPIES-1:0] core_copy;
  logic              axi_synced;
  logic [1:0]        stretch_tail;
  logic              stretch;

  usw_reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_synced)
  );

  // one register for each block, placed beside it, so that no reset net
  // crosses the die within one cycle
  always_ff @(posedge clk) begin
    core_copy <= {COPIES{core_synced}};
  end

  assign core_reset = core_copy & {COPIES{~test_mode}};

  usw_reset_sync u_axi_sync (
    .clk       (clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out   (axi_synced)
  );

  // stretch over three steps, each between two cfg_clk edges, so that the
  // register block, which takes the reset through one more cfg_clk register,
  // is in reset at two cfg_clk edges or more once the divider runs; moving
  // only between cfg_clk edges, the registers are sampled alike in the
  // hardware and in a zero-delay simulation
  always_ff @(posedge clk) begin
    if (~cfg_phase) begin
      if (axi_synced | divider_held) begin
        stretch_tail <= 2'b11;
        stretch <= 1'b1;
      end else begin
        stretch_tail <= {1'b0, stretch_tail[1]};
        stretch <= stretch_tail[0];
      end
    end
  end

  assign axi_reset = stretch & ~test_mode;

  // the AXI handshake outputs take the stretched reset only on the core_clk
  // edges that are cfg_clk rising edges (cfg_phase high in the cycle before),
  // and on every edge at power-up, when cfg_clk stands still, so that the gate
  // in front of them has a whole cfg_clk cycle to the pins (a multicycle
  // exception in the constraints)
  logic outputs_held;

  always_ff @(posedge clk) begin
    if (cfg_phase | divider_held) begin
      outputs_held <= stretch | divider_held;
    end
  end

  assign axi_outputs_held = outputs_held & ~test_mode;

  // $past(1'b1) is low at the first edge, where no earlier value exists to compare
  a_outputs_held_on_cfg_edge: assert property (@(posedge clk) disable iff (divider_held)
    $past(1'b1) && outputs_held != $past(outputs_held) |-> $past(cfg_phase) || $past(divider_held));

endmodule
