module usw_link_replay_table
  import usw_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              clear,

  // data beat written at the class head
  input  logic              write_valid,
  input  logic              write_class,
  output logic [LINE_W-1:0] write_line,

  // frame entries, first line at the start beat and length at the end beat
  input  logic              start_valid,
  input  logic              start_class,
  input  logic [3:0]        start_index,
  input  logic              end_valid,
  input  logic              end_class,
  input  logic [3:0]        end_index,
  input  logic [LEN_W-1:0]  end_bytes,

  // acknowledged lines released up to the oldest frame still held
  input  logic              release_valid,
  input  logic              release_class,
  input  logic              release_all,
  input  logic [3:0]        release_index,

  // frame lookup for replay, registered
  input  logic              lookup_valid,
  input  logic              lookup_class,
  input  logic [3:0]        lookup_index,
  output logic [$clog2(REPLAY_LINES_PER_CLASS)-1:0] lookup_line,
  output logic [LEN_W-1:0]  lookup_bytes,

  output logic [CLASSES*8-1:0] free_lines
);

  localparam int OFFSET_W = $clog2(REPLAY_LINES_PER_CLASS);

  logic [OFFSET_W:0]   head [CLASSES];
  logic [OFFSET_W:0]   tail [CLASSES];
  logic [OFFSET_W:0]   used [CLASSES];
  logic [OFFSET_W-1:0] first_line [CLASSES][WINDOW];
  logic [LEN_W-1:0]    frame_bytes [CLASSES][WINDOW];

  assign write_line = {write_class, head[write_class][OFFSET_W-1:0]};

  // region pointers
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    assign used[c] = head[c] - tail[c];
    assign free_lines[c*8 +: 8] = 8'(REPLAY_LINES_PER_CLASS) - 8'(used[c]);

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        head[c] <= '0;
        tail[c] <= '0;
      end else begin
        if (write_valid && write_class == c) begin
          head[c] <= head[c] + 1'b1;
        end
        if (release_valid && release_class == c) begin
          if (release_all) begin
            tail[c] <= head[c];
          end else begin
            tail[c] <= {tail[c][OFFSET_W] ^ (first_line[c][release_index] < tail[c][OFFSET_W-1:0]), first_line[c][release_index]};
          end
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst) used[c] <= (OFFSET_W+1)'(REPLAY_LINES_PER_CLASS));
    assert property (@(posedge clk) disable iff (rst) !(write_valid && write_class == c && used[c] == (OFFSET_W+1)'(REPLAY_LINES_PER_CLASS)));
  end

  // frame entries, one clock gate a field for a group of eight
  localparam int GROUP = 8;
  localparam int GROUP_W = $clog2(GROUP);

  for (genvar c = 0; c < CLASSES; c++) begin : g_entry_class
    for (genvar g = 0; g < WINDOW / GROUP; g++) begin : g_group
      logic start_clk;
      logic end_clk;

      usw_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start_valid && start_class == c && start_index[3:GROUP_W] == (4-GROUP_W)'(g)),
        .test_enable (test_enable),
        .gated_clk   (start_clk)
      );

      usw_clock_gate u_end_gate (
        .clk         (clk),
        .enable      (end_valid && end_class == c && end_index[3:GROUP_W] == (4-GROUP_W)'(g)),
        .test_enable (test_enable),
        .gated_clk   (end_clk)
      );

      for (genvar k = 0; k < GROUP; k++) begin : g_entry
        logic [OFFSET_W-1:0] line;
        logic [LEN_W-1:0]    length;

        // no reset: an entry is looked up only for a frame that has been sent
        always_ff @(posedge start_clk) begin
          if (start_index[GROUP_W-1:0] == GROUP_W'(k)) begin
            line <= head[c][OFFSET_W-1:0];
          end
        end

        always_ff @(posedge end_clk) begin
          if (end_index[GROUP_W-1:0] == GROUP_W'(k)) begin
            length <= end_bytes;
          end
        end

        assign first_line[c][GROUP*g+k] = line;
        assign frame_bytes[c][GROUP*g+k] = length;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_line <= '0;
      lookup_bytes <= '0;
    end else if (lookup_valid) begin
      lookup_line <= first_line[lookup_class][lookup_index];
      lookup_bytes <= frame_bytes[lookup_class][lookup_index];
    end
  end

endmodule
