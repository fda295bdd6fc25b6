module usw_crossbar
  import usw_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // beats from the input buffers
  input  logic [PORTS-1:0]             beat_valid,
  input  logic [PORTS-1:0]             beat_first,
  input  logic [PORTS-1:0]             beat_last,
  input  logic [PORTS-1:0]             beat_class,
  input  logic [PORTS-1:0][2:0]        beat_bytes,
  input  logic [PORTS-1:0][PORT_W-1:0] beat_output,
  input  logic [PORTS-1:0][W-1:0]      beat_data,

  // output state from the allocator
  input  logic [PORTS-1:0]             out_quiet,

  // to the output partitions
  output logic [PORTS-1:0]             xo_valid,
  output logic [PORTS-1:0]             xo_first,
  output logic [PORTS-1:0]             xo_last,
  output logic [PORTS-1:0]             xo_class,
  output logic [PORTS-1:0][2:0]        xo_bytes,
  output logic [PORTS-1:0][W-1:0]      xo_data,
  output logic [PORTS-1:0]             xo_quiet
);

  logic [PORTS-1:0][PORTS-1:0] in_route;
  logic [PORTS-1:0]            in_first;
  logic [PORTS-1:0]            in_last;
  logic [PORTS-1:0]            in_class;
  logic [PORTS-1:0][2:0]       in_bytes;
  logic [PORTS-1:0][W-1:0]     in_data;
  logic [PORTS-1:0]            in_clock;

  logic [PORTS-1:0][PORTS-1:0] out_select;
  logic [PORTS-1:0]            out_load;
  logic [PORTS-1:0]            out_first;
  logic [PORTS-1:0]            out_last;
  logic [PORTS-1:0]            out_class;
  logic [PORTS-1:0][2:0]       out_bytes;
  logic [PORTS-1:0]            out_clock;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_route <= '0;
      in_first <= '0;
      in_last  <= '0;
      in_class <= '0;
      in_bytes <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        for (int o = 0; o < PORTS; o++) begin
          in_route[i][o] <= beat_valid[i] && beat_output[i] == PORT_W'(o);
        end
      end
      in_first <= beat_first;
      in_last  <= beat_last;
      in_class <= beat_class;
      in_bytes <= beat_bytes;
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_input
    usw_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid[i]),
      .test_enable (scan_en),
      .gated_clk   (in_clock[i])
    );

    logic [W-1:0] data;

    always_ff @(posedge in_clock[i]) begin
      data <= beat_data[i];
    end

    assign in_data[i] = data;
  end

  // the select of an output is the route of the beat in its input register
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        out_select[o][i] = in_route[i][o];
      end
      out_load[o] = |out_select[o];
      out_first[o] = |(out_select[o] & in_first);
      out_last[o] = |(out_select[o] & in_last);
      out_class[o] = |(out_select[o] & in_class);
      out_bytes[o] = '0;
      for (int i = 0; i < PORTS; i++) begin
        out_bytes[o] = out_bytes[o] | (in_bytes[i] & {3{out_select[o][i]}});
      end
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      xo_valid <= '0;
      xo_first <= '0;
      xo_last  <= '0;
      xo_class <= '0;
      xo_bytes <= '0;
      xo_quiet <= '0;
    end else begin
      xo_valid <= out_load;
      xo_first <= out_first;
      xo_last  <= out_last;
      xo_class <= out_class;
      xo_bytes <= out_bytes;
      xo_quiet <= out_quiet;
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    logic [W-1:0] select_data;
    logic [W-1:0] data;

    always_comb begin
      select_data = '0;
      for (int i = 0; i < PORTS; i++) begin
        select_data = select_data | (in_data[i] & {W{out_select[o][i]}});
      end
    end

    usw_clock_gate u_gate (
      .clk         (clk),
      .enable      (out_load[o]),
      .test_enable (scan_en),
      .gated_clk   (out_clock[o])
    );

    always_ff @(posedge out_clock[o]) begin
      data <= select_data;
    end

    assign xo_data[o] = data;
  end

  // one input a cycle for each output
  for (genvar o = 0; o < PORTS; o++) begin : g_check
    a_one_source: assert property (@(posedge clk) disable iff (rst) (out_select[o] & (out_select[o] - PORTS'(1))) == '0);
  end

endmodule
