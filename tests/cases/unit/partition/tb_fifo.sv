`timescale 1ps/1ps

module tb_fifo;
  import usw_pkg::*;

  // clocks, the two PHY clocks slightly apart so that every phase is met
  // the edges of each clock, and every delayed event of the bench, keep their own residue modulo 4 ps, because the simulator can miss an edge that falls in the same step as a delayed event
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;

  initial forever #424 core_clk = ~core_clk;

  initial begin
    #1;
    forever #1712 rx_clk = ~rx_clk;
  end

  initial begin
    #2;
    forever #1716 tx_clk = ~tx_clk;
  end

  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic core_rst;
  logic rx_rst;
  logic tx_rst;

  logic [RMMI_W-1:0] rmmi_rx_data = '0;
  logic [RMMI_FLAGS-1:0] rmmi_rx_flag = '0;
  logic [RMMI_W-1:0] rx_word_data;
  logic [RMMI_FLAGS-1:0] rx_word_flag;
  logic rxb_valid;
  logic [W-1:0] rxb_data;
  logic [BYTES_PER_BEAT-1:0] rxb_flag;
  logic rx_running;

  logic txw_valid = 1'b0;
  logic txw_ready;
  logic [RMMI_W-1:0] txw_data = '0;
  logic [RMMI_FLAGS-1:0] txw_flag = '0;
  logic tx_running;
  logic [RMMI_W-1:0] tx_word_data;
  logic [RMMI_FLAGS-1:0] tx_word_flag;
  logic [RMMI_W-1:0] rmmi_tx_data;
  logic [RMMI_FLAGS-1:0] rmmi_tx_flag;

  usw_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst_out(core_rst));
  usw_reset_sync u_rx_reset (.clk(rx_clk), .rst_n_in(rx_rst_n), .test_mode(1'b0), .rst_out(rx_rst));
  usw_reset_sync u_tx_reset (.clk(tx_clk), .rst_n_in(tx_rst_n), .test_mode(1'b0), .rst_out(tx_rst));

  usw_lane_merge u_merge (
    .rx_clk       (rx_clk),
    .rmmi_rx_data (rmmi_rx_data),
    .rmmi_rx_flag (rmmi_rx_flag),
    .word_data    (rx_word_data),
    .word_flag    (rx_word_flag)
  );

  usw_rx_fifo u_rx (
    .rx_clk    (rx_clk),
    .rx_rst    (rx_rst),
    .word_data (rx_word_data),
    .word_flag (rx_word_flag),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (1'b0),
    .rxb_valid (rxb_valid),
    .rxb_data  (rxb_data),
    .rxb_flag  (rxb_flag),
    .running   (rx_running)
  );

  usw_tx_fifo u_tx (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (1'b0),
    .txw_valid (txw_valid),
    .txw_ready (txw_ready),
    .txw_data  (txw_data),
    .txw_flag  (txw_flag),
    .running   (tx_running),
    .tx_clk    (tx_clk),
    .tx_rst    (tx_rst),
    .word_data (tx_word_data),
    .word_flag (tx_word_flag)
  );

  usw_lane_dist u_dist (
    .tx_clk       (tx_clk),
    .tx_rst       (tx_rst),
    .word_data    (tx_word_data),
    .word_flag    (tx_word_flag),
    .rmmi_tx_data (rmmi_tx_data),
    .rmmi_tx_flag (rmmi_tx_flag)
  );

  // minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RX_RESET_CYCLES = 16;
  localparam int TX_RESET_CYCLES = 16;

  localparam int LENGTHS [3] = '{CORE_RESET_CYCLES, RX_RESET_CYCLES, TX_RESET_CYCLES};
  string names [3] = '{"core", "rx", "tx"};

  int errors = 0;
  int rx_words = 0;
  int tx_words = 0;
  int restarts = 0;

  function automatic void fail(string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endfunction

  // a word carries the epoch of its writer's run and a number number, and never looks like an idle word
  function automatic logic [RMMI_W-1:0] word_of(int epoch, int number);
    return {16'hA5C3, 16'(epoch), 32'(number), 32'(number) ^ 32'h5A5A_0F0F, 16'(epoch), 16'h7E01};
  endfunction

  function automatic logic [RMMI_FLAGS-1:0] flag_of(int number);
    return 16'(number * 40503);
  endfunction

  // stream bytes onto lanes, byte j to lane j mod 4, lane byte j div 4
  function automatic logic [RMMI_W-1:0] lanes_of(logic [RMMI_W-1:0] word);
    logic [RMMI_W-1:0] lanes;
    for (int j = 0; j < 16; j++) lanes[32*(j%4) + 8*(j/4) +: 8] = word[8*j +: 8];
    return lanes;
  endfunction

  function automatic logic [RMMI_FLAGS-1:0] lane_flags_of(logic [RMMI_FLAGS-1:0] flags);
    logic [RMMI_FLAGS-1:0] lanes;
    for (int j = 0; j < 16; j++) lanes[4*(j%4) + j/4] = flags[j];
    return lanes;
  endfunction

  // receive: the PHY presents a new word every rx_clk cycle, 150 ps after the edge, and a new epoch begins whenever the write side stops
  int rx_epoch = 0;
  int rx_sequence = 0;
  bit rx_run_seen = 1'b0;

  always @(posedge rx_clk) begin
    #150;
    if (!u_rx.u_write_side.run && rx_run_seen) rx_epoch++;
    rx_run_seen = u_rx.u_write_side.run;
    rx_sequence++;
    rmmi_rx_data = lanes_of(word_of(rx_epoch, rx_sequence));
    rmmi_rx_flag = lane_flags_of(flag_of(rx_sequence));
  end

  int rx_read_epoch = -1;
  int rx_next = -1;
  bit rx_half = 1'b0;
  logic [RMMI_W-1:0] rx_word;
  logic [RMMI_FLAGS-1:0] rx_flag;
  bit rx_running_seen = 1'b0;
  bit core_rst_seen = 1'b0;

  always @(negedge core_clk) begin
    if (rx_running && !rx_running_seen) begin
      rx_next = -1;
      rx_half = 1'b0;
    end
    rx_running_seen = rx_running;
    if (rxb_valid) begin
      if (!rx_half) begin
        rx_word[63:0] = rxb_data;
        rx_flag[7:0] = rxb_flag;
      end else begin
        int epoch;
        int number;
        rx_word[127:64] = rxb_data;
        rx_flag[15:8] = rxb_flag;
        number = int'(rx_word[95:64]);
        epoch = int'(rx_word[111:96]);
        if (rx_word != word_of(epoch, number) || rx_flag != flag_of(number)) fail("receive word corrupt or lanes out of order");
        if (rx_next < 0) begin
          if (epoch <= rx_read_epoch) fail($sformatf("receive word of an old run %0d after a restart", epoch));
          rx_read_epoch = epoch;
        end else begin
          if (number != rx_next) fail($sformatf("receive number %0d, expected %0d", number, rx_next));
          if (epoch != rx_read_epoch) fail("receive epoch changed within a run");
        end
        rx_next = number + 1;
        rx_words++;
      end
      rx_half = ~rx_half;
    end
    if (core_rst_seen && core_rst && (rxb_valid || txw_ready)) fail("transfer while the core side is in reset");
    core_rst_seen = core_rst;
  end

  // transmit: the core writes at random, the words of each run numbered from zero
  int tx_epoch = 0;
  int tx_sequence = 0;
  bit tx_run_seen = 1'b0;
  bit tx_accepted = 1'b0;
  int tx_idle_percent = 20;

  always @(negedge core_clk) begin
    tx_accepted = txw_valid && txw_ready;
  end

  always @(posedge core_clk) begin
    #51;
    if (tx_accepted) tx_sequence++;
    if (tx_running && !tx_run_seen) begin
      tx_epoch++;
      tx_sequence = 0;
    end
    tx_run_seen = tx_running;
    txw_valid = $urandom_range(0, 99) >= tx_idle_percent;
    txw_data = word_of(tx_epoch, tx_sequence);
    txw_flag = flag_of(tx_sequence);
  end

  localparam logic [RMMI_W-1:0] IDLE_DATA = {56'd0, SYM_IDLE, 56'd0, SYM_IDLE};
  localparam logic [RMMI_FLAGS-1:0] IDLE_FLAG = 16'h0101;

  int tx_read_epoch = 0;
  int tx_next = 0;
  int tx_reset_cycles = 0;

  always @(negedge tx_clk) begin
    logic [RMMI_W-1:0] word;
    logic [RMMI_FLAGS-1:0] flags;
    for (int j = 0; j < 16; j++) begin
      word[8*j +: 8] = rmmi_tx_data[32*(j%4) + 8*(j/4) +: 8];
      flags[j] = rmmi_tx_flag[4*(j%4) + j/4];
    end
    if (word != IDLE_DATA || flags != IDLE_FLAG) begin
      int epoch;
      int number;
      number = int'(word[95:64]);
      epoch = int'(word[111:96]);
      if (tx_reset_cycles > 0) fail("data on the lanes during a transmit reset");
      if (word != word_of(epoch, number) || flags != flag_of(number)) fail("transmit word corrupt or lanes out of order");
      if (epoch != tx_read_epoch) begin
        if (epoch < tx_read_epoch) fail($sformatf("transmit word of an old run %0d", epoch));
        if (number != 0) fail($sformatf("transmit run %0d starts at %0d", epoch, number));
        tx_read_epoch = epoch;
      end else if (number != tx_next) begin
        fail($sformatf("transmit number %0d, expected %0d", number, tx_next));
      end
      tx_next = number + 1;
      tx_words++;
    end
    tx_reset_cycles = tx_rst ? tx_reset_cycles + 1 : 0;
  end

  // a side moves its pointer only while the other side is ready, allowing for the synchronizer
  int rx_write_peer_low = 0;
  int rx_read_peer_low = 0;
  int tx_write_peer_low = 0;
  int tx_read_peer_low = 0;

  always @(negedge rx_clk) begin
    if (u_rx.write && rx_write_peer_low > 3) fail("receive write while the read side is not ready");
    rx_write_peer_low = u_rx.u_read_side.ready ? 0 : rx_write_peer_low + 1;
  end

  always @(negedge core_clk) begin
    if (u_rx.read_beat && rx_read_peer_low > 3) fail("receive read while the write side is not ready");
    rx_read_peer_low = u_rx.u_write_side.ready ? 0 : rx_read_peer_low + 1;
    if (u_tx.write && tx_write_peer_low > 3) fail("transmit write while the read side is not ready");
    tx_write_peer_low = u_tx.u_read_side.ready ? 0 : tx_write_peer_low + 1;
  end

  always @(negedge tx_clk) begin
    if (u_tx.read && tx_read_peer_low > 3) fail("transmit read while the write side is not ready");
    tx_read_peer_low = u_tx.u_write_side.ready ? 0 : tx_read_peer_low + 1;
  end

  // after a reset of the minimum length both sides of each FIFO behind it are stopped and at zero
  task automatic check_stopped(int which);
    if (which != 2 && (u_rx.u_write_side.run || u_rx.u_read_side.run || u_rx.u_write_side.count != 0 || u_rx.u_read_side.count != 0)) begin
      fail({"receive FIFO not stopped at the end of a ", names[which], " reset"});
    end
    if (which != 1 && (u_tx.u_write_side.run || u_tx.u_read_side.run || u_tx.u_write_side.count != 0 || u_tx.u_read_side.count != 0)) begin
      fail({"transmit FIFO not stopped at the end of a ", names[which], " reset"});
    end
  endtask

  // resets
  task automatic reset_pulse(int which, int cycles);
    case (which)
      0: begin
        @(posedge core_clk);
        #(4 * $urandom_range(0, 200) + 3);
        core_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      1: begin
        @(posedge rx_clk);
        #(4 * $urandom_range(0, 850) + 2);
        rx_rst_n = 1'b0;
        repeat (cycles) @(posedge rx_clk);
        rx_rst_n = 1'b1;
      end
      default: begin
        @(posedge tx_clk);
        #(4 * $urandom_range(0, 850) + 1);
        tx_rst_n = 1'b0;
        repeat (cycles) @(posedge tx_clk);
        tx_rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic wait_running(string what);
    int waited;
    waited = 0;
    while (!(rx_running && tx_running)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 400) begin
        fail({"no restart after ", what});
        return;
      end
    end
    restarts++;
  endtask

  // pointer of the side that is reset
  function automatic int pointer_of(int which);
    case (which)
      0: return int'(u_rx.u_read_side.count);
      1: return int'(u_rx.u_write_side.count);
      default: return int'(u_tx.u_read_side.count);
    endcase
  endfunction

  function automatic int tx_pointer_of(int which);
    return which == 0 ? int'(u_tx.u_write_side.count) : -1;
  endfunction

  initial begin
    #400000000;
    $fatal(1, "timeout");
  end

  initial begin
    repeat (40) @(posedge rx_clk);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    wait_running("power-up");

    // each reset alone at every pointer value, with the transmit FIFO full and empty
    for (int which = 0; which < 3; which++) begin
      for (int full = 0; full < 2; full++) begin
        tx_idle_percent = full ? 0 : 90;
        for (int value = 0; value < 16; value++) begin
          int waited;
          repeat ($urandom_range(20, 60)) @(posedge core_clk);
          waited = 0;
          while (pointer_of(which) != value && waited < 2000) begin
            @(posedge core_clk);
            waited++;
          end
          if (pointer_of(which) != value) fail($sformatf("%s pointer never reached %0d", names[which], value));
          reset_pulse(which, LENGTHS[which]);
          check_stopped(which);
          wait_running({names[which], " reset"});
        end
      end
    end

    // the core reset at every write pointer of the transmit FIFO
    tx_idle_percent = 50;
    for (int value = 0; value < 16; value++) begin
      int waited;
      waited = 0;
      while (tx_pointer_of(0) != value && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (tx_pointer_of(0) != value) fail($sformatf("transmit write pointer never reached %0d", value));
      reset_pulse(0, CORE_RESET_CYCLES);
      check_stopped(0);
      wait_running("core reset on the transmit pointer");
    end

    // a short reset of a side in its first cycles after a restart, while the other side has long been ready
    tx_idle_percent = 0;
    for (int i = 0; i < 90; i++) begin
      int which;
      which = i % 3;
      reset_pulse(which, LENGTHS[which]);
      case (which)
        0: wait (u_tx.u_write_side.run);
        1: wait (u_rx.u_write_side.run);
        default: wait (u_tx.u_read_side.run);
      endcase
      case (which)
        0: repeat ($urandom_range(0, 3)) @(posedge core_clk);
        1: repeat ($urandom_range(0, 1)) @(posedge rx_clk);
        default: repeat ($urandom_range(0, 1)) @(posedge tx_clk);
      endcase
      reset_pulse(which, $urandom_range(1, 3));
      repeat (60) @(posedge rx_clk);
      wait_running({names[which], " reset at a start"});
    end

    // shorter resets than the minimum still restart cleanly, and all together
    for (int i = 0; i < 30; i++) begin
      int which;
      which = $urandom_range(0, 2);
      repeat ($urandom_range(10, 200)) @(posedge core_clk);
      reset_pulse(which, $urandom_range(1, 3));
      repeat (60) @(posedge rx_clk);
      wait_running({names[which], " short reset"});
    end
    for (int i = 0; i < 10; i++) begin
      repeat ($urandom_range(10, 200)) @(posedge core_clk);
      fork
        reset_pulse(0, CORE_RESET_CYCLES);
        reset_pulse(1, RX_RESET_CYCLES);
        reset_pulse(2, TX_RESET_CYCLES);
      join
      wait_running("all resets");
    end

    repeat (200) @(posedge core_clk);
    $display("restarts %0d receive words %0d transmit words %0d", restarts, rx_words, tx_words);
    if (rx_words < 1000 || tx_words < 1000) fail("too little traffic");
    if (errors == 0) $display("PASS");
    else $fatal(1, "FAIL %0d errors", errors);
    $finish;
  end

endmodule
