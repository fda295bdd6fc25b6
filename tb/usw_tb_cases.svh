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

    foreach (nacs_before[p])
      if (links[p].nacs_sent - nacs_before[p] < 24)
        report_error($sformatf("port %0d refused only %0d frames", p, links[p].nacs_sent - nacs_before[p]));
    end_of_run();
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
    check_counters();

    // functional capture in test mode: every clock is scan_clk, so every port keeps sending AFC
    // refreshes and answers an INIT that restarts its link; the far-end models are detached first,
    // because they sample on their own PHY clocks
    foreach (links[p]) begin
      saved[p] = links[p];
      links[p] = null;
      rx_word[p] = pack_word(idle_beat(), idle_beat());
      inits_seen[p] = 0;
      afcs_seen[p] = 0;
    end
    // the receive FIFOs fill in this mode, because the core no longer reads two words for each one written
    $assertoff;
    @(posedge scan_clk);
    test_mode = 1;
    fork
      begin
        repeat (360) begin
          @(negedge scan_clk);
          for (int p = 0; p < PORTS; p++) begin
            beat_t beats [2];
            unpack_word(tx_data[p], tx_flag[p], beats[0], beats[1]);
            foreach (beats[b])
              if (beats[b].flag == 8'h01 && beats[b].data[7:0] == SYM_AFC) afcs_seen[p]++;
              else if (beats[b].flag == 8'h01 && beats[b].data[7:0] == SYM_INIT && init_driven) inits_seen[p]++;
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

    // no clock edge reaches the far-end models before the run ends
    foreach (links[p]) links[p] = saved[p];
    finish_run();
  endtask
