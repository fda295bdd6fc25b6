module tb_switch;
  import usw_pkg::*;

  localparam int MAX_FRAMES = 1 << 17;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // partition side
  logic [PORTS-1:0]                    bw_valid;
  logic [PORTS-1:0]                    bw_class;
  logic [PORTS-1:0][LINE_W-1:0]        bw_line;
  logic [PORTS-1:0][W-1:0]             bw_data;
  logic [PORTS-1:0]                    bw_link_valid;
  logic [PORTS-1:0]                    bw_link_class;
  logic [PORTS-1:0][UNIT_W-1:0]        bw_link_unit;
  logic [PORTS-1:0][UNIT_W-1:0]        bw_link_next;
  logic [PORTS-1:0][QUEUES-1:0]        rq_valid;
  logic [PORTS-1:0][QUEUES-1:0]        rq_tag;
  logic [PORTS-1:0][QUEUES*UNIT_W-1:0] rq_unit;
  logic [PORTS-1:0][QUEUES*LEN_W-1:0]  rq_bytes;
  logic [PORTS-1:0]                    cr_stage_valid;
  logic [PORTS-1:0][3:0]               cr_stage_units;
  logic [PORTS-1:0][CLASSES-1:0]       cr_far_valid;
  logic [PORTS-1:0][CLASSES*7-1:0]     cr_far_units;
  logic [PORTS-1:0]                    cr_link_up;

  // top side
  logic [PORTS-1:0]                    start_valid;
  logic [PORTS-1:0]                    start_class;
  logic [PORTS-1:0][PORT_W-1:0]        start_output;
  logic [PORTS-1:0][UNIT_W-1:0]        start_unit;
  logic [PORTS-1:0][LEN_W-1:0]         start_bytes;
  logic [PORTS-1:0]                    out_quiet;
  logic [PORTS-1:0]                    grant_valid;
  logic [PORTS-1:0][PORT_W-1:0]        grant_input;
  logic [PORTS-1:0]                    grant_class;
  logic [PORTS-1:0][QUEUES-1:0]        request_valid;
  logic [PORTS-1:0][QUEUES-1:0]        request_tag;
  logic [PORTS-1:0]                    gr_valid;
  logic [PORTS-1:0][QUEUE_W-1:0]       gr_queue;
  logic [PORTS-1:0]                    gr_free_valid;
  logic [PORTS-1:0]                    gr_free_class;
  logic [PORTS-1:0][UNIT_W-1:0]        gr_free_unit;
  logic [PORTS-1:0]                    beat_valid;
  logic [PORTS-1:0]                    beat_first;
  logic [PORTS-1:0]                    beat_last;
  logic [PORTS-1:0]                    beat_class;
  logic [PORTS-1:0][2:0]               beat_bytes;
  logic [PORTS-1:0][PORT_W-1:0]        beat_output;
  logic [PORTS-1:0][W-1:0]             beat_data;
  logic [PORTS-1:0]                    xo_valid;
  logic [PORTS-1:0]                    xo_first;
  logic [PORTS-1:0]                    xo_last;
  logic [PORTS-1:0]                    xo_class;
  logic [PORTS-1:0][2:0]               xo_bytes;
  logic [PORTS-1:0][W-1:0]             xo_data;
  logic [PORTS-1:0]                    xo_quiet;

  usw_allocator u_allocator (
    .clk            (clk),
    .rst            (rst),
    .rq_valid       (rq_valid),
    .rq_tag         (rq_tag),
    .rq_unit        (rq_unit),
    .rq_bytes       (rq_bytes),
    .cr_stage_valid (cr_stage_valid),
    .cr_stage_units (cr_stage_units),
    .cr_far_valid   (cr_far_valid),
    .cr_far_units   (cr_far_units),
    .cr_link_up     (cr_link_up),
    .start_valid    (start_valid),
    .start_class    (start_class),
    .start_output   (start_output),
    .start_unit     (start_unit),
    .start_bytes    (start_bytes),
    .out_quiet      (out_quiet),
    .grant_valid    (grant_valid),
    .grant_input    (grant_input),
    .grant_class    (grant_class),
    .request_valid  (request_valid),
    .request_tag    (request_tag)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    usw_input_buffer u_input_buffer (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (1'b0),
      .bw_valid      (bw_valid[p]),
      .bw_class      (bw_class[p]),
      .bw_line       (bw_line[p]),
      .bw_data       (bw_data[p]),
      .bw_link_valid (bw_link_valid[p]),
      .bw_link_class (bw_link_class[p]),
      .bw_link_unit  (bw_link_unit[p]),
      .bw_link_next  (bw_link_next[p]),
      .start_valid   (start_valid[p]),
      .start_class   (start_class[p]),
      .start_output  (start_output[p]),
      .start_unit    (start_unit[p]),
      .start_bytes   (start_bytes[p]),
      .gr_valid      (gr_valid[p]),
      .gr_queue      (gr_queue[p]),
      .gr_free_valid (gr_free_valid[p]),
      .gr_free_class (gr_free_class[p]),
      .gr_free_unit  (gr_free_unit[p]),
      .beat_valid    (beat_valid[p]),
      .beat_first    (beat_first[p]),
      .beat_last     (beat_last[p]),
      .beat_class    (beat_class[p]),
      .beat_bytes    (beat_bytes[p]),
      .beat_output   (beat_output[p]),
      .beat_data     (beat_data[p])
    );
  end

  usw_crossbar u_crossbar (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_class  (beat_class),
    .beat_bytes  (beat_bytes),
    .beat_output (beat_output),
    .beat_data   (beat_data),
    .out_quiet   (out_quiet),
    .xo_valid    (xo_valid),
    .xo_first    (xo_first),
    .xo_last     (xo_last),
    .xo_class    (xo_class),
    .xo_bytes    (xo_bytes),
    .xo_data     (xo_data),
    .xo_quiet    (xo_quiet)
  );

  // frames
  int frame_source[];
  int frame_output[];
  int frame_class[];
  int frame_bytes[];
  int frame_units[];
  int frame_head_edge[];
  int frame_grant_edge[];
  int frame_first_edge[];
  int frame_delivered[];
  int frames;

  // input partitions
  int free_units[PORTS][CLASSES][$];
  int queue_frames[PORTS][QUEUES][$];
  int head_frame[PORTS][QUEUES];
  int release_class[PORTS][$];
  int release_unit[PORTS][$];
  int write_frame[PORTS];
  int write_beat[PORTS];
  int commit_frame[PORTS];
  logic [PORTS-1:0] grant_seen;
  logic [PORTS-1:0][QUEUE_W-1:0] grant_seen_queue;
  logic [PORTS-1:0] free_seen;
  logic [PORTS-1:0] free_seen_class;
  logic [PORTS-1:0][UNIT_W-1:0] free_seen_unit;

  // traffic settings, by input
  logic [PORTS-1:0] source_on;
  logic [PORTS-1:0][PORTS-1:0] source_outputs;
  int source_tc1_percent[PORTS];
  int source_bytes_min[PORTS];
  int source_bytes_max[PORTS];
  int plan_output[PORTS][$];
  int plan_class[PORTS][$];
  int plan_bytes[PORTS][$];

  // output partitions
  int expect_frame[PORTS][$];
  int receive_frame[PORTS];
  int receive_beat[PORTS];
  int stage_beats[PORTS];
  int stage_frame[PORTS][$];
  int stage_left[PORTS][$];
  int stage_return[PORTS][$];
  int far_pending[PORTS][CLASSES];
  int far_given[PORTS][CLASSES];
  int far_initial[PORTS][CLASSES];
  int stage_charged[PORTS];
  int drain_percent[PORTS];
  int far_return_percent[PORTS];
  logic [PORTS-1:0] link_hold;
  logic [PORTS-1:0] link_model;
  int link_down_edge[PORTS];

  // statistics
  int edge_count;
  int errors;
  int grants_total;
  int grant_count[PORTS][PORTS][CLASSES];
  logic [PORTS-1:0][QUEUES-1:0] probe_tag;
  int latency_max;

  function automatic int frame_units_of(int bytes);
    return (bytes + UNIT_BYTES - 1) / UNIT_BYTES;
  endfunction

  function automatic int frame_beats_of(int bytes);
    return (bytes + BYTES_PER_BEAT - 1) / BYTES_PER_BEAT;
  endfunction

  function automatic logic [W-1:0] pattern(int frame, int beat);
    logic [23:0] mix;
    mix = 24'(32'(frame) * 32'h9e3779b1 + 32'(beat) * 32'h85ebca77);
    return {32'(frame), mix, 8'(beat)};
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  // a new frame in a partition, once its units are free
  function automatic int new_frame(int port, int output_port, int frame_class_of, int bytes);
    int id;
    if (free_units[port][frame_class_of].size() < frame_units_of(bytes)) begin
      return -1;
    end
    id = frames;
    frames++;
    frame_source[id] = port;
    frame_output[id] = output_port;
    frame_class[id] = frame_class_of;
    frame_bytes[id] = bytes;
    frame_head_edge[id] = -1;
    frame_grant_edge[id] = -1;
    frame_first_edge[id] = -1;
    frame_delivered[id] = 0;
    for (int k = 0; k < frame_units_of(bytes); k++) begin
      frame_units[MAX_FRAME_UNITS * id + k] = free_units[port][frame_class_of].pop_front();
    end
    return id;
  endfunction

  function automatic int choose_output(int port);
    int pick;
    pick = $urandom_range(PORTS - 1);
    for (int k = 0; k < PORTS; k++) begin
      if (source_outputs[port][(pick + k) % PORTS]) begin
        return (pick + k) % PORTS;
      end
    end
    return -1;
  endfunction

  task automatic reset_model();
    frames = 0;
    grants_total = 0;
    latency_max = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < CLASSES; c++) begin
        free_units[p][c].delete();
        for (int u = 0; u < (c == 0 ? TC0_UNITS : TC1_UNITS); u++) begin
          free_units[p][c].push_back(u);
        end
        far_pending[p][c] = 0;
        far_given[p][c] = 0;
        far_initial[p][c] = (c == 0) ? TC0_UNITS : TC1_UNITS;
      end
      for (int q = 0; q < QUEUES; q++) begin
        queue_frames[p][q].delete();
        head_frame[p][q] = -1;
      end
      release_class[p].delete();
      release_unit[p].delete();
      plan_output[p].delete();
      plan_class[p].delete();
      plan_bytes[p].delete();
      expect_frame[p].delete();
      stage_frame[p].delete();
      stage_left[p].delete();
      stage_return[p].delete();
      write_frame[p] = -1;
      write_beat[p] = 0;
      commit_frame[p] = -1;
      receive_frame[p] = -1;
      receive_beat[p] = 0;
      stage_beats[p] = 0;
      stage_charged[p] = 0;
      drain_percent[p] = 100;
      far_return_percent[p] = 100;
      source_on[p] = 1'b0;
      source_outputs[p] = '1;
      source_tc1_percent[p] = 30;
      source_bytes_min[p] = 1;
      source_bytes_max[p] = MAX_FRAME_BYTES;
      link_down_edge[p] = -1;
      for (int i = 0; i < PORTS; i++) begin
        for (int c = 0; c < CLASSES; c++) begin
          grant_count[p][i][c] = 0;
        end
      end
    end
    link_hold = '0;
    link_model = '0;
    probe_tag = '0;
    grant_seen = '0;
    free_seen = '0;
  endtask

  // one edge of every partition model
  always @(posedge clk) begin
    count_edge();
    if (rst) begin
      bw_valid <= '0;
      bw_link_valid <= '0;
      rq_valid <= '0;
      rq_tag <= '0;
      cr_stage_valid <= '0;
      cr_far_valid <= '0;
      cr_link_up <= '0;
      grant_seen <= '0;
      free_seen <= '0;
    end else begin
      model_grants();
      model_inputs();
      model_outputs();
    end
  end

  task automatic count_edge();
    edge_count++;
  endtask

  // grants as the probe shows them, one edge after the grant register
  task automatic model_grants();
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        if (request_tag[p][q] != probe_tag[p][q]) begin
          if (head_frame[p][q] < 0 || frame_head_edge[head_frame[p][q]] != edge_count - 2) begin
            fail($sformatf("probe shows a new head of port %0d queue %0d that was not loaded two edges ago", p, q));
          end
          if (!request_valid[p][q]) begin
            fail($sformatf("probe shows a new head of port %0d queue %0d without valid", p, q));
          end
        end
      end
    end
    probe_tag = request_tag;
    for (int o = 0; o < PORTS; o++) begin
      if (grant_valid[o]) begin
        int i;
        int c;
        int id;
        i = int'(grant_input[o]);
        c = int'(grant_class[o]);
        id = head_frame[i][2*o+c];
        grants_total++;
        if (!link_model[o] && edge_count - 1 > link_down_edge[o] + 1) begin
          fail($sformatf("grant to output %0d while its link is down", o));
        end
        if (id < 0) begin
          fail($sformatf("grant of an empty queue, input %0d output %0d class %0d", i, o, c));
        end else begin
          if (frame_grant_edge[id] >= 0) begin
            fail($sformatf("frame %0d granted twice", id));
          end
          frame_grant_edge[id] = edge_count - 1;
          expect_frame[o].push_back(id);
          for (int k = 0; k < frame_units_of(frame_bytes[id]); k++) begin
            release_class[i].push_back(c);
            release_unit[i].push_back(frame_units[MAX_FRAME_UNITS * id + k]);
          end
          if (link_model[o]) begin
            far_given[o][c] -= frame_units_of(frame_bytes[id]);
            stage_charged[o] += frame_units_of(frame_bytes[id]);
          end
          if (far_given[o][c] < 0) begin
            fail($sformatf("output %0d class %0d granted beyond its far-end credits", o, c));
          end
          if (stage_charged[o] > STAGE_UNITS) begin
            fail($sformatf("output %0d granted beyond its staging space", o));
          end
          grant_count[o][i][c]++;
        end
      end
    end
  endtask

  task automatic model_inputs();
    for (int p = 0; p < PORTS; p++) begin
      logic [QUEUES-1:0] valid_next;
      logic [QUEUES-1:0] tag_next;
      logic [QUEUES*UNIT_W-1:0] unit_next;
      logic [QUEUES*LEN_W-1:0] bytes_next;
      valid_next = rq_valid[p];
      tag_next = rq_tag[p];
      unit_next = rq_unit[p];
      bytes_next = rq_bytes[p];

      // grant in the partition's input register
      if (grant_seen[p]) begin
        int q;
        q = int'(grant_seen_queue[p]);
        if (head_frame[p][q] < 0) begin
          fail($sformatf("gr_valid on empty queue %0d of port %0d", q, p));
        end
        if (queue_frames[p][q].size() > 0) begin
          int id;
          id = queue_frames[p][q].pop_front();
          head_frame[p][q] = id;
          frame_head_edge[id] = edge_count;
          tag_next[q] = ~tag_next[q];
          unit_next[q*UNIT_W +: UNIT_W] = UNIT_W'(frame_units[MAX_FRAME_UNITS * id]);
          bytes_next[q*LEN_W +: LEN_W] = LEN_W'(frame_bytes[id]);
        end else begin
          head_frame[p][q] = -1;
          valid_next[q] = 1'b0;
        end
      end

      // release in the partition's input register
      if (free_seen[p]) begin
        if (release_unit[p].size() == 0) begin
          fail($sformatf("unexpected release on port %0d", p));
        end else begin
          int c;
          int u;
          c = release_class[p].pop_front();
          u = release_unit[p].pop_front();
          if (c != int'(free_seen_class[p]) || u != int'(free_seen_unit[p])) begin
            fail($sformatf("port %0d released class %0d unit %0d, expected class %0d unit %0d", p, free_seen_class[p], free_seen_unit[p], c, u));
          end
          free_units[p][c].push_back(u);
        end
      end

      // commit of the frame written last
      if (commit_frame[p] >= 0) begin
        int id;
        int q;
        id = commit_frame[p];
        q = 2 * frame_output[id] + frame_class[id];
        if (head_frame[p][q] < 0 && queue_frames[p][q].size() == 0) begin
          head_frame[p][q] = id;
          frame_head_edge[id] = edge_count;
          valid_next[q] = 1'b1;
          tag_next[q] = ~tag_next[q];
          unit_next[q*UNIT_W +: UNIT_W] = UNIT_W'(frame_units[MAX_FRAME_UNITS * id]);
          bytes_next[q*LEN_W +: LEN_W] = LEN_W'(frame_bytes[id]);
        end else begin
          queue_frames[p][q].push_back(id);
        end
        commit_frame[p] = -1;
      end

      // a new frame
      if (write_frame[p] < 0) begin
        if (plan_output[p].size() > 0) begin
          int id;
          id = new_frame(p, plan_output[p][0], plan_class[p][0], plan_bytes[p][0]);
          if (id >= 0) begin
            void'(plan_output[p].pop_front());
            void'(plan_class[p].pop_front());
            void'(plan_bytes[p].pop_front());
            write_frame[p] = id;
            write_beat[p] = 0;
          end
        end else if (source_on[p]) begin
          int o;
          int c;
          int bytes;
          o = choose_output(p);
          c = ($urandom_range(99) < source_tc1_percent[p]) ? 1 : 0;
          bytes = $urandom_range(source_bytes_max[p], source_bytes_min[p]);
          if (o >= 0) begin
            write_frame[p] = new_frame(p, o, c, bytes);
            write_beat[p] = 0;
          end
        end
      end

      // buffer and link writes, a line a cycle
      bw_valid[p] <= 1'b0;
      bw_link_valid[p] <= 1'b0;
      if (write_frame[p] >= 0) begin
        int id;
        int k;
        id = write_frame[p];
        k = write_beat[p];
        bw_valid[p] <= 1'b1;
        bw_class[p] <= 1'(frame_class[id]);
        bw_line[p] <= LINE_W'(4 * frame_units[MAX_FRAME_UNITS * id + k / 4] + k % 4);
        bw_data[p] <= pattern(id, k);
        if (k % 4 == 0 && k > 0) begin
          bw_link_valid[p] <= 1'b1;
          bw_link_class[p] <= 1'(frame_class[id]);
          bw_link_unit[p] <= UNIT_W'(frame_units[MAX_FRAME_UNITS * id + k / 4 - 1]);
          bw_link_next[p] <= UNIT_W'(frame_units[MAX_FRAME_UNITS * id + k / 4]);
        end
        write_beat[p]++;
        if (write_beat[p] == frame_beats_of(frame_bytes[id])) begin
          commit_frame[p] = id;
          write_frame[p] = -1;
        end
      end

      rq_valid[p] <= valid_next;
      rq_tag[p] <= tag_next;
      rq_unit[p] <= unit_next;
      rq_bytes[p] <= bytes_next;

      // input registers of the partition
      grant_seen[p] <= gr_valid[p];
      grant_seen_queue[p] <= gr_queue[p];
      free_seen[p] <= gr_free_valid[p];
      free_seen_class[p] <= gr_free_class[p];
      free_seen_unit[p] <= gr_free_unit[p];
    end
  endtask

  task automatic model_outputs();
    for (int o = 0; o < PORTS; o++) begin
      // beat in the output partition's input register
      if (xo_valid[o]) begin
        if (xo_first[o]) begin
          if (receive_frame[o] >= 0) begin
            fail($sformatf("output %0d: new frame before the last beat of frame %0d", o, receive_frame[o]));
          end
          if (expect_frame[o].size() == 0) begin
            fail($sformatf("output %0d: frame that was never granted", o));
          end else begin
            receive_frame[o] = expect_frame[o].pop_front();
            receive_beat[o] = 0;
            frame_first_edge[receive_frame[o]] = edge_count;
            if (edge_count - frame_head_edge[receive_frame[o]] > latency_max) begin
              latency_max = edge_count - frame_head_edge[receive_frame[o]];
            end
            stage_frame[o].push_back(receive_frame[o]);
            stage_left[o].push_back(frame_beats_of(frame_bytes[receive_frame[o]]));
          end
        end
        if (receive_frame[o] < 0) begin
          fail($sformatf("output %0d: beat outside a frame", o));
        end else begin
          int id;
          int k;
          logic last;
          id = receive_frame[o];
          k = receive_beat[o];
          last = k == frame_beats_of(frame_bytes[id]) - 1;
          if (xo_data[o] !== pattern(id, k)) begin
            fail($sformatf("output %0d frame %0d beat %0d: data %h, expected %h", o, id, k, xo_data[o], pattern(id, k)));
          end
          if (xo_last[o] !== last) begin
            fail($sformatf("output %0d frame %0d beat %0d: last %b", o, id, k, xo_last[o]));
          end
          if (xo_first[o] !== (k == 0)) begin
            fail($sformatf("output %0d frame %0d beat %0d: first %b", o, id, k, xo_first[o]));
          end
          if (int'(xo_class[o]) != frame_class[id]) begin
            fail($sformatf("output %0d frame %0d: class %b", o, id, xo_class[o]));
          end
          if (last && int'(xo_bytes[o]) != (frame_bytes[id] - 1) % 8) begin
            fail($sformatf("output %0d frame %0d: bytes %0d for length %0d", o, id, xo_bytes[o], frame_bytes[id]));
          end
          stage_beats[o]++;
          if (stage_beats[o] > STAGE_BEATS) begin
            fail($sformatf("output %0d: staging overflow", o));
          end
          receive_beat[o]++;
          if (last) begin
            frame_delivered[id]++;
            receive_frame[o] = -1;
          end
        end
      end else if (receive_frame[o] >= 0) begin
        fail($sformatf("output %0d: gap inside frame %0d", o, receive_frame[o]));
      end

      // quiet only with nothing in flight
      if (xo_quiet[o] && (expect_frame[o].size() > 0 || receive_frame[o] >= 0 || xo_valid[o])) begin
        fail($sformatf("output %0d quiet with a frame in flight", o));
      end

      // staging drains to the link
      if (stage_beats[o] > 0 && $urandom_range(99) < drain_percent[o]) begin
        if (stage_left[o][0] > 0 && (stage_frame[o][0] != receive_frame[o] || stage_left[o][0] > frame_beats_of(frame_bytes[stage_frame[o][0]]) - receive_beat[o])) begin
          stage_left[o][0]--;
          stage_beats[o]--;
          if (stage_left[o][0] == 0) begin
            int id;
            id = stage_frame[o].pop_front();
            void'(stage_left[o].pop_front());
            if (link_model[o]) begin
              stage_return[o].push_back(frame_units_of(frame_bytes[id]));
              far_pending[o][frame_class[id]] += frame_units_of(frame_bytes[id]);
            end
          end
        end
      end

      // credit returns
      cr_stage_valid[o] <= 1'b0;
      if (stage_return[o].size() > 0) begin
        int units;
        units = stage_return[o].pop_front();
        cr_stage_valid[o] <= 1'b1;
        cr_stage_units[o] <= 4'(units);
        stage_charged[o] -= units;
      end
      for (int c = 0; c < CLASSES; c++) begin
        int units;
        units = 0;
        if (link_model[o] && far_initial[o][c] > 0) begin
          units = (far_initial[o][c] > 127) ? 127 : far_initial[o][c];
          far_initial[o][c] -= units;
        end else if (link_model[o] && far_pending[o][c] > 0 && $urandom_range(99) < far_return_percent[o]) begin
          units = (far_pending[o][c] > 127) ? 127 : far_pending[o][c];
          far_pending[o][c] -= units;
        end
        cr_far_valid[o][c] <= units > 0;
        cr_far_units[o][c*7 +: 7] <= 7'(units);
        far_given[o][c] += units;
      end

      // link state: down on request, up again once quiet and empty
      if (link_hold[o] && link_model[o]) begin
        link_model[o] = 1'b0;
        link_down_edge[o] = edge_count;
        for (int c = 0; c < CLASSES; c++) begin
          far_pending[o][c] = 0;
          far_given[o][c] = 0;
          far_initial[o][c] = 0;
        end
      end else if (!link_hold[o] && !link_model[o] && xo_quiet[o] && stage_beats[o] == 0) begin
        link_model[o] = 1'b1;
        stage_return[o].delete();
        stage_charged[o] = 0;
        far_initial[o][0] = TC0_UNITS;
        far_initial[o][1] = TC1_UNITS;
      end
      cr_link_up[o] <= link_model[o];
    end
  endtask

  // runs
  task automatic start_run(string name);
    $display("run %s", name);
    rst = 1'b1;
    reset_model();
    repeat (4) @(posedge clk);
  endtask

  task automatic release_run();
    rst = 1'b0;
    link_model = '1;
    repeat (8) @(posedge clk);
  endtask

  task automatic drain_run(int limit);
    int idle;
    idle = 0;
    source_on = '0;
    for (int t = 0; t < limit && idle < 200; t++) begin
      @(posedge clk);
      idle = (grant_valid == '0 && xo_valid == '0 && bw_valid == '0 && cr_stage_valid == '0 && link_model == '1) ? idle + 1 : 0;
    end
  endtask

  task automatic end_run();
    for (int id = 0; id < frames; id++) begin
      if (frame_delivered[id] != 1) begin
        fail($sformatf("frame %0d from %0d to %0d class %0d length %0d delivered %0d times", id, frame_source[id], frame_output[id], frame_class[id], frame_bytes[id], frame_delivered[id]));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (free_units[p][0].size() != TC0_UNITS || free_units[p][1].size() != TC1_UNITS) begin
        fail($sformatf("port %0d holds %0d and %0d free units", p, free_units[p][0].size(), free_units[p][1].size()));
      end
      if (u_allocator.stage[p] != 4'(STAGE_UNITS)) begin
        fail($sformatf("output %0d staging count %0d when idle", p, u_allocator.stage[p]));
      end
    end
    $display("  %0d frames, %0d grants, largest commit to first beat %0d cycles", frames, grants_total, latency_max);
    for (int id = 0; id < frames; id++) begin
      if (frame_first_edge[id] - frame_head_edge[id] > 3000) begin
        $display("  slow frame %0d: %0d to %0d class %0d length %0d, head %0d grant %0d", id, frame_source[id], frame_output[id], frame_class[id], frame_bytes[id], frame_head_edge[id], frame_grant_edge[id]);
      end
    end
  endtask

  // every length through one pair of ports
  task automatic run_lengths();
    start_run("lengths");
    release_run();
    for (int bytes = 1; bytes <= MAX_FRAME_BYTES; bytes++) begin
      plan_output[2].push_back(5);
      plan_class[2].push_back(bytes % 2);
      plan_bytes[2].push_back(bytes);
      plan_output[5].push_back(2);
      plan_class[5].push_back((bytes + 1) % 2);
      plan_bytes[5].push_back(MAX_FRAME_BYTES + 1 - bytes);
    end
    drain_run(100000);
    end_run();
  endtask

  // idle switch: commit to first beat
  task automatic run_latency();
    start_run("latency");
    release_run();
    plan_output[1].push_back(6);
    plan_class[1].push_back(0);
    plan_bytes[1].push_back(64);
    drain_run(2000);
    if (frame_first_edge[0] - frame_head_edge[0] != 9) begin
      fail($sformatf("commit to first beat took %0d cycles", frame_first_edge[0] - frame_head_edge[0]));
    end
    end_run();
  endtask

  // eight inputs on one output: no input waits more than one turn of the others
  task automatic run_round_robin();
    int turns[PORTS];
    int seen;
    start_run("round robin");
    for (int p = 0; p < PORTS; p++) begin
      source_on[p] = 1'b1;
      source_outputs[p] = 8'h10;
      source_tc1_percent[p] = 0;
      source_bytes_min[p] = 64;
      source_bytes_max[p] = 64;
      turns[p] = 0;
    end
    release_run();
    repeat (100) @(posedge clk);
    seen = 0;
    for (int t = 0; t < 20000 && seen < 400; t++) begin
      @(posedge clk);
      if (grant_valid[4]) begin
        int i;
        i = int'(grant_input[4]);
        seen++;
        for (int p = 0; p < PORTS; p++) begin
          if (p != i) begin
            turns[p]++;
            if (turns[p] > PORTS - 1) begin
              fail($sformatf("input %0d passed over %0d times", p, turns[p]));
            end
          end
        end
        turns[i] = 0;
      end
    end
    drain_run(20000);
    end_run();
  endtask

  // one input with a backlog for every output: no output waits more than one turn of the others
  task automatic run_input_turns();
    int turns[PORTS];
    int seen;
    start_run("input turns");
    for (int k = 0; k < TC0_UNITS / 2; k++) begin
      plan_output[0].push_back(k % PORTS);
      plan_class[0].push_back(0);
      plan_bytes[0].push_back(64);
    end
    for (int o = 0; o < PORTS; o++) begin
      turns[o] = 0;
      far_initial[o][0] = 0;
    end
    release_run();
    for (int t = 0; t < 2000 && free_units[0][0].size() >= 2; t++) begin
      @(posedge clk);
    end
    for (int o = 0; o < PORTS; o++) begin
      far_initial[o][0] = TC0_UNITS;
    end
    seen = 0;
    for (int t = 0; t < 20000 && seen < TC0_UNITS / 2; t++) begin
      @(posedge clk);
      for (int o = 0; o < PORTS; o++) begin
        if (grant_valid[o] && grant_input[o] == '0) begin
          seen++;
          for (int other = 0; other < PORTS; other++) begin
            if (other != o) begin
              turns[other]++;
              if (turns[other] > PORTS - 1) begin
                fail($sformatf("output %0d passed over %0d times at input 0", other, turns[other]));
              end
            end
          end
          turns[o] = 0;
        end
      end
    end
    drain_run(20000);
    end_run();
  endtask

  // TC1 heads keep an output busy and TC0 waits
  task automatic run_priority();
    int tc0_grants;
    start_run("priority");
    for (int p = 0; p < PORTS; p++) begin
      source_on[p] = 1'b1;
      source_outputs[p] = 8'h02;
      source_tc1_percent[p] = (p < 4) ? 100 : 0;
      source_bytes_min[p] = 64;
      source_bytes_max[p] = 64;
    end
    release_run();
    repeat (200) @(posedge clk);
    tc0_grants = 0;
    repeat (2000) begin
      @(posedge clk);
      if (grant_valid[1] && !grant_class[1]) begin
        tc0_grants++;
      end
    end
    if (tc0_grants != 0) begin
      fail($sformatf("%0d TC0 grants while TC1 heads waited", tc0_grants));
    end
    for (int p = 0; p < 4; p++) begin
      source_on[p] = 1'b0;
    end
    tc0_grants = 0;
    repeat (1500) begin
      @(posedge clk);
      if (grant_valid[1] && !grant_class[1]) begin
        tc0_grants++;
      end
    end
    if (tc0_grants < 20) begin
      fail($sformatf("only %0d TC0 grants once TC1 stopped", tc0_grants));
    end
    drain_run(20000);
    end_run();
  endtask

  // short TC0 frames against a large TC1 frame on the staging space
  task automatic run_staging(bit far_credits);
    int id;
    int tc0_grants;
    int waited;
    start_run(far_credits ? "staging, TC1 with far-end credits" : "staging, TC1 without far-end credits");
    drain_percent[6] = 25;
    if (!far_credits) begin
      far_initial[6][1] = 0;
    end
    for (int p = 1; p < PORTS; p++) begin
      source_on[p] = 1'b1;
      source_outputs[p] = 8'h40;
      source_tc1_percent[p] = 0;
      source_bytes_min[p] = 17;
      source_bytes_max[p] = 32;
    end
    release_run();
    repeat (300) @(posedge clk);
    id = frames;
    plan_output[0].push_back(6);
    plan_class[0].push_back(1);
    plan_bytes[0].push_back(MAX_FRAME_BYTES);
    for (int t = 0; t < 5000 && (frames <= id || frame_head_edge[id] < 0); t++) begin
      @(posedge clk);
    end
    if (frames <= id || frame_head_edge[id] < 0) begin
      fail("TC1 frame never reached its queue head");
    end
    tc0_grants = 0;
    waited = 0;
    while (frame_grant_edge[id] < 0 && waited < 1500) begin
      @(posedge clk);
      waited++;
      if (grant_valid[6] && !grant_class[6] && edge_count - 1 >= frame_head_edge[id] + 3) begin
        tc0_grants++;
      end
    end
    if (far_credits) begin
      if (frame_grant_edge[id] < 0) begin
        fail("TC1 frame starved of staging space");
      end
      if (tc0_grants > 1) begin
        fail($sformatf("%0d TC0 grants while the TC1 frame waited for staging", tc0_grants));
      end
      $display("  TC1 frame waited %0d cycles, %0d TC0 grants meanwhile", waited, tc0_grants);
    end else begin
      if (tc0_grants < 20) begin
        fail($sformatf("only %0d TC0 grants beside a TC1 head without far-end credits", tc0_grants));
      end
      $display("  %0d TC0 grants beside the TC1 head without far-end credits", tc0_grants);
      far_initial[6][1] = TC1_UNITS;
    end
    drain_run(50000);
    end_run();
  endtask

  // a large TC0 head against a stream of one-unit frames on one output
  task automatic run_hotspot();
    int id;
    start_run("hotspot");
    drain_percent[5] = 25;
    for (int p = 1; p < 5; p++) begin
      source_on[p] = 1'b1;
      source_outputs[p] = 8'h20;
      source_tc1_percent[p] = 0;
      source_bytes_min[p] = 1;
      source_bytes_max[p] = 32;
    end
    release_run();
    repeat (300) @(posedge clk);
    id = frames;
    plan_output[0].push_back(5);
    plan_class[0].push_back(0);
    plan_bytes[0].push_back(MAX_FRAME_BYTES);
    repeat (1500) @(posedge clk);
    if (frame_grant_edge[id] < 0) begin
      fail("large TC0 frame starved by one-unit frames");
    end else begin
      $display("  large frame waited %0d cycles", frame_grant_edge[id] - frame_head_edge[id]);
    end
    drain_run(50000);
    end_run();
  endtask

  // reset of one output's link in mid-traffic
  task automatic run_link_reset();
    int quiet_wait;
    start_run("link reset");
    for (int p = 0; p < PORTS; p++) begin
      source_on[p] = 1'b1;
      source_bytes_min[p] = 100;
      source_bytes_max[p] = MAX_FRAME_BYTES;
    end
    release_run();
    for (int round = 0; round < 6; round++) begin
      logic [PORT_W-1:0] victim;
      int frames_before;
      victim = PORT_W'($urandom_range(PORTS - 1));
      repeat (300 + $urandom_range(200)) @(posedge clk);
      for (int t = 0; t < 5000 && !grant_valid[victim]; t++) begin
        @(posedge clk);
      end
      if (!grant_valid[victim]) begin
        fail($sformatf("no grant to output %0d before its link reset", victim));
      end
      repeat ($urandom_range(3)) @(posedge clk);
      link_hold[victim] = 1'b1;
      @(posedge clk);
      frames_before = expect_frame[victim].size() + ((receive_frame[victim] >= 0) ? 1 : 0);
      if (frames_before == 0) begin
        fail($sformatf("output %0d: no frame in flight at the link reset", victim));
      end
      quiet_wait = 0;
      while (!xo_quiet[victim] && quiet_wait < 200) begin
        @(posedge clk);
        quiet_wait++;
        if (u_allocator.link_up[victim] == 1'b0 && u_allocator.link_up_last[victim] == 1'b0 && u_allocator.far[victim] != '0) begin
          fail($sformatf("output %0d far-end counts not zero while down", victim));
        end
      end
      if (!xo_quiet[victim]) begin
        fail($sformatf("output %0d never quiet after its link went down", victim));
      end
      repeat (50) begin
        @(posedge clk);
        if (u_allocator.reserved[0][victim] || u_allocator.reserved[1][victim]) begin
          fail($sformatf("output %0d reservation kept while down", victim));
        end
      end
      $display("  output %0d down with %0d frames in flight, quiet after %0d cycles", victim, frames_before, quiet_wait);
      link_hold[victim] = 1'b0;
      for (int t = 0; t < 5000 && !cr_link_up[victim]; t++) begin
        @(posedge clk);
      end
      if (!cr_link_up[victim]) begin
        fail($sformatf("output %0d link never came back", victim));
      end
      repeat (2) @(posedge clk);
      if (u_allocator.stage[victim] != 4'(STAGE_UNITS)) begin
        fail($sformatf("output %0d staging count %0d after link up", victim, u_allocator.stage[victim]));
      end
    end
    drain_run(50000);
    end_run();
  endtask

  // link going down in each cycle around a head's arrival at an idle output
  task automatic run_link_edge();
    start_run("link edge");
    release_run();
    for (int delay = 0; delay < 6; delay++) begin
      int id;
      id = frames;
      plan_output[2].push_back(7);
      plan_class[2].push_back(delay % 2);
      plan_bytes[2].push_back(40);
      for (int t = 0; t < 200 && (frames <= id || frame_head_edge[id] < 0); t++) begin
        @(posedge clk);
      end
      repeat (delay) @(posedge clk);
      link_hold[7] = 1'b1;
      repeat (60) @(posedge clk);
      if (!xo_quiet[7]) begin
        fail("output 7 not quiet after its link went down");
      end
      link_hold[7] = 1'b0;
      repeat (60) @(posedge clk);
    end
    drain_run(20000);
    end_run();
  endtask

  // random heads and credits on every port
  task automatic run_random(int cycles);
    start_run("random");
    for (int p = 0; p < PORTS; p++) begin
      source_on[p] = 1'b1;
      source_outputs[p] = 8'($urandom_range(255) | (1 << $urandom_range(PORTS - 1)));
      source_tc1_percent[p] = $urandom_range(60);
      source_bytes_min[p] = $urandom_range(1, 64);
      source_bytes_max[p] = $urandom_range(source_bytes_min[p], MAX_FRAME_BYTES);
      drain_percent[p] = $urandom_range(20, 100);
      far_return_percent[p] = $urandom_range(5, 100);
      far_initial[p][0] = $urandom_range(9, 127);
      far_initial[p][1] = $urandom_range(9, 64);
    end
    release_run();
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      if ($urandom_range(3999) == 0) begin
        logic [PORT_W-1:0] victim;
        victim = PORT_W'($urandom_range(PORTS - 1));
        link_hold[victim] = 1'b1;
        fork
          begin
            repeat ($urandom_range(20, 200)) @(posedge clk);
            link_hold[victim] = 1'b0;
          end
        join_none
      end
    end
    link_hold = '0;
    drain_run(100000);
    end_run();
  endtask

  // a run that stops making progress fails
  initial begin
    #2000000;
    $display("ERROR: bench timed out");
    $fatal(1, "unit bench timed out");
  end

  initial begin
    int seed;
    errors = 0;
    edge_count = 0;
    rst = 1'b1;
    frame_source = new[MAX_FRAMES];
    frame_output = new[MAX_FRAMES];
    frame_class = new[MAX_FRAMES];
    frame_bytes = new[MAX_FRAMES];
    frame_units = new[MAX_FRAMES * MAX_FRAME_UNITS];
    frame_head_edge = new[MAX_FRAMES];
    frame_grant_edge = new[MAX_FRAMES];
    frame_first_edge = new[MAX_FRAMES];
    frame_delivered = new[MAX_FRAMES];
    reset_model();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    run_latency();
    run_lengths();
    run_round_robin();
    run_input_turns();
    run_priority();
    run_staging(1'b1);
    run_staging(1'b0);
    run_hotspot();
    run_link_reset();
    run_link_edge();
    run_random(30000);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "unit bench failed");
    end
    $finish;
  end

endmodule
