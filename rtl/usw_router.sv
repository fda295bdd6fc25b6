module usw_router
  import usw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      link_ok,

  // frames from the link layer
  input  logic                      rf_start,
  input  logic                      rf_class,
  input  logic                      rf_valid,
  input  logic [W-1:0]              rf_data,
  input  logic                      rf_end,
  input  logic                      rf_good,
  input  logic [LEN_W-1:0]          rf_bytes,

  // answers to the link layer
  output logic                      rt_done,
  output logic                      rt_stored,
  output logic [CLASSES-1:0]        rt_credit_valid,
  output logic [CLASSES*4-1:0]      rt_credit_units,
  output logic [CLASSES*7-1:0]      rt_free_units,
  output logic                      rt_idle,
  output logic                      ev_frame,
  output logic                      ev_drop,

  // DeviceID table copy
  input  logic                      cfg_wr_valid,
  input  logic [DEVID_W-1:0]        cfg_wr_index,
  input  logic [PORT_W:0]           cfg_wr_entry,

  // grants and releases
  input  logic                      gr_valid,
  input  logic [QUEUE_W-1:0]        gr_queue,
  input  logic                      gr_free_valid,
  input  logic                      gr_free_class,
  input  logic [UNIT_W-1:0]         gr_free_unit,

  // buffer write
  output logic                      bw_valid,
  output logic                      bw_class,
  output logic [LINE_W-1:0]         bw_line,
  output logic [W-1:0]              bw_data,
  output logic                      bw_link_valid,
  output logic                      bw_link_class,
  output logic [UNIT_W-1:0]         bw_link_unit,
  output logic [UNIT_W-1:0]         bw_link_next,

  // queue heads
  output logic [QUEUES-1:0]         rq_valid,
  output logic [QUEUES-1:0]         rq_tag,
  output logic [QUEUES*UNIT_W-1:0]  rq_unit,
  output logic [QUEUES*LEN_W-1:0]   rq_bytes
);

  // input register
  logic               in_start;
  logic               in_class;
  logic               in_valid;
  logic [W-1:0]       in_data;
  logic               in_end;
  logic               in_good;
  logic [LEN_W-1:0]   in_bytes;

  // frame in progress
  logic               frame_active;
  logic               frame_class;
  logic [5:0]         frame_beat;
  logic [3:0]         frame_units;
  logic [UNIT_W-1:0]  frame_first;
  logic [UNIT_W-1:0]  frame_last;
  logic               frame_full;
  logic [TC0_UNITS-1:0] frame_mask;

  // frame end
  logic               end_valid;
  logic               end_good;
  logic [LEN_W-1:0]   end_bytes;

  // free lists
  logic [CLASSES-1:0] take;
  logic [CLASSES-1:0] avail_valid;
  logic [UNIT_W-1:0]  avail_unit [CLASSES];
  logic [CLASSES-1:0] release_valid;
  logic [UNIT_W:0]    free_units [CLASSES];
  logic [TC0_UNITS-1:0] tc0_free_map;
  logic [TC1_UNITS-1:0] tc1_free_map;
  logic [TC0_UNITS-1:0] discard_mask [CLASSES];
  logic [3:0]         discard_units [CLASSES];

  logic               beat;
  logic               need_unit;
  logic               class_avail;
  logic [UNIT_W-1:0]  class_unit;
  logic               got_unit;
  logic               beat_write;
  logic [UNIT_W-1:0]  beat_unit;
  logic               abort;
  logic               lookup_valid;
  logic [PORT_W:0]    dest_entry;
  logic               end_answer;
  logic               end_commit;
  logic               end_invalid;
  logic               end_discard;
  logic               commit_valid;
  logic [QUEUE_W-1:0] commit_queue;
  logic               free_frame;
  logic               credit_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_start <= 1'b0;
      in_valid <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_start <= rf_start;
      in_valid <= rf_valid;
      in_end <= rf_end;
    end
  end

  always_ff @(posedge clk) begin
    in_class <= rf_class;
    in_data <= rf_data;
    in_good <= rf_good;
    in_bytes <= rf_bytes;
  end

  // unit of this beat
  assign beat = in_valid & frame_active & link_ok;
  assign need_unit = frame_beat[1:0] == 2'd0;
  assign class_avail = avail_valid[frame_class];
  assign class_unit = avail_unit[frame_class];
  assign got_unit = beat & need_unit & ~frame_full & class_avail;
  assign beat_write = beat & ~frame_full & (~need_unit | class_avail);
  assign beat_unit = need_unit ? class_unit : frame_last;
  assign abort = frame_active & ~link_ok & ~in_end;

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
    end else if (in_start & link_ok) begin
      frame_active <= 1'b1;
    end else if (in_end | abort) begin
      frame_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_class <= 1'b0;
      frame_beat <= '0;
      frame_units <= '0;
      frame_first <= '0;
      frame_last <= '0;
      frame_full <= 1'b0;
      frame_mask <= '0;
    end else if (in_start) begin
      frame_class <= in_class;
      frame_beat <= '0;
      frame_units <= '0;
      frame_full <= 1'b0;
      frame_mask <= '0;
    end else if (beat) begin
      frame_beat <= frame_beat + 6'd1;
      if (got_unit) begin
        frame_units <= frame_units + 4'd1;
        frame_last <= class_unit;
        frame_mask[class_unit] <= 1'b1;
        if (frame_units == 4'd0) begin
          frame_first <= class_unit;
        end
      end
      if (need_unit & ~class_avail) begin
        frame_full <= 1'b1;
      end
    end
  end

  // buffer write
  always_ff @(posedge clk) begin
    if (rst) begin
      bw_valid <= 1'b0;
      bw_link_valid <= 1'b0;
    end else begin
      bw_valid <= beat_write;
      bw_link_valid <= got_unit & frame_units != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    bw_class <= frame_class;
    bw_line <= {beat_unit, frame_beat[1:0]};
    bw_data <= in_data;
    bw_link_class <= frame_class;
    bw_link_unit <= frame_last;
    bw_link_next <= class_unit;
  end

  // DeviceID lookup on the first beat
  assign lookup_valid = beat & frame_beat == 6'd0;

  usw_router_table u_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (cfg_wr_valid),
    .write_index  (cfg_wr_index),
    .write_entry  (cfg_wr_entry),
    .lookup_valid (lookup_valid),
    .lookup_index (in_data[DEVID_W-1:0]),
    .result_entry (dest_entry)
  );

  // frame end, decided one cycle later when the lookup of a one-beat frame is done
  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= in_end & frame_active;
    end
  end

  always_ff @(posedge clk) begin
    end_good <= in_good;
    end_bytes <= in_bytes;
  end

  assign end_answer = end_valid & end_good;
  assign end_commit = end_answer & ~frame_full & frame_units != 4'd0 & dest_entry[PORT_W];
  assign end_invalid = end_answer & ~frame_full & frame_units != 4'd0 & ~dest_entry[PORT_W];
  assign end_discard = end_valid & ~end_commit;
  assign commit_valid = end_commit;
  assign commit_queue = {dest_entry[PORT_W-1:0], frame_class};

  always_ff @(posedge clk) begin
    if (rst) begin
      rt_done <= 1'b0;
      rt_stored <= 1'b0;
      ev_frame <= 1'b0;
      ev_drop <= 1'b0;
    end else begin
      rt_done <= end_answer;
      rt_stored <= end_commit | end_invalid;
      ev_frame <= end_commit;
      ev_drop <= end_invalid;
    end
  end

  // unit release
  assign free_frame = end_discard | abort;
  assign credit_frame = end_invalid;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      take[c] = got_unit & frame_class == 1'(c);
      release_valid[c] = gr_free_valid & gr_free_class == 1'(c);
      discard_mask[c] = (free_frame & frame_class == 1'(c)) ? frame_mask : '0;
      discard_units[c] = (free_frame & frame_class == 1'(c)) ? frame_units : 4'd0;
    end
  end

  usw_router_free_list #(
    .UNITS (TC0_UNITS)
  ) u_tc0_free (
    .clk           (clk),
    .rst           (rst),
    .take          (take[0]),
    .avail_valid   (avail_valid[0]),
    .avail_unit    (avail_unit[0]),
    .release_valid (release_valid[0]),
    .release_unit  (gr_free_unit),
    .discard_mask  (discard_mask[0]),
    .discard_units (discard_units[0]),
    .free_units    (free_units[0]),
    .free_map      (tc0_free_map)
  );

  usw_router_free_list #(
    .UNITS (TC1_UNITS)
  ) u_tc1_free (
    .clk           (clk),
    .rst           (rst),
    .take          (take[1]),
    .avail_valid   (avail_valid[1]),
    .avail_unit    (avail_unit[1]),
    .release_valid (release_valid[1]),
    .release_unit  (gr_free_unit),
    .discard_mask  (discard_mask[1][TC1_UNITS-1:0]),
    .discard_units (discard_units[1]),
    .free_units    (free_units[1]),
    .free_map      (tc1_free_map)
  );

  // credits and free units
  always_ff @(posedge clk) begin
    if (rst) begin
      rt_credit_valid <= '0;
      rt_credit_units <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        rt_credit_valid[c] <= release_valid[c] | (credit_frame & frame_class == 1'(c));
        rt_credit_units[4*c +: 4] <= 4'(release_valid[c]) + ((credit_frame & frame_class == 1'(c)) ? frame_units : 4'd0);
      end
    end
  end

  assign rt_free_units = {free_units[1], free_units[0]};
  assign rt_idle = ~in_start & ~frame_active & ~end_valid;

  // queues
  usw_router_queues u_queues (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .commit_valid (commit_valid),
    .commit_queue (commit_queue),
    .commit_unit  (frame_first),
    .commit_bytes (end_bytes),
    .grant_valid  (gr_valid),
    .grant_queue  (gr_queue),
    .rq_valid     (rq_valid),
    .rq_tag       (rq_tag),
    .rq_unit      (rq_unit),
    .rq_bytes     (rq_bytes)
  );

  // checks
  a_start_alone: assert property (@(posedge clk) disable iff (rst) !in_start || !in_valid && !in_end);
  a_end_after_beat: assert property (@(posedge clk) disable iff (rst) !in_end || !in_valid);
  a_beats: assert property (@(posedge clk) disable iff (rst) !beat || (frame_beat < 6'(MAX_FRAME_BEATS)));
  a_commit_held: assert property (@(posedge clk) disable iff (rst)
    !commit_valid || ((frame_class ? !tc1_free_map[frame_first[4:0]] : !tc0_free_map[frame_first])));
  a_units: assert property (@(posedge clk) disable iff (rst) frame_units <= 4'(MAX_FRAME_UNITS));

endmodule
