module usw_link_rx
  import usw_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        link_ok,
  input  logic                        cfg_ready,

  // beats from the receive fifo
  input  logic                        rxb_valid,
  input  logic [W-1:0]                rxb_data,
  input  logic [BYTES_PER_BEAT-1:0]   rxb_flag,

  // frames toward the router
  output logic                        rf_start,
  output logic                        rf_class,
  output logic                        rf_valid,
  output logic [W-1:0]                rf_data,
  output logic                        rf_end,
  output logic                        rf_good,
  output logic [LEN_W-1:0]            rf_bytes,

  // router results and buffer credit
  input  logic                        rt_done,
  input  logic                        rt_stored,
  input  logic [CLASSES-1:0]          rt_credit_valid,
  input  logic [CLASSES*4-1:0]        rt_credit_units,
  input  logic [CLASSES*7-1:0]        rt_free_units,
  input  logic                        rt_idle,

  // far-end credit toward the top
  input  logic                        cr_link_up,
  output logic [CLASSES-1:0]          cr_far_valid,
  output logic [CLASSES*7-1:0]        cr_far_units,

  // link state and requests toward the transmitter
  output logic                        link_up,
  output logic                        init_send,
  output logic                        init_seen,
  output logic                        init_answer,
  output logic                        ack_valid,
  output logic                        nac_valid,
  output logic                        peer_class,
  output logic [SEQ_W-1:0]            peer_sequence,
  output logic [CLASSES-1:0]          afc_due,
  output logic [CLASSES-1:0]          nac_due,
  output logic [CLASSES*SEQ_W-1:0]    expected_sequence,
  output logic [CLASSES*CREDIT_W-1:0] credit_count,

  output logic                        ev_crc_error
);

  typedef enum logic [1:0] {
    HOLD,
    NONE,
    SEEN,
    UP
  } link_state_t;

  // quiet time after a reset, longer than the round trip through both fifos
  localparam int INIT_HOLD = 512;

  localparam int QUEUE_DEPTH = 8;
  localparam logic [1:0] EVENT_DATA = 2'd0;
  localparam logic [1:0] EVENT_START = 2'd1;
  localparam logic [1:0] EVENT_END = 2'd2;

  // framing and crc
  logic                frame_start;
  logic                frame_class;
  logic [SEQ_W-1:0]    frame_sequence;
  logic                frame_data_valid;
  logic [W-1:0]        frame_data;
  logic                frame_end;
  logic                frame_good;
  logic [LEN_W-1:0]    frame_bytes;
  logic                control_afc;
  logic                control_nac;
  logic                control_init;
  logic                control_class;
  logic [SEQ_W-1:0]    control_sequence;
  logic [7:0]          control_credit;
  logic                control_init_seen;
  logic                control_init_up;
  logic                parse_error;

  usw_link_parser u_parser (
    .clk               (clk),
    .rst               (rst || !link_ok),
    .beat_valid        (rxb_valid),
    .beat_data         (rxb_data),
    .beat_flag         (rxb_flag),
    .frame_start       (frame_start),
    .frame_class       (frame_class),
    .frame_sequence    (frame_sequence),
    .frame_data_valid  (frame_data_valid),
    .frame_data        (frame_data),
    .frame_end         (frame_end),
    .frame_good        (frame_good),
    .frame_bytes       (frame_bytes),
    .control_afc       (control_afc),
    .control_nac       (control_nac),
    .control_init      (control_init),
    .control_class     (control_class),
    .control_sequence  (control_sequence),
    .control_credit    (control_credit),
    .control_init_seen (control_init_seen),
    .control_init_up   (control_init_up),
    .error             (parse_error)
  );


  // link state
  link_state_t          link_state;
  logic [$clog2(INIT_HOLD)-1:0] hold_count;

  always_ff @(posedge clk) begin
    if (rst || !link_ok) begin
      link_state <= HOLD;
      hold_count <= '0;
      init_answer <= 1'b0;
    end else begin
      init_answer <= 1'b0;
      case (link_state)
        HOLD: begin
          hold_count <= hold_count + 1'b1;
          if (hold_count == $clog2(INIT_HOLD)'(INIT_HOLD - 1)) begin
            link_state <= NONE;
          end
        end
        NONE: begin
          if (control_init && !control_init_up) begin
            link_state <= SEEN;
          end
        end
        SEEN: begin
          // the credit count is loaded on entering up, so the router must have no frame in progress
          if (control_init && control_init_seen && cfg_ready && rt_idle) begin
            link_state <= UP;
          end
        end
        default: begin
          if (control_init && !control_init_seen) begin
            link_state <= NONE;
          end
          init_answer <= control_init && control_init_seen && !control_init_up;
        end
      endcase
    end
  end

  assign init_send = link_state == NONE || link_state == SEEN;
  assign init_seen = link_state == SEEN;
  assign link_up = link_state == UP;

  // beats that a restarting end discards are not checked, so they count no error
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_crc_error <= 1'b0;
    end else begin
      ev_crc_error <= parse_error && link_up;
    end
  end

  // frame events in arrival order
  logic [W+2:0]               queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_write;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_read;
  logic [$clog2(QUEUE_DEPTH):0]   queue_count;
  logic                       queue_push;
  logic [W+2:0]               queue_in;
  logic [W+2:0]               head;
  logic                       head_valid;
  logic [1:0]                 head_kind;
  logic                       head_good;
  logic [W-1:0]               head_data;
  logic                       consume;

  always_comb begin
    queue_push = link_up && (frame_start || frame_data_valid || frame_end);
    queue_in = {EVENT_DATA, 1'b0, frame_data};
    if (frame_start) begin
      queue_in = {EVENT_START, 1'b0, 40'd0, 3'd0, frame_sequence, 7'd0, frame_class, 8'd0};
    end else if (frame_end) begin
      queue_in = {EVENT_END, frame_good, 55'd0, frame_bytes};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue[queue_write] <= queue_in;
        queue_write <= queue_write + 1'b1;
      end
      if (consume) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + ($clog2(QUEUE_DEPTH)+1)'(queue_push) - ($clog2(QUEUE_DEPTH)+1)'(consume);
    end
  end

  assign head = queue[queue_read];
  assign head_valid = queue_count != '0;
  assign head_kind = head[W+2:W+1];
  assign head_good = head[W];
  assign head_data = head[W-1:0];

  assert property (@(posedge clk) disable iff (rst) !(queue_push && !consume && queue_count == ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH)));

  // sequence checks
  logic [SEQ_W-1:0] expected [CLASSES];
  logic [CLASSES-1:0] nac_held;
  logic             frame_pass;
  logic             current_class;
  logic [SEQ_W-1:0] current_sequence;
  logic             pending;
  logic             pending_class;
  logic             head_class;
  logic [SEQ_W-1:0] head_sequence;
  logic [SEQ_W-1:0] speculative;
  logic             in_order;
  logic [SEQ_W-1:0] behind;
  logic             duplicate;
  logic             end_good;
  logic [CLASSES-1:0] afc_request;
  logic [CLASSES-1:0] nac_request;

  assign head_class = head_data[8];
  assign head_sequence = head_data[16+SEQ_W-1:16];

  // a start may follow a frame whose result is still pending, so it is checked against the number after it
  assign speculative = expected[head_class] + SEQ_W'(pending && pending_class == head_class);
  assign consume = head_valid && !(head_kind == EVENT_END && pending);
  assign in_order = current_sequence == expected[current_class];
  assign behind = expected[current_class] - current_sequence;
  assign duplicate = behind != '0 && behind <= SEQ_W'(WINDOW);
  assign end_good = head_good && in_order;

  always_comb begin
    afc_request = '0;
    nac_request = '0;
    if (consume && head_kind == EVENT_END) begin
      if (end_good && frame_pass) begin
        nac_request = '0;
      end else if (head_good && !frame_pass && duplicate) begin
        afc_request[current_class] = 1'b1;
      end else begin
        nac_request[current_class] = 1'b1;
      end
    end
    if (rt_done && pending) begin
      if (rt_stored) begin
        afc_request[pending_class] = 1'b1;
      end else begin
        nac_request[pending_class] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !link_up) begin
      for (int c = 0; c < CLASSES; c++) begin
        expected[c] <= '0;
      end
      nac_held <= '0;
      frame_pass <= 1'b0;
      current_class <= 1'b0;
      current_sequence <= '0;
      pending <= 1'b0;
      pending_class <= 1'b0;
    end else begin
      if (consume && head_kind == EVENT_START) begin
        frame_pass <= head_sequence == speculative;
        current_class <= head_class;
        current_sequence <= head_sequence;
      end
      if (consume && head_kind == EVENT_END) begin
          frame_pass <= 1'b0;
        if (frame_pass && end_good) begin
          pending <= 1'b1;
          pending_class <= current_class;
        end
      end
      if (rt_done && pending) begin
        pending <= 1'b0;
        if (rt_stored) begin
          expected[pending_class] <= expected[pending_class] + 1'b1;
          nac_held[pending_class] <= 1'b0;
        end
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (nac_request[c]) begin
          nac_held[c] <= 1'b1;
        end
      end
    end
  end

  // router interface
  always_ff @(posedge clk) begin
    if (rst) begin
      rf_start <= 1'b0;
      rf_class <= 1'b0;
      rf_valid <= 1'b0;
      rf_data <= '0;
      rf_end <= 1'b0;
      rf_good <= 1'b0;
      rf_bytes <= '0;
    end else begin
      rf_start <= link_up && consume && head_kind == EVENT_START && head_sequence == speculative;
      rf_valid <= link_up && consume && head_kind == EVENT_DATA && frame_pass;
      rf_end <= frame_pass && (!link_up || (consume && head_kind == EVENT_END));
      rf_good <= link_up && end_good;
      if (consume && head_kind == EVENT_START) begin
        rf_class <= head_class;
      end
      if (consume && head_kind == EVENT_DATA) begin
        rf_data <= head_data;
      end
      if (consume && head_kind == EVENT_END) begin
        rf_bytes <= head_data[LEN_W-1:0];
      end
    end
  end

  // requests toward the transmitter
  logic [CREDIT_W-1:0] credit [CLASSES];
  logic [CREDIT_W-1:0] far_latest [CLASSES];
  logic [CREDIT_W-1:0] far_given [CLASSES];
  logic [CREDIT_W-1:0] far_delta [CLASSES];
  logic                link_up_before;

  always_ff @(posedge clk) begin
    if (rst) begin
      afc_due <= '0;
      nac_due <= '0;
      ack_valid <= 1'b0;
      nac_valid <= 1'b0;
      peer_class <= 1'b0;
      peer_sequence <= '0;
      link_up_before <= 1'b0;
    end else begin
      link_up_before <= link_up;
      for (int c = 0; c < CLASSES; c++) begin
        afc_due[c] <= link_up && (afc_request[c] || rt_credit_valid[c] || !link_up_before);
        nac_due[c] <= link_up && nac_request[c] && !nac_held[c];
      end
      ack_valid <= link_up && control_afc;
      nac_valid <= link_up && control_nac;
      if (control_afc || control_nac) begin
        peer_class <= control_class;
        peer_sequence <= control_sequence;
      end
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [CREDIT_W-1:0] returned;
    logic [CREDIT_W-1:0] free_units;

    assign expected_sequence[c*SEQ_W +: SEQ_W] = expected[c];
    assign credit_count[c*CREDIT_W +: CREDIT_W] = credit[c];
    assign returned = CREDIT_W'(rt_credit_units[c*4 +: 4]);
    assign free_units = CREDIT_W'(rt_free_units[c*7 +: 7]);
    assign far_delta[c] = far_latest[c] - far_given[c];

    // own credit count, started from the free units when the link comes up
    always_ff @(posedge clk) begin
      if (rst || !link_up) begin
        credit[c] <= free_units;
      end else if (rt_credit_valid[c]) begin
        credit[c] <= credit[c] + returned;
      end
    end

    // far-end credit from the counts in received acknowledgements
    always_ff @(posedge clk) begin
      if (rst || !link_up) begin
        far_latest[c] <= '0;
        far_given[c] <= '0;
        cr_far_valid[c] <= 1'b0;
        cr_far_units[c*7 +: 7] <= '0;
      end else begin
        if (control_afc && control_class == c) begin
          far_latest[c] <= control_credit;
        end
        cr_far_valid[c] <= cr_link_up && far_delta[c] != '0;
        cr_far_units[c*7 +: 7] <= far_delta[c][7] ? 7'h7F : far_delta[c][6:0];
        if (cr_link_up) begin
          far_given[c] <= far_delta[c][7] ? far_given[c] + 8'h7F : far_latest[c];
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst) !(cr_link_up && link_up) || far_delta[c] <= CREDIT_W'(c == 0 ? TC0_UNITS : TC1_UNITS));
    assert property (@(posedge clk) disable iff (rst) free_units <= CREDIT_W'(c == 0 ? TC0_UNITS : TC1_UNITS));
  end

  assert property (@(posedge clk) disable iff (rst) !(rf_end && rf_start));

endmodule
