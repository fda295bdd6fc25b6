module usw_top
  import usw_pkg::*;
(
  // clocks and resets
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       axi_rst_n,

  // port 0
  input  logic                       p0_rx_clk,
  input  logic                       p0_rx_rst_n,
  input  logic [RMMI_W-1:0]          p0_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p0_rmmi_rx_flag,
  input  logic                       p0_tx_clk,
  input  logic                       p0_tx_rst_n,
  output logic [RMMI_W-1:0]          p0_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p0_rmmi_tx_flag,

  // port 1
  input  logic                       p1_rx_clk,
  input  logic                       p1_rx_rst_n,
  input  logic [RMMI_W-1:0]          p1_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p1_rmmi_rx_flag,
  input  logic                       p1_tx_clk,
  input  logic                       p1_tx_rst_n,
  output logic [RMMI_W-1:0]          p1_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p1_rmmi_tx_flag,

  // port 2
  input  logic                       p2_rx_clk,
  input  logic                       p2_rx_rst_n,
  input  logic [RMMI_W-1:0]          p2_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p2_rmmi_rx_flag,
  input  logic                       p2_tx_clk,
  input  logic                       p2_tx_rst_n,
  output logic [RMMI_W-1:0]          p2_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p2_rmmi_tx_flag,

  // port 3
  input  logic                       p3_rx_clk,
  input  logic                       p3_rx_rst_n,
  input  logic [RMMI_W-1:0]          p3_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p3_rmmi_rx_flag,
  input  logic                       p3_tx_clk,
  input  logic                       p3_tx_rst_n,
  output logic [RMMI_W-1:0]          p3_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p3_rmmi_tx_flag,

  // port 4
  input  logic                       p4_rx_clk,
  input  logic                       p4_rx_rst_n,
  input  logic [RMMI_W-1:0]          p4_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p4_rmmi_rx_flag,
  input  logic                       p4_tx_clk,
  input  logic                       p4_tx_rst_n,
  output logic [RMMI_W-1:0]          p4_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p4_rmmi_tx_flag,

  // port 5
  input  logic                       p5_rx_clk,
  input  logic                       p5_rx_rst_n,
  input  logic [RMMI_W-1:0]          p5_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p5_rmmi_rx_flag,
  input  logic                       p5_tx_clk,
  input  logic                       p5_tx_rst_n,
  output logic [RMMI_W-1:0]          p5_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p5_rmmi_tx_flag,

  // port 6
  input  logic                       p6_rx_clk,
  input  logic                       p6_rx_rst_n,
  input  logic [RMMI_W-1:0]          p6_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p6_rmmi_rx_flag,
  input  logic                       p6_tx_clk,
  input  logic                       p6_tx_rst_n,
  output logic [RMMI_W-1:0]          p6_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p6_rmmi_tx_flag,

  // port 7
  input  logic                       p7_rx_clk,
  input  logic                       p7_rx_rst_n,
  input  logic [RMMI_W-1:0]          p7_rmmi_rx_data,
  input  logic [RMMI_FLAGS-1:0]      p7_rmmi_rx_flag,
  input  logic                       p7_tx_clk,
  input  logic                       p7_tx_rst_n,
  output logic [RMMI_W-1:0]          p7_rmmi_tx_data,
  output logic [RMMI_FLAGS-1:0]      p7_rmmi_tx_flag,

  // AXI4-Lite
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [11:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,
  output logic                       cfg_phase,

  // test
  input  logic                       scan_clk,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // one core reset register for each input buffer, the allocator, the
  // crossbar, the register block's core side and the probe
  localparam int RESET_ALLOCATOR = PORTS;
  localparam int RESET_CROSSBAR = PORTS + 1;
  localparam int RESET_REGISTERS = PORTS + 2;
  localparam int RESET_PROBE = PORTS + 3;
  localparam int RESET_COPIES = PORTS + 4;

  logic                    core_clock;
  logic                    cfg_clock;
  logic                    cfg_divided;
  logic                    divider_held;
  logic [RESET_COPIES-1:0] core_reset;
  logic                    axi_reset;
  logic                    axi_outputs_held;

  // partition interfaces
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
  logic [PORTS-1:0]                    gr_valid;
  logic [PORTS-1:0][QUEUE_W-1:0]       gr_queue;
  logic [PORTS-1:0]                    gr_free_valid;
  logic [PORTS-1:0]                    gr_free_class;
  logic [PORTS-1:0][UNIT_W-1:0]        gr_free_unit;
  logic [PORTS-1:0]                    xo_valid;
  logic [PORTS-1:0]                    xo_first;
  logic [PORTS-1:0]                    xo_last;
  logic [PORTS-1:0]                    xo_class;
  logic [PORTS-1:0][2:0]               xo_bytes;
  logic [PORTS-1:0][W-1:0]             xo_data;
  logic [PORTS-1:0]                    xo_quiet;
  logic [PORTS-1:0]                    cr_stage_valid;
  logic [PORTS-1:0][3:0]               cr_stage_units;
  logic [PORTS-1:0][CLASSES-1:0]       cr_far_valid;
  logic [PORTS-1:0][CLASSES*7-1:0]     cr_far_units;
  logic [PORTS-1:0]                    cr_link_up;
  logic [PORTS-1:0]                    cfg_wr_valid;
  logic [PORTS-1:0][DEVID_W-1:0]       cfg_wr_index;
  logic [PORTS-1:0][PORT_W:0]          cfg_wr_entry;
  logic [PORTS-1:0]                    cfg_ready;
  logic [PORTS-1:0][2:0]               cfg_sel;
  logic [PORTS-1:0][COUNT_W-1:0]       st_count;

  // allocator to input buffers, crossbar and probe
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

  // input buffers to crossbar
  logic [PORTS-1:0]                    beat_valid;
  logic [PORTS-1:0]                    beat_first;
  logic [PORTS-1:0]                    beat_last;
  logic [PORTS-1:0]                    beat_class;
  logic [PORTS-1:0][2:0]               beat_bytes;
  logic [PORTS-1:0][PORT_W-1:0]        beat_output;
  logic [PORTS-1:0][W-1:0]             beat_data;

  // register block
  logic                                core_request;
  logic                                core_request_probe;
  logic [DEVID_W-1:0]                  core_request_index;
  logic [6:0]                          core_request_data;
  logic                                core_taken;
  logic [DEVICES*(PORT_W+1)-1:0]       table_entries;
  logic [PORT_W-1:0]                   counter_port;
  logic [2:0]                          counter_index;
  logic [COUNT_W-1:0]                  counter_value;
  logic                                ready;
  logic [PORTS-1:0]                    link_up;
  logic                                probe_write;
  logic [6:0]                          probe_data;
  logic [6:0]                          probe_select;
  logic [15:0]                         probe_commit;
  logic [15:0]                         probe_stall;

  logic                                unused_scan_in;

  // clocks
  usw_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  usw_cfg_clock u_cfg_clock (
    .core_clk     (core_clock),
    .core_rst_n   (core_rst_n),
    .axi_rst_n    (axi_rst_n),
    .test_mode    (test_mode),
    .divided      (cfg_divided),
    .cfg_phase    (cfg_phase),
    .divider_held (divider_held)
  );

  usw_clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_divided),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  // resets
  usw_top_reset #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .clk             (core_clock),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (test_mode),
    .divider_held    (divider_held),
    .cfg_phase       (cfg_phase),
    .core_reset      (core_reset),
    .axi_reset       (axi_reset),
    .axi_outputs_held (axi_outputs_held)
  );

  // port 0
  usw_port u_port0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (p0_rx_clk),
    .rx_rst_n       (p0_rx_rst_n),
    .tx_clk         (p0_tx_clk),
    .tx_rst_n       (p0_tx_rst_n),
    .rmmi_rx_data   (p0_rmmi_rx_data),
    .rmmi_rx_flag   (p0_rmmi_rx_flag),
    .rmmi_tx_data   (p0_rmmi_tx_data),
    .rmmi_tx_flag   (p0_rmmi_tx_flag),
    .bw_valid       (bw_valid[0]),
    .bw_class       (bw_class[0]),
    .bw_line        (bw_line[0]),
    .bw_data        (bw_data[0]),
    .bw_link_valid  (bw_link_valid[0]),
    .bw_link_class  (bw_link_class[0]),
    .bw_link_unit   (bw_link_unit[0]),
    .bw_link_next   (bw_link_next[0]),
    .rq_valid       (rq_valid[0]),
    .rq_tag         (rq_tag[0]),
    .rq_unit        (rq_unit[0]),
    .rq_bytes       (rq_bytes[0]),
    .gr_valid       (gr_valid[0]),
    .gr_queue       (gr_queue[0]),
    .gr_free_valid  (gr_free_valid[0]),
    .gr_free_class  (gr_free_class[0]),
    .gr_free_unit   (gr_free_unit[0]),
    .xo_valid       (xo_valid[0]),
    .xo_first       (xo_first[0]),
    .xo_last        (xo_last[0]),
    .xo_class       (xo_class[0]),
    .xo_bytes       (xo_bytes[0]),
    .xo_data        (xo_data[0]),
    .xo_quiet       (xo_quiet[0]),
    .cr_stage_valid (cr_stage_valid[0]),
    .cr_stage_units (cr_stage_units[0]),
    .cr_far_valid   (cr_far_valid[0]),
    .cr_far_units   (cr_far_units[0]),
    .cr_link_up     (cr_link_up[0]),
    .cfg_wr_valid   (cfg_wr_valid[0]),
    .cfg_wr_index   (cfg_wr_index[0]),
    .cfg_wr_entry   (cfg_wr_entry[0]),
    .cfg_ready      (cfg_ready[0]),
    .cfg_sel        (cfg_sel[0]),
    .st_count       (st_count[0]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out       (scan_out[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  usw_input_buffer u_input_buffer0 (
    .clk           (core_clock),
    .rst           (core_reset[0]),
    .scan_en       (scan_en),
    .bw_valid      (bw_valid[0]),
    .bw_class      (bw_class[0]),
    .bw_line       (bw_line[0]),
    .bw_data       (bw_data[0]),
    .bw_link_valid (bw_link_valid[0]),
    .bw_link_class (bw_link_class[0]),
    .bw_link_unit  (bw_link_unit[0]),
    .bw_link_next  (bw_link_next[0]),
    .start_valid   (start_valid[0]),
    .start_class   (start_class[0]),
    .start_output  (start_output[0]),
    .start_unit    (start_unit[0]),
    .start_bytes   (start_bytes[0]),
    .gr_valid      (gr_valid[0]),
    .gr_queue      (gr_queue[0]),
    .gr_free_valid (gr_free_valid[0]),
    .gr_free_class (gr_free_class[0]),
    .gr_free_unit  (gr_free_unit[0]),
    .beat_valid    (beat_valid[0]),
    .beat_first    (beat_first[0]),
    .beat_last     (beat_last[0]),
    .beat_class    (beat_class[0]),
    .beat_bytes    (beat_bytes[0]),
    .beat_output   (beat_output[0]),
    .beat_data     (beat_data[0])
  );

  // port 1
  usw_port u_port1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (p1_rx_clk),
    .rx_rst_n       (p1_rx_rst_n),
    .tx_clk         (p1_tx_clk),
    .tx_rst_n       (p1_tx_rst_n),
    .rmmi_rx_data   (p1_rmmi_rx_data),
    .rmmi_rx_flag   (p1_rmmi_rx_flag),
    .rmmi_tx_data   (p1_rmmi_tx_data),
    .rmmi_tx_flag   (p1_rmmi_tx_flag),
    .bw_valid       (bw_valid[1]),
    .bw_class       (bw_class[1]),
    .bw_line        (bw_line[1]),
    .bw_data        (bw_data[1]),
    .bw_link_valid  (bw_link_valid[1]),
    .bw_link_class  (bw_link_class[1]),
    .bw_link_unit   (bw_link_unit[1]),
    .bw_link_next   (bw_link_next[1]),
    .rq_valid       (rq_valid[1]),
    .rq_tag         (rq_tag[1]),
    .rq_unit        (rq_unit[1]),
    .rq_bytes       (rq_bytes[1]),
    .gr_valid       (gr_valid[1]),
    .gr_queue       (gr_queue[1]),
    .gr_free_valid  (gr_free_valid[1]),
    .gr_free_class  (gr_free_class[1]),
    .gr_free_unit   (gr_free_unit[1]),
    .xo_valid       (xo_valid[1]),
    .xo_first       (xo_first[1]),
    .xo_last        (xo_last[1]),
    .xo_class       (xo_class[1]),
    .xo_bytes       (xo_bytes[1]),
    .xo_data        (xo_data[1]),
    .xo_quiet       (xo_quiet[1]),
    .cr_stage_valid (cr_stage_valid[1]),
    .cr_stage_units (cr_stage_units[1]),
    .cr_far_valid   (cr_far_valid[1]),
    .cr_far_units   (cr_far_units[1]),
    .cr_link_up     (cr_link_up[1]),
    .cfg_wr_valid   (cfg_wr_valid[1]),
    .cfg_wr_index   (cfg_wr_index[1]),
    .cfg_wr_entry   (cfg_wr_entry[1]),
    .cfg_ready      (cfg_ready[1]),
    .cfg_sel        (cfg_sel[1]),
    .st_count       (st_count[1]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out       (scan_out[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  usw_input_buffer u_input_buffer1 (
    .clk           (core_clock),
    .rst           (core_reset[1]),
    .scan_en       (scan_en),
    .bw_valid      (bw_valid[1]),
    .bw_class      (bw_class[1]),
    .bw_line       (bw_line[1]),
    .bw_data       (bw_data[1]),
    .bw_link_valid (bw_link_valid[1]),
    .bw_link_class (bw_link_class[1]),
    .bw_link_unit  (bw_link_unit[1]),
    .bw_link_next  (bw_link_next[1]),
    .start_valid   (start_valid[1]),
    .start_class   (start_class[1]),
    .start_output  (start_output[1]),
    .start_unit    (start_unit[1]),
    .start_bytes   (start_bytes[1]),
    .gr_valid      (gr_valid[1]),
    .gr_queue      (gr_queue[1]),
    .gr_free_valid (gr_free_valid[1]),
    .gr_free_class (gr_free_class[1]),
    .gr_free_unit  (gr_free_unit[1]),
    .beat_valid    (beat_valid[1]),
    .beat_first    (beat_first[1]),
    .beat_last     (beat_last[1]),
    .beat_class    (beat_class[1]),
    .beat_bytes    (beat_bytes[1]),
    .beat_output   (beat_output[1]),
    .beat_data     (beat_data[1])
  );

  // port 2
  usw_port u_port2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (p2_rx_clk),
    .rx_rst_n       (p2_rx_rst_n),
    .tx_clk         (p2_tx_clk),
    .tx_rst_n       (p2_tx_rst_n),
    .rmmi_rx_data   (p2_rmmi_rx_data),
    .rmmi_rx_flag   (p2_rmmi_rx_flag),
    .rmmi_tx_data   (p2_rmmi_tx_data),
    .rmmi_tx_flag   (p2_rmmi_tx_flag),
    .bw_valid       (bw_valid[2]),
    .bw_class       (bw_class[2]),
    .bw_line        (bw_line[2]),
    .bw_data        (bw_data[2]),
    .bw_link_valid  (bw_link_valid[2]),
    .bw_link_class  (bw_link_class[2]),
    .bw_link_unit   (bw_link_unit[2]),
    .bw_link_next   (bw_link_next[2]),
    .rq_valid       (rq_valid[2]),
    .rq_tag         (rq_tag[2]),
    .rq_unit        (rq_unit[2]),
    .rq_bytes       (rq_bytes[2]),
    .gr_valid       (gr_valid[2]),
    .gr_queue       (gr_queue[2]),
    .gr_free_valid  (gr_free_valid[2]),
    .gr_free_class  (gr_free_class[2]),
    .gr_free_unit   (gr_free_unit[2]),
    .xo_valid       (xo_valid[2]),
    .xo_first       (xo_first[2]),
    .xo_last        (xo_last[2]),
    .xo_class       (xo_class[2]),
    .xo_bytes       (xo_bytes[2]),
    .xo_data        (xo_data[2]),
    .xo_quiet       (xo_quiet[2]),
    .cr_stage_valid (cr_stage_valid[2]),
    .cr_stage_units (cr_stage_units[2]),
    .cr_far_valid   (cr_far_valid[2]),
    .cr_far_units   (cr_far_units[2]),
    .cr_link_up     (cr_link_up[2]),
    .cfg_wr_valid   (cfg_wr_valid[2]),
    .cfg_wr_index   (cfg_wr_index[2]),
    .cfg_wr_entry   (cfg_wr_entry[2]),
    .cfg_ready      (cfg_ready[2]),
    .cfg_sel        (cfg_sel[2]),
    .st_count       (st_count[2]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out       (scan_out[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  usw_input_buffer u_input_buffer2 (
    .clk           (core_clock),
    .rst           (core_reset[2]),
    .scan_en       (scan_en),
    .bw_valid      (bw_valid[2]),
    .bw_class      (bw_class[2]),
    .bw_line       (bw_line[2]),
    .bw_data       (bw_data[2]),
    .bw_link_valid (bw_link_valid[2]),
    .bw_link_class (bw_link_class[2]),
    .bw_link_unit  (bw_link_unit[2]),
    .bw_link_next  (bw_link_next[2]),
    .start_valid   (start_valid[2]),
    .start_class   (start_class[2]),
    .start_output  (start_output[2]),
    .start_unit    (start_unit[2]),
    .start_bytes   (start_bytes[2]),
    .gr_valid      (gr_valid[2]),
    .gr_queue      (gr_queue[2]),
    .gr_free_valid (gr_free_valid[2]),
    .gr_free_class (gr_free_class[2]),
    .gr_free_unit  (gr_free_unit[2]),
    .beat_valid    (beat_valid[2]),
    .beat_first    (beat_first[2]),
    .beat_last     (beat_last[2]),
    .beat_class    (beat_class[2]),
    .beat_bytes    (beat_bytes[2]),
    .beat_output   (beat_output[2]),
    .beat_data     (beat_data[2])
  );

  // port 3
  usw_port u_port3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (p3_rx_clk),
    .rx_rst_n       (p3_rx_rst_n),
    .tx_clk         (p3_tx_clk),
    .tx_rst_n       (p3_tx_rst_n),
    .rmmi_rx_data   (p3_rmmi_rx_data),
    .rmmi_rx_flag   (p3_rmmi_rx_flag),
    .rmmi_tx_data   (p3_rmmi_tx_data),
    .rmmi_tx_flag   (p3_rmmi_tx_flag),
    .bw_valid       (bw_valid[3]),
    .bw_class       (bw_class[3]),
    .bw_line        (bw_line[3]),
    .bw_data        (bw_data[3]),
    .bw_link_valid  (bw_link_valid[3]),
    .bw_link_class  (bw_link_class[3]),
    .bw_link_unit   (bw_link_unit[3]),
    .bw_link_next   (bw_link_next[3]),
    .rq_valid       (rq_valid[3]),
    .rq_tag         (rq_tag[3]),
    .rq_unit        (rq_unit[3]),
    .rq_bytes       (rq_bytes[3]),
    .gr_valid       (gr_valid[3]),
    .gr_queue       (gr_queue[3]),
    .gr_free_valid  (gr_free_valid[3]),
    .gr_free_class  (gr_free_class[3]),
    .gr_free_unit   (gr_free_unit[3]),
    .xo_valid       (xo_valid[3]),
    .xo_first       (xo_first[3]),
    .xo_last        (xo_last[3]),
    .xo_class       (xo_class[3]),
    .xo_bytes       (xo_bytes[3]),
    .xo_data        (xo_data[3]),
    .xo_quiet       (xo_quiet[3]),
    .cr_stage_valid (cr_stage_valid[3]),
    .cr_stage_units (cr_stage_units[3]),
    .cr_far_valid   (cr_far_valid[3]),
    .cr_far_units   (cr_far_units[3]),
    .cr_link_up     (cr_link_up[3]),
    .cfg_wr_valid   (cfg_wr_valid[3]),
    .cfg_wr_index   (cfg_wr_index[3]),
    .cfg_wr_entry   (cfg_wr_entry[3]),
    .cfg_ready      (cfg_ready[3]),
    .cfg_sel        (cfg_sel[3]),
    .st_count       (st_count[3]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out       (scan_out[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  usw_input_buffer u_input_buffer3 (
    .clk           (core_clock),
    .rst           (core_reset[3]),
    .scan_en       (scan_en),
    .bw_valid      (bw_valid[3]),
    .bw_class      (bw_class[3]),
    .bw_line       (bw_line[3]),
    .bw_data       (bw_data[3]),
    .bw_link_valid (bw_link_valid[3]),
    .bw_link_class (bw_link_class[3]),
    .bw_link_unit  (bw_link_unit[3]),
    .bw_link_next  (bw_link_next[3]),
    .start_valid   (start_valid[3]),
    .start_class   (start_class[3]),
    .start_output  (start_output[3]),
    .start_unit    (start_unit[3]),
    .start_bytes   (start_bytes[3]),
    .gr_valid      (gr_valid[3]),
    .gr_queue      (gr_queue[3]),
    .gr_free_valid (gr_free_valid[3]),
    .gr_free_class (gr_free_class[3]),
    .gr_free_unit  (gr_free_unit[3]),
    .beat_valid    (beat_valid[3]),
    .beat_first    (beat_first[3]),
    .beat_last     (beat_last[3]),
    .beat_class    (beat_class[3]),
    .beat_bytes    (beat_bytes[3]),
    .beat_output   (beat_output[3]),
    .beat_data     (beat_data[3])
  );

  // port 4
  usw_port u_port4 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (p4_rx_clk),
    .rx_rst_n       (p4_rx_rst_n),
    .tx_clk         (p4_tx_clk),
    .tx_rst_n       (p4_tx_rst_n),
    .rmmi_rx_data   (p4_rmmi_rx_data),
    .rmmi_rx_flag   (p4_rmmi_rx_flag),
    .rmmi_tx_data   (p4_rmmi_tx_data),
    .rmmi_tx_flag   (p4_rmmi_tx_flag),
    .bw_valid       (bw_valid[4]),
    .bw_class       (bw_class[4]),
    .bw_line        (bw_line[4]),
    .bw_data        (bw_data[4]),
    .bw_link_valid  (bw_link_valid[4]),
    .bw_link_class  (bw_link_class[4]),
    .bw_link_unit   (bw_link_unit[4]),
    .bw_link_next   (bw_link_next[4]),
    .rq_valid       (rq_valid[4]),
    .rq_tag         (rq_tag[4]),
    .rq_unit        (rq_unit[4]),
    .rq_bytes       (rq_bytes[4]),
    .gr_valid       (gr_valid[4]),
    .gr_queue       (gr_queue[4]),
    .gr_free_valid  (gr_free_valid[4]),
    .gr_free_class  (gr_free_class[4]),
    .gr_free_unit   (gr_free_unit[4]),
    .xo_valid       (xo_valid[4]),
    .xo_first       (xo_first[4]),
    .xo_last        (xo_last[4]),
    .xo_class       (xo_class[4]),
    .xo_bytes       (xo_bytes[4]),
    .xo_data        (xo_data[4]),
    .xo_quiet       (xo_quiet[4]),
    .cr_stage_valid (cr_stage_valid[4]),
    .cr_stage_units (cr_stage_units[4]),
    .cr_far_valid   (cr_far_valid[4]),
    .cr_far_units   (cr_far_units[4]),
    .cr_link_up     (cr_link_up[4]),
    .cfg_wr_valid   (cfg_wr_valid[4]),
    .cfg_wr_index   (cfg_wr_index[4]),
    .cfg_wr_entry   (cfg_wr_entry[4]),
    .cfg_ready      (cfg_ready[4]),
    .cfg_sel        (cfg_sel[4]),
    .st_count       (st_count[4]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out       (scan_out[4*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  usw_input_buffer u_input_buffer4 (
    .clk           (core_clock),
    .rst           (core_reset[4]),
    .scan_en       (scan_en),
    .bw_valid      (bw_valid[4]),
    .bw_class      (bw_class[4]),
    .bw_line       (bw_line[4]),
    .bw_data       (bw_data[4]),
    .bw_link_valid (bw_link_valid[4]),
    .bw_link_class (bw_link_class[4]),
    .bw_link_unit  (bw_link_unit[4]),
    .bw_link_next  (bw_link_next[4]),
    .start_valid   (start_valid[4]),
    .start_class   (start_class[4]),
    .start_output  (start_output[4]),
    .start_unit    (start_unit[4]),
    .start_bytes   (start_bytes[4]),
    .gr_valid      (gr_valid[4]),
    .gr_queue      (gr_queue[4]),
    .gr_free_valid (gr_free_valid[4]),
    .gr_free_class (gr_free_class[4]),
    .gr_free_unit  (gr_free_unit[4]),
    .beat_valid    (beat_valid[4]),
    .beat_first    (beat_first[4]),
    .beat_last     (beat_last[4]),
    .beat_class    (beat_class[4]),
    .beat_bytes    (beat_bytes[4]),
    .beat_output   (beat_output[4]),
    .beat_data     (beat_data[4])
  );

  // port 5
  usw_port u_port5 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (p5_rx_clk),
    .rx_rst_n       (p5_rx_rst_n),
    .tx_clk         (p5_tx_clk),
    .tx_rst_n       (p5_tx_rst_n),
    .rmmi_rx_data   (p5_rmmi_rx_data),
    .rmmi_rx_flag   (p5_rmmi_rx_flag),
    .rmmi_tx_data   (p5_rmmi_tx_data),
    .rmmi_tx_flag   (p5_rmmi_tx_flag),
    .bw_valid       (bw_valid[5]),
    .bw_class       (bw_class[5]),
    .bw_line        (bw_line[5]),
    .bw_data        (bw_data[5]),
    .bw_link_valid  (bw_link_valid[5]),
    .bw_link_class  (bw_link_class[5]),
    .bw_link_unit   (bw_link_unit[5]),
    .bw_link_next   (bw_link_next[5]),
    .rq_valid       (rq_valid[5]),
    .rq_tag         (rq_tag[5]),
    .rq_unit        (rq_unit[5]),
    .rq_bytes       (rq_bytes[5]),
    .gr_valid       (gr_valid[5]),
    .gr_queue       (gr_queue[5]),
    .gr_free_valid  (gr_free_valid[5]),
    .gr_free_class  (gr_free_class[5]),
    .gr_free_unit   (gr_free_unit[5]),
    .xo_valid       (xo_valid[5]),
    .xo_first       (xo_first[5]),
    .xo_last        (xo_last[5]),
    .xo_class       (xo_class[5]),
    .xo_bytes       (xo_bytes[5]),
    .xo_data        (xo_data[5]),
    .xo_quiet       (xo_quiet[5]),
    .cr_stage_valid (cr_stage_valid[5]),
    .cr_stage_units (cr_stage_units[5]),
    .cr_far_valid   (cr_far_valid[5]),
    .cr_far_units   (cr_far_units[5]),
    .cr_link_up     (cr_link_up[5]),
    .cfg_wr_valid   (cfg_wr_valid[5]),
    .cfg_wr_index   (cfg_wr_index[5]),
    .cfg_wr_entry   (cfg_wr_entry[5]),
    .cfg_ready      (cfg_ready[5]),
    .cfg_sel        (cfg_sel[5]),
    .st_count       (st_count[5]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out       (scan_out[5*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  usw_input_buffer u_input_buffer5 (
    .clk           (core_clock),
    .rst           (core_reset[5]),
    .scan_en       (scan_en),
    .bw_valid      (bw_valid[5]),
    .bw_class      (bw_class[5]),
    .bw_line       (bw_line[5]),
    .bw_data       (bw_data[5]),
    .bw_link_valid (bw_link_valid[5]),
    .bw_link_class (bw_link_class[5]),
    .bw_link_unit  (bw_link_unit[5]),
    .bw_link_next  (bw_link_next[5]),
    .start_valid   (start_valid[5]),
    .start_class   (start_class[5]),
    .start_output  (start_output[5]),
    .start_unit    (start_unit[5]),
    .start_bytes   (start_bytes[5]),
    .gr_valid      (gr_valid[5]),
    .gr_queue      (gr_queue[5]),
    .gr_free_valid (gr_free_valid[5]),
    .gr_free_class (gr_free_class[5]),
    .gr_free_unit  (gr_free_unit[5]),
    .beat_valid    (beat_valid[5]),
    .beat_first    (beat_first[5]),
    .beat_last     (beat_last[5]),
    .beat_class    (beat_class[5]),
    .beat_bytes    (beat_bytes[5]),
    .beat_output   (beat_output[5]),
    .beat_data     (beat_data[5])
  );

  // port 6
  usw_port u_port6 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (p6_rx_clk),
    .rx_rst_n       (p6_rx_rst_n),
    .tx_clk         (p6_tx_clk),
    .tx_rst_n       (p6_tx_rst_n),
    .rmmi_rx_data   (p6_rmmi_rx_data),
    .rmmi_rx_flag   (p6_rmmi_rx_flag),
    .rmmi_tx_data   (p6_rmmi_tx_data),
    .rmmi_tx_flag   (p6_rmmi_tx_flag),
    .bw_valid       (bw_valid[6]),
    .bw_class       (bw_class[6]),
    .bw_line        (bw_line[6]),
    .bw_data        (bw_data[6]),
    .bw_link_valid  (bw_link_valid[6]),
    .bw_link_class  (bw_link_class[6]),
    .bw_link_unit   (bw_link_unit[6]),
    .bw_link_next   (bw_link_next[6]),
    .rq_valid       (rq_valid[6]),
    .rq_tag         (rq_tag[6]),
    .rq_unit        (rq_unit[6]),
    .rq_bytes       (rq_bytes[6]),
    .gr_valid       (gr_valid[6]),
    .gr_queue       (gr_queue[6]),
    .gr_free_valid  (gr_free_valid[6]),
    .gr_free_class  (gr_free_class[6]),
    .gr_free_unit   (gr_free_unit[6]),
    .xo_valid       (xo_valid[6]),
    .xo_first       (xo_first[6]),
    .xo_last        (xo_last[6]),
    .xo_class       (xo_class[6]),
    .xo_bytes       (xo_bytes[6]),
    .xo_data        (xo_data[6]),
    .xo_quiet       (xo_quiet[6]),
    .cr_stage_valid (cr_stage_valid[6]),
    .cr_stage_units (cr_stage_units[6]),
    .cr_far_valid   (cr_far_valid[6]),
    .cr_far_units   (cr_far_units[6]),
    .cr_link_up     (cr_link_up[6]),
    .cfg_wr_valid   (cfg_wr_valid[6]),
    .cfg_wr_index   (cfg_wr_index[6]),
    .cfg_wr_entry   (cfg_wr_entry[6]),
    .cfg_ready      (cfg_ready[6]),
    .cfg_sel        (cfg_sel[6]),
    .st_count       (st_count[6]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[6*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out       (scan_out[6*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  usw_input_buffer u_input_buffer6 (
    .clk           (core_clock),
    .rst           (core_reset[6]),
    .scan_en       (scan_en),
    .bw_valid      (bw_valid[6]),
    .bw_class      (bw_class[6]),
    .bw_line       (bw_line[6]),
    .bw_data       (bw_data[6]),
    .bw_link_valid (bw_link_valid[6]),
    .bw_link_class (bw_link_class[6]),
    .bw_link_unit  (bw_link_unit[6]),
    .bw_link_next  (bw_link_next[6]),
    .start_valid   (start_valid[6]),
    .start_class   (start_class[6]),
    .start_output  (start_output[6]),
    .start_unit    (start_unit[6]),
    .start_bytes   (start_bytes[6]),
    .gr_valid      (gr_valid[6]),
    .gr_queue      (gr_queue[6]),
    .gr_free_valid (gr_free_valid[6]),
    .gr_free_class (gr_free_class[6]),
    .gr_free_unit  (gr_free_unit[6]),
    .beat_valid    (beat_valid[6]),
    .beat_first    (beat_first[6]),
    .beat_last     (beat_last[6]),
    .beat_class    (beat_class[6]),
    .beat_bytes    (beat_bytes[6]),
    .beat_output   (beat_output[6]),
    .beat_data     (beat_data[6])
  );

  // port 7
  usw_port u_port7 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (p7_rx_clk),
    .rx_rst_n       (p7_rx_rst_n),
    .tx_clk         (p7_tx_clk),
    .tx_rst_n       (p7_tx_rst_n),
    .rmmi_rx_data   (p7_rmmi_rx_data),
    .rmmi_rx_flag   (p7_rmmi_rx_flag),
    .rmmi_tx_data   (p7_rmmi_tx_data),
    .rmmi_tx_flag   (p7_rmmi_tx_flag),
    .bw_valid       (bw_valid[7]),
    .bw_class       (bw_class[7]),
    .bw_line        (bw_line[7]),
    .bw_data        (bw_data[7]),
    .bw_link_valid  (bw_link_valid[7]),
    .bw_link_class  (bw_link_class[7]),
    .bw_link_unit   (bw_link_unit[7]),
    .bw_link_next   (bw_link_next[7]),
    .rq_valid       (rq_valid[7]),
    .rq_tag         (rq_tag[7]),
    .rq_unit        (rq_unit[7]),
    .rq_bytes       (rq_bytes[7]),
    .gr_valid       (gr_valid[7]),
    .gr_queue       (gr_queue[7]),
    .gr_free_valid  (gr_free_valid[7]),
    .gr_free_class  (gr_free_class[7]),
    .gr_free_unit   (gr_free_unit[7]),
    .xo_valid       (xo_valid[7]),
    .xo_first       (xo_first[7]),
    .xo_last        (xo_last[7]),
    .xo_class       (xo_class[7]),
    .xo_bytes       (xo_bytes[7]),
    .xo_data        (xo_data[7]),
    .xo_quiet       (xo_quiet[7]),
    .cr_stage_valid (cr_stage_valid[7]),
    .cr_stage_units (cr_stage_units[7]),
    .cr_far_valid   (cr_far_valid[7]),
    .cr_far_units   (cr_far_units[7]),
    .cr_link_up     (cr_link_up[7]),
    .cfg_wr_valid   (cfg_wr_valid[7]),
    .cfg_wr_index   (cfg_wr_index[7]),
    .cfg_wr_entry   (cfg_wr_entry[7]),
    .cfg_ready      (cfg_ready[7]),
    .cfg_sel        (cfg_sel[7]),
    .st_count       (st_count[7]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out       (scan_out[7*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS])
  );

  usw_input_buffer u_input_buffer7 (
    .clk           (core_clock),
    .rst           (core_reset[7]),
    .scan_en       (scan_en),
    .bw_valid      (bw_valid[7]),
    .bw_class      (bw_class[7]),
    .bw_line       (bw_line[7]),
    .bw_data       (bw_data[7]),
    .bw_link_valid (bw_link_valid[7]),
    .bw_link_class (bw_link_class[7]),
    .bw_link_unit  (bw_link_unit[7]),
    .bw_link_next  (bw_link_next[7]),
    .start_valid   (start_valid[7]),
    .start_class   (start_class[7]),
    .start_output  (start_output[7]),
    .start_unit    (start_unit[7]),
    .start_bytes   (start_bytes[7]),
    .gr_valid      (gr_valid[7]),
    .gr_queue      (gr_queue[7]),
    .gr_free_valid (gr_free_valid[7]),
    .gr_free_class (gr_free_class[7]),
    .gr_free_unit  (gr_free_unit[7]),
    .beat_valid    (beat_valid[7]),
    .beat_first    (beat_first[7]),
    .beat_last     (beat_last[7]),
    .beat_class    (beat_class[7]),
    .beat_bytes    (beat_bytes[7]),
    .beat_output   (beat_output[7]),
    .beat_data     (beat_data[7])
  );

  // switching
  usw_allocator u_allocator (
    .clk            (core_clock),
    .rst            (core_reset[RESET_ALLOCATOR]),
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

  usw_crossbar u_crossbar (
    .clk         (core_clock),
    .rst         (core_reset[RESET_CROSSBAR]),
    .scan_en     (scan_en),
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

  // register block
  usw_axi_regs u_axi_regs (
    .clk                (cfg_clock),
    .axi_reset          (axi_reset),
    .outputs_held       (axi_outputs_held),
    .test_mode          (test_mode),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .core_request       (core_request),
    .core_request_probe (core_request_probe),
    .core_request_index (core_request_index),
    .core_request_data  (core_request_data),
    .core_taken         (core_taken),
    .table_entries      (table_entries),
    .counter_port       (counter_port),
    .counter_index      (counter_index),
    .counter_value      (counter_value),
    .ready              (ready),
    .link_up            (link_up),
    .probe_select       (probe_select),
    .probe_commit       (probe_commit),
    .probe_stall        (probe_stall)
  );

  usw_axi_core u_axi_core (
    .clk                (core_clock),
    .core_reset         (core_reset[RESET_REGISTERS]),
    .cfg_phase          (cfg_phase),
    .core_request       (core_request),
    .core_request_probe (core_request_probe),
    .core_request_index (core_request_index),
    .core_request_data  (core_request_data),
    .core_taken         (core_taken),
    .table_entries      (table_entries),
    .counter_port       (counter_port),
    .counter_index      (counter_index),
    .counter_value      (counter_value),
    .ready              (ready),
    .link_up            (link_up),
    .probe_write        (probe_write),
    .probe_data         (probe_data),
    .cfg_wr_valid       (cfg_wr_valid),
    .cfg_wr_index       (cfg_wr_index),
    .cfg_wr_entry       (cfg_wr_entry),
    .cfg_ready          (cfg_ready),
    .cfg_sel            (cfg_sel),
    .st_count           (st_count),
    .cr_link_up         (cr_link_up)
  );

  usw_probe u_probe (
    .clk         (core_clock),
    .reset       (core_reset[RESET_PROBE]),
    .clear       (axi_reset),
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

  // the top's own chains are stitched in the layout, after placement
  assign scan_out[PORTS*PORT_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;
  assign unused_scan_in = ^scan_in[PORTS*PORT_SCAN_CHAINS +: TOP_SCAN_CHAINS];

endmodule
