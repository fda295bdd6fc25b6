module usw_link_tx
  import usw_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,
  input  logic                        link_ok,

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
  input  logic                        init_send,
  input  logic                        init_seen,
  input  logic                        init_answer,
  input  logic                        ack_valid,
  input  logic                        nac_valid,
  input  logic                        peer_class,
  input  logic [SEQ_W-1:0]            peer_sequence,
  input  logic [CLASSES-1:0]          afc_due,
  input  logic [CLASSES-1:0]          nac_due,
  input  logic [CLASSES*SEQ_W-1:0]    expected_sequence,
  input  logic [CLASSES*CREDIT_W-1:0] credit_count,

  output logic [CLASSES-1:0]          ev_replay,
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

  // staging, discarded while the top may not grant
  logic         stage_read;
  logic         beat_present;
  logic [W-1:0] head_data;
  logic         head_valid;
  logic         head_class;
  logic         length_valid;
  logic [5:0]   length_last_beat;
  logic [2:0]   length_last_bytes;
  logic         head_whole;
  logic         head_fits;
  logic         start_new;
  logic         frame_done;

  usw_link_stage u_stage (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .clear            (!cr_link_up),
    .write_valid      (xo_valid && cr_link_up),
    .write_first      (xo_first),
    .write_last       (xo_last),
    .write_class      (xo_class),
    .write_bytes      (xo_bytes),
    .write_data       (xo_data),
    .read              (stage_read),
    .head_present      (beat_present),
    .head_data         (head_data),
    .take_frame        (start_new),
    .frame_valid       (head_valid),
    .frame_class       (head_class),
    .take_length       (frame_done),
    .length_valid      (length_valid),
    .length_last_beat  (length_last_beat),
    .length_last_bytes (length_last_bytes)
  );

  // link up toward the top
  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      cr_link_up <= 1'b0;
    end else if (xo_quiet) begin
      cr_link_up <= 1'b1;
    end
  end

  // per-class sequence state
  logic [SEQ_W-1:0]   next_sequence [CLASSES];
  logic [SEQ_W-1:0]   oldest [CLASSES];
  logic [SEQ_W-1:0]   outstanding [CLASSES];
  logic [SEQ_W-1:0]   replay_sequence [CLASSES];
  logic [CLASSES-1:0] replaying;
  logic               replay_owed;
  logic [CLASSES-1:0] replay_live;
  logic [CLASSES-1:0] replay_again;
  logic [CLASSES-1:0] window_open;
  logic [CLASSES-1:0] afc_pending;
  logic [CLASSES-1:0] nac_pending;
  logic [CLASSES-1:0] ack_hit;
  logic [CLASSES-1:0] replay_request;
  logic [CLASSES-1:0] timeout;
  logic [CLASSES*8-1:0] free_lines;
  logic [SEQ_W-1:0]   replay_offset_seq [CLASSES];
  logic [SEQ_W-1:0]   lookup_sequence [CLASSES];
  logic [TIMER_W-1:0] timer [CLASSES];
  logic [REFRESH_W-1:0] refresh [CLASSES];

  for (genvar c = 0; c < CLASSES; c++) begin : g_window
    assign outstanding[c] = next_sequence[c] - oldest[c];
    assign replay_offset_seq[c] = replay_sequence[c] - oldest[c];

    // frames acknowledged since the replay passed them are skipped
    assign lookup_sequence[c] = (replay_offset_seq[c] > outstanding[c]) ? oldest[c] : replay_sequence[c];
    assign replay_live[c] = replaying[c] && outstanding[c] != '0 && replay_offset_seq[c] != outstanding[c];
    assign ack_hit[c] = ack_valid && peer_class == c && SEQ_W'(peer_sequence - oldest[c]) < outstanding[c];
    assign timeout[c] = timer[c] == TIMER_W'(REPLAY_TIMEOUT - 1);
    assign replay_request[c] = outstanding[c] != '0 && ((nac_valid && peer_class == c) || (timeout[c] && !ack_hit[c]));
  end

  // prepared control beat
  logic         answer_pending;
  logic         control_valid;
  logic         control_init;
  logic         control_answer;
  logic         control_seen;
  logic         control_nac;
  logic         control_class;
  logic [W-1:0] control_beat;
  logic         choose_nac;
  logic         choose_answer;
  logic         choose_afc;
  logic         choose_class;
  logic [W-1:0] built_beat;
  logic [SEQ_W-1:0] built_sequence;

  // control kinds, bit 0 first: NAC TC1, NAC TC0, INIT answer, AFC TC1, AFC TC0
  localparam int KINDS = 5;

  logic             send_control;
  logic             issue_start;
  logic [KINDS-1:0] kind_pending;
  logic [KINDS-1:0] served;
  logic [KINDS-1:0] served_next;
  logic [KINDS-1:0] served_after_send;
  logic [KINDS-1:0] chosen_idle;
  logic [KINDS-1:0] chosen_sent;
  logic [KINDS-1:0] chosen;
  logic             fresh_idle;
  logic             fresh_sent;
  logic             chosen_fresh;
  logic [KINDS-1:0] control_kind;
  logic             control_fresh;

  // the first kind pending, those not yet sent in this gap ahead of the rest
  function automatic logic [KINDS:0] first_kind(input logic [KINDS-1:0] pending, input logic [KINDS-1:0] done);
    logic [KINDS-1:0] fresh;
    logic [KINDS-1:0] candidates;
    fresh = pending & ~done;
    candidates = (fresh != '0) ? fresh : pending;
    return {fresh != '0, candidates & (~candidates + 1'b1)};
  endfunction

  // the beat prepared for the next cycle leaves out the one going out now, and
  // kinds already sent in this gap come after those not yet sent, so that
  // every beat pending at a frame's end goes out before the next SOF and a
  // class that falls due again cannot pass over the other. Both choices come
  // from registers alone, and whether a beat goes out picks one at the end.
  // A frame lasts two cycles or more, so the beat chosen as its SOF goes out
  // is chosen again before the gap after it.
  assign kind_pending = {afc_pending[0], afc_pending[1], answer_pending, nac_pending[0], nac_pending[1]};
  assign served_after_send = control_fresh ? (served | control_kind) : control_kind;
  assign {fresh_idle, chosen_idle} = first_kind(kind_pending, served);
  assign {fresh_sent, chosen_sent} = first_kind(kind_pending & ~control_kind, served_after_send);

  always_comb begin
    if (send_control) begin
      served_next = served_after_send;
      chosen = chosen_sent;
      chosen_fresh = fresh_sent;
    end else begin
      served_next = issue_start ? '0 : served;
      chosen = chosen_idle;
      chosen_fresh = fresh_idle;
    end
  end

  assign choose_nac = link_up && (chosen[0] || chosen[1]);
  assign choose_answer = link_up && chosen[2];
  assign choose_afc = link_up && (chosen[3] || chosen[4]);
  assign choose_class = chosen[0] || chosen[3];
  assign built_sequence = expected_sequence[choose_class*SEQ_W +: SEQ_W] - SEQ_W'(!choose_nac);

  usw_link_control_beat u_control (
    .afc             (choose_afc),
    .nac             (choose_nac),
    .init            (!link_up || choose_answer),
    .beat_class      (choose_class),
    .sequence_number (built_sequence),
    .credit          (credit_count[choose_class*CREDIT_W +: CREDIT_W]),
    .init_seen       (init_seen || link_up),
    .init_up         (link_up),
    .beat            (built_beat)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      control_valid <= 1'b0;
      control_init <= 1'b0;
      control_answer <= 1'b0;
      control_seen <= 1'b0;
      control_nac <= 1'b0;
      control_class <= 1'b0;
      control_beat <= '0;
      control_kind <= '0;
      control_fresh <= 1'b0;
    end else begin
      control_valid <= link_up ? (choose_nac || choose_answer || choose_afc) : init_send;
      control_init <= !link_up || choose_answer;
      control_answer <= choose_answer;
      control_seen <= init_seen;
      control_nac <= choose_nac;
      control_class <= choose_class;
      control_beat <= built_beat;
      control_kind <= link_up ? chosen : '0;
      control_fresh <= chosen_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      served <= '0;
    end else begin
      served <= served_next;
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
  logic [2:0]          packer_count;
  logic [2:0]          in_flight;
  logic                can_issue;
  logic                control_ready;
  logic                new_ready;
  logic                replay_ready;
  logic                replay_class;
  logic                start_replay;
  logic                send_data;
  logic                send_end;
  logic                replay_start;
  logic                replay_data;
  logic                replay_end;
  logic                issue_valid;
  logic [W-1:0]        issue_beat;
  logic                issue_control;
  logic                issue_end;
  logic                issue_memory;
  logic [LINE_W-1:0]   write_line;
  logic [OFFSET_W-1:0] lookup_line;
  logic [LEN_W-1:0]    lookup_bytes;

  logic                flush;

  // pipeline stages matching the replay macro read
  logic [2:0]          stage_valid;
  logic [W-1:0]        stage_beat [3];
  logic [2:0]          stage_control;
  logic [2:0]          stage_start;
  logic [2:0]          stage_end;
  logic [2:0]          stage_memory;

  assign in_flight = 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]);
  assign can_issue = packer_count + in_flight < 3'd4;

  // a prepared beat goes out only while the state that chose it still holds
  always_comb begin
    if (control_answer) begin
      control_ready = control_valid && link_up && answer_pending;
    end else if (control_init) begin
      control_ready = control_valid && !link_up && init_send && control_seen == init_seen;
    end else if (control_nac) begin
      control_ready = control_valid && link_up && nac_pending[control_class];
    end else begin
      control_ready = control_valid && link_up && afc_pending[control_class];
    end
  end

  // an AFC right behind the NAC may acknowledge the frame looked up for the replay
  assign replay_owed = SEQ_W'(frame_sequence - oldest[frame_class]) < outstanding[frame_class];

  assign new_ready = cr_link_up && head_valid && head_fits && !replaying[head_class] && window_open[head_class];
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
        end else if (control_ready && (control_fresh || !(replay_ready || new_ready))) begin
          send_control = can_issue;
        end else if (replay_ready) begin
          start_replay = 1'b1;
        end else if (new_ready) begin
          start_new = can_issue;
        end
      end
      NEW_DATA: begin
        send_data = can_issue && beat_present;
      end
      NEW_END: begin
        send_end = can_issue;
      end
      REPLAY_START: begin
        replay_start = can_issue && replay_owed;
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

  assign stage_read = send_data;

  // a frame starts on its first staged beat, and its length comes with its last
  assign frame_done = send_data && length_valid && frame_beats == length_last_beat;

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      mode <= BETWEEN;
      frame_class <= 1'b0;
      frame_sequence <= '0;
      frame_beats <= '0;
      frame_bytes <= '0;
      replay_offset <= '0;
      replay_left <= '0;
    end else begin
      case (mode)
        BETWEEN: begin
          if (start_replay) begin
            mode <= REPLAY_START;
            frame_class <= replay_class;
            frame_sequence <= lookup_sequence[replay_class];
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
          end
          if (frame_done) begin
            mode <= NEW_END;
            frame_bytes <= {length_last_beat, length_last_bytes} + LEN_W'(1);
          end
        end
        NEW_END: begin
          if (send_end) begin
            mode <= BETWEEN;
          end
        end
        REPLAY_START: begin
          if (!replay_owed) begin
            mode <= BETWEEN;
          end else if (replay_start) begin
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

  // staging space goes back a unit for every four beats that leave, and the
  // last, partly used unit with the frame's last beat, so that the next frame
  // to this output is granted while this one still drains
  always_ff @(posedge clk) begin
    if (rst) begin
      cr_stage_valid <= 1'b0;
      cr_stage_units <= '0;
    end else begin
      cr_stage_valid <= send_data && (frame_beats[1:0] == 2'd3 || frame_done);
      cr_stage_units <= 4'd1;
    end
  end

  // class state updates
  logic               replay_busy [CLASSES];
  logic [CLASSES-1:0] afc_sent;

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    assign afc_sent[c] = send_control && !control_nac && !control_init && control_class == c;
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
        // the refresh counter holds at its end until the AFC leaves, so it arms no second one then
        afc_pending[c] <= afc_due[c] || (!afc_sent[c] && (refresh[c] == REFRESH_W'(AFC_REFRESH - 1) || afc_pending[c]));
        nac_pending[c] <= nac_due[c] || (nac_pending[c] && !(send_control && control_nac && control_class == c));
        if (afc_sent[c]) begin
          refresh[c] <= '0;
        end else if (refresh[c] != REFRESH_W'(AFC_REFRESH - 1)) begin
          refresh[c] <= refresh[c] + 1'b1;
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst) outstanding[c] <= SEQ_W'(WINDOW));
    logic [SEQ_W-1:0] lookup_offset;
    logic             lookup_held;

    assign lookup_offset = lookup_sequence[c] - oldest[c];
    assign lookup_held = lookup_offset < outstanding[c];

    assert property (@(posedge clk) disable iff (rst) !(start_replay && replay_class == c) || lookup_held);
  end

  // one answer to each init from a far end that has not gone up
  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      answer_pending <= 1'b0;
    end else begin
      answer_pending <= init_answer || (answer_pending && !(send_control && control_answer));
    end
  end

  // head frame fits its class region, checked against the lines written up to
  // the previous cycle; a frame whose last beat is not in yet needs room for
  // the largest frame
  assign head_whole = length_valid && mode != NEW_DATA;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_fits <= 1'b0;
    end else begin
      head_fits <= head_valid && free_lines[head_class*8 +: 8] > (head_whole ? 8'(length_last_beat) : 8'(MAX_FRAME_BEATS - 1));
    end
  end

  // the crossbar brings a frame one beat a cycle from its first beat on, so
  // staging never runs dry inside a frame, which would put a gap on the line
  assert property (@(posedge clk) disable iff (rst) !(mode == NEW_DATA && can_issue && !beat_present));

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_replay <= '0;
      ev_nac_sent <= 1'b0;
    end else begin
      ev_replay <= link_up ? replay_request : '0;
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
    .lookup_index  (lookup_sequence[replay_class][3:0]),
    .lookup_line   (lookup_line),
    .lookup_bytes  (lookup_bytes),
    .free_lines    (free_lines)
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

  // stages toward the framer, flushed while the fifos are stopped so that no
  // beat prepared before a port reset goes out in the quiet time after it
  assign flush = rst || !link_ok;

  always_ff @(posedge clk) begin
    if (flush) begin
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
    .rst          (flush),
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
    .rst          (flush),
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
