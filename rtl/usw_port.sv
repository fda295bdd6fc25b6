module usw_port
  import usw_pkg::*;
(
  // clocks and resets
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       rx_clk,
  input  logic                       rx_rst_n,
  input  logic                       tx_clk,
  input  logic                       tx_rst_n,

  // RMMI receive
  input  logic [RMMI_W-1:0]          rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      rmmi_rx_flag,

  // RMMI transmit
  output logic [RMMI_W-1:0]          rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      rmmi_tx_flag,

  // buffer write
  output logic                       bw_valid,
  output logic                       bw_class,
  output logic [LINE_W-1:0]          bw_line,
  output logic [W-1:0]               bw_data,
  output logic                       bw_link_valid,
  output logic                       bw_link_class,
  output logic [UNIT_W-1:0]          bw_link_unit,
  output logic [UNIT_W-1:0]          bw_link_next,

  // queue heads
  output logic [QUEUES-1:0]          rq_valid,
  output logic [QUEUES-1:0]          rq_tag,
  output logic [QUEUES*UNIT_W-1:0]   rq_unit,
  output logic [QUEUES*LEN_W-1:0]    rq_bytes,

  // grants and releases
  input  logic                       gr_valid,
  input  logic [QUEUE_W-1:0]         gr_queue,
  input  logic                       gr_free_valid,
  input  logic                       gr_free_class,
  input  logic [UNIT_W-1:0]          gr_free_unit,

  // crossbar output
  input  logic                       xo_valid,
  input  logic                       xo_first,
  input  logic                       xo_last,
  input  logic                       xo_class,
  input  logic [2:0]                 xo_bytes,
  input  logic [W-1:0]               xo_data,
  input  logic                       xo_quiet,

  // output credits and link state
  output logic                       cr_stage_valid,
  output logic [3:0]                 cr_stage_units,
  output logic [CLASSES-1:0]         cr_far_valid,
  output logic [CLASSES*7-1:0]       cr_far_units,
  output logic                       cr_link_up,

  // configuration and status
  input  logic                       cfg_wr_valid,
  input  logic [DEVID_W-1:0]         cfg_wr_index,
  input  logic [PORT_W:0]            cfg_wr_entry,
  input  logic                       cfg_ready,
  input  logic [2:0]                 cfg_sel,
  output logic [COUNT_W-1:0]         st_count,

  // test
  input  logic                       scan_clk,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out
);

  logic core_clock;
  logic rx_clock;
  logic tx_clock;
  logic core_rst;
  logic port_rst_n;
  logic rx_rst;
  logic tx_rst;

  // boundary inputs
  logic                gr_valid_in;
  logic [QUEUE_W-1:0]  gr_queue_in;
  logic                gr_free_valid_in;
  logic                gr_free_class_in;
  logic [UNIT_W-1:0]   gr_free_unit_in;
  logic                xo_valid_in;
  logic                xo_first_in;
  logic                xo_last_in;
  logic                xo_class_in;
  logic [2:0]          xo_bytes_in;
  logic [W-1:0]        xo_data_in;
  logic                xo_quiet_in;
  logic                cfg_wr_valid_in;
  logic [DEVID_W-1:0]  cfg_wr_index_in;
  logic [PORT_W:0]     cfg_wr_entry_in;
  logic                cfg_ready_in;
  logic [2:0]          cfg_sel_in;

  // receive path
  logic [RMMI_W-1:0]         rx_word_data;
  logic [RMMI_FLAGS-1:0]     rx_word_flag;
  logic                      rxb_valid;
  logic [W-1:0]              rxb_data;
  logic [BYTES_PER_BEAT-1:0] rxb_flag;
  logic                      rx_running;

  // transmit path
  logic                      txw_valid;
  logic                      txw_ready;
  logic [RMMI_W-1:0]         txw_data;
  logic [RMMI_FLAGS-1:0]     txw_flag;
  logic [RMMI_W-1:0]         tx_word_data;
  logic [RMMI_FLAGS-1:0]     tx_word_flag;
  logic                      tx_running;
  logic                      link_ok;

  // link layer and router
  logic                        rf_start;
  logic                        rf_class;
  logic                        rf_valid;
  logic [W-1:0]                rf_data;
  logic                        rf_end;
  logic                        rf_good;
  logic [LEN_W-1:0]            rf_bytes;
  logic                        rt_done;
  logic                        rt_stored;
  logic [CLASSES-1:0]          rt_credit_valid;
  logic [CLASSES*4-1:0]        rt_credit_units;
  logic [CLASSES*7-1:0]        rt_free_units;
  logic                        rt_idle;
  logic                        link_up;
  logic                        init_send;
  logic                        init_seen;
  logic                        init_answer;
  logic                        ack_valid;
  logic                        nac_valid;
  logic                        peer_class;
  logic [SEQ_W-1:0]            peer_sequence;
  logic [CLASSES-1:0]          afc_due;
  logic [CLASSES-1:0]          nac_due;
  logic [CLASSES*SEQ_W-1:0]    expected_sequence;
  logic [CLASSES*CREDIT_W-1:0] credit_count;
  logic                        stage_valid;
  logic [3:0]                  stage_units;
  logic                        link_up_out;
  logic [CLASSES-1:0]          far_valid;
  logic [CLASSES*7-1:0]        far_units;

  // counters
  logic                frame_event;
  logic                crc_event;
  logic                nac_event;
  logic [CLASSES-1:0]  replay_event;
  logic                drop_event;
  logic [1:0]          event_amount [COUNTERS];
  logic [1:0]          event_count [COUNTERS];
  logic [COUNT_W-1:0]  counter [COUNTERS];

  logic unused_scan_in;

  // clocks
  usw_clock_mux u_core_clock (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  usw_clock_mux u_rx_clock (
    .clk_func  (rx_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock)
  );

  usw_clock_mux u_tx_clock (
    .clk_func  (tx_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tx_clock)
  );

  // resets
  usw_reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  // either port reset stops both fifos, so the transmit side sends idle through a receive reset
  assign port_rst_n = rx_rst_n & tx_rst_n;

  usw_reset_sync u_rx_reset (
    .clk       (rx_clock),
    .rst_n_in  (port_rst_n),
    .test_mode (test_mode),
    .rst_out   (rx_rst)
  );

  usw_reset_sync u_tx_reset (
    .clk       (tx_clock),
    .rst_n_in  (port_rst_n),
    .test_mode (test_mode),
    .rst_out   (tx_rst)
  );

  // boundary input registers
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      gr_valid_in <= 1'b0;
      gr_free_valid_in <= 1'b0;
      xo_valid_in <= 1'b0;
      xo_quiet_in <= 1'b0;
      cfg_wr_valid_in <= 1'b0;
      cfg_ready_in <= 1'b0;
    end else begin
      gr_valid_in <= gr_valid;
      gr_free_valid_in <= gr_free_valid;
      xo_valid_in <= xo_valid;
      xo_quiet_in <= xo_quiet;
      cfg_wr_valid_in <= cfg_wr_valid;
      cfg_ready_in <= cfg_ready;
    end
  end

  always_ff @(posedge core_clock) begin
    gr_queue_in <= gr_queue;
    gr_free_class_in <= gr_free_class;
    gr_free_unit_in <= gr_free_unit;
    xo_first_in <= xo_first;
    xo_last_in <= xo_last;
    xo_class_in <= xo_class;
    xo_bytes_in <= xo_bytes;
    xo_data_in <= xo_data;
    cfg_wr_index_in <= cfg_wr_index;
    cfg_wr_entry_in <= cfg_wr_entry;
    cfg_sel_in <= cfg_sel;
  end

  // receive path
  usw_lane_merge u_lane_merge (
    .rx_clk       (rx_clock),
    .rmmi_rx_data (rmmi_rx_data),
    .rmmi_rx_flag (rmmi_rx_flag),
    .word_data    (rx_word_data),
    .word_flag    (rx_word_flag)
  );

  usw_rx_fifo u_rx_fifo (
    .rx_clk    (rx_clock),
    .rx_rst    (rx_rst),
    .word_data (rx_word_data),
    .word_flag (rx_word_flag),
    .core_clk  (core_clock),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .rxb_valid (rxb_valid),
    .rxb_data  (rxb_data),
    .rxb_flag  (rxb_flag),
    .running   (rx_running)
  );

  // transmit path
  usw_tx_fifo u_tx_fifo (
    .core_clk  (core_clock),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .txw_valid (txw_valid),
    .txw_ready (txw_ready),
    .txw_data  (txw_data),
    .txw_flag  (txw_flag),
    .running   (tx_running),
    .tx_clk    (tx_clock),
    .tx_rst    (tx_rst),
    .word_data (tx_word_data),
    .word_flag (tx_word_flag)
  );

  usw_lane_dist u_lane_dist (
    .tx_clk       (tx_clock),
    .tx_rst       (tx_rst),
    .word_data    (tx_word_data),
    .word_flag    (tx_word_flag),
    .rmmi_tx_data (rmmi_tx_data),
    .rmmi_tx_flag (rmmi_tx_flag)
  );

  assign link_ok = rx_running & tx_running;

  // link layer
  usw_link_rx u_link_rx (
    .clk               (core_clock),
    .rst               (core_rst),
    .link_ok           (link_ok),
    .cfg_ready         (cfg_ready_in),
    .rxb_valid         (rxb_valid),
    .rxb_data          (rxb_data),
    .rxb_flag          (rxb_flag),
    .rf_start          (rf_start),
    .rf_class          (rf_class),
    .rf_valid          (rf_valid),
    .rf_data           (rf_data),
    .rf_end            (rf_end),
    .rf_good           (rf_good),
    .rf_bytes          (rf_bytes),
    .rt_done           (rt_done),
    .rt_stored         (rt_stored),
    .rt_credit_valid   (rt_credit_valid),
    .rt_credit_units   (rt_credit_units),
    .rt_free_units     (rt_free_units),
    .rt_idle           (rt_idle),
    .cr_link_up        (link_up_out),
    .cr_far_valid      (far_valid),
    .cr_far_units      (far_units),
    .link_up           (link_up),
    .init_send         (init_send),
    .init_seen         (init_seen),
    .init_answer       (init_answer),
    .ack_valid         (ack_valid),
    .nac_valid         (nac_valid),
    .peer_class        (peer_class),
    .peer_sequence     (peer_sequence),
    .afc_due           (afc_due),
    .nac_due           (nac_due),
    .expected_sequence (expected_sequence),
    .credit_count      (credit_count),
    .ev_crc_error      (crc_event)
  );

  usw_link_tx u_link_tx (
    .clk               (core_clock),
    .rst               (core_rst),
    .link_ok           (link_ok),
    .test_enable       (scan_en),
    .xo_valid          (xo_valid_in),
    .xo_first          (xo_first_in),
    .xo_last           (xo_last_in),
    .xo_class          (xo_class_in),
    .xo_bytes          (xo_bytes_in),
    .xo_data           (xo_data_in),
    .xo_quiet          (xo_quiet_in),
    .cr_stage_valid    (stage_valid),
    .cr_stage_units    (stage_units),
    .cr_link_up        (link_up_out),
    .txw_valid         (txw_valid),
    .txw_data          (txw_data),
    .txw_flag          (txw_flag),
    .txw_ready         (txw_ready),
    .link_up           (link_up),
    .init_send         (init_send),
    .init_seen         (init_seen),
    .init_answer       (init_answer),
    .ack_valid         (ack_valid),
    .nac_valid         (nac_valid),
    .peer_class        (peer_class),
    .peer_sequence     (peer_sequence),
    .afc_due           (afc_due),
    .nac_due           (nac_due),
    .expected_sequence (expected_sequence),
    .credit_count      (credit_count),
    .ev_replay         (replay_event),
    .ev_nac_sent       (nac_event)
  );

  // router
  usw_router u_router (
    .clk             (core_clock),
    .rst             (core_rst),
    .scan_en         (scan_en),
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
    .ev_frame        (frame_event),
    .ev_drop         (drop_event),
    .cfg_wr_valid    (cfg_wr_valid_in),
    .cfg_wr_index    (cfg_wr_index_in),
    .cfg_wr_entry    (cfg_wr_entry_in),
    .gr_valid        (gr_valid_in),
    .gr_queue        (gr_queue_in),
    .gr_free_valid   (gr_free_valid_in),
    .gr_free_class   (gr_free_class_in),
    .gr_free_unit    (gr_free_unit_in),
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

  // boundary output registers, bw_* and rq_* leave straight from the router's own registers
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      cr_stage_valid <= 1'b0;
      cr_stage_units <= '0;
      cr_far_valid <= '0;
      cr_far_units <= '0;
      cr_link_up <= 1'b0;
    end else begin
      cr_stage_valid <= stage_valid;
      cr_stage_units <= stage_units;
      cr_far_valid <= far_valid;
      cr_far_units <= far_units;
      cr_link_up <= link_up_out;
    end
  end

  // counters
  // both classes can start a replay in the same cycle, which counts twice
  assign event_amount[0] = {1'b0, frame_event};
  assign event_amount[1] = {1'b0, crc_event};
  assign event_amount[2] = {1'b0, nac_event};
  assign event_amount[3] = 2'(replay_event[0]) + 2'(replay_event[1]);
  assign event_amount[4] = {1'b0, drop_event};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    always_ff @(posedge core_clock) begin
      if (core_rst) begin
        event_count[k] <= '0;
      end else begin
        event_count[k] <= event_amount[k];
      end
    end

    always_ff @(posedge core_clock) begin
      if (core_rst) begin
        counter[k] <= '0;
      end else if (event_count[k] != '0) begin
        counter[k] <= counter[k] + COUNT_W'(event_count[k]);
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      st_count <= '0;
    end else if (cfg_sel_in < 3'(COUNTERS)) begin
      st_count <= counter[cfg_sel_in];
    end else begin
      st_count <= '0;
    end
  end

  // test
  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
