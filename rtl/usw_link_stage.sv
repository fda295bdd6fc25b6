module usw_link_stage
  import usw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         clear,

  input  logic         write_valid,
  input  logic         write_first,
  input  logic         write_last,
  input  logic         write_class,
  input  logic [2:0]   write_bytes,
  input  logic [W-1:0] write_data,

  // data beats
  input  logic         read,
  output logic         head_present,
  output logic [W-1:0] head_data,

  // frames whose first beat is in, oldest first
  input  logic         take_frame,
  output logic         frame_valid,
  output logic         frame_class,

  // lengths of frames whose last beat is in and not yet sent, oldest first
  input  logic         take_length,
  output logic         length_valid,
  output logic [5:0]   length_last_beat,
  output logic [2:0]   length_last_bytes
);

  // a frame is charged at least one unit, so staging never holds more frames than units
  localparam int FRAMES = STAGE_UNITS;
  localparam int LENGTH_W = 9;

  logic [5:0]         write_pointer;
  logic [5:0]         read_pointer;
  logic [5:0]         count;
  logic [W-1:0]       storage [STAGE_BEATS];
  logic [5:0]         write_beat;
  logic               class_queue [FRAMES];
  logic [3:0]         frame_write;
  logic [3:0]         frame_read;
  logic [3:0]         frame_count;
  logic               frame_push;
  logic [LENGTH_W-1:0] length_queue [FRAMES];
  logic [3:0]         length_write;
  logic [3:0]         length_read;
  logic [3:0]         length_count;
  logic               length_push;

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

  assign head_present = count != '0;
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

  // frame classes, known at the first beat
  assign frame_push = write_valid && write_first;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 0; i < FRAMES; i++) begin
        class_queue[i] <= 1'b0;
      end
      frame_write <= '0;
      frame_read <= '0;
      frame_count <= '0;
    end else begin
      if (frame_push) begin
        class_queue[frame_write] <= write_class;
        frame_write <= (frame_write == 4'(FRAMES - 1)) ? '0 : frame_write + 4'd1;
      end
      if (take_frame) begin
        frame_read <= (frame_read == 4'(FRAMES - 1)) ? '0 : frame_read + 4'd1;
      end
      frame_count <= frame_count + 4'(frame_push) - 4'(take_frame);
    end
  end

  assign frame_valid = frame_count != '0;
  assign frame_class = class_queue[frame_read];

  // frame lengths, known once the last beat is in
  assign length_push = write_valid && write_last;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int i = 0; i < FRAMES; i++) begin
        length_queue[i] <= '0;
      end
      length_write <= '0;
      length_read <= '0;
      length_count <= '0;
    end else begin
      if (length_push) begin
        length_queue[length_write] <= {write_beat, write_bytes};
        length_write <= (length_write == 4'(FRAMES - 1)) ? '0 : length_write + 4'd1;
      end
      if (take_length) begin
        length_read <= (length_read == 4'(FRAMES - 1)) ? '0 : length_read + 4'd1;
      end
      length_count <= length_count + 4'(length_push) - 4'(take_length);
    end
  end

  assign length_valid = length_count != '0;
  assign length_last_beat = length_queue[length_read][8:3];
  assign length_last_bytes = length_queue[length_read][2:0];

  assert property (@(posedge clk) disable iff (rst) !(write_valid && !read && count == 6'(STAGE_BEATS)));
  assert property (@(posedge clk) disable iff (rst) !(read && count == '0));
  assert property (@(posedge clk) disable iff (rst) !(frame_push && !take_frame && frame_count == 4'(FRAMES)));
  assert property (@(posedge clk) disable iff (rst) !(take_frame && !frame_valid));
  assert property (@(posedge clk) disable iff (rst) !(length_push && !take_length && length_count == 4'(FRAMES)));
  assert property (@(posedge clk) disable iff (rst) !(take_length && !length_valid));

endmodule
