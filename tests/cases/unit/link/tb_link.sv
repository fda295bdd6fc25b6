`timescale 1ps / 1ps

module tb_link;

  import usw_pkg::*;

  localparam int CORE_PERIOD = 851;
  localparam int LINE_PERIOD = 3430;
  localparam int TX_FIFO_WORDS = 8;

  // two link ends, 0 and 1, each sending to the other
  logic core_clk = 1'b0;
  logic line_clk [2];
  logic rst = 1'b1;
  logic link_ok [2];
  logic cfg_ready = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    line_clk[0] = 1'b0;
    line_clk[1] = 1'b0;
    #1000;
    fork
      forever #(LINE_PERIOD / 2) line_clk[0] = !line_clk[0];
      begin
        #777;
        forever #(LINE_PERIOD / 2 + 3) line_clk[1] = !line_clk[1];
      end
    join_none
  end

  // test controls
  int   cycle = 0;
  int   corrupt_per_million = 0;
  int   lose_per_million = 0;
  int   refuse_per_million = 0;
  bit   traffic = 1'b0;
  bit   strict_nac = 1'b0;
  bit   measure = 1'b0;
  bit   extra_nacs = 1'b0;
  bit   drop_seen_init [2];
  int   answers [2];
  int   short_of_space [2];
  int   failures = 0;
  bit   restarted [2];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // device under test signals, indexed by end
  logic                        rxb_valid [2];
  logic [W-1:0]                rxb_data [2];
  logic [7:0]                  rxb_flag [2];
  logic                        rf_start [2];
  logic                        rf_class [2];
  logic                        rf_valid [2];
  logic [W-1:0]                rf_data [2];
  logic                        rf_end [2];
  logic                        rf_good [2];
  logic [LEN_W-1:0]            rf_bytes [2];
  logic                        rt_done [2];
  logic                        rt_stored [2];
  logic [1:0]                  rt_credit_valid [2];
  logic [7:0]                  rt_credit_units [2];
  logic [13:0]                 rt_free_units [2];
  logic                        rt_idle [2];
  logic                        cr_link_up [2];
  logic [1:0]                  cr_far_valid [2];
  logic [13:0]                 cr_far_units [2];
  logic                        link_up [2];
  logic                        init_send [2];
  logic                        init_seen [2];
  logic                        init_answer [2];
  logic                        ack_valid [2];
  logic                        nac_valid [2];
  logic                        peer_class [2];
  logic [SEQ_W-1:0]            peer_sequence [2];
  logic [1:0]                  afc_due [2];
  logic [1:0]                  nac_due [2];
  logic [2*SEQ_W-1:0]          expected_sequence [2];
  logic [2*CREDIT_W-1:0]       credit_count [2];
  logic                        ev_crc_error [2];
  logic                        xo_valid [2];
  logic                        xo_first [2];
  logic                        xo_last [2];
  logic                        xo_class [2];
  logic [2:0]                  xo_bytes [2];
  logic [W-1:0]                xo_data [2];
  logic                        xo_quiet [2];
  logic                        cr_stage_valid [2];
  logic [3:0]                  cr_stage_units [2];
  logic                        txw_valid [2];
  logic [2*W-1:0]              txw_data [2];
  logic [15:0]                 txw_flag [2];
  logic                        txw_ready [2];
  logic [1:0]                  ev_replay [2];
  logic                        ev_nac_sent [2];

  // frame contents follow from direction, class and number
  function automatic int frame_length(int source, int traffic_class, int number);
    int pick;
    pick = (number * 97 + traffic_class * 13 + source * 5) % 23;
    case (pick)
      0: return 1;
      1: return 8;
      2: return 9;
      3: return 32;
      4: return 33;
      5: return 288;
      6: return 287;
      default: return 1 + ((number * 131 + traffic_class * 17 + source * 7) % 288);
    endcase
  endfunction

  function automatic logic [7:0] frame_byte(int source, int traffic_class, int number, int index);
    return 8'((number * 31 + index * 7 + traffic_class * 101 + source * 53 + (index >> 3) * number) & 255);
  endfunction

  // end counters
  int sent [2][2];
  int received [2][2];
  int crc_errors [2];
  int replays [2];
  int nacs [2];
  int refused [2];

  for (genvar e = 0; e < 2; e++) begin : g_end

    usw_link_rx u_rx (
      .clk               (core_clk),
      .rst               (rst),
      .link_ok           (link_ok[e]),
      .cfg_ready         (cfg_ready),
      .rxb_valid         (rxb_valid[e]),
      .rxb_data          (rxb_data[e]),
      .rxb_flag          (rxb_flag[e]),
      .rf_start          (rf_start[e]),
      .rf_class          (rf_class[e]),
      .rf_valid          (rf_valid[e]),
      .rf_data           (rf_data[e]),
      .rf_end            (rf_end[e]),
      .rf_good           (rf_good[e]),
      .rf_bytes          (rf_bytes[e]),
      .rt_done           (rt_done[e]),
      .rt_stored         (rt_stored[e]),
      .rt_credit_valid   (rt_credit_valid[e]),
      .rt_credit_units   (rt_credit_units[e]),
      .rt_free_units     (rt_free_units[e]),
      .rt_idle           (rt_idle[e]),
      .cr_link_up        (cr_link_up[e]),
      .cr_far_valid      (cr_far_valid[e]),
      .cr_far_units      (cr_far_units[e]),
      .link_up           (link_up[e]),
      .init_send         (init_send[e]),
      .init_seen         (init_seen[e]),
      .init_answer       (init_answer[e]),
      .ack_valid         (ack_valid[e]),
      .nac_valid         (nac_valid[e]),
      .peer_class        (peer_class[e]),
      .peer_sequence     (peer_sequence[e]),
      .afc_due           (afc_due[e]),
      .nac_due           (nac_due[e]),
      .expected_sequence (expected_sequence[e]),
      .credit_count      (credit_count[e]),
      .ev_crc_error      (ev_crc_error[e])
    );

    // a nac from the far end may arrive in the cycle that a replay looks up its next frame
    logic extra_nac;
    bit   extra_pick;

    always @(posedge core_clk) begin
      extra_pick <= ($urandom % 4) == 0;
    end

    assign extra_nac = extra_nacs && extra_pick && g_end[e].u_tx.start_replay && !ack_valid[e] && !nac_valid[e];

    usw_link_tx u_tx (
      .clk               (core_clk),
      .rst               (rst),
      .test_enable       (1'b0),
      .link_ok           (1'b1),
      .xo_valid          (xo_valid[e]),
      .xo_first          (xo_first[e]),
      .xo_last           (xo_last[e]),
      .xo_class          (xo_class[e]),
      .xo_bytes          (xo_bytes[e]),
      .xo_data           (xo_data[e]),
      .xo_quiet          (xo_quiet[e]),
      .cr_stage_valid    (cr_stage_valid[e]),
      .cr_stage_units    (cr_stage_units[e]),
      .cr_link_up        (cr_link_up[e]),
      .txw_valid         (txw_valid[e]),
      .txw_data          (txw_data[e]),
      .txw_flag          (txw_flag[e]),
      .txw_ready         (txw_ready[e]),
      .link_up           (link_up[e]),
      .init_send         (init_send[e]),
      .init_seen         (init_seen[e]),
      .init_answer       (init_answer[e]),
      .ack_valid         (ack_valid[e]),
      .nac_valid         (nac_valid[e] || extra_nac),
      .peer_class        (extra_nac ? g_end[e].u_tx.replay_class : peer_class[e]),
      .peer_sequence     (peer_sequence[e]),
      .afc_due           (afc_due[e]),
      .nac_due           (nac_due[e]),
      .expected_sequence (expected_sequence[e]),
      .credit_count      (credit_count[e]),
      .ev_replay         (ev_replay[e]),
      .ev_nac_sent       (ev_nac_sent[e])
    );

    // event counts
    always @(posedge core_clk) begin
      if (!rst) begin
        crc_errors[e] += int'(ev_crc_error[e]);
        replays[e] += int'(ev_replay[e][0]) + int'(ev_replay[e][1]);
        answers[e] += int'(init_answer[e]);
        nacs[e] += int'(ev_nac_sent[e]);
      end
    end

    // on a clean line every nac is answered by a replay well before the timeout
    int nac_deadline [$];

    always @(posedge core_clk) begin
      if (ev_nac_sent[e] && strict_nac) begin
        nac_deadline.push_back(cycle + 300);
      end
      if (|ev_replay[1-e]) begin
        nac_deadline.delete();
      end
      if (nac_deadline.size() != 0 && nac_deadline[0] < cycle) begin
        $error("end %0d: nac not answered by a replay", e);
        failures++;
        nac_deadline.delete();
      end
    end

    // deepest receive event queue
    int queue_peak;

    always @(posedge core_clk) begin
      if (rst) begin
        queue_peak = 0;
      end else if (int'(g_end[e].u_rx.queue_count) > queue_peak) begin
        queue_peak = int'(g_end[e].u_rx.queue_count);
      end
    end

    // no control output is unknown after reset
    always @(posedge core_clk) begin
      if (!rst && $isunknown({txw_valid[e], cr_stage_valid[e], cr_link_up[e], cr_far_valid[e], rf_start[e], rf_valid[e],
                              rf_end[e], ev_crc_error[e], ev_replay[e], ev_nac_sent[e], link_up[e]})) begin
        $error("end %0d: control output unknown", e);
        failures++;
      end
    end

    // acknowledgements and nacs name only frames that were sent
    always @(posedge core_clk) begin
      if (!rst && (ack_valid[e] || nac_valid[e])) begin
        int c;
        int offset;
        int count;
        c = int'(peer_class[e]);
        offset = int'(5'(peer_sequence[e] - g_end[e].u_tx.oldest[c]));
        count = int'(g_end[e].u_tx.outstanding[c]);
        if (ack_valid[e] && offset != 31 && offset >= count) begin
          $error("end %0d: afc of class %0d for sequence %0d outside the unacknowledged frames", e, c, peer_sequence[e]);
          failures++;
        end
        if (nac_valid[e] && offset > count) begin
          $error("end %0d: nac of class %0d expects sequence %0d, never sent", e, c, peer_sequence[e]);
          failures++;
        end
      end
    end

    // every replayed frame repeats its first transmission, beat for beat
    logic [W-1:0] first_copy [2][32][$];
    logic [W-1:0] frame_copy [$];
    bit           copy_open;
    bit           copy_replay;
    int           copy_class;
    int           copy_sequence;
    int           replayed_frames;

    always @(posedge core_clk) begin
      if (rst || !link_up[e]) begin
        copy_open = 1'b0;
        for (int c = 0; c < 2; c++) begin
          for (int q = 0; q < 32; q++) begin
            first_copy[c][q].delete();
          end
        end
      end else if (g_end[e].u_tx.framed_valid) begin
        logic [W-1:0] beat;
        beat = g_end[e].u_tx.framed_beat;
        if (g_end[e].u_tx.framed_control && beat[7:0] == SYM_SOF) begin
          copy_open = 1'b1;
          copy_class = int'(beat[8]);
          copy_sequence = int'(beat[20:16]);
          frame_copy.delete();
          frame_copy.push_back(beat);
        end else if (copy_open && !g_end[e].u_tx.framed_control) begin
          copy_replay = g_end[e].u_tx.stage_memory[2];
          frame_copy.push_back(beat);
        end else if (copy_open && beat[7:0] == SYM_EOF) begin
          copy_open = 1'b0;
          frame_copy.push_back(beat);
          if (!copy_replay) begin
            first_copy[copy_class][copy_sequence] = frame_copy;
          end else begin
            replayed_frames++;
            if (frame_copy != first_copy[copy_class][copy_sequence]) begin
              $error("end %0d: replay of class %0d sequence %0d differs from its first transmission", e, copy_class, copy_sequence);
              failures++;
            end
          end
        end
      end
    end

    // top side: credits, staging count and grants of the next frame
    int  far_credit [2];
    int  stage_credit;
    int  beat_index;
    int  beat_total;
    int  frame_class_now;
    int  frame_number;
    bit  sending;
    bit  link_up_before;

    always @(posedge core_clk) begin
      xo_valid[e] <= 1'b0;
      xo_first[e] <= 1'b0;
      xo_last[e] <= 1'b0;
      if (rst) begin
        far_credit[0] = 0;
        far_credit[1] = 0;
        stage_credit = 0;
        sending = 1'b0;
        link_up_before = 1'b0;
        xo_quiet[e] <= 1'b1;
      end else begin
        if (cr_link_up[e] && !link_up_before) begin
          stage_credit = STAGE_UNITS;
        end
        link_up_before = cr_link_up[e];
        for (int c = 0; c < 2; c++) begin
          if (!cr_link_up[e]) begin
            far_credit[c] = 0;
          end else if (cr_far_valid[e][c]) begin
            far_credit[c] += int'(cr_far_units[e][7*c +: 7]);
          end
        end
        if (cr_stage_valid[e]) begin
          stage_credit += int'(cr_stage_units[e]);
        end
        if (stage_credit > STAGE_UNITS) begin
          $error("end %0d: staging count %0d above %0d", e, stage_credit, STAGE_UNITS);
          failures++;
        end

        // gaps come only between frames, because the crossbar brings a granted frame one
        // beat a cycle up to its last and the transmitter relies on that from the first beat
        if (!sending && cr_link_up[e] && traffic && ($urandom % 4) != 0) begin
          for (int pass = 0; pass < 2 && !sending; pass++) begin
            int c;
            int units;
            c = (pass == 0) ? 1 : 0;
            units = (frame_length(e, c, sent[e][c]) + 31) / 32;
            if ((($urandom % 3) != 0 || c == 0) && far_credit[c] >= units && stage_credit >= units) begin
              far_credit[c] -= units;
              stage_credit -= units;
              sending = 1'b1;
              frame_class_now = c;
              frame_number = sent[e][c];
              sent[e][c]++;
              beat_index = 0;
              beat_total = (frame_length(e, c, frame_number) + 7) / 8;
            end
          end
        end else if (sending) begin
          logic [W-1:0] data;
          int length;
          length = frame_length(e, frame_class_now, frame_number);
          for (int k = 0; k < 8; k++) begin
            data[8*k +: 8] = (8 * beat_index + k < length) ? frame_byte(e, frame_class_now, frame_number, 8 * beat_index + k) : 8'h00;
          end
          xo_valid[e] <= 1'b1;
          xo_first[e] <= beat_index == 0;
          xo_last[e] <= beat_index == beat_total - 1;
          xo_class[e] <= 1'(frame_class_now);
          xo_bytes[e] <= 3'((length - 1) % 8);
          xo_data[e] <= data;
          beat_index++;
          if (beat_index == beat_total) begin
            sending = 1'b0;
          end
        end
        xo_quiet[e] <= !cr_link_up[e] && !sending;
      end
    end

    // transmit fifo and line toward the other end, with corruption and loss
    logic [2*W+15:0] tx_fifo [$];
    logic [2*W+15:0] line_word;
    bit              frame_open_on_line;
    int              idle_inside_frame;
    int              line_beats;
    int              frame_beats;

    assign txw_ready[e] = tx_fifo.size() < TX_FIFO_WORDS;

    always @(posedge core_clk) begin
      if (rst || !link_ok[e]) begin
        tx_fifo.delete();
      end else if (txw_valid[e] && txw_ready[e]) begin
        tx_fifo.push_back({txw_flag[e], txw_data[e]});
      end
    end

    logic [2*W+15:0] rx_fifo [$];

    always @(posedge line_clk[e]) begin
      if (tx_fifo.size() != 0) begin
        line_word = tx_fifo.pop_front();
      end else begin
        line_word = {16'h0101, 56'd0, SYM_IDLE, 56'd0, SYM_IDLE};
        if (frame_open_on_line) begin
          idle_inside_frame++;
        end
      end

      // beats of an open frame on the line
      for (int b = 0; b < 2; b++) begin
        logic [7:0] symbol;
        logic       flag;
        symbol = line_word[64*b +: 8];
        flag = line_word[128 + 8*b];
        if (measure) begin
          line_beats++;
          frame_beats += int'(!flag || symbol == SYM_SOF || symbol == SYM_EOF);
        end
        if (flag && symbol == SYM_SOF) begin
          frame_open_on_line = 1'b1;
        end else if (flag) begin
          frame_open_on_line = 1'b0;
        end
      end

      // inits with seen set and up clear may be lost, answers are kept
      for (int b = 0; b < 2; b++) begin
        if (drop_seen_init[e] && line_word[128 + 8*b] && line_word[64*b +: 8] == SYM_INIT && line_word[64*b + 8 +: 2] == 2'b01) begin
          line_word[64*b +: 64] = {56'd0, SYM_IDLE};
        end
      end

      if (($urandom % 1000000) < corrupt_per_million) begin
        logic [7:0] position;
        position = 8'($urandom % 144);
        line_word[position] = !line_word[position];
      end
      if (($urandom % 1000000) < lose_per_million) begin
        line_word = {16'h0101, 56'd0, SYM_IDLE, 56'd0, SYM_IDLE};
      end
      if (link_ok[e] && link_ok[1-e]) begin
        g_end[1-e].rx_fifo.push_back(line_word);
      end
    end

    // receive fifo read side and gearbox
    logic [2*W+15:0] rx_word;
    int              rx_delay;
    int              rx_beat;

    always @(posedge core_clk) begin
      rxb_valid[e] <= 1'b0;
      if (rst || !link_ok[e]) begin
        rx_fifo.delete();
        rx_beat = 0;
        rx_delay = 0;
      end else if (rx_beat == 1) begin
        rxb_valid[e] <= 1'b1;
        rxb_data[e] <= rx_word[127:64];
        rxb_flag[e] <= rx_word[143:136];
        rx_beat = 0;
      end else if (rx_fifo.size() != 0) begin
        rx_delay++;
        if (rx_delay >= 2) begin
          rx_word = rx_fifo.pop_front();
          rxb_valid[e] <= 1'b1;
          rxb_data[e] <= rx_word[63:0];
          rxb_flag[e] <= rx_word[135:128];
          rx_beat = 1;
          rx_delay = 0;
        end
      end
    end

    // stub router: stores every good frame unless told to refuse, checks order and contents
    logic [7:0] bytes_in [$];
    int         in_class;
    bit         in_frame;
    int         done_timer;
    bit         done_stored;
    int         free_units [2];
    int         release_at [2][$];
    int         release_units [2][$];

    always @(posedge core_clk) begin
      rt_done[e] <= 1'b0;
      rt_credit_valid[e] <= '0;
      if (rst) begin
        in_frame = 1'b0;
        done_timer = 0;
        free_units[0] = TC0_UNITS;
        free_units[1] = TC1_UNITS;
      end else begin
        if (rf_start[e]) begin
          if (in_frame) begin
            $error("end %0d: start inside a frame", e);
            failures++;
          end
          in_frame = 1'b1;
          in_class = int'(rf_class[e]);
          bytes_in.delete();
        end
        if (rf_valid[e]) begin
          if (!in_frame) begin
            $error("end %0d: beat outside a frame", e);
            failures++;
          end
          for (int k = 0; k < 8; k++) begin
            bytes_in.push_back(rf_data[e][8*k +: 8]);
          end
        end
        if (rf_end[e]) begin
          in_frame = 1'b0;
          if (rf_good[e]) begin
            int units;
            units = (int'(rf_bytes[e]) + 31) / 32;
            done_timer = 1 + $urandom % 4;
            done_stored = (($urandom % 1000000) >= refuse_per_million) && free_units[in_class] >= units;
            if (free_units[in_class] < units) begin
              short_of_space[e]++;
              $error("end %0d: an in-order frame of class %0d found no free unit", e, in_class);
              failures++;
            end
            if (!done_stored) begin
              refused[e]++;
            end else begin
              int source;
              int number;
              int length;
              bit match;
              source = 1 - e;
              free_units[in_class] -= units;
              release_at[in_class].push_back(cycle + 20 + $urandom % 200);
              release_units[in_class].push_back(units);

              // a restart may lose unacknowledged frames, nothing else may be skipped
              match = 1'b0;
              for (int skip = 0; skip < (restarted[source] ? 64 : 1) && !match; skip++) begin
                number = received[e][in_class] + skip;
                length = frame_length(source, in_class, number);
                if (length == int'(rf_bytes[e]) && bytes_in.size() == 8 * ((length + 7) / 8)) begin
                  match = 1'b1;
                  for (int k = 0; k < length; k++) begin
                    if (bytes_in[k] != frame_byte(source, in_class, number, k)) begin
                      match = 1'b0;
                    end
                  end
                end
                if (match) begin
                  received[e][in_class] = number + 1;
                end
              end
              if (!match) begin
                $error("end %0d class %0d: frame %0d of %0d bytes does not match", e, in_class, received[e][in_class], rf_bytes[e]);
                failures++;
              end
            end
          end
        end
        if (done_timer != 0) begin
          done_timer--;
          if (done_timer == 0) begin
            rt_done[e] <= 1'b1;
            rt_stored[e] <= done_stored;
          end
        end
        for (int c = 0; c < 2; c++) begin
          if (release_at[c].size() != 0 && release_at[c][0] <= cycle) begin
            void'(release_at[c].pop_front());
            rt_credit_valid[e][c] <= 1'b1;
            rt_credit_units[e][4*c +: 4] <= 4'(release_units[c][0]);
            free_units[c] += release_units[c].pop_front();
          end
        end
      end
      rt_free_units[e] <= {7'(free_units[1]), 7'(free_units[0])};
      rt_idle[e] <= !in_frame && done_timer == 0 && !rf_start[e];
    end

  end

  // phases
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic check_credits(string phase, int e, int tc0, int tc1, int stage);
    if (tc0 != TC0_UNITS || tc1 != TC1_UNITS || stage != STAGE_UNITS) begin
      $error("%s: end %0d holds credits %0d and %0d, staging %0d", phase, e, tc0, tc1, stage);
      failures++;
    end
  endtask

  task automatic drain(string phase);
    traffic = 1'b0;
    corrupt_per_million = 0;
    lose_per_million = 0;
    refuse_per_million = 0;
    wait_cycles(6000);

    // once idle, every unit of the far buffer and of staging is back at the top
    check_credits(phase, 0, g_end[0].far_credit[0], g_end[0].far_credit[1], g_end[0].stage_credit);
    check_credits(phase, 1, g_end[1].far_credit[0], g_end[1].far_credit[1], g_end[1].stage_credit);
    for (int e = 0; e < 2; e++) begin
      for (int c = 0; c < 2; c++) begin
        if (received[1-e][c] != sent[e][c]) begin
          $error("%s: end %0d class %0d sent %0d frames, %0d arrived", phase, e, c, sent[e][c], received[1-e][c]);
          failures++;
        end
      end
    end
    $display("%s: sent %0d/%0d and %0d/%0d, crc errors %0d/%0d, nacs %0d/%0d, replays %0d/%0d, refused %0d/%0d",
             phase, sent[0][0], sent[0][1], sent[1][0], sent[1][1], crc_errors[0], crc_errors[1],
             nacs[0], nacs[1], replays[0], replays[1], refused[0], refused[1]);
  endtask

  initial begin
    link_ok[0] = 1'b0;
    link_ok[1] = 1'b0;
    restarted[0] = 1'b0;
    restarted[1] = 1'b0;
    drop_seen_init[0] = 1'b0;
    drop_seen_init[1] = 1'b0;
    answers[0] = 0;
    answers[1] = 0;
    wait_cycles(10);
    rst = 1'b0;
    wait_cycles(20);
    link_ok[0] = 1'b1;
    link_ok[1] = 1'b1;

    // the link stays in restart until the table is ready
    wait_cycles(1500);
    if (link_up[0] || link_up[1]) begin
      $error("link came up before cfg_ready");
      failures++;
    end
    cfg_ready = 1'b1;
    wait_cycles(200);
    if (!cr_link_up[0] || !cr_link_up[1]) begin
      $error("link not up: %0d %0d", cr_link_up[0], cr_link_up[1]);
      failures++;
    end

    // clean traffic, also the line occupancy
    traffic = 1'b1;
    wait_cycles(5000);
    measure = 1'b1;
    wait_cycles(20000);
    measure = 1'b0;
    wait_cycles(5000);
    $display("clean: frame beats on the line %0d/%0d and %0d/%0d",
             g_end[0].frame_beats, g_end[0].line_beats, g_end[1].frame_beats, g_end[1].line_beats);
    drain("clean");
    if (crc_errors[0] + crc_errors[1] + nacs[0] + nacs[1] + replays[0] + replays[1] != 0) begin
      $error("clean traffic saw errors, nacs or replays");
      failures++;
    end
    if (g_end[0].idle_inside_frame + g_end[1].idle_inside_frame != 0) begin
      $error("idle words inside a frame on the line");
      failures++;
    end

    // corrupted and lost words
    traffic = 1'b1;
    corrupt_per_million = 2000;
    lose_per_million = 1000;
    wait_cycles(60000);
    drain("errors");

    // buffer refusals
    traffic = 1'b1;
    strict_nac = 1'b1;
    refuse_per_million = 30000;
    wait_cycles(30000);
    drain("refusals");
    strict_nac = 1'b0;

    // refusals and line errors together, so that requests meet replays in progress
    traffic = 1'b1;
    extra_nacs = 1'b1;
    refuse_per_million = 100000;
    corrupt_per_million = 3000;
    lose_per_million = 1000;
    wait_cycles(60000);
    extra_nacs = 1'b0;
    drain("stress");

    // restart of one end in mid-traffic
    traffic = 1'b1;
    wait_cycles(5000);
    restarted[0] = 1'b1;
    restarted[1] = 1'b1;
    link_ok[0] = 1'b0;
    wait_cycles(40);
    link_ok[0] = 1'b1;
    wait_cycles(20000);
    drain("restart");

    // restart of the other end during replays, with init beats lost or corrupted
    traffic = 1'b1;
    refuse_per_million = 100000;
    corrupt_per_million = 3000;
    wait_cycles(5000);
    corrupt_per_million = 20000;
    lose_per_million = 20000;
    link_ok[1] = 1'b0;
    wait_cycles(40);
    link_ok[1] = 1'b1;
    wait_cycles(3000);
    corrupt_per_million = 3000;
    lose_per_million = 1000;
    wait_cycles(20000);
    drain("restart with errors");

    // both ends restart and every init of end 0 with seen set is lost, so end 1 goes up on the answer
    traffic = 1'b1;
    wait_cycles(3000);
    drop_seen_init[0] = 1'b1;
    link_ok[0] = 1'b0;
    link_ok[1] = 1'b0;
    wait_cycles(40);
    link_ok[0] = 1'b1;
    link_ok[1] = 1'b1;
    wait_cycles(5000);
    drop_seen_init[0] = 1'b0;
    if (answers[0] == 0) begin
      $error("no init answer was sent");
      failures++;
    end
    wait_cycles(10000);
    drain("restart, inits lost");
    if (!cr_link_up[0] || !cr_link_up[1]) begin
      $error("link not up after restart");
      failures++;
    end
    $display("replayed frames compared: %0d and %0d, receive queue peak %0d and %0d",
             g_end[0].replayed_frames, g_end[1].replayed_frames, g_end[0].queue_peak, g_end[1].queue_peak);

    if (failures == 0) begin
      $display("PASS tb_link");
    end else begin
      $error("FAIL tb_link: %0d failures", failures);
    end
    $finish;
  end

endmodule
