module tb_probe;
  import usw_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // partition side, driven as the partitions' boundary registers
  logic [PORTS-1:0]                    bw_valid = '0;
  logic [PORTS-1:0]                    bw_class = '0;
  logic [PORTS-1:0][LINE_W-1:0]        bw_line = '0;
  logic [PORTS-1:0][W-1:0]             bw_data = '0;
  logic [PORTS-1:0]                    bw_link_valid = '0;
  logic [PORTS-1:0]                    bw_link_class = '0;
  logic [PORTS-1:0][UNIT_W-1:0]        bw_link_unit = '0;
  logic [PORTS-1:0][UNIT_W-1:0]        bw_link_next = '0;
  logic [PORTS-1:0][QUEUES-1:0]        rq_valid = '0;
  logic [PORTS-1:0][QUEUES-1:0]        rq_tag = '0;
  logic [PORTS-1:0][QUEUES*UNIT_W-1:0] rq_unit = '0;
  logic [PORTS-1:0][QUEUES*LEN_W-1:0]  rq_bytes = '0;
  logic [PORTS-1:0]                    cr_stage_valid;
  logic [PORTS-1:0][3:0]               cr_stage_units;
  logic [PORTS-1:0][CLASSES-1:0]       cr_far_valid;
  logic [PORTS-1:0][CLASSES*7-1:0]     cr_far_units;
  logic [PORTS-1:0]                    cr_link_up = '0;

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

  logic        probe_write = 1'b0;
  logic [6:0]  probe_data = '0;
  logic [6:0]  probe_select;
  logic [15:0] probe_commit;
  logic [15:0] probe_stall;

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

  for (genvar n = 0; n < PORTS; n++) begin : g_input
    usw_input_buffer u_input_buffer (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (1'b0),
      .bw_valid      (bw_valid[n]),
      .bw_class      (bw_class[n]),
      .bw_line       (bw_line[n]),
      .bw_data       (bw_data[n]),
      .bw_link_valid (bw_link_valid[n]),
      .bw_link_class (bw_link_class[n]),
      .bw_link_unit  (bw_link_unit[n]),
      .bw_link_next  (bw_link_next[n]),
      .start_valid   (start_valid[n]),
      .start_class   (start_class[n]),
      .start_output  (start_output[n]),
      .start_unit    (start_unit[n]),
      .start_bytes   (start_bytes[n]),
      .gr_valid      (gr_valid[n]),
      .gr_queue      (gr_queue[n]),
      .gr_free_valid (gr_free_valid[n]),
      .gr_free_class (gr_free_class[n]),
      .gr_free_unit  (gr_free_unit[n]),
      .beat_valid    (beat_valid[n]),
      .beat_first    (beat_first[n]),
      .beat_last     (beat_last[n]),
      .beat_class    (beat_class[n]),
      .beat_bytes    (beat_bytes[n]),
      .beat_output   (beat_output[n]),
      .beat_data     (beat_data[n])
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

  usw_probe u_probe (
    .clk         (clk),
    .reset       (rst),
    .clear       (1'b0),
    .write_valid (probe_write),
    .write_data  (probe_data),
    .head_valid  (request_valid),
    .head_tag    (request_tag),
    .grant_valid (grant_valid),
    .grant_input (grant_input),
    .grant_class (grant_class),
    .xo_valid    (xo_valid),
    .xo_first    (xo_first),
    .xo_last     (xo_last),
    .select      (probe_select),
    .commit_max  (probe_commit),
    .stall_max   (probe_stall)
  );

  // the partitions take a granted head away; no queue holds a second frame here
  always @(posedge clk) begin
    for (int n = 0; n < PORTS; n++) begin
      if (gr_valid[n]) begin
        rq_valid[n][gr_queue[n]] <= 1'b0;
      end
    end
  end

  // each output returns a frame's staging space and far-end credit after its last beat
  int beats_seen [PORTS];

  always @(posedge clk) begin
    for (int o = 0; o < PORTS; o++) begin
      int beats;
      int units;
      beats = (xo_valid[o] && xo_first[o]) ? 1 : beats_seen[o] + int'(xo_valid[o]);
      beats_seen[o] <= beats;
      units = (beats + 3) / 4;
      cr_stage_valid[o] <= xo_valid[o] && xo_last[o];
      cr_stage_units[o] <= 4'(units);
      cr_far_valid[o] <= (xo_valid[o] && xo_last[o]) ? (xo_class[o] ? 2'b10 : 2'b01) : 2'b00;
      cr_far_units[o] <= {7'(units), 7'(units)};
    end
  end

  // edge numbers from the commit, for the expected figure
  int edge_count = 0;
  int first_beat_edge [PORTS];

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (int o = 0; o < PORTS; o++) begin
      if (xo_valid[o] && xo_first[o]) begin
        first_beat_edge[o] <= edge_count;
      end
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("error: %s", what);
    end
  endtask

  task automatic edges(input int count);
    repeat (count) @(posedge clk);
    #0.5;
  endtask

  // commit a head of bytes length into queue (output, class) of an input
  task automatic commit(input int input_port, input int output_port, input int class_bit,
                        input int unit, input int bytes, output int commit_edge);
    int q;
    q = 2 * output_port + class_bit;
    @(posedge clk);
    #0.5;
    rq_valid[input_port][q] = 1'b1;
    rq_tag[input_port][q] = ~rq_tag[input_port][q];
    rq_unit[input_port][q*UNIT_W +: UNIT_W] = UNIT_W'(unit);
    rq_bytes[input_port][q*LEN_W +: LEN_W] = LEN_W'(bytes);
    commit_edge = edge_count - 1;
  endtask

  int commit_a;
  int commit_b;

  initial begin
    for (int o = 0; o < PORTS; o++) begin
      first_beat_edge[o] = 0;
      beats_seen[o] = 0;
    end
    edges(4);
    rst = 1'b0;

    // bring output 5 up with far-end credits in both classes
    edges(2);
    cr_link_up[5] = 1'b1;
    edges(4);
    force cr_far_valid[5] = 2'b11;
    force cr_far_units[5] = {7'd40, 7'd40};
    edges(1);
    release cr_far_valid[5];
    release cr_far_units[5];
    edges(4);

    probe_data = 7'h5A;
    probe_write = 1'b1;
    edges(1);
    probe_write = 1'b0;
    edges(4);

    // one frame of the selected queue through an idle switch
    commit(2, 5, 1, 3, 40, commit_a);
    edges(20);
    check(first_beat_edge[5] - commit_a <= 10, $sformatf("idle switch takes %0d edges", first_beat_edge[5] - commit_a));
    $display("tb_probe: commit to first beat through an idle switch: %0d edges", first_beat_edge[5] - commit_a);
    check(probe_commit == 16'(first_beat_edge[5] - commit_a), $sformatf("PROBE_COMMIT %0d", probe_commit));
    check(probe_stall == 0, $sformatf("PROBE_STALL %0d after one frame", probe_stall));

    // a long TC1 frame of input 6 holds output 5 while the selected queue waits
    commit(6, 5, 1, 4, 200, commit_b);
    edges(1);
    commit(2, 5, 1, 5, 16, commit_a);
    edges(60);
    check(first_beat_edge[5] - commit_a > 8, "the second frame waited");
    check(probe_commit == 16'(first_beat_edge[5] - commit_a), $sformatf("PROBE_COMMIT %0d after waiting, expected %0d",
          probe_commit, first_beat_edge[5] - commit_a));

    check(probe_stall == 0, $sformatf("PROBE_STALL %0d after a frame without gaps", probe_stall));

    // select another queue, then select this one again while frames to its output are in flight
    probe_data = 7'h03;
    probe_write = 1'b1;
    edges(1);
    probe_write = 1'b0;
    commit(6, 5, 0, 7, 24, commit_b);
    edges(1);
    commit(4, 5, 0, 8, 8, commit_b);
    edges(4);
    probe_data = 7'h5A;
    probe_write = 1'b1;
    edges(1);
    probe_write = 1'b0;
    commit(2, 5, 1, 9, 8, commit_a);
    edges(40);
    check(probe_commit == 16'(first_beat_edge[5] - commit_a), $sformatf("PROBE_COMMIT %0d after a select change, expected %0d",
          probe_commit, first_beat_edge[5] - commit_a));

    $display("tb_probe: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_probe failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "tb_probe timed out");
  end

endmodule
