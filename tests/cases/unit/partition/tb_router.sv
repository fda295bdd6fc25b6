module tb_router;
  import usw_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic link_ok = 1'b1;

  logic rf_start = 1'b0;
  logic rf_class = 1'b0;
  logic rf_valid = 1'b0;
  logic [W-1:0] rf_data = '0;
  logic rf_end = 1'b0;
  logic rf_good = 1'b0;
  logic [LEN_W-1:0] rf_bytes = '0;
  logic cfg_wr_valid = 1'b0;
  logic [DEVID_W-1:0] cfg_wr_index = '0;
  logic [PORT_W:0] cfg_wr_entry = '0;
  logic gr_valid = 1'b0;
  logic [QUEUE_W-1:0] gr_queue = '0;
  logic gr_free_valid = 1'b0;
  logic gr_free_class = 1'b0;
  logic [UNIT_W-1:0] gr_free_unit = '0;

  logic rt_done;
  logic rt_stored;
  logic [CLASSES-1:0] rt_credit_valid;
  logic [CLASSES*4-1:0] rt_credit_units;
  logic [CLASSES*7-1:0] rt_free_units;
  logic rt_idle;
  logic ev_frame;
  logic ev_drop;
  logic bw_valid;
  logic bw_class;
  logic [LINE_W-1:0] bw_line;
  logic [W-1:0] bw_data;
  logic bw_link_valid;
  logic bw_link_class;
  logic [UNIT_W-1:0] bw_link_unit;
  logic [UNIT_W-1:0] bw_link_next;
  logic [QUEUES-1:0] rq_valid;
  logic [QUEUES-1:0] rq_tag;
  logic [QUEUES*UNIT_W-1:0] rq_unit;
  logic [QUEUES*LEN_W-1:0] rq_bytes;

  always #5 clk = ~clk;

  usw_router dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .link_ok         (link_ok),
    .rf_start        (rf_start),
    .rf_class        (rf_class),
    .rf_valid        (rf_valid),
    .rf_data         (rf_data),
    .rf_end          (rf_end),
    .rf_good         (rf_good),
    .rf_bytes        (rf_bytes),
    .rt_done         (rt_done),
    .rt_stored       (rt_stored),
    .rt_credit_valid (rt_credit_valid),
    .rt_credit_units (rt_credit_units),
    .rt_free_units   (rt_free_units),
    .rt_idle         (rt_idle),
    .ev_frame        (ev_frame),
    .ev_drop         (ev_drop),
    .cfg_wr_valid    (cfg_wr_valid),
    .cfg_wr_index    (cfg_wr_index),
    .cfg_wr_entry    (cfg_wr_entry),
    .gr_valid        (gr_valid),
    .gr_queue        (gr_queue),
    .gr_free_valid   (gr_free_valid),
    .gr_free_class   (gr_free_class),
    .gr_free_unit    (gr_free_unit),
    .bw_valid        (bw_valid),
    .bw_class        (bw_class),
    .bw_line         (bw_line),
    .bw_data         (bw_data),
    .bw_link_valid   (bw_link_valid),
    .bw_link_class   (bw_link_class),
    .bw_link_unit    (bw_link_unit),
    .bw_link_next    (bw_link_next),
    .rq_valid        (rq_valid),
    .rq_tag          (rq_tag),
    .rq_unit         (rq_unit),
    .rq_bytes        (rq_bytes)
  );

  // frames
  typedef struct {
    bit          cls;
    int          bytes;
    int          beats;
    bit          good;
    bit          aborted;
    bit          short;
    bit          saw_empty;
    bit [3:0]    dest;
    logic [63:0] data [36];
    int          units [$];
    int          end_cycle;
  } frame_t;

  frame_t frames [$];
  int     queue_frames [QUEUES][$];
  int     pending_done [$];

  // top side models
  logic [63:0] buffer [2][256];
  int          next_unit [2][64];
  bit [3:0]    table_copy [128];
  bit          last_tag [QUEUES];
  int          free_fifo_class [$];
  int          free_fifo_unit [$];
  int          credits [2];
  int          credits_expected [2];
  int          empty_cycle [2];
  int          table_load = 0;

  int cycle = 0;
  int beat_frame [int];
  int beat_index [int];
  int errors = 0;

  // driver state
  int  sending = -1;
  int  send_beat = 0;
  int  send_state = 0;
  int  gap = 0;
  int  frames_to_send = 3000;
  bit  hold_grants = 1'b0;
  int  link_down = 0;

  // test modes
  bit  bad_grant;
  bit  double_free;

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic void new_frame();
    frame_t f;
    f.cls = 1'($urandom_range(0, 1));
    case ($urandom_range(0, 3))
      0: f.bytes = $urandom_range(1, 32);
      1: f.bytes = $urandom_range(256, 288);
      default: f.bytes = $urandom_range(1, 288);
    endcase
    f.beats = (f.bytes + 7) / 8;
    f.good = $urandom_range(0, 9) != 0;
    f.aborted = 1'b0;
    f.short = 1'b0;
    f.saw_empty = 1'b0;
    for (int b = 0; b < 36; b++) begin
      f.data[b] = {$urandom, $urandom};
    end
    f.data[0][7] = 1'b0;
    f.end_cycle = 0;
    frames.push_back(f);
  endfunction

  // outputs, after each rising edge
  function automatic void monitor();
    int id;
    int k;
    int unit;

    // buffer writes
    if (beat_frame.exists(cycle - 1)) begin
      id = beat_frame[cycle - 1];
      k = beat_index[cycle - 1];
      if (bw_valid) begin
        if (frames[id].short) fail("write after a missing unit");
        if (bw_class != frames[id].cls) fail("write class");
        if (bw_line[1:0] != 2'(k % 4)) fail("line within unit");
        if (k % 4 == 0) begin
          frames[id].units.push_back(int'(bw_line[7:2]));
        end else if (frames[id].units.size() != k / 4 + 1 || bw_line[7:2] != 6'(frames[id].units[k / 4])) begin
          fail("unit of a later beat");
        end
        if (bw_data != frames[id].data[k]) fail("write data");
        buffer[bw_class][bw_line] = bw_data;
      end else begin
        frames[id].short = 1'b1;
      end
      beat_frame.delete(cycle - 1);
    end else if (bw_valid) begin
      fail("write without a beat");
    end

    // unit chain
    if (bw_link_valid) begin
      next_unit[bw_link_class][bw_link_unit] = int'(bw_link_next);
    end

    // answers
    if (rt_done) begin
      if (pending_done.size() == 0) begin
        fail("answer without a frame");
      end else begin
        id = pending_done.pop_front();
        if (cycle - frames[id].end_cycle > 4) fail("late answer");
        if (rt_stored == frames[id].short) fail($sformatf("stored %0d for a frame short %0d", rt_stored, frames[id].short));
        if (frames[id].short && !frames[id].saw_empty) fail("no space while units were free");
        if (rt_stored && frames[id].dest[3]) begin
          if (!ev_frame) fail("commit event");
          queue_frames[{frames[id].dest[2:0], frames[id].cls}].push_back(id);
        end else if (rt_stored) begin
          if (!ev_drop) fail("drop event");
          credits_expected[frames[id].cls] += frames[id].units.size();
        end else begin
          // a frame without space is answered with a NAC and sent again, so it counts as no drop
          if (ev_frame || ev_drop) fail("event for a frame without space");
        end
      end
    end else if (ev_frame || ev_drop) begin
      fail("event without an answer");
    end
    for (int i = 0; i < pending_done.size(); i++) begin
      if (cycle - frames[pending_done[i]].end_cycle > 4) fail("answer missing");
    end

    // credits
    for (int c = 0; c < 2; c++) begin
      if (rt_credit_valid[c]) credits[c] += int'(rt_credit_units[4*c +: 4]);
      else if (rt_credit_units[4*c +: 4] != 0) fail("credit units without valid");
      if (rt_free_units[7*c +: 7] == 0) empty_cycle[c] = cycle;
      if (sending >= 0 && frames[sending].cls == 1'(c) && empty_cycle[c] >= cycle - 4) frames[sending].saw_empty = 1'b1;
    end

    // heads
    for (int q = 0; q < QUEUES; q++) begin
      if (rq_valid[q] && rq_tag[q] != last_tag[q]) begin
        if (queue_frames[q].size() == 0) begin
          fail($sformatf("head of empty queue %0d", q));
        end else begin
          id = queue_frames[q][0];
          if (rq_unit[6*q +: 6] != 6'(frames[id].units[0])) fail($sformatf("head unit of queue %0d", q));
          if (rq_bytes[9*q +: 9] != 9'(frames[id].bytes)) fail($sformatf("head bytes of queue %0d", q));
        end
      end
    end

    // a grant takes the head, checks the buffer and queues its units for release
    if (gr_valid) begin
      id = queue_frames[gr_queue].pop_front();
      unit = int'(rq_unit[6*gr_queue +: 6]);
      for (int b = 0; b < frames[id].beats; b++) begin
        if (b % 4 == 0 && b > 0) unit = next_unit[frames[id].cls][unit];
        if (unit != frames[id].units[b / 4]) fail("unit chain");
        if (buffer[frames[id].cls][4 * unit + b % 4] != frames[id].data[b]) fail("buffer data");
      end
      for (int u = 0; u < frames[id].units.size(); u++) begin
        free_fifo_class.push_back(frames[id].cls);
        free_fifo_unit.push_back(frames[id].units[u]);
      end
    end
  endfunction

  // inputs for the next rising edge
  function automatic void drive();
    rf_start = 1'b0;
    rf_valid = 1'b0;
    rf_end = 1'b0;
    cfg_wr_valid = 1'b0;
    gr_valid = 1'b0;
    gr_free_valid = 1'b0;

    // DeviceID table, whole at first and then now and then
    if (table_load < 128) begin
      cfg_wr_valid = 1'b1;
      cfg_wr_index = 7'(table_load);
      cfg_wr_entry = {1'($urandom_range(0, 7) != 0), 3'($urandom)};
      table_copy[cfg_wr_index] = cfg_wr_entry;
      table_load++;
      return;
    end
    if ($urandom_range(0, 49) == 0) begin
      cfg_wr_valid = 1'b1;
      cfg_wr_index = 7'($urandom);
      cfg_wr_entry = {1'($urandom_range(0, 7) != 0), 3'($urandom)};
      table_copy[cfg_wr_index] = cfg_wr_entry;
    end

    // link
    if (link_down > 0) begin
      link_down--;
      link_ok = link_down == 0;
    end

    // frames
    case (send_state)
      0: begin
        if (gap > 0) begin
          gap--;
        end else if (frames_to_send > 0 && link_ok) begin
          new_frame();
          sending = frames.size() - 1;
          frames_to_send--;
          rf_start = 1'b1;
          rf_class = frames[sending].cls;
          send_beat = 0;
          send_state = 1;
        end
      end
      1: begin
        if (link_ok && $urandom_range(0, 3) != 0) begin
          rf_valid = 1'b1;
          rf_data = frames[sending].data[send_beat];
          beat_frame[cycle + 1] = sending;
          beat_index[cycle + 1] = send_beat;
          if (send_beat == 0) frames[sending].dest = table_copy[rf_data[6:0]];
          send_beat++;
          if (send_beat == frames[sending].beats) send_state = 2;
          if ($urandom_range(0, 299) == 0) begin
            frames[sending].aborted = 1'b1;
            link_ok = 1'b0;
            link_down = $urandom_range(1, 6);
            send_state = 3;
          end
        end
      end
      2: begin
        rf_end = 1'b1;
        rf_good = frames[sending].good;
        rf_bytes = 9'(frames[sending].bytes);
        frames[sending].end_cycle = cycle + 1;
        if (frames[sending].good) pending_done.push_back(sending);
        send_state = 0;
        gap = $urandom_range(0, 1) == 0 ? 0 : $urandom_range(0, 4);
        sending = -1;
      end
      default: begin
        if (link_ok) begin
          send_state = 0;
          sending = -1;
        end
      end
    endcase

    // grants, held now and then so that the buffer fills
    if ($urandom_range(0, 999) == 0) hold_grants = ~hold_grants;
    if (!hold_grants && $urandom_range(0, 2) == 0) begin
      int start;
      start = $urandom_range(0, QUEUES - 1);
      for (int i = 0; i < QUEUES; i++) begin
        int q;
        q = (start + i) % QUEUES;
        if (rq_valid[q] && rq_tag[q] != last_tag[q]) begin
          gr_valid = 1'b1;
          gr_queue = 4'(q);
          last_tag[q] = rq_tag[q];
          break;
        end
      end
    end
    if (bad_grant && cycle == 2000) begin
      gr_valid = 1'b1;
      for (int q = 0; q < QUEUES; q++) begin
        if (!rq_valid[q]) gr_queue = 4'(q);
      end
    end

    // releases
    if (free_fifo_unit.size() > 0 && $urandom_range(0, 1) == 0) begin
      gr_free_valid = 1'b1;
      gr_free_class = 1'(free_fifo_class.pop_front());
      gr_free_unit = 6'(free_fifo_unit.pop_front());
      credits_expected[gr_free_class]++;
      if (double_free && cycle > 3000) begin
        free_fifo_class.push_front(gr_free_class);
        free_fifo_unit.push_front(gr_free_unit);
        double_free = 1'b0;
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (!rst) begin
      monitor();
      drive();
    end
  end

  initial begin
    bad_grant = $test$plusargs("bad_grant");
    double_free = $test$plusargs("double_free");
    for (int d = 0; d < 128; d++) begin
      table_copy[d] = 4'b0000;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    wait (frames_to_send == 0 && sending < 0);
    hold_grants = 1'b0;
    frames_to_send = 0;
    repeat (3000) @(negedge clk);

    // drained
    for (int c = 0; c < 2; c++) begin
      if (rt_free_units[7*c +: 7] != 7'(c == 0 ? TC0_UNITS : TC1_UNITS)) fail($sformatf("free units of class %0d: %0d", c, rt_free_units[7*c +: 7]));
      if (credits[c] != credits_expected[c]) fail($sformatf("credits of class %0d: %0d, expected %0d", c, credits[c], credits_expected[c]));
    end
    if (!rt_idle) fail("not idle");
    if (rq_valid != '0) fail("heads left");
    begin
      int committed;
      int shorts;
      int dropped;
      int aborted;
      committed = 0;
      shorts = 0;
      dropped = 0;
      aborted = 0;
      foreach (frames[i]) begin
        if (frames[i].aborted) aborted++;
        else if (frames[i].good && frames[i].short) shorts++;
        else if (frames[i].good && !frames[i].dest[3]) dropped++;
        else if (frames[i].good) committed++;
      end
      $display("frames %0d committed %0d no space %0d invalid %0d aborted %0d credits %0d %0d",
               frames.size(), committed, shorts, dropped, aborted, credits[0], credits[1]);
      if (shorts == 0 || dropped == 0 || aborted == 0) fail("a case was not reached");
    end
    if (errors == 0) $display("PASS");
    else $fatal(1, "FAIL %0d errors", errors);
    $finish;
  end

endmodule
