module usw_router_table
  import usw_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // copy write
  input  logic                write_valid,
  input  logic [DEVID_W-1:0]  write_index,
  input  logic [PORT_W:0]     write_entry,

  // lookup, one cycle
  input  logic                lookup_valid,
  input  logic [DEVID_W-1:0]  lookup_index,
  output logic [PORT_W:0]     result_entry
);

  logic [PORT_W:0] entry [DEVICES];

  // entries
  for (genvar d = 0; d < DEVICES; d++) begin : g_entry
    logic            entry_clk;
    logic [PORT_W:0] value;

    usw_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_valid & write_index == DEVID_W'(d))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= rst ? '0 : write_entry;
    end

    assign entry[d] = value;
  end

  // a lookup in the cycle of a write reads the old entry
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      result_entry <= entry[lookup_index];
    end
  end

endmodule
