package usw_tb_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  import usw_ref::*;

  localparam int WINDOW = 16;
  localparam logic [7:0] SYM_IDLE = 8'hBC;
  localparam logic [7:0] SYM_SOF = 8'hFB;
  localparam logic [7:0] SYM_EOF = 8'hFD;
  localparam logic [7:0] SYM_AFC = 8'hF7;
  localparam logic [7:0] SYM_NAC = 8'hFE;
  localparam logic [7:0] SYM_INIT = 8'hF1;

  // errors that the far end can put into one transmission of a frame
  typedef enum int {
    INJECT_NONE,
    INJECT_CRC,
    INJECT_DROP_DATA,
    INJECT_DROP_EOF,
    INJECT_SEQUENCE,
    INJECT_DUPLICATE,
    INJECT_SYMBOL,
    INJECT_LENGTH
  } inject_t;

  typedef enum int {
    STATE_HOLD,
    STATE_NONE,
    STATE_SEEN,
    STATE_UP
  } link_state_t;

  typedef struct packed {
    logic [7:0] flag;
    logic [63:0] data;
  } beat_t;

  typedef struct {
    realtime release_at;
    int traffic_class;
    int units;
  } drain_t;

  int unsigned error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    $error("%0.3f ns: %s", $realtime, message);
  endfunction

  class usw_tb_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0) state = 32'h1234_5678;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // uniform in low to high inclusive
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] value);
    crc ^= {value, 8'h00};
    for (int i = 0; i < 8; i++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  function automatic logic [15:0] crc_beat(logic [15:0] crc, logic [63:0] data, int count = 8);
    for (int k = 0; k < count; k++) crc = crc_byte(crc, data[8*k+:8]);
    return crc;
  endfunction

  // control beat with its CRC in bytes 6 and 7
  function automatic beat_t control_beat(logic [7:0] symbol, logic [7:0] byte1, logic [7:0] byte2,
                                         logic [7:0] byte3 = 0);
    beat_t beat;
    logic [15:0] crc;
    beat.flag = 8'h01;
    beat.data = {16'h0000, 8'h00, 8'h00, byte3, byte2, byte1, symbol};
    if (symbol != SYM_IDLE) begin
      crc = crc_beat(16'hffff, beat.data);
      beat.data[63:48] = {crc[15:8], crc[7:0]};
    end
    return beat;
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.flag = 8'h01;
    beat.data = {56'h0, SYM_IDLE};
    return beat;
  endfunction

  // one RMMI word: byte j is lane j mod 4, byte j div 4 of that lane
  function automatic logic [143:0] pack_word(beat_t first, beat_t second);
    logic [127:0] data;
    logic [15:0] flag;
    for (int j = 0; j < 16; j++) begin
      beat_t beat = (j < 8) ? first : second;
      data[32*(j%4)+8*(j/4)+:8] = beat.data[8*(j%8)+:8];
      flag[4*(j%4)+(j/4)] = beat.flag[j%8];
    end
    return {flag, data};
  endfunction

  function automatic void unpack_word(logic [127:0] data, logic [15:0] flag, output beat_t first,
                                      output beat_t second);
    for (int j = 0; j < 16; j++) begin
      if (j < 8) begin
        first.data[8*j+:8] = data[32*(j%4)+8*(j/4)+:8];
        first.flag[j] = flag[4*(j%4)+(j/4)];
      end else begin
        second.data[8*(j-8)+:8] = data[32*(j%4)+8*(j/4)+:8];
        second.flag[j-8] = flag[4*(j%4)+(j/4)];
      end
    end
  endfunction

  class usw_tb_frame extends usw_ref_frame;
    bit [4:0] sequence_number;
    inject_t inject;

    // the EOF length sent with INJECT_LENGTH, and when the frame's last EOF left the far end
    int length_field;
    realtime end_sent_at;

    function new(int source, int traffic_class, int serial);
      super.new(source, traffic_class, serial);
      sequence_number = 0;
      inject = INJECT_NONE;
      length_field = 0;
      end_sent_at = 0;
    endfunction
  endclass

  // far-end link partner of one port
  class usw_tb_link;
    int port;
    usw_ref_switch model;
    usw_tb_random random;

    // timing of the far end, in its own clock cycles
    int replay_timeout;
    realtime hold_time;
    int afc_refresh;
    int buffer_units [CLASSES];
    realtime drain_delay;
    bit drain_hold [CLASSES];

    // link state
    bit link_up;
    link_state_t state;
    realtime hold_until;
    realtime quiet_until;
    bit init_answer;
    bit restart_expected;
    bit own_restart;
    bit awaiting_restart;
    int stale_mode;
    int stale_count;
    int nacs_since_progress [CLASSES];
    bit in_reset;
    bit check_idle;
    bit check_known;
    bit trace;
    int restarts;
    realtime up_at;

    // toward the switch
    usw_tb_frame queue [CLASSES][$];
    usw_tb_frame unacked [CLASSES][$];
    bit [4:0] next_sequence [CLASSES];
    bit [4:0] last_acknowledged [CLASSES];
    bit [7:0] credit_count [CLASSES];
    bit [7:0] charged [CLASSES];
    bit credit_known [CLASSES];
    bit switch_up;
    bit credit_given [CLASSES];
    bit replay_active [CLASSES];
    int replay_position [CLASSES];
    int cycles_since_progress [CLASSES];
    beat_t beats [$];
    beat_t control [$];
    bit afc_pending [CLASSES];
    usw_tb_frame ending [$];
    int refresh_count;
    bit pending_error [CLASSES];
    usw_tb_frame error_frame [CLASSES];
    int ignore_afc [CLASSES];
    usw_tb_frame last_acknowledged_frame [CLASSES];
    bit send_enable;
    bit ghost_enable;
    int ghost_serial;
    bit first_beat_init;

    // from the switch
    bit frame_active;
    beat_t frame_beats [$];
    bit [4:0] expected_sequence [CLASSES];
    bit [4:0] last_accepted [CLASSES];
    bit [4:0] acknowledged_sent [CLASSES];
    bit [4:0] last_received [CLASSES];
    bit [4:0] highest_received [CLASSES];
    bit received_any [CLASSES];
    bit nac_pending [CLASSES];
    int free_units [CLASSES];
    int initial_units [CLASSES];
    int freed_units [CLASSES];
    drain_t drain [$];
    int reject_next [CLASSES];
    bit withhold_nac [CLASSES];
    realtime nac_sent_at;
    realtime suppress_afc_until [CLASSES];
    int refresh_suppress [CLASSES];
    bit [4:0] last_afc_acknowledged [CLASSES];
    int overrun_next [CLASSES];
    int up_answers;
    int cross_nacs [CLASSES];
    int cross_gap = 8;
    int nac_delay;
    int cross_spacing [$];
    realtime afc_last_at [CLASSES];
    realtime afc_gap_min [CLASSES];
    realtime afc_gap_max [CLASSES];

    // while watched: when each acknowledged frame's EOF left, when its AFC came, and every SOF from the switch
    bit watch_delays;
    realtime watched_end [CLASSES][$];
    realtime watched_afc [CLASSES][$];
    realtime watched_sof [$];

    // the last frame taken from the line, and when the first frame of each class's latest replay began
    int line_class;
    bit line_replayed;
    realtime frame_start_at;
    realtime replay_at [CLASSES];

    // statistics
    int frames_sent;
    int frames_replayed;
    int frames_received;
    longint unsigned bytes_received;
    longint unsigned line_beats;
    longint unsigned data_beats;
    longint unsigned framing_beats;
    longint unsigned control_beats;
    longint unsigned sent_beats;
    longint unsigned sent_data_beats;
    int nacs_seen;
    int nacs_sent;
    int afcs_seen;
    int replays_seen;
    int replays_cut_in;
    int duplicates_seen;
    int inits_seen;
    realtime latency_max;
    realtime latency_sum;
    int latency_count;
    realtime first_received_at;
    realtime last_received_at;

    function new(int port, usw_ref_switch model, int unsigned seed);
      this.port = port;
      this.model = model;
      random = new(seed * 8 + port + 1);
      replay_timeout = 600;
      hold_time = 200;
      quiet_until = 0;
      awaiting_restart = 0;
      stale_mode = 0;
      stale_count = 0;
      // AFC_REFRESH is 256 core cycles, about 63 cycles of this clock
      afc_refresh = 63;
      buffer_units[0] = 64;
      buffer_units[1] = 32;
      drain_delay = 0;
      drain_hold[0] = 0;
      drain_hold[1] = 0;
      restart_expected = 1;
      own_restart = 0;
      in_reset = 0;
      check_idle = 0;
      check_known = 0;
      trace = 0;
      restarts = 0;
      send_enable = 1;
      ghost_enable = 0;
      ghost_serial = 0;
      first_beat_init = 0;
      frames_sent = 0;
      frames_replayed = 0;
      frames_received = 0;
      bytes_received = 0;
      line_beats = 0;
      data_beats = 0;
      framing_beats = 0;
      control_beats = 0;
      sent_beats = 0;
      sent_data_beats = 0;
      nacs_seen = 0;
      nacs_sent = 0;
      afcs_seen = 0;
      replays_seen = 0;
      replays_cut_in = 0;
      duplicates_seen = 0;
      inits_seen = 0;
      latency_max = 0;
      latency_sum = 0;
      latency_count = 0;
      first_received_at = 0;
      last_received_at = 0;
      refresh_count = 0;
      for (int c = 0; c < CLASSES; c++) begin
        reject_next[c] = 0;
        withhold_nac[c] = 0;
        replay_at[c] = 0;
        ignore_afc[c] = 0;
        suppress_afc_until[c] = 0;
        refresh_suppress[c] = 0;
        overrun_next[c] = 0;
        cross_nacs[c] = 0;
      end
      up_answers = 0;
      nac_delay = 0;
      nac_sent_at = 0;
      frame_start_at = 0;
      watch_delays = 0;
      clear_afc_gaps();
      clear_watch();
      clear_link();
    endfunction

    // shortest time between two AFC of one class, from the switch
    function void clear_afc_gaps();
      for (int c = 0; c < CLASSES; c++) begin
        afc_last_at[c] = 0;
        afc_gap_min[c] = 0;
        afc_gap_max[c] = 0;
      end
    endfunction

    function void clear_watch();
      for (int c = 0; c < CLASSES; c++) begin
        watched_end[c].delete();
        watched_afc[c].delete();
      end
      watched_sof.delete();
    endfunction

    // the switch may fill a word with two copies of one AFC, which count once
    function void note_afc(int c);
      realtime gap = $realtime - afc_last_at[c];
      if (gap == 0) return;
      if (afc_last_at[c] > 0 && (afc_gap_min[c] == 0 || gap < afc_gap_min[c])) afc_gap_min[c] = gap;
      if (afc_last_at[c] > 0 && gap > afc_gap_max[c]) afc_gap_max[c] = gap;
      afc_last_at[c] = $realtime;
    endfunction

    function string name();
      return $sformatf("port %0d", port);
    endfunction

    // sequence numbers, replay and credits start again; frames not yet acknowledged may or may not have got through
    function void clear_link();
      link_up = 0;
      state = STATE_NONE;
      init_answer = 0;
      beats.delete();
      ending.delete();
      control.delete();
      frame_active = 0;
      frame_beats.delete();
      drain.delete();
      refresh_count = 0;
      switch_up = 0;
      line_class = -1;
      line_replayed = 0;
      for (int c = 0; c < CLASSES; c++) begin
        foreach (unacked[c][k]) model.frame_uncertain(unacked[c][k]);
        unacked[c].delete();
        next_sequence[c] = 0;
        last_acknowledged[c] = 5'd31;
        credit_count[c] = 0;
        charged[c] = 0;
        credit_known[c] = 0;
        credit_given[c] = 0;
        replay_active[c] = 0;
        replay_position[c] = 0;
        cycles_since_progress[c] = 0;
        nacs_since_progress[c] = 0;
        afc_pending[c] = 0;
        pending_error[c] = 0;
        error_frame[c] = null;
        last_acknowledged_frame[c] = null;
        expected_sequence[c] = 0;
        last_accepted[c] = 5'd31;
        acknowledged_sent[c] = 5'd31;
        last_received[c] = 5'd31;
        highest_received[c] = 5'd31;
        received_any[c] = 0;
        nac_pending[c] = 0;
        free_units[c] = buffer_units[c];
        initial_units[c] = buffer_units[c];
        freed_units[c] = 0;
      end
    endfunction

    // restart from this end, as after a reset of the far end alone: quiet and deaf first
    function void restart();
      restarts++;
      restart_expected = 1;
      own_restart = 1;
      counter_slack();
      model.output_uncertain(port);
      clear_link();
      state = STATE_HOLD;
      hold_until = $realtime + hold_time;
    endfunction

    // events that a restart may cut off between counting and the line
    function void counter_slack();
      model.add_count(port, COUNT_CRC, 0, 1);
      model.add_count(port, COUNT_NAC, 0, 2);
      model.add_count(port, COUNT_REPLAY, 0, 2);
    endfunction

    // an acknowledged frame sent again with its old sequence number
    function bit send_old_duplicate(int c);
      usw_tb_frame frame = last_acknowledged_frame[c];
      if (frame == null) return 0;
      build_frame(frame, frame.sequence_number, INJECT_NONE);
      return 1;
    endfunction

    // a NAC and, in the next beat, an AFC acknowledging every frame received; the NAC may count as a replay start
    function void nac_then_acknowledge(int c);
      control.push_back(control_beat(SYM_NAC, c, expected_sequence[c]));
      control.push_back(control_beat(SYM_AFC, c, last_accepted[c], 8'((initial_units[c] + freed_units[c]) % 256)));
      acknowledged_sent[c] = last_accepted[c];
      model.add_count(port, COUNT_REPLAY, 0, 1);
    endfunction

    function bit idle();
      for (int c = 0; c < CLASSES; c++)
        if (queue[c].size() > 0 || unacked[c].size() > 0) return 0;
      return beats.size() == 0;
    endfunction

    function int queued();
      return queue[0].size() + queue[1].size() + unacked[0].size() + unacked[1].size();
    endfunction

    function int available(int c);
      bit [7:0] difference = credit_count[c] - charged[c];
      if (!credit_known[c]) return 0;
      return (difference >= 8'd128) ? int'(difference) - 256 : int'(difference);
    endfunction

    function void send(usw_tb_frame frame);
      queue[frame.traffic_class].push_back(frame);
    endfunction

    // transmit toward the switch

    function logic [143:0] transmit_word();
      beat_t first = next_beat();
      beat_t second = next_beat();
      sent_beats += 2;
      sent_data_beats += (first.flag == 8'h00) + (second.flag == 8'h00);
      if (trace) $display("%0.3f ns %s -> %h/%h %h/%h", $realtime, name(), first.flag, first.data, second.flag,
                          second.data);
      service();
      return pack_word(first, second);
    endfunction

    function void service();
      if (!link_up) return;
      for (int c = 0; c < CLASSES; c++) begin
        if (unacked[c].size() > 0 && !replay_active[c]) begin
          cycles_since_progress[c]++;
          if (cycles_since_progress[c] > replay_timeout) begin
            start_replay(c);
            cycles_since_progress[c] = 0;
          end
        end
      end
      while (drain.size() > 0 && drain[0].release_at <= $realtime && !drain_hold[drain[0].traffic_class]) begin
        drain_t entry = drain.pop_front();
        free_units[entry.traffic_class] += entry.units;
        freed_units[entry.traffic_class] += entry.units;
        afc_pending[entry.traffic_class] = 1;
      end
      refresh_count++;
      if (refresh_count >= afc_refresh) begin
        refresh_count = 0;
        afc_pending[0] = 1;
        afc_pending[1] = 1;
      end
    endfunction

    function void come_up();
      state = STATE_UP;
      link_up = 1;
      restart_expected = 0;
      up_at = $realtime;
      afc_pending[0] = 1;
      afc_pending[1] = 1;
    endfunction

    function bit far_end_up();
      return link_up;
    endfunction

    function void start_replay(int c);
      replay_active[c] = unacked[c].size() > 0;
      replay_position[c] = 0;
    endfunction

    function beat_t next_beat();
      if (beats.size() > 0) begin
        beat_t beat = beats.pop_front();
        if (beat.flag == 8'h01 && beat.data[7:0] == SYM_EOF && ending.size() > 0) begin
          usw_tb_frame frame = ending.pop_front();
          frame.end_sent_at = $realtime;
        end
        return beat;
      end
      if (ghost_enable && (in_reset || awaiting_restart)) return ghost_beat();
      if (state == STATE_HOLD) begin
        if ($realtime < hold_until) return idle_beat();
        state = STATE_NONE;
      end
      if (stale_mode != 0) begin
        beat_t stale = stale_beat();
        if (stale.flag != 8'h00 || stale.data != 0) return stale;
      end
      if (state != STATE_UP) return control_beat(SYM_INIT, {7'd0, state == STATE_SEEN}, 0);
      if (init_answer) begin
        init_answer = 0;
        return control_beat(SYM_INIT, 8'h03, 0);
      end
      if (control.size() > 0) begin
        beat_t beat = control.pop_front();
        if (beat.flag == 8'h01 && beat.data[7:0] == SYM_NAC) nac_sent_at = $realtime;
        return beat;
      end
      for (int c = CLASSES - 1; c >= 0; c--)
        if (afc_pending[c] && $realtime >= suppress_afc_until[c]) begin
          afc_pending[c] = 0;
          acknowledged_sent[c] = last_accepted[c];
          if (switch_up) credit_given[c] = 1;
          return control_beat(SYM_AFC, c, last_accepted[c], 8'((initial_units[c] + freed_units[c]) % 256));
        end
      if (!send_enable) return idle_beat();
      for (int c = CLASSES - 1; c >= 0; c--)
        if (replay_active[c]) begin
          usw_tb_frame frame = unacked[c][replay_position[c]];
          replay_position[c]++;
          if (replay_position[c] >= unacked[c].size()) replay_active[c] = 0;
          frames_replayed++;
          build_frame(frame, frame.sequence_number, INJECT_NONE);
          return beats.pop_front();
        end
      for (int c = CLASSES - 1; c >= 0; c--)
        if (queue[c].size() > 0 && unacked[c].size() < WINDOW && !pending_error[c] &&
            (available(c) >= queue[c][0].units() || overrun_next[c] > 0)) begin
          usw_tb_frame frame = queue[c].pop_front();
          inject_t inject = frame.inject;
          if (available(c) < frame.units()) overrun_next[c]--;
          frame.sequence_number = next_sequence[c];
          next_sequence[c]++;
          charged[c] += 8'(frame.units());
          if (unacked[c].size() == 0) cycles_since_progress[c] = 0;
          unacked[c].push_back(frame);
          frame.sent_at = $realtime;
          void'(model.frame_in(frame));
          frames_sent++;
          if (inject != INJECT_NONE) begin
            pending_error[c] = 1;
            error_frame[c] = frame;
            note_inject(inject);
          end
          build_frame(frame, frame.sequence_number, inject);
          return beats.pop_front();
        end
      return idle_beat();
    endfunction

    // counters that the injection moves at this port
    function void note_inject(inject_t inject);
      case (inject)
        INJECT_CRC: model.add_count(port, COUNT_CRC, 1, 1);
        INJECT_DROP_DATA: model.add_count(port, COUNT_CRC, 0, 1);
        INJECT_DROP_EOF: model.add_count(port, COUNT_CRC, 0, 2);
        INJECT_SYMBOL: model.add_count(port, COUNT_CRC, 0, 1);
        INJECT_LENGTH: model.add_count(port, COUNT_CRC, 1, 1);
        default: ;
      endcase
    endfunction

    function void build_frame(usw_tb_frame frame, bit [4:0] sequence_number, inject_t inject);
      beat_t sof;
      beat_t eof;
      beat_t data_beats [$];
      logic [15:0] crc;
      int length = frame.data.size();
      int count = (length + 7) / 8;
      bit [4:0] sent_sequence = (inject == INJECT_SEQUENCE) ? sequence_number + 5'd1 : sequence_number;
      sof.flag = 8'h01;
      sof.data = {40'h0, 3'b000, sent_sequence, 7'd0, 1'(frame.traffic_class), SYM_SOF};
      crc = crc_beat(16'hffff, sof.data);
      for (int b = 0; b < count; b++) begin
        beat_t beat;
        beat.flag = 8'h00;
        beat.data = 0;
        for (int k = 0; k < 8; k++) if (8 * b + k < length) beat.data[8*k+:8] = frame.data[8*b+k];
        crc = crc_beat(crc, beat.data);
        data_beats.push_back(beat);
      end
      eof.flag = 8'h01;
      eof.data = {16'h0, 24'h0, 8'(length >> 8), 8'(length), SYM_EOF};
      if (inject == INJECT_LENGTH) eof.data[23:8] = 16'(frame.length_field);
      crc = crc_beat(crc, eof.data);
      eof.data[63:48] = crc;
      if (inject == INJECT_CRC) begin
        int bit_number = random.range(0, 15);
        eof.data[48+bit_number] ^= 1'b1;
      end
      if (inject == INJECT_SYMBOL) begin
        int beat_number = random.range(0, count - 1);
        int flag_number = random.range(1, 7);
        data_beats[beat_number].flag[flag_number] = 1'b1;
      end
      if (inject == INJECT_DROP_DATA) begin
        int beat_number = random.range(0, count - 1);
        data_beats.delete(beat_number);
      end
      beats.push_back(sof);
      foreach (data_beats[b]) beats.push_back(data_beats[b]);
      if (inject != INJECT_DROP_EOF) begin
        beats.push_back(eof);
        ending.push_back(frame);
      end
      if (inject == INJECT_DUPLICATE) begin
        beats.push_back(sof);
        foreach (data_beats[b]) beats.push_back(data_beats[b]);
        beats.push_back(eof);
        ending.push_back(frame);
      end
    endfunction

    // beats from before a restart, which must not complete INIT: AFC and frames against an end in SEEN,
    // INIT with SEEN set while the switch is quiet after a reset, INIT with UP set against an end in NONE
    function beat_t stale_beat();
      beat_t none = '{flag: 8'h00, data: 64'h0};
      stale_count++;
      if (stale_mode == 1 && state == STATE_SEEN) begin
        if (stale_count % 8 == 0) return ghost_beat();
        if (stale_count % 8 == 4) return control_beat(SYM_NAC, stale_count % 2, 5'(stale_count));
        return control_beat(SYM_AFC, stale_count % 2, 5'(stale_count), 8'd64);
      end
      if (stale_mode == 2 && state == STATE_UP && awaiting_restart && (in_reset || $realtime < quiet_until - 100))
        return control_beat(SYM_INIT, 8'h01, 0);

      // silent start: INIT with SEEN clear, then with SEEN set, then only the latter now and then
      if (stale_mode == 3 && state != STATE_UP) begin
        if (stale_count == 1) return control_beat(SYM_INIT, 8'h00, 0);
        if (stale_count == 2 || stale_count % 16 == 0) return control_beat(SYM_INIT, 8'h01, 0);
        return idle_beat();
      end

      // a good TC0 frame with sequence number 0 and an AFC while the switch holds the link after a reset
      if (stale_mode == 4 && awaiting_restart && !in_reset) begin
        usw_tb_frame frame = new(port, 0, -1);
        frame.data = new[random.range(1, 40)];
        foreach (frame.data[i]) frame.data[i] = 8'(random.next());
        frame.data[0][6:0] = 7'(random.range(0, 15));
        build_frame(frame, 0, INJECT_NONE);
        beats.push_back(control_beat(SYM_AFC, 0, 0, 8'd64));
        return beats.pop_front();
      end
      if (stale_mode == 2 && state == STATE_NONE) return control_beat(SYM_INIT, 8'h03, 0);
      return none;
    endfunction

    // a well-formed frame that the switch must never deliver, sent while its port is in reset
    function beat_t ghost_beat();
      usw_tb_frame frame = new(port, random.range(0, 1), -1);
      ghost_serial++;
      frame.data = new[random.range(1, 40)];
      foreach (frame.data[i]) frame.data[i] = 8'(random.next());
      frame.data[0][6:0] = 7'(random.range(0, 15));
      build_frame(frame, next_sequence[frame.traffic_class], INJECT_NONE);
      return beats.pop_front();
    endfunction

    // receive from the switch

    function void receive_word(logic [127:0] data, logic [15:0] flag);
      beat_t first;
      beat_t second;
      if (check_known && $isunknown({data, flag})) begin
        report_error($sformatf("%s: unknown value on the transmit lanes", name()));
        return;
      end
      unpack_word(data, flag, first, second);

      // beats dropped here end any frame that the reset cut
      if (in_reset || $realtime < quiet_until) begin
        frame_active = 0;
        if ((check_idle || !in_reset) && (first != idle_beat() || second != idle_beat()))
          report_error($sformatf("%s: beats %h/%h %h/%h while the port is in reset, IDLE expected", name(),
                                 first.flag, first.data, second.flag, second.data));
        return;
      end
      if (trace) $display("%0.3f ns %s <- %h/%h %h/%h", $realtime, name(), first.flag, first.data, second.flag,
                          second.data);
      count_beat(first);
      count_beat(second);
      receive_beat(first);
      receive_beat(second);
    endfunction

    // line use by kind of beat
    function void count_beat(beat_t beat);
      line_beats++;
      if (beat.flag == 8'h00) data_beats++;
      else if (beat.data[7:0] inside {SYM_SOF, SYM_EOF}) framing_beats++;
      else if (beat.data[7:0] != SYM_IDLE) control_beats++;
    endfunction

    function bit [15:0] control_crc(beat_t beat);
      return crc_beat(16'hffff, {16'h0, beat.data[47:0]});
    endfunction

    function void receive_beat(beat_t beat);
      logic [7:0] symbol = beat.data[7:0];
      if (beat.flag != 8'h00 && beat.flag != 8'h01) begin
        report_error($sformatf("%s: symbol error, flags %b", name(), beat.flag));
        return;
      end

      // until it is up again this end takes only INIT, so the rest of a frame cut by its own restart is dropped
      if (state != STATE_UP && !(beat.flag == 8'h01 && symbol == SYM_INIT)) begin
        frame_active = 0;
        if (state == STATE_SEEN && beat.flag == 8'h01 && symbol inside {SYM_SOF, SYM_AFC, SYM_NAC})
          flow_check("a data or flow control beat");
        return;
      end
      if (state != STATE_UP) frame_active = 0;

      if (frame_active) begin
        if (beat.flag == 8'h00) begin
          frame_beats.push_back(beat);
          if (frame_beats.size() > 37) begin
            report_error($sformatf("%s: frame longer than 36 data beats", name()));
            frame_active = 0;
          end
          return;
        end
        if (symbol == SYM_EOF) begin
          frame_beats.push_back(beat);
          frame_active = 0;
          receive_frame();
          return;
        end
        report_error($sformatf("%s: frame interrupted by control symbol %h", name(), symbol));
        frame_active = 0;
      end
      if (beat.flag == 8'h00) begin
        report_error($sformatf("%s: data beat outside a frame", name()));
        return;
      end
      case (symbol)
        SYM_IDLE: begin
          if (beat.data[63:8] != 0) report_error($sformatf("%s: IDLE with nonzero bytes %h", name(), beat.data));
        end
        SYM_SOF: begin
          flow_check("SOF");
          if (beat.data[63:24] != 0 || beat.data[15:9] != 0 || beat.data[23:21] != 0)
            report_error($sformatf("%s: SOF with nonzero reserved bits %h", name(), beat.data));
          frame_active = 1;
          frame_start_at = $realtime;
          if (watch_delays) watched_sof.push_back($realtime);
          frame_beats.delete();
          frame_beats.push_back(beat);
        end
        SYM_EOF: report_error($sformatf("%s: EOF outside a frame", name()));
        SYM_AFC, SYM_NAC, SYM_INIT: begin
          if (beat.data[63:48] != control_crc(beat)) begin
            report_error($sformatf("%s: control beat %h with a bad CRC", name(), beat.data));
            return;
          end
          case (symbol)
            SYM_AFC: begin
              flow_check("AFC");
              note_afc(beat.data[8]);
              if (beat.data[47:32] != 0 || beat.data[15:9] != 0 || beat.data[23:21] != 0)
                report_error($sformatf("%s: AFC with nonzero reserved bits %h", name(), beat.data));
              receive_afc(beat.data[8], beat.data[20:16], beat.data[31:24]);
            end
            SYM_NAC: begin
              flow_check("NAC");
              if (beat.data[47:24] != 0 || beat.data[15:9] != 0 || beat.data[23:21] != 0)
                report_error($sformatf("%s: NAC with nonzero reserved bits %h", name(), beat.data));
              receive_nac(beat.data[8], beat.data[20:16]);
            end
            default: begin
              if (beat.data[47:16] != 0 || beat.data[15:10] != 0 || beat.data[9:8] == 2'b10)
                report_error($sformatf("%s: INIT with bad bits %h", name(), beat.data));
              receive_init(beat.data[8], beat.data[9]);
            end
          endcase
        end
        default: report_error($sformatf("%s: unknown control symbol %h", name(), symbol));
      endcase
    endfunction

    // the switch sends data and flow control only once it has taken our INIT with SEEN set
    function void flow_check(string what);
      if (stale_mode == 1 && state == STATE_SEEN)
        report_error($sformatf("%s: %s from the switch, which never had our INIT with SEEN set", name(), what));
      if (awaiting_restart && !in_reset)
        report_error($sformatf("%s: %s from the switch after a reset, before its INIT", name(), what));
    endfunction

    function void receive_init(bit seen, bit up);
      inits_seen++;

      // silent start: every INIT of the switch is dropped but its answer to ours
      if (stale_mode == 3) begin
        if (seen && up) begin
          up_answers++;
          if (state != STATE_UP) come_up();
        end else if (state == STATE_UP) begin
          report_error($sformatf("%s: INIT %0d%0d from the switch after a silent start", name(), seen, up));
        end
        if (!up && !seen && own_restart) begin
          own_restart = 0;
          model.output_uncertain(port);
        end
        return;
      end
      if (seen && awaiting_restart && !in_reset && stale_mode == 2)
        report_error($sformatf("%s: the switch took a stale INIT during its quiet time", name()));
      if (seen && stale_mode == 2 && state == STATE_NONE)
        report_error($sformatf("%s: the switch took an INIT with UP set as a restart", name()));
      if (!in_reset) awaiting_restart = 0;
      case (state)
        STATE_NONE: begin
          if (!up && stale_mode != 2) state = STATE_SEEN;

          // the switch left UP only on our INIT, so frames it staged until then may be lost too
          if (!up && own_restart) begin
            own_restart = 0;
            model.output_uncertain(port);
          end
        end
        STATE_SEEN: if (seen && stale_mode == 0) come_up();
        STATE_UP: begin
          if (!seen) begin
            if (!restart_expected) report_error($sformatf("%s: the switch restarted the link unasked", name()));
            restarts++;
            awaiting_restart = 0;
            stale_mode = 0;
            stale_count = 0;
            counter_slack();
            model.output_uncertain(port);
            clear_link();
            state = STATE_NONE;
          end else if (!up) begin
            init_answer = 1;
          end
        end
        default: ;
      endcase
    endfunction

    function void receive_afc(int c, bit [4:0] acknowledged, bit [7:0] count);
      int step;
      if (!far_end_up()) return;
      afcs_seen++;

      // the switch is up, so from now on it takes our credit count; send it at once
      if (!switch_up) begin
        switch_up = 1;
        afc_pending[0] = 1;
        afc_pending[1] = 1;
      end
      last_afc_acknowledged[c] = acknowledged;
      if (ignore_afc[c] > 0) begin
        ignore_afc[c]--;
        return;
      end
      step = int'(5'(acknowledged - last_acknowledged[c]));
      if (step > unacked[c].size()) begin
        report_error($sformatf("%s: AFC TC%0d acknowledges %0d, but only %0d frames after %0d are unacknowledged",
                               name(), c, acknowledged, unacked[c].size(), last_acknowledged[c]));
        return;
      end
      for (int k = 0; k < step; k++) begin
        usw_tb_frame frame = unacked[c].pop_front();
        if (watch_delays) begin
          watched_end[c].push_back(frame.end_sent_at);
          watched_afc[c].push_back($realtime);
        end
        model.frame_acknowledged(frame);
        last_acknowledged_frame[c] = frame;
        if (error_frame[c] == frame) begin
          pending_error[c] = 0;
          error_frame[c] = null;
        end
      end
      if (step > 0) begin
        nacs_since_progress[c] = 0;
        last_acknowledged[c] = acknowledged;
        cycles_since_progress[c] = 0;
        replay_position[c] = (replay_position[c] > step) ? replay_position[c] - step : 0;
        if (replay_active[c] && replay_position[c] >= unacked[c].size()) replay_active[c] = 0;
      end
      if (credit_known[c] && 8'(count - credit_count[c]) >= 8'd128)
        report_error($sformatf("%s: credit count TC%0d went back from %0d to %0d", name(), c, credit_count[c], count));
      credit_count[c] = count;
      credit_known[c] = 1;
      if (available(c) > BUFFER_UNITS[c])
        report_error($sformatf("%s: the switch grants %0d units of TC%0d, more than its buffer", name(),
                               available(c), c));
    endfunction

    function void receive_nac(int c, bit [4:0] expected);
      int step;
      if (!far_end_up()) return;
      nacs_seen++;
      model.add_count(port, COUNT_NAC, 1, 1);
      nacs_since_progress[c]++;
      if (nacs_since_progress[c] > 2)
        report_error($sformatf("%s: NAC %0d of TC%0d without a commit between", name(), nacs_since_progress[c], c));
      step = int'(5'(expected - last_acknowledged[c])) - 1;
      if (step < 0 || step > unacked[c].size())
        report_error($sformatf("%s: NAC TC%0d expects %0d, outside the %0d frames sent after %0d", name(), c,
                               expected, unacked[c].size(), last_acknowledged[c]));
      start_replay(c);
    endfunction

    function void receive_frame();
      beat_t sof = frame_beats[0];
      beat_t eof = frame_beats[$];
      int c = sof.data[8];
      bit [4:0] sequence_number = sof.data[20:16];
      int length = {eof.data[23:16], eof.data[15:8]};
      int count = frame_beats.size() - 2;
      logic [15:0] crc = 16'hffff;
      byte unsigned data [];
      usw_ref_frame frame;
      int distance;
      bit replayed;
      if (eof.data[47:24] != 0) report_error($sformatf("%s: EOF with nonzero reserved bytes %h", name(), eof.data));
      if (length < 1 || length > MAX_FRAME_BYTES || count != (length + 7) / 8) begin
        report_error($sformatf("%s: frame of %0d data beats says %0d bytes", name(), count, length));
        return;
      end
      for (int b = 0; b <= count; b++) crc = crc_beat(crc, frame_beats[b].data);
      crc = crc_beat(crc, {16'h0, eof.data[47:0]});
      if (crc != eof.data[63:48]) begin
        report_error($sformatf("%s: frame TC%0d seq %0d with a bad CRC", name(), c, sequence_number));
        return;
      end
      data = new[length];
      for (int i = 0; i < length; i++) data[i] = frame_beats[1 + i / 8].data[8*(i%8)+:8];
      for (int i = length; i < 8 * count; i++)
        if (frame_beats[1 + i / 8].data[8*(i%8)+:8] != 0)
          report_error($sformatf("%s: nonzero pad byte %0d in a frame of %0d bytes", name(), i, length));
      if (!far_end_up()) return;

      // a replay starts where the sequence steps back; later frames of it may count too
      replayed = received_any[c] && 5'(highest_received[c] - sequence_number) < WINDOW;
      if (received_any[c] && sequence_number != 5'(last_received[c] + 1)) begin
        replays_seen++;
        replay_at[c] = frame_start_at;
        model.add_count(port, COUNT_REPLAY, 1, 1);

        // right behind a replayed frame of the other class whose replay has more frames to go
        if (line_class == 1 - c && line_replayed && last_received[1-c] != highest_received[1-c]) replays_cut_in++;
      end else if (received_any[c] && 5'(sequence_number - highest_received[c] - 1) >= WINDOW) begin
        model.add_count(port, COUNT_REPLAY, 0, 1);
      end
      if (!received_any[c] || 5'(sequence_number - highest_received[c] - 1) < WINDOW)
        highest_received[c] = sequence_number;
      last_received[c] = sequence_number;
      received_any[c] = 1;
      line_class = c;
      line_replayed = replayed;

      distance = int'(5'(sequence_number - expected_sequence[c]));
      if (distance >= WINDOW) begin
        duplicates_seen++;
        afc_pending[c] = 1;
        return;
      end
      if (distance != 0) begin
        if (!nac_pending[c])
          report_error($sformatf("%s: TC%0d seq %0d received while %0d was expected", name(), c, sequence_number,
                                 expected_sequence[c]));
        return;
      end
      if (int'(5'(sequence_number - acknowledged_sent[c] - 1)) >= WINDOW)
        report_error($sformatf("%s: TC%0d seq %0d sent with %0d already unacknowledged", name(), c, sequence_number,
                               WINDOW));
      if (reject_next[c] > 0) begin
        reject_next[c]--;
        nac_pending[c] = 1;
        nacs_sent++;

        // a withheld NAC is sent by the test at a time of its own choosing
        if (!withhold_nac[c]) begin
          repeat (nac_delay) control.push_back(idle_beat());
          control.push_back(control_beat(SYM_NAC, c, expected_sequence[c]));
        end
        nac_delay = 0;

        // NACs of the other class behind it, to land while the replay asked for is sent, at the spacing given or
        // else at random; each may or may not start a replay of its own
        if (cross_spacing.size() > 0) cross_nacs[c] = cross_spacing.size();
        for (int k = 0; k < cross_nacs[c]; k++) begin
          if (k < cross_spacing.size())
            repeat (cross_spacing[k]) control.push_back(idle_beat());
          else
            repeat (k == 0 ? random.range(3 * cross_gap, 5 * cross_gap) : random.range(cross_gap, 2 * cross_gap))
              control.push_back(idle_beat());
          control.push_back(control_beat(SYM_NAC, 1 - c, expected_sequence[1-c]));
          model.add_count(port, COUNT_REPLAY, 0, 1);
        end
        cross_nacs[c] = 0;
        cross_spacing.delete();
        return;
      end
      nac_pending[c] = 0;
      if (frame_units(length) > free_units[c])
        report_error($sformatf("%s: frame of %0d units TC%0d with %0d units of credit", name(), frame_units(length),
                               c, free_units[c]));
      free_units[c] -= frame_units(length);
      drain.push_back('{$realtime + drain_delay, c, frame_units(length)});
      expected_sequence[c]++;
      last_accepted[c] = sequence_number;
      afc_pending[c] = 1;
      frames_received++;
      bytes_received += length;
      if (first_received_at == 0) first_received_at = $realtime;
      last_received_at = $realtime;
      frame = model.frame_out(port, c, data, $realtime);
      if (frame == null) begin
        string text = "";
        for (int i = 0; i < length && i < 12; i++) text = {text, $sformatf(" %02h", data[i])};
        report_error($sformatf("%s: unexpected frame TC%0d of %0d bytes:%s%s", name(), c, length, text,
                               model.heads(port, c)));
        return;
      end
      if (frame.sent_at > 0) begin
        realtime latency = $realtime - frame.sent_at;
        latency_sum += latency;
        latency_count++;
        if (latency > latency_max) latency_max = latency;
      end
    endfunction
  endclass

endpackage
