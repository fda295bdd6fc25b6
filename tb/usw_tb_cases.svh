  // replays of both classes at every output, each replayed frame taken and checked against the model:
  // a NAC of one class often arrives while a replay of the other waits for the line, and the sequence
  // numbers wrap, so every replay table entry and both regions of every replay RAM are read back
  task automatic test_replays();
    int nacs_before [PORTS];
    int choice;
    start_up();
    foreach (nacs_before[p]) nacs_before[p] = links[p].nacs_sent;
    feed_length_min = 1;
    feed_length_max = 96;
    feed_tc1_percent = 50;
    feed_depth = 4;
    start_feeding();
    #200;

    for (int round = 0; round < 24; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        choice = traffic.range(0, 3);
        if (choice != 1) links[p].reject_next[0] = 1;
        if (choice != 0) links[p].reject_next[1] = 1;
      end
      #(traffic.range(120, 220));
    end
    stop_feeding();
    drain_all();
    cross_class_replays();
    replay_lookup_sweep(6, 1);

    foreach (nacs_before[p])
      if (links[p].nacs_sent - nacs_before[p] < 24)
        report_error($sformatf("port %0d refused only %0d frames", p, links[p].nacs_sent - nacs_before[p]));

    replay_count_sweep(5, 2);
    end_of_run();
  endtask

  // at every output, TC0 replays with TC1 NACs arriving during them, while two TC1 frames of two beats wait for
  // their acknowledgement. Each replay starts with a long frame, which fills the transmit FIFO, so that the
  // one-beat frames behind it wait for the line and a TC1 replay often becomes due while one of them waits.
  // The TC0 frames are new to the far end, so their contents are checked.
  task automatic cross_class_replays();
    usw_tb_frame frames [$];
    foreach (links[o]) begin
      links[o].suppress_afc_until[1] = $realtime + 100000;
      for (int k = 0; k < 2; k++) frames.push_back(send((o + 3) % PORTS, 1, o, traffic.range(9, 16)));
    end
    wait_delivered(frames, 1000, "TC1 frames held unacknowledged");
    for (int round = 0; round < 6; round++) begin
      frames.delete();
      foreach (links[o]) begin
        links[o].reject_next[0] = 1;
        links[o].cross_nacs[0] = 6;
        for (int k = 0; k < 12; k++)
          frames.push_back(send((o + 3) % PORTS, 0, o, k == 0 ? traffic.range(200, 288) : traffic.range(1, 8)));
      end
      wait_delivered(frames, 2000, "TC0 frames replayed beside TC1 NACs");
    end
    foreach (links[o]) links[o].suppress_afc_until[1] = 0;
  endtask

  // the replay table's lookup register is loaded when a replay starts, and read when its SOF goes out. At one
  // output, TC1 NACs land while TC0 frames of one beat are replayed behind a long one, so that every second SOF
  // waits for the line, and the TC1 frame's 8 bytes show a lookup of the wrong class as a frame of the wrong length.
  // The core cycle in which a NAC lands against those waits follows the phase between the far end's clock (rx_clk
  // here) and tx_clk, which a run keeps, so each round moves rx_clk on by a sixteenth of a period.
  localparam int LOOKUP_STEPS = 16;
  localparam int LOOKUP_FRAMES = 14;

  task automatic replay_lookup_sweep(int output_port, int source);
    usw_tb_frame frames [$];
    usw_tb_link link = links[output_port];
    int cut_in_before = link.replays_cut_in;
    int cut_in_steps = 0;
    realtime start = $realtime;

    // one TC1 frame held unacknowledged, the frames before it acknowledged
    while (link.acknowledged_sent[1] != link.last_accepted[1] && $realtime - start < 1000) #10;
    link.suppress_afc_until[1] = $realtime + 100000;
    frames.push_back(send(source, 1, output_port, 8));
    wait_delivered(frames, 1000, "TC1 frame held unacknowledged");

    // the NAC of the long frame waits until the switch has sent every frame, so that the whole replay is backed up,
    // and the first TC1 NAC lands about when the long frame's replay ends
    for (int step = 0; step < LOOKUP_STEPS; step++) begin
      int cut_in = link.replays_cut_in;
      rx_slip[output_port] = rx_period[output_port] / LOOKUP_STEPS;
      frames.delete();
      link.reject_next[0] = 1;
      link.nac_delay = 3 * LOOKUP_FRAMES + 6;
      link.cross_spacing = '{23, 10, 10, 10, 10, 10, 10};
      frames.push_back(send(source, 0, output_port, MAX_FRAME_BYTES));
      repeat (LOOKUP_FRAMES) frames.push_back(send(source, 0, output_port, traffic.range(1, 7)));
      wait_delivered(frames, 2000, "TC0 frames replayed beside TC1 NACs");
      if (link.replays_cut_in > cut_in) cut_in_steps++;
    end
    link.suppress_afc_until[1] = 0;

    $display("port %0d: %0d TC1 replays cut into TC0 replays, in %0d of %0d clock steps", output_port,
             link.replays_cut_in - cut_in_before, cut_in_steps, LOOKUP_STEPS);
    if (cut_in_steps < LOOKUP_STEPS)
      report_error($sformatf("port %0d: TC1 replays cut into TC0 replays in only %0d of %0d clock steps", output_port,
                             cut_in_steps, LOOKUP_STEPS));
  endtask

  // every input buffer filled to its last units behind a held output, with frames of every
  // one-unit length, then a frame with a bad CRC into the full buffer and its replay; the
  // discard must free only the units of its own frame
  task automatic fill_inputs(int shift);
    int stage [PORTS][CLASSES];
    int waiting;
    int output_port;
    bit empty;
    realtime start = $realtime;
    foreach (stage[p, c]) stage[p][c] = 0;
    do begin
      waiting = 0;
      foreach (stage[p, c]) begin
        output_port = (p + shift) % PORTS;
        empty = links[p].queue[c].size() == 0;
        if (stage[p][c] == 0 && empty) begin
          // the held output takes its own credit first, then staging, then this input's buffer
          if (links[p].available(c) > 3) begin
            void'(send(p, c, output_port, traffic.range(1, 32)));
          end else if (links[p].unacked[c].size() == 0) begin
            void'(send(p, c, output_port, traffic.range(1, 32), INJECT_CRC));
            void'(send(p, c, output_port, traffic.range(1, 32)));
            stage[p][c] = 1;
          end
        end else if (stage[p][c] == 1 && empty && links[p].unacked[c].size() == 0) begin
          stage[p][c] = 2;
        end
        if (stage[p][c] != 2) waiting++;
      end
      #2;
    end while (waiting > 0 && $realtime - start < 10000);
    foreach (stage[p, c])
      if (stage[p][c] != 2)
        report_error($sformatf("port %0d: TC%0d buffer not filled behind held output %0d, %0d units free", p, c,
                               (p + shift) % PORTS, links[p].available(c)));
  endtask

  task automatic test_full_buffers();
    int inits_seen [PORTS];
    int afcs_seen [PORTS];
    int refresh_cycles [PORTS];
    int afc_last_cycle [PORTS][CLASSES];
    int afc_gap [PORTS][CLASSES];
    int cycle = 0;
    bit init_driven = 0;
    usw_tb_link saved [PORTS];
    start_up();

    // fill
    foreach (links[p]) begin
      links[p].drain_hold[0] = 1;
      links[p].drain_hold[1] = 1;
    end
    fill_inputs(3);
    foreach (links[p])
      if (links[p].nacs_seen == 0) report_error($sformatf("port %0d sent a bad frame, but saw no NAC", p));

    // release
    foreach (links[p]) begin
      links[p].drain_hold[0] = 0;
      links[p].drain_hold[1] = 0;
    end
    drain_all(10000);
    check_credits();

    // spacing of the idle link's AFC refresh in core cycles, to be met again in scan_clk cycles in test mode
    foreach (links[p]) links[p].clear_afc_gaps();
    fork
      check_counters();
      #(3 * AFC_REFRESH_CYCLES * core_period);
    join
    foreach (links[p]) begin
      refresh_cycles[p] = 0;
      for (int c = 0; c < CLASSES; c++)
        if (links[p].afc_gap_min[c] > 0 && (refresh_cycles[p] == 0 || links[p].afc_gap_min[c] / core_period <
                                            refresh_cycles[p]))
          refresh_cycles[p] = int'(links[p].afc_gap_min[c] / core_period);
      if (refresh_cycles[p] == 0) report_error($sformatf("port %0d sent no two AFC of one class while idle", p));
    end

    // functional capture in test mode: every clock is scan_clk, so every port keeps sending AFC
    // refreshes and answers an INIT that restarts its link; the far-end models are detached first,
    // because they sample on their own PHY clocks
    foreach (links[p]) begin
      saved[p] = links[p];
      links[p] = null;
      rx_word[p] = pack_word(idle_beat(), idle_beat());
      inits_seen[p] = 0;
      afcs_seen[p] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        afc_last_cycle[p][c] = -1;
        afc_gap[p][c] = 0;
      end
    end
    // the receive FIFOs fill in this mode, because the core no longer reads two words for each one written
    $assertoff;
    @(posedge scan_clk);
    test_mode = 1;
    fork
      begin
        repeat (360) begin
          @(negedge scan_clk);
          cycle++;
          for (int p = 0; p < PORTS; p++) begin
            beat_t beats [2];
            unpack_word(tx_data[p], tx_flag[p], beats[0], beats[1]);
            foreach (beats[b])
              if (beats[b].flag == 8'h01 && beats[b].data[7:0] == SYM_AFC) begin
                int c = beats[b].data[8];
                afcs_seen[p]++;
                if (afc_last_cycle[p][c] >= 0 && cycle != afc_last_cycle[p][c] &&
                    (afc_gap[p][c] == 0 || cycle - afc_last_cycle[p][c] < afc_gap[p][c]))
                  afc_gap[p][c] = cycle - afc_last_cycle[p][c];
                afc_last_cycle[p][c] = cycle;
              end else if (beats[b].flag == 8'h01 && beats[b].data[7:0] == SYM_INIT && init_driven) begin
                inits_seen[p]++;
              end
          end
        end
      end
      begin
        repeat (300) @(posedge scan_clk);
        foreach (rx_word[p]) rx_word[p] = pack_word(control_beat(SYM_INIT, 0, 0), control_beat(SYM_INIT, 0, 0));
        init_driven = 1;
      end
    join
    foreach (links[p]) begin
      $display("test mode, port %0d: %0d AFC beats, then %0d INIT beats", p, afcs_seen[p], inits_seen[p]);
      if (afcs_seen[p] == 0) report_error($sformatf("port %0d sent no AFC in test mode", p));
      if (inits_seen[p] == 0) report_error($sformatf("port %0d did not answer INIT in test mode", p));
    end

    // the partition's core logic counts scan_clk cycles in test mode, so its refresh keeps its spacing in cycles;
    // the spacing varies by a few cycles, so only a spacing under half is judged
    foreach (links[p])
      for (int c = 0; c < CLASSES; c++) begin
        $display("port %0d TC%0d: AFC every %0d scan_clk cycles in test mode, %0d core cycles before", p, c,
                 afc_gap[p][c], refresh_cycles[p]);
        if (afc_gap[p][c] > 0 && afc_gap[p][c] < refresh_cycles[p] / 2)
          report_error($sformatf("port %0d: AFC of TC%0d %0d scan_clk cycles apart in test mode, %0d core cycles in use",
                                 p, c, afc_gap[p][c], refresh_cycles[p]));
      end

    // no clock edge reaches the far-end models before the run ends
    foreach (links[p]) links[p] = saved[p];
    finish_run();
  endtask

  // a 288-byte frame on the line, in core cycles (Oudh-SW specification, Rates and sizes)
  localparam int FRAME_LINE_CYCLES = 76;

  // control beats ahead of the one judged in its gap, and the sampling of both ends
  localparam int CONTROL_SLACK_CYCLES = 16;

  bit streaming = 0;

  // frames of the given lengths from one input while enabled, to one output or, for -1, to every output but
  // the input's own
  task automatic stream(int source, int traffic_class, int output_port, int length_min, int length_max);
    int k = 0;
    while (streaming) begin
      if (links[source].queue[traffic_class].size() < 2) begin
        int destination = output_port;
        if (destination < 0) begin
          destination = k % (PORTS - 1);
          if (destination >= source) destination++;
          k++;
        end
        void'(send(source, traffic_class, destination, traffic.range(length_min, length_max)));
      end else begin
        wait_receive_edge(source);
      end
    end
  endtask

  // AFC beats on a busy line. Five inputs keep the port's output full of 288-byte frames while the port's far
  // end streams frames of one class into the switch, each of which makes an AFC of that class due. Their
  // lengths vary, so that commits fall at every point of the output's frames. Every AFC that is due at an EOF
  // must leave in that gap: the other class's refresh is at most one frame late, and no SOF reaches the far
  // end after a commit's AFC was due and before that AFC.
  task automatic busy_line_afcs(int port, int stream_class);
    usw_tb_link link = links[port];
    int busy_inputs = 0;
    int gap_bound = AFC_REFRESH_CYCLES + FRAME_LINE_CYCLES + CONTROL_SLACK_CYCLES;
    int passed_over = 0;
    int count;
    longint unsigned line_start;
    longint unsigned data_start;
    real share;
    real gap_cycles [CLASSES];
    realtime shortest;
    realtime longest;

    streaming = 1;
    fork
      stream(port, stream_class, -1, 160, MAX_FRAME_BYTES);
    join_none
    for (int p = 0; p < PORTS && busy_inputs < 5; p++) begin
      automatic int source = p;
      if (source == port) continue;
      busy_inputs++;
      fork
        stream(source, 0, port, MAX_FRAME_BYTES, MAX_FRAME_BYTES);
      join_none
    end
    #1000;

    // the window
    link.clear_afc_gaps();
    link.clear_watch();
    link.watch_delays = 1;
    line_start = link.line_beats;
    data_start = link.data_beats;
    #6000;
    link.watch_delays = 0;
    share = 100.0 * (link.data_beats - data_start) / (link.line_beats - line_start);
    for (int c = 0; c < CLASSES; c++) gap_cycles[c] = link.afc_gap_max[c] / core_period;
    streaming = 0;
    #10;
    drain_all();

    // the shortest time from an EOF to its AFC is a round trip with no wait for the line, so a commit's AFC
    // is due at the switch by the time a beat sent then reaches the far end; a SOF seen later and still ahead
    // of that AFC followed a gap that passed the AFC over
    count = link.watched_end[stream_class].size();
    shortest = 0;
    longest = 0;
    for (int k = 0; k < count; k++) begin
      realtime delay = link.watched_afc[stream_class][k] - link.watched_end[stream_class][k];
      if (k == 0 || delay < shortest) shortest = delay;
      if (delay > longest) longest = delay;
    end
    for (int k = 0; k < count; k++) begin
      realtime due = link.watched_end[stream_class][k] + shortest + CONTROL_SLACK_CYCLES * core_period;
      foreach (link.watched_sof[s])
        if (link.watched_sof[s] >= due && link.watched_sof[s] < link.watched_afc[stream_class][k]) begin
          passed_over++;
          break;
        end
    end

    $display("port %0d, TC%0d streamed in: output %0.1f%% frame data, longest AFC gap TC0 %0.1f TC1 %0.1f cycles",
             port, stream_class, share, gap_cycles[0], gap_cycles[1]);
    $display("port %0d: %0d TC%0d frames acknowledged %0.1f to %0.1f ns after their EOF, %0d behind a later SOF",
             port, count, stream_class, shortest, longest, passed_over);

    // the traffic must be as intended, or the checks below prove nothing
    if (share < 85.0)
      report_error($sformatf("port %0d: output carries %0.1f%% frame data, not a busy line", port, share));
    if (count < 40)
      report_error($sformatf("port %0d: only %0d TC%0d frames acknowledged in the window", port, count, stream_class));

    for (int c = 0; c < CLASSES; c++)
      if (gap_cycles[c] == 0 || gap_cycles[c] > gap_bound)
        report_error($sformatf("port %0d: TC%0d AFC %0.1f cycles apart on a busy line with TC%0d streamed in, over %0d",
                               port, c, gap_cycles[c], stream_class, gap_bound));
    if (passed_over > 0)
      report_error($sformatf("port %0d: %0d of %0d AFC for TC%0d commits came after a SOF that followed their commit",
                             port, passed_over, count, stream_class));
  endtask

  task automatic test_control_beats();
    start_up();
    busy_line_afcs(6, 1);
    busy_line_afcs(6, 0);
    end_of_run();
  endtask

  // replays of both classes that start in one core cycle count twice. The port's far end holds its AFCs, so
  // a TC1 frame and then a TC0 frame stay unacknowledged, rejects the TC0 frame and sends its NAC to land
  // about when the TC1 replay timer runs out, half a core cycle later in each trial.
  localparam int COINCIDE_STEPS = 21;

  // the receive clock is shifted so that a word leaves the far end exactly at the time given
  task automatic send_nac_at(int port, int traffic_class, realtime at);
    realtime rise;
    realtime lead;
    @(posedge rx_clk[port]);
    rise = $realtime;
    lead = at - rise;
    if (lead < 12 * rx_period[port]) begin
      report_error($sformatf("port %0d: NAC due %0.1f ns ahead, too soon to place", port, lead));
      return;
    end
    rx_slip[port] = lead - rx_period[port] * $floor(lead / rx_period[port]);
    #(at - rx_period[port] / 2 - $realtime);
    links[port].control.push_back(control_beat(SYM_NAC, traffic_class, links[port].expected_sequence[traffic_class]));
  endtask

  // one trial; a NAC time of zero sends the NAC at once
  task automatic coincident_replays(int port, int source, realtime nac_after, output realtime timeout_trip,
                                    output realtime nac_trip, output int counted, output int seen,
                                    output bit tc0_first);
    usw_tb_link link = links[port];
    usw_tb_frame frames [$];
    logic [31:0] count_before;
    logic [31:0] count_after;
    int replays_before = link.replays_seen;
    realtime held_sof;
    realtime start;

    read_register(counter_address(port, COUNT_REPLAY), count_before);
    link.suppress_afc_until[0] = $realtime + 100000;
    link.suppress_afc_until[1] = $realtime + 100000;
    link.replay_at[0] = 0;
    link.replay_at[1] = 0;

    frames.push_back(send(source, 1, port, 8));
    wait_delivered(frames, 1000, "TC1 frame held unacknowledged");
    held_sof = link.frame_start_at;
    link.reject_next[0] = 1;
    link.withhold_nac[0] = 1;
    frames = '{send(source, 0, port, 8)};
    start = $realtime;
    while (link.reject_next[0] > 0 && $realtime - start < 1000) #5;
    if (nac_after > 0) send_nac_at(port, 0, held_sof + nac_after);
    else link.control.push_back(control_beat(SYM_NAC, 0, link.expected_sequence[0]));

    start = $realtime;
    while ((link.replay_at[0] == 0 || link.replay_at[1] == 0) && $realtime - start < 3000) #5;
    link.suppress_afc_until[0] = 0;
    link.suppress_afc_until[1] = 0;
    link.withhold_nac[0] = 0;
    wait_delivered(frames, 1000, "TC0 frame replayed after its NAC");
    #300;
    read_register(counter_address(port, COUNT_REPLAY), count_after);

    timeout_trip = link.replay_at[1] - held_sof;
    nac_trip = link.replay_at[0] - link.nac_sent_at;
    counted = count_after - count_before;
    seen = link.replays_seen - replays_before;
    tc0_first = link.replay_at[0] < link.replay_at[1];
    if (link.replay_at[0] == 0 || link.replay_at[1] == 0)
      report_error($sformatf("port %0d: replays of TC0 at %0.1f ns and TC1 at %0.1f ns, both expected", port,
                             link.replay_at[0], link.replay_at[1]));
  endtask

  task automatic replay_count_sweep(int port, int source);
    realtime timeout_trip;
    realtime nac_trip;
    realtime centre;
    int counted;
    int seen;
    bit tc0_first;
    int orders [2] = '{0, 0};

    // from the held frame's SOF through the timer, and from a NAC, to the replayed SOF
    coincident_replays(port, source, 0, timeout_trip, nac_trip, counted, seen, tc0_first);
    centre = timeout_trip - nac_trip;
    $display("port %0d: replay %0.1f ns after the SOF by timeout, %0.1f ns after a NAC", port, timeout_trip, nac_trip);
    if (counted != seen)
      report_error($sformatf("port %0d: replay counter rose by %0d for %0d replays on the line", port, counted, seen));

    for (int step = 0; step < COINCIDE_STEPS; step++) begin
      realtime offset = (step - COINCIDE_STEPS / 2) * core_period / 2;
      coincident_replays(port, source, centre + offset, timeout_trip, nac_trip, counted, seen, tc0_first);
      orders[tc0_first]++;
      $display("port %0d: NAC %0.2f ns from the timeout: %0s replay first, %0d on the line, counter +%0d", port,
               offset, tc0_first ? "TC0" : "TC1", seen, counted);
      if (counted != seen)
        report_error($sformatf("port %0d: replay counter rose by %0d for %0d replays on the line, NAC %0.2f ns from the timeout",
                               port, counted, seen, offset));
    end

    // the NAC that starts TC0's replay in the timeout's own cycle is the first to lose to TC1 on the line
    if (orders[0] == 0 || orders[1] == 0)
      report_error($sformatf("port %0d: the NAC sweep did not cross the TC1 timeout (%0d trials TC0 first, %0d TC1 first)",
                             port, orders[1], orders[0]));
  endtask

  // a frame whose EOF length disagrees with its beats, or lies outside 1 to 288, fails its length check: one NAC,
  // one CRC error counted, and the replay is taken. The CRC covers the beats as sent, so only the length is wrong.
  task automatic length_failures(int source, int output_port);
    int wrong_lengths [3] = '{72, 0, 300};
    foreach (wrong_lengths[k]) begin
      usw_tb_frame frames [$];
      logic [31:0] count_before;
      logic [31:0] count_after;
      int nacs_before = links[source].nacs_seen;
      read_register(counter_address(source, COUNT_CRC), count_before);
      frames.push_back(send(source, 0, output_port, 64, INJECT_LENGTH));
      frames[0].length_field = wrong_lengths[k];
      wait_delivered(frames, 1000, "frame sent again after a length failure");
      #100;
      read_register(counter_address(source, COUNT_CRC), count_after);
      $display("port %0d: 64-byte frame with length %0d in its EOF: %0d NAC, CRC error counter +%0d", source,
               wrong_lengths[k], links[source].nacs_seen - nacs_before, count_after - count_before);
      if (links[source].nacs_seen != nacs_before + 1)
        report_error($sformatf("port %0d: %0d NAC for a frame of 64 bytes with length %0d, 1 expected", source,
                               links[source].nacs_seen - nacs_before, wrong_lengths[k]));
      if (count_after != count_before + 1)
        report_error($sformatf("port %0d: CRC error counter rose by %0d for a frame of 64 bytes with length %0d, 1 expected",
                               source, count_after - count_before, wrong_lengths[k]));
    end
  endtask
