module usw_link_parser
  import usw_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                beat_valid,
  input  logic [W-1:0]        beat_data,
  input  logic [7:0]          beat_flag,

  // frame events
  output logic                frame_start,
  output logic                frame_class,
  output logic [SEQ_W-1:0]    frame_sequence,
  output logic                frame_data_valid,
  output logic [W-1:0]        frame_data,
  output logic                frame_end,
  output logic                frame_good,
  output logic [LEN_W-1:0]    frame_bytes,

  // control beats with a good crc
  output logic                control_afc,
  output logic                control_nac,
  output logic                control_init,
  output logic                control_class,
  output logic [SEQ_W-1:0]    control_sequence,
  output logic [7:0]          control_credit,
  output logic                control_init_seen,
  output logic                control_init_up,

  output logic                error
);

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    DISCARD
  } state_t;

  // input register and symbol decode
  logic [W-1:0] in_data;
  logic         in_is_data;
  logic         in_is_sof;
  logic         in_is_eof;
  logic         in_is_afc;
  logic         in_is_nac;
  logic         in_is_init;
  logic         in_is_other;
  logic         in_is_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_data <= '0;
      in_is_data <= 1'b0;
      in_is_sof <= 1'b0;
      in_is_eof <= 1'b0;
      in_is_afc <= 1'b0;
      in_is_nac <= 1'b0;
      in_is_init <= 1'b0;
      in_is_other <= 1'b0;
      in_is_bad <= 1'b0;
    end else begin
      in_data <= beat_data;
      in_is_data <= beat_valid && beat_flag == 8'h00;
      in_is_sof <= beat_valid && beat_flag == 8'h01 && beat_data[7:0] == SYM_SOF;
      in_is_eof <= beat_valid && beat_flag == 8'h01 && beat_data[7:0] == SYM_EOF;
      in_is_afc <= beat_valid && beat_flag == 8'h01 && beat_data[7:0] == SYM_AFC;
      in_is_nac <= beat_valid && beat_flag == 8'h01 && beat_data[7:0] == SYM_NAC;
      in_is_init <= beat_valid && beat_flag == 8'h01 && beat_data[7:0] == SYM_INIT;
      in_is_other <= beat_valid && beat_flag == 8'h01 && beat_data[7:0] != SYM_SOF && beat_data[7:0] != SYM_EOF
                     && beat_data[7:0] != SYM_AFC && beat_data[7:0] != SYM_NAC && beat_data[7:0] != SYM_INIT;
      in_is_bad <= beat_valid && beat_flag != 8'h00 && beat_flag != 8'h01;
    end
  end

  // framing and crc
  state_t      state;
  logic [5:0]  beats;
  logic [15:0] crc;
  logic [15:0] crc_frame;
  logic [15:0] crc_control;
  logic [W-1:0] zeroed;
  logic        in_is_control;
  logic        in_frame;
  logic        too_long;

  assign zeroed = {16'd0, in_data[47:0]};
  assign in_is_control = in_is_afc || in_is_nac || in_is_init;
  assign in_frame = state == FRAME;
  assign too_long = beats == 6'(MAX_FRAME_BEATS);

  usw_crc16 u_crc_frame (
    .crc_in  (in_is_sof ? 16'hFFFF : crc),
    .data    (in_is_eof ? zeroed : in_data),
    .crc_out (crc_frame)
  );

  usw_crc16 u_crc_control (
    .crc_in  (16'hFFFF),
    .data    (zeroed),
    .crc_out (crc_control)
  );

  logic         mid_start;
  logic         mid_class;
  logic [SEQ_W-1:0] mid_sequence;
  logic         mid_data_valid;
  logic [W-1:0] mid_data;
  logic         mid_end;
  logic         mid_abort;
  logic [15:0]  mid_crc_sent;
  logic [15:0]  mid_crc_frame;
  logic [15:0]  mid_length;
  logic [5:0]   mid_beats;
  logic         mid_control;
  logic         mid_afc;
  logic         mid_nac;
  logic         mid_init;
  logic [15:0]  mid_crc_control;
  logic [7:0]   mid_credit;
  logic         mid_up;
  logic         mid_stray;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      beats <= '0;
      crc <= 16'hFFFF;
      mid_start <= 1'b0;
      mid_class <= 1'b0;
      mid_sequence <= '0;
      mid_data_valid <= 1'b0;
      mid_data <= '0;
      mid_end <= 1'b0;
      mid_abort <= 1'b0;
      mid_crc_sent <= '0;
      mid_crc_frame <= '0;
      mid_length <= '0;
      mid_beats <= '0;
      mid_control <= 1'b0;
      mid_afc <= 1'b0;
      mid_nac <= 1'b0;
      mid_init <= 1'b0;
      mid_crc_control <= '0;
      mid_credit <= '0;
      mid_up <= 1'b0;
      mid_stray <= 1'b0;
    end else begin
      mid_start <= 1'b0;
      mid_data_valid <= 1'b0;
      mid_end <= 1'b0;
      mid_abort <= 1'b0;
      mid_control <= 1'b0;
      mid_stray <= 1'b0;

      // state
      case (state)
        IDLE: begin
          if (in_is_sof) begin
            state <= FRAME;
          end else if (in_is_data) begin
            state <= DISCARD;
          end
        end
        FRAME: begin
          if (in_is_eof || in_is_control || in_is_other) begin
            state <= IDLE;
          end else if (in_is_sof || in_is_bad || (in_is_data && too_long)) begin
            state <= DISCARD;
          end
        end
        default: begin
          if (in_is_sof) begin
            state <= FRAME;
          end else if (in_is_eof || in_is_control || in_is_other) begin
            state <= IDLE;
          end
        end
      endcase

      // running crc and beat count
      if (in_is_sof || (in_frame && in_is_data)) begin
        crc <= crc_frame;
      end
      if (in_is_sof) begin
        beats <= '0;
      end else if (in_frame && in_is_data && !too_long) begin
        beats <= beats + 6'd1;
      end

      // events
      if (in_is_sof && !in_frame) begin
        mid_start <= 1'b1;
        mid_class <= in_data[8];
        mid_sequence <= in_data[16+SEQ_W-1:16];
      end
      if (in_frame && in_is_data && !too_long) begin
        mid_data_valid <= 1'b1;
        mid_data <= in_data;
      end
      if (in_frame && in_is_eof) begin
        mid_end <= 1'b1;
        mid_crc_sent <= in_data[63:48];
        mid_crc_frame <= crc_frame;
        mid_length <= in_data[23:8];
        mid_beats <= beats;
      end
      if (in_frame && (in_is_sof || in_is_bad || in_is_control || in_is_other || (in_is_data && too_long))) begin
        mid_abort <= 1'b1;
      end
      if (in_is_control) begin
        mid_control <= 1'b1;
        mid_afc <= in_is_afc;
        mid_nac <= in_is_nac;
        mid_init <= in_is_init;
        mid_crc_sent <= in_data[63:48];
        mid_crc_control <= crc_control;
        mid_class <= in_data[8];
        mid_sequence <= in_data[16+SEQ_W-1:16];
        mid_credit <= in_data[31:24];
        mid_up <= in_data[9];
      end
      if ((state == IDLE && (in_is_data || in_is_eof)) || in_is_bad) begin
        mid_stray <= 1'b1;
      end
    end
  end

  // checks and outputs
  logic [LEN_W:0] length_beats;
  logic           length_good;
  logic           crc_frame_good;
  logic           crc_control_good;

  assign length_beats = ({1'b0, mid_length[LEN_W-1:0]} + (LEN_W+1)'(7)) >> 3;
  assign length_good = mid_length != 16'd0 && mid_length <= 16'(MAX_FRAME_BYTES)
                       && length_beats == (LEN_W+1)'(mid_beats);
  assign crc_frame_good = mid_crc_frame == mid_crc_sent;
  assign crc_control_good = mid_crc_control == mid_crc_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      frame_class <= 1'b0;
      frame_sequence <= '0;
      frame_data_valid <= 1'b0;
      frame_data <= '0;
      frame_end <= 1'b0;
      frame_good <= 1'b0;
      frame_bytes <= '0;
      control_afc <= 1'b0;
      control_nac <= 1'b0;
      control_init <= 1'b0;
      control_class <= 1'b0;
      control_sequence <= '0;
      control_credit <= '0;
      control_init_seen <= 1'b0;
      control_init_up <= 1'b0;
      error <= 1'b0;
    end else begin
      frame_start <= mid_start;
      frame_data_valid <= mid_data_valid;
      frame_end <= mid_end || mid_abort;
      frame_good <= mid_end && crc_frame_good && length_good;
      control_afc <= mid_control && mid_afc && crc_control_good;
      control_nac <= mid_control && mid_nac && crc_control_good;
      control_init <= mid_control && mid_init && crc_control_good;
      error <= (mid_end && !(crc_frame_good && length_good)) || mid_abort || (mid_control && !crc_control_good) || mid_stray;
      if (mid_start) begin
        frame_class <= mid_class;
        frame_sequence <= mid_sequence;
      end
      if (mid_data_valid) begin
        frame_data <= mid_data;
      end
      if (mid_end) begin
        frame_bytes <= mid_length[LEN_W-1:0];
      end
      if (mid_control) begin
        control_class <= mid_class;
        control_sequence <= mid_sequence;
        control_credit <= mid_credit;
        control_init_seen <= mid_class;
        control_init_up <= mid_up;
      end
    end
  end

endmodule
