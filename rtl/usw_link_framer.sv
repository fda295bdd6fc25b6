module usw_link_framer
  import usw_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic [W-1:0] beat,
  input  logic         beat_control,
  input  logic         frame_start,
  input  logic         frame_end,
  input  logic         from_memory,
  input  logic [W-1:0] memory_data,

  output logic         out_valid,
  output logic [W-1:0] out_beat,
  output logic         out_control,
  output logic         out_open
);

  logic [W-1:0] content;
  logic [15:0]  crc;
  logic [15:0]  crc_start;
  logic [15:0]  crc_next;

  // the end beat enters its own crc with bytes 6 and 7 zero
  assign content = from_memory ? memory_data : beat;
  assign crc_start = frame_start ? 16'hFFFF : crc;

  usw_crc16 u_crc (
    .crc_in  (crc_start),
    .data    (content),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc <= 16'hFFFF;
    end else if (beat_valid && (frame_start || !beat_control)) begin
      crc <= crc_next;
    end
  end

  assign out_valid = beat_valid;
  assign out_beat = frame_end ? {crc_next, content[47:0]} : content;
  assign out_control = beat_control;
  assign out_open = beat_valid && (frame_start || !beat_control);

endmodule
