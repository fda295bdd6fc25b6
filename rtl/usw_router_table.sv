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

  // entries, one clock gate for a group of eight
  localparam int GROUP = 8;
  localparam int GROUP_W = $clog2(GROUP);

  for (genvar g = 0; g < DEVICES / GROUP; g++) begin : g_group
    logic group_clk;

    usw_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_valid & write_index[DEVID_W-1:GROUP_W] == (DEVID_W-GROUP_W)'(g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    for (genvar k = 0; k < GROUP; k++) begin : g_entry
      logic [PORT_W:0] value;

      always_ff @(posedge group_clk) begin
        if (rst) begin
          value <= '0;
        end else if (write_index[GROUP_W-1:0] == GROUP_W'(k)) begin
          value <= write_entry;
        end
      end

      assign entry[GROUP*g+k] = value;
    end
  end

  // a lookup in the cycle of a write reads the old entry
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      result_entry <= entry[lookup_index];
    end
  end

endmodule
