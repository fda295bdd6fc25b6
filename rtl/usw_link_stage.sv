module usw_link_stage
  import usw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         clear,

  input  logic         write_valid,
  input  logic         write_last,
  input  logic         write_class,
  input  logic [2:0]   write_bytes,
  input  logic [W-1:0] write_data,

  // data beats
  input  logic         read,
  output logic [W-1:0] head_data,

  // complete frames, oldest first
  input  logic         take_frame,
  output logic         frame_valid,
  output logic         frame_class,
  output logic [5:0]   frame_last_beat,
  output logic [2:0]   frame_last_bytes
);

  // a frame is charged at least one unit, so staging never holds more frames than units
  localparam int FRAMES = STAGE_UNITS;
  localparam int FRAME_W = 10;

  logic [5:0]         write_pointer;
  logic [5:0]         read_pointer;
  logic [5:0]         count;
  logic [W-1:0]       storage [STAGE_BEATS];
  logic [5:0]         write_beat;
  logic [FRAME_W-1:0] frame_queue [FRAMES];
  logic [3:0]         frame_write;
  logic [3:0]         frame_read;
  logic [3:0]         frame_count;
  logic               frame_push;

  // storage, one clock gate an entry
  for (genvar i = 0; i < STAGE_BEATS; i++) begin : g_entry
    logic         entry_clk;
    logic [W-1:0] entry;

    usw_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer == 6'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    // no reset: an entry is read only after it has been written
    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign storage[i] = entry;
  end

  assign head_data = storage[read_pointer];

  // beat pointers
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      write_beat <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == 6'(STAGE_BEATS - 1)) ? '0 : write_pointer + 6'd1;
        write_beat <= write_last ? '0 : write_beat + 6'd1;
      end
      if (read) begin
        read_pointer <= (read_pointer == 6'(STAGE_BEATS - 1)) ? '0 : read_pointer + 6'd1;
      end
      count <= count + 6'(write_valid) - 6'(read);
    end
  end

  // frame lengths, known once the last beat is in
  assign frame_push = write_valid && write_last;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 0; i < FRAMES; i++) begin
        frame_queue[i] <= '0;
      end
      frame_write <= '0;
      frame_read <= '0;
      frame_count <= '0;
    end else begin
      if (frame_push) begin
        frame_queue[frame_write] <= {write_class, write_beat, write_bytes};
        frame_write <= (frame_write == 4'(FRAMES - 1)) ? '0 : frame_write + 4'd1;
      end
      if (take_frame) begin
        frame_read <= (frame_read == 4'(FRAMES - 1)) ? '0 : frame_read + 4'd1;
      end
      frame_count <= frame_count + 4'(frame_push) - 4'(take_frame);
    end
  end

  assign frame_valid = frame_count != '0;
  assign frame_class = frame_queue[frame_read][9];
  assign frame_last_beat = frame_queue[frame_read][8:3];
  assign frame_last_bytes = frame_queue[frame_read][2:0];

  assert property (@(posedge clk) disable iff (rst) !(write_valid && !read && count == 6'(STAGE_BEATS)));
  assert property (@(posedge clk) disable iff (rst) !(read && count == '0));
  assert property (@(posedge clk) disable iff (rst) !(frame_push && !take_frame && frame_count == 4'(FRAMES)));
  assert property (@(posedge clk) disable iff (rst) !(take_frame && !frame_valid));

endmodule
