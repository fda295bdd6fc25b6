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
