module usw_link_tx
  import usw_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,

  // crossbar beats, registered once
  input  logic                        xo_valid,
  input  logic                        xo_first,
  input  logic                        xo_last,
  input  logic                        xo_class,
  input  logic [2:0]                  xo_bytes,
  input  logic [W-1:0]                xo_data,
  input  logic                        xo_quiet,

  // staging space and link state toward the top
  output logic                        cr_stage_valid,
  output logic [3:0]                  cr_stage_units,
  output logic                        cr_link_up,

  // words toward the transmit fifo
  output logic                        txw_valid,
  output logic [2*W-1:0]              txw_data,
  output logic [2*BYTES_PER_BEAT-1:0] txw_flag,
  input  logic                        txw_ready,

  // link state and requests from the receiver
  input  logic                        link_up,
  input  logic                        init_seen,
  input  logic                        ack_valid,
  input  logic                        nac_valid,
  input  logic                        peer_class,
  input  logic [SEQ_W-1:0]            peer_sequence,
  input  logic [CLASSES-1:0]          afc_due,
  input  logic [CLASSES-1:0]          nac_due,
  input  logic [CLASSES*SEQ_W-1:0]    expected_sequence,
  input  logic [CLASSES*CREDIT_W-1:0] credit_count,

  output logic                        ev_replay,
  output logic                        ev_nac_sent
);

  typedef enum logic [2:0] {
    BETWEEN,
    NEW_DATA,
    NEW_END,
    REPLAY_START,
    REPLAY_DATA,
    REPLAY_END
  } mode_t;

  localparam int OFFSET_W = $clog2(REPLAY_LINES_PER_CLASS);
  localparam int TIMER_W = $clog2(REPLAY_TIMEOUT);
  localparam int REFRESH_W = $clog2(AFC_REFRESH);

  // staging
  logic         stage_read;
  logic         head_last;
  logic         head_class;
  logic [2:0]   head_bytes;
  logic [W-1:0] head_data;
  logic [5:0]   stage_frames;
  logic         stage_empty;

  usw_link_stage u_stage (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .write_valid (xo_valid),
    .write_last  (xo_last),
    .write_class (xo_class),
    .write_bytes (xo_bytes),
    .write_data  (xo_data),
    .read        (stage_read),
    .head_last   (head_last),
    .head_class  (head_class),
    .head_bytes  (head_bytes),
    .head_data   (head_data),
    .frames      (stage_frames),
    .empty       (stage_empty)
  );

  // frames are delimited by their last beat in staging
  logic unused_first;
  assign unused_first = xo_first;

  // link up toward the top
  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      cr_link_up <= 1'b0;
    end else if (xo_quiet && stage_empty) begin
      cr_link_up <= 1'b1;
    end
  end

  // per-class sequence state
  logic [SEQ_W-1:0]   next_sequence [CLASSES];
  logic [SEQ_W-1:0]   oldest [CLASSES];
  logic [SEQ_W-1:0]   outstanding [CLASSES];
  logic [SEQ_W-1:0]   replay_sequence [CLASSES];
  logic [CLASSES-1:0] replaying;
  logic [CLASSES-1:0] replay_live;
  logic [CLASSES-1:0] replay_again;
  logic [CLASSES-1:0] window_open;
  logic [CLASSES-1:0] afc_pending;
  logic [CLASSES-1:0] nac_pending;
  logic [CLASSES-1:0] ack_hit;
  logic [CLASSES-1:0] replay_request;
  logic [CLASSES-1:0] timeout;
  logic [CLASSES-1:0] room;
  logic [TIMER_W-1:0] timer [CLASSES];
  logic [REFRESH_W-1:0] refresh [CLASSES];

  for (genvar c = 0; c < CLASSES; c++) begin : g_window
    assign outstanding[c] = next_sequence[c] - oldest[c];
    assign replay_live[c] = replaying[c] && replay_sequence[c] != next_sequence[c];
    assign ack_hit[c] = ack_valid && peer_class == c && SEQ_W'(peer_sequence - oldest[c]) < outstanding[c];
    assign timeout[c] = timer[c] == TIMER_W'(REPLAY_TIMEOUT - 1);
    assign replay_request[c] = outstanding[c] != '0 && ((nac_valid && peer_class == c) || (timeout[c] && !ack_hit[c]));
  end

  // prepared control beat
  logic         control_valid;
  logic         control_init;
  logic         control_nac;
  logic         control_class;
  logic [W-1:0] control_beat;
  logic         choose_nac;
  logic         choose_class;
  logic [W-1:0] built_beat;
  logic [SEQ_W-1:0] built_sequence;

  assign choose_nac = |nac_pending;
  assign choose_class = choose_nac ? nac_pending[1] : afc_pending[1];
  assign built_sequence = expected_sequence[choose_class*SEQ_W +: SEQ_W] - SEQ_W'(!choose_nac);

  usw_link_control_beat u_control (
    .afc             (link_up && !choose_nac && |afc_pending),
    .nac             (link_up && choose_nac),
    .init            (!link_up),
    .beat_class      (choose_class),
    .sequence_number (built_sequence),
    .credit          (credit_count[choose_class*CREDIT_W +: CREDIT_W]),
    .init_seen       (init_seen),
    .beat            (built_beat)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      control_valid <= 1'b0;
      control_init <= 1'b0;
      control_nac <= 1'b0;
      control_class <= 1'b0;
      control_beat <= '0;
    end else begin
      control_valid <= !link_up || choose_nac || |afc_pending;
      control_init <= !link_up;
      control_nac <= choose_nac;
      control_class <= choose_class;
      control_beat <= built_beat;
    end
  end

  // beat sequencer
  mode_t               mode;
  logic                frame_class;
  logic [SEQ_W-1:0]    frame_sequence;
  logic [5:0]          frame_beats;
  logic [LEN_W-1:0]    frame_bytes;
  logic [OFFSET_W-1:0] replay_offset;
  logic [5:0]          replay_left;
  logic [1:0]          controls_in_row;
  logic [2:0]          packer_count;
  logic [2:0]          in_flight;
  logic                can_issue;
  logic                control_ready;
  logic                new_ready;
  logic                replay_ready;
  logic                replay_class;
  logic                send_control;
  logic                start_replay;
  logic                start_new;
  logic                send_data;
  logic                send_end;
  logic                replay_start;
  logic                replay_data;
  logic                replay_end;
  logic                issue_valid;
  logic [W-1:0]        issue_beat;
  logic                issue_control;
  logic                issue_start;
  logic                issue_end;
  logic                issue_memory;
  logic [LINE_W-1:0]   write_line;
  logic [OFFSET_W-1:0] lookup_line;
  logic [LEN_W-1:0]    lookup_bytes;

  // pipeline stages matching the replay macro read
  logic [2:0]          stage_valid;
  logic [W-1:0]        stage_beat [3];
  logic [2:0]          stage_control;
  logic [2:0]          stage_start;
  logic [2:0]          stage_end;
  logic [2:0]          stage_memory;

  assign in_flight = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]);
  assign can_issue = packer_count + in_flight < 3'd4;

  assign control_ready = control_valid && (control_init ? !link_up
                         : control_nac ? nac_pending[control_class] : afc_pending[control_class]);
  assign new_ready = cr_link_up && stage_frames != '0 && !replaying[head_class]
                     && window_open[head_class] && room[head_class];
  assign replay_class = replay_live[1];
  assign replay_ready = |replay_live;

  always_comb begin
    send_control = 1'b0;
    start_replay = 1'b0;
    start_new = 1'b0;
    send_data = 1'b0;
    send_end = 1'b0;
    replay_start = 1'b0;
    replay_data = 1'b0;
    replay_end = 1'b0;
    case (mode)
      BETWEEN: begin
        if (!link_up) begin
          send_control = can_issue && control_ready;
        end else if (control_ready && (controls_in_row != 2'd2 || !(replay_ready || new_ready))) begin
          send_control = can_issue;
        end else if (replay_ready) begin
          start_replay = 1'b1;
        end else if (new_ready) begin
          start_new = can_issue;
        end
      end
      NEW_DATA: begin
        send_data = can_issue;
      end
      NEW_END: begin
        send_end = can_issue;
      end
      REPLAY_START: begin
        replay_start = can_issue;
      end
      REPLAY_DATA: begin
        replay_data = can_issue;
      end
      default: begin
        replay_end = can_issue;
      end
    endcase
  end

  always_comb begin
    issue_valid = send_control || start_new || send_data || send_end || replay_start || replay_data || replay_end;
    issue_control = !(send_data || replay_data);
    issue_start = start_new || replay_start;
    issue_end = send_end || replay_end;
    issue_memory = replay_data;
    issue_beat = control_beat;
    if (start_new) begin
      issue_beat = {40'd0, 3'd0, next_sequence[head_class], 7'd0, head_class, SYM_SOF};
    end else if (replay_start) begin
      issue_beat = {40'd0, 3'd0, frame_sequence, 7'd0, frame_class, SYM_SOF};
    end else if (send_end || replay_end) begin
      issue_beat = {40'd0, 7'd0, frame_bytes, SYM_EOF};
    end else if (send_data) begin
      issue_beat = head_data;
    end
  end

  assign stage_read = send_data || (!cr_link_up && !stage_empty);

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      mode <= BETWEEN;
      frame_class <= 1'b0;
      frame_sequence <= '0;
      frame_beats <= '0;
      frame_bytes <= '0;
      replay_offset <= '0;
      replay_left <= '0;
      controls_in_row <= '0;
    end else begin
      if (send_control) begin
        controls_in_row <= controls_in_row + 2'(controls_in_row != 2'd2);
      end else if (issue_start) begin
        controls_in_row <= '0;
      end
      case (mode)
        BETWEEN: begin
          if (start_replay) begin
            mode <= REPLAY_START;
            frame_class <= replay_class;
            frame_sequence <= replay_sequence[replay_class];
          end else if (start_new) begin
            mode <= NEW_DATA;
            frame_class <= head_class;
            frame_sequence <= next_sequence[head_class];
            frame_beats <= '0;
          end
        end
        NEW_DATA: begin
          if (send_data) begin
            frame_beats <= frame_beats + 6'd1;
            if (head_last) begin
              mode <= NEW_END;
              frame_bytes <= {frame_beats, head_bytes} + LEN_W'(1);
            end
          end
        end
        NEW_END: begin
          if (send_end) begin
            mode <= BETWEEN;
          end
        end
        REPLAY_START: begin
          if (replay_start) begin
            mode <= REPLAY_DATA;
            frame_bytes <= lookup_bytes;
            replay_offset <= lookup_line;
            replay_left <= 6'((lookup_bytes + LEN_W'(7)) >> 3);
          end
        end
        REPLAY_DATA: begin
          if (replay_data) begin
            replay_offset <= replay_offset + 1'b1;
            replay_left <= replay_left - 6'd1;
            if (replay_left == 6'd1) begin
              mode <= REPLAY_END;
            end
          end
        end
        default: begin
          if (replay_end) begin
            mode <= BETWEEN;
          end
        end
      endcase
    end
  end

  // staging space goes back when a frame's last beat leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      cr_stage_valid <= 1'b0;
      cr_stage_units <= '0;
    end else begin
      cr_stage_valid <= send_data && head_last;
      cr_stage_units <= 4'(frame_beats >> 2) + 4'd1;
    end
  end

  // class state updates
  logic replay_busy [CLASSES];

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    assign replay_busy[c] = (start_replay && replay_class == c)
                            || ((mode == REPLAY_START || mode == REPLAY_DATA || mode == REPLAY_END) && frame_class == c);

    always_ff @(posedge clk) begin
      if (rst || !link_up) begin
        next_sequence[c] <= '0;
        oldest[c] <= '0;
        replay_sequence[c] <= '0;
        replaying[c] <= 1'b0;
        replay_again[c] <= 1'b0;
        window_open[c] <= 1'b1;
        timer[c] <= '0;
      end else begin
        if (start_new && head_class == c) begin
          next_sequence[c] <= next_sequence[c] + 1'b1;
        end
        if (ack_hit[c]) begin
          oldest[c] <= peer_sequence + 1'b1;
        end
        window_open[c] <= outstanding[c] < SEQ_W'(WINDOW);

        // replay from the oldest, again after the current frame when asked during a replay
        if (replay_end && frame_class == c) begin
          replay_again[c] <= 1'b0;
          replay_sequence[c] <= (replay_again[c] || replay_request[c]) ? oldest[c] : frame_sequence + 1'b1;
        end else if (replay_request[c] && !replaying[c]) begin
          replaying[c] <= 1'b1;
          replay_sequence[c] <= oldest[c];
        end else if (replay_request[c] && replay_busy[c]) begin
          replay_again[c] <= 1'b1;
        end else if (replay_request[c]) begin
          replay_sequence[c] <= oldest[c];
        end else if (replaying[c] && !replay_busy[c] && !replay_live[c]) begin
          replaying[c] <= 1'b0;
        end

        if (outstanding[c] == '0 || ack_hit[c] || replay_request[c]) begin
          timer[c] <= '0;
        end else begin
          timer[c] <= timer[c] + 1'b1;
        end
      end
    end

    // acknowledgement and negative acknowledgement requests
    always_ff @(posedge clk) begin
      if (rst || !link_up) begin
        afc_pending[c] <= 1'b0;
        nac_pending[c] <= 1'b0;
        refresh[c] <= '0;
      end else begin
        afc_pending[c] <= afc_due[c] || refresh[c] == REFRESH_W'(AFC_REFRESH - 1)
                          || (afc_pending[c] && !(send_control && !control_nac && control_class == c));
        nac_pending[c] <= nac_due[c] || (nac_pending[c] && !(send_control && control_nac && control_class == c));
        if (send_control && !control_nac && control_class == c) begin
          refresh[c] <= '0;
        end else if (refresh[c] != REFRESH_W'(AFC_REFRESH - 1)) begin
          refresh[c] <= refresh[c] + 1'b1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst) outstanding[c] <= SEQ_W'(WINDOW));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_replay <= 1'b0;
      ev_nac_sent <= 1'b0;
    end else begin
      ev_replay <= link_up && |replay_request;
      ev_nac_sent <= link_up && send_control && control_nac;
    end
  end

  // replay regions and frame table
  logic         release_valid;
  logic         release_class;
  logic [SEQ_W-1:0] release_next;

  assign release_valid = |ack_hit;
  assign release_class = peer_class;
  assign release_next = peer_sequence + 1'b1;

  usw_link_replay_table u_table (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .clear         (!link_up),
    .write_valid   (send_data),
    .write_class   (frame_class),
    .write_line    (write_line),
    .start_valid   (start_new),
    .start_class   (head_class),
    .start_index   (next_sequence[head_class][3:0]),
    .end_valid     (send_end),
    .end_class     (frame_class),
    .end_index     (frame_sequence[3:0]),
    .end_bytes     (frame_bytes),
    .release_valid (release_valid),
    .release_class (release_class),
    .release_all   (release_next == next_sequence[release_class]),
    .release_index (release_next[3:0]),
    .lookup_valid  (start_replay),
    .lookup_class  (replay_class),
    .lookup_index  (replay_sequence[replay_class][3:0]),
    .lookup_line   (lookup_line),
    .lookup_bytes  (lookup_bytes),
    .room          (room)
  );

  // replay macro
  logic         memory_valid;
  logic [W-1:0] memory_data;

  usw_replay_ram u_ram (
    .clk          (clk),
    .rst          (rst),
    .write_enable (send_data),
    .read_enable  (replay_data),
    .address      (send_data ? write_line : {frame_class, replay_offset}),
    .write_data   (head_data),
    .read_valid   (memory_valid),
    .read_data    (memory_data)
  );

  // stages toward the framer
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_control <= '0;
      stage_start <= '0;
      stage_end <= '0;
      stage_memory <= '0;
      for (int i = 0; i < 3; i++) begin
        stage_beat[i] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[1:0], issue_valid};
      stage_control <= {stage_control[1:0], issue_control};
      stage_start <= {stage_start[1:0], issue_start};
      stage_end <= {stage_end[1:0], issue_end};
      stage_memory <= {stage_memory[1:0], issue_memory};
      stage_beat[0] <= issue_beat;
      stage_beat[1] <= stage_beat[0];
      stage_beat[2] <= stage_beat[1];
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(stage_valid[2] && stage_memory[2]) || memory_valid);

  // framing and crc
  logic         framed_valid;
  logic [W-1:0] framed_beat;
  logic         framed_control;
  logic         framed_open;

  usw_link_framer u_framer (
    .clk          (clk),
    .rst          (rst),
    .beat_valid   (stage_valid[2]),
    .beat         (stage_beat[2]),
    .beat_control (stage_control[2]),
    .frame_start  (stage_start[2]),
    .frame_end    (stage_end[2]),
    .from_memory  (stage_memory[2]),
    .memory_data  (memory_data),
    .out_valid    (framed_valid),
    .out_beat     (framed_beat),
    .out_control  (framed_control),
    .out_open     (framed_open)
  );

  // words toward the transmit fifo
  usw_link_packer u_packer (
    .clk          (clk),
    .rst          (rst),
    .beat_valid   (framed_valid),
    .beat         (framed_beat),
    .beat_control (framed_control),
    .beat_open    (framed_open),
    .count        (packer_count),
    .txw_valid    (txw_valid),
    .txw_data     (txw_data),
    .txw_flag     (txw_flag),
    .txw_ready    (txw_ready)
  );

endmodule
