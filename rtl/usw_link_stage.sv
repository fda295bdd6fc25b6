module usw_link_stage
  import usw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         write_valid,
  input  logic         write_last,
  input  logic         write_class,
  input  logic [2:0]   write_bytes,
  input  logic [W-1:0] write_data,

  input  logic         read,
  output logic         head_last,
  output logic         head_class,
  output logic [2:0]   head_bytes,
  output logic [W-1:0] head_data,

  output logic [5:0]   frames,
  output logic         empty
);

  localparam int ENTRY_W = W + 5;

  logic [5:0]         write_pointer;
  logic [5:0]         read_pointer;
  logic [ENTRY_W-1:0] entry_in;
  logic [ENTRY_W-1:0] storage [STAGE_BEATS];
  logic [ENTRY_W-1:0] entry_out;
  logic               read_last;
  logic [5:0]         count;

  assign entry_in = {write_last, write_class, write_bytes, write_data};

  // storage, one clock gate an entry
  for (genvar i = 0; i < STAGE_BEATS; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    usw_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer == 6'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // no reset: an entry is read only after it has been written
    always_ff @(posedge entry_clk) begin
      entry <= entry_in;
    end

    assign storage[i] = entry;
  end

  assign entry_out = storage[read_pointer];
  assign head_last = entry_out[W+4];
  assign head_class = entry_out[W+3];
  assign head_bytes = entry_out[W+2:W];
  assign head_data = entry_out[W-1:0];
  assign read_last = read && head_last;

  // pointers and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      frames <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == 6'(STAGE_BEATS - 1)) ? '0 : write_pointer + 6'd1;
      end
      if (read) begin
        read_pointer <= (read_pointer == 6'(STAGE_BEATS - 1)) ? '0 : read_pointer + 6'd1;
      end
      count <= count + 6'(write_valid) - 6'(read);
      frames <= frames + 6'(write_valid && write_last) - 6'(read_last);
    end
  end

  assign empty = count == '0;

  assert property (@(posedge clk) disable iff (rst) !(write_valid && !read && count == 6'(STAGE_BEATS)));
  assert property (@(posedge clk) disable iff (rst) !(read && empty));

endmodule
