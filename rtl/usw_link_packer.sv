module usw_link_packer
  import usw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  beat_valid,
  input  logic [W-1:0]          beat,
  input  logic                  beat_control,
  input  logic                  beat_open,
  output logic [2:0]            count,

  output logic                  txw_valid,
  output logic [2*W-1:0]        txw_data,
  output logic [2*BYTES_PER_BEAT-1:0] txw_flag,
  input  logic                  txw_ready
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = W + 2;
  localparam logic [W-1:0] IDLE_BEAT = {56'd0, SYM_IDLE};

  logic [ENTRY_W-1:0] queue [DEPTH];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [ENTRY_W-1:0] head;
  logic               head_valid;
  logic               low_valid;
  logic [W-1:0]       low_beat;
  logic               low_control;
  logic               low_open;
  logic               out_free;
  logic               pop;
  logic               pair;
  logic               pad;

  // beat queue
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= '0;
      end
      write_pointer <= '0;
    end else if (beat_valid) begin
      queue[write_pointer] <= {beat_open, beat_control, beat};
      write_pointer <= write_pointer + 2'd1;
    end
  end

  assign head = queue[read_pointer];
  assign head_valid = count != '0;

  // pairing
  assign out_free = !txw_valid || txw_ready;
  assign pair = low_valid && head_valid && out_free;
  assign pad = low_valid && !head_valid && !low_open && out_free;
  assign pop = head_valid && (!low_valid || pair);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(beat_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid <= 1'b0;
      low_beat <= '0;
      low_control <= 1'b0;
      low_open <= 1'b0;
    end else if (pop && !low_valid) begin
      low_valid <= 1'b1;
      low_beat <= head[W-1:0];
      low_control <= head[W];
      low_open <= head[W+1];
    end else if (pair || pad) begin
      low_valid <= 1'b0;
    end
  end

  // word register toward the transmit fifo
  always_ff @(posedge clk) begin
    if (rst) begin
      txw_valid <= 1'b0;
      txw_data <= '0;
      txw_flag <= '0;
    end else if (pair) begin
      txw_valid <= 1'b1;
      txw_data <= {head[W-1:0], low_beat};
      txw_flag <= {7'd0, head[W], 7'd0, low_control};
    end else if (pad) begin
      txw_valid <= 1'b1;
      txw_data <= {IDLE_BEAT, low_beat};
      txw_flag <= {8'h01, 7'd0, low_control};
    end else if (txw_ready) begin
      txw_valid <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(beat_valid && !pop && count == 3'(DEPTH)));

endmodule
