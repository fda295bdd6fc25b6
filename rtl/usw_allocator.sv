module usw_allocator
  import usw_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // queue heads from the partitions
  input  logic [PORTS-1:0][QUEUES-1:0]        rq_valid,
  input  logic [PORTS-1:0][QUEUES-1:0]        rq_tag,
  input  logic [PORTS-1:0][QUEUES*UNIT_W-1:0] rq_unit,
  input  logic [PORTS-1:0][QUEUES*LEN_W-1:0]  rq_bytes,

  // output credits and link state from the partitions
  input  logic [PORTS-1:0]                    cr_stage_valid,
  input  logic [PORTS-1:0][3:0]               cr_stage_units,
  input  logic [PORTS-1:0][CLASSES-1:0]       cr_far_valid,
  input  logic [PORTS-1:0][CLASSES*7-1:0]     cr_far_units,
  input  logic [PORTS-1:0]                    cr_link_up,

  // frame starts to the input buffers, one a port
  output logic [PORTS-1:0]                    start_valid,
  output logic [PORTS-1:0]                    start_class,
  output logic [PORTS-1:0][PORT_W-1:0]        start_output,
  output logic [PORTS-1:0][UNIT_W-1:0]        start_unit,
  output logic [PORTS-1:0][LEN_W-1:0]         start_bytes,

  // output state to the crossbar
  output logic [PORTS-1:0]                    out_quiet,

  // probe
  output logic [PORTS-1:0]                    grant_valid,
  output logic [PORTS-1:0][PORT_W-1:0]        grant_input,
  output logic [PORTS-1:0]                    grant_class,
  output logic [PORTS-1:0][QUEUES-1:0]        request_valid,
  output logic [PORTS-1:0][QUEUES-1:0]        request_tag
);

  localparam int FAR_W = 7;
  localparam int STAGE_W = 4;
  localparam int UNITS_W = 4;
  localparam int BEATS_W = 6;
  localparam int FAR_MAX = 127;

  // grant to the first beat on xo is 5 edges, and quiet is registered twice
  localparam int DRAIN_EXTRA = 2;

  typedef logic [PORTS-1:0] port_set_t;

  function automatic port_set_t first_set(input port_set_t request);
    port_set_t seen;
    seen = '0;
    for (int k = 1; k < PORTS; k++) begin
      seen[k] = (request & port_set_t'((1 << k) - 1)) != '0;
    end
    return request & ~seen;
  endfunction

  function automatic port_set_t round_robin(input port_set_t request, input port_set_t after);
    port_set_t upper;
    upper = request & after;
    return (upper != '0) ? first_set(upper) : first_set(request);
  endfunction

  function automatic port_set_t above(input port_set_t chosen);
    port_set_t mask;
    mask = '0;
    for (int k = 1; k < PORTS; k++) begin
      mask[k] = mask[k-1] | chosen[k-1];
    end
    return mask;
  endfunction

  function automatic logic [PORT_W-1:0] index_of(input port_set_t chosen);
    logic [PORT_W-1:0] index;
    index = '0;
    for (int k = 0; k < PORTS; k++) begin
      index = index | (chosen[k] ? PORT_W'(k) : '0);
    end
    return index;
  endfunction

  function automatic logic [UNITS_W-1:0] units_of(input logic [LEN_W-1:0] bytes);
    return bytes[LEN_W-1:5] + UNITS_W'(bytes[4:0] != '0);
  endfunction

  function automatic logic [BEATS_W-1:0] beats_of(input logic [LEN_W-1:0] bytes);
    return bytes[LEN_W-1:3] + BEATS_W'(bytes[2:0] != '0);
  endfunction

  // request and credit input registers
  logic [PORTS-1:0][QUEUES-1:0]             head_valid;
  logic [PORTS-1:0][QUEUES-1:0]             head_tag;
  logic [PORTS-1:0]                         credit_stage_valid;
  logic [PORTS-1:0][STAGE_W-1:0]            credit_stage_units;
  logic [PORTS-1:0][CLASSES-1:0]            credit_far_valid;
  logic [PORTS-1:0][CLASSES-1:0][FAR_W-1:0] credit_far_units;
  logic [PORTS-1:0]                         link_up;
  logic [PORTS-1:0]                         link_up_last;
  logic [PORTS-1:0][QUEUES-1:0][UNITS_W-1:0] request_units;
  logic [PORTS-1:0][QUEUES-1:0][UNITS_W-1:0] head_units;

  // a queue is masked while its tag equals the tag of its last grant
  logic [PORTS-1:0][QUEUES-1:0]             masked;
  logic [PORTS-1:0][QUEUES-1:0]             granted_tag;

  // output counts
  logic [PORTS-1:0][CLASSES-1:0][FAR_W-1:0] far;
  logic [PORTS-1:0][STAGE_W-1:0]            stage;

  // eligibility, by class, output and input
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] candidate;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] eligible;
  logic [PORTS-1:0][PORTS-1:0]              staging_short;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] candidate_next;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] eligible_next;
  logic [PORTS-1:0][PORTS-1:0]              staging_short_next;

  // arbitration state
  logic [CLASSES-1:0][PORTS-1:0]            reserved;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] reserved_input;
  logic [CLASSES-1:0][PORTS-1:0]            reserved_next;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] reserved_input_next;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] out_after;
  logic [PORTS-1:0][PORTS-1:0]              in_after;
  logic [PORTS-1:0][PORTS-1:0]              grant_set;
  logic [PORTS-1:0]                         grant_tc1;
  logic [PORTS-1:0]                         grant_tc0;
  logic [PORTS-1:0]                         in_free;
  logic [PORTS-1:0][BEATS_W-1:0]            in_left;
  logic [PORTS-1:0][BEATS_W-1:0]            out_left;
  logic [PORTS-1:0]                         out_hold;
  logic [PORTS-1:0][BEATS_W-1:0]            drain;

  // decision
  logic [PORTS-1:0]                         out_ok;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] ready;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] waiting;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] pick;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] choice;
  logic [CLASSES-1:0][PORTS-1:0]            pick_any;
  logic [CLASSES-1:0][PORTS-1:0]            reserve;
  logic [CLASSES-1:0][PORTS-1:0]            reserve_clear;
  logic [CLASSES-1:0][PORTS-1:0][PORTS-1:0] admit;
  logic [PORTS-1:0]                         block_tc0;
  logic [PORTS-1:0]                         take_tc0;
  logic [PORTS-1:0][PORTS-1:0]              offer;
  logic [PORTS-1:0][PORTS-1:0]              offer_to_input;
  logic [PORTS-1:0][PORTS-1:0]              accept;
  logic [PORTS-1:0][PORTS-1:0]              grant_set_next;
  logic [PORTS-1:0]                         in_granted_next;
  logic [PORTS-1:0]                         in_hold_next;
  logic [PORTS-1:0]                         start_class_next;
  logic [PORTS-1:0][PORT_W-1:0]             start_output_next;
  logic [PORTS-1:0][UNIT_W-1:0]             start_unit_next;
  logic [PORTS-1:0][LEN_W-1:0]              start_bytes_next;

  // granted frames
  logic [PORTS-1:0]                         out_granted;
  logic [PORTS-1:0][CLASSES-1:0][UNITS_W-1:0] class_units;
  logic [PORTS-1:0][UNITS_W-1:0]            out_units;
  logic [PORTS-1:0][BEATS_W-1:0]            out_rest;
  logic [PORTS-1:0][BEATS_W-1:0]            out_drain;
  logic [PORTS-1:0][PORTS-1:0]              in_outputs;
  logic [PORTS-1:0][QUEUES-1:0]             in_queue;
  logic [PORTS-1:0][BEATS_W-1:0]            in_beats;
  logic [PORTS-1:0]                         in_long;
  logic [PORTS-1:0][BEATS_W-1:0]            in_rest;
  logic [PORTS-1:0][BEATS_W-1:0]            in_drain;

  // credit sums, one bit wider than needed to show overflow
  logic [PORTS-1:0][CLASSES-1:0][FAR_W+1:0]   far_sum;
  logic [PORTS-1:0][STAGE_W+1:0]              stage_sum;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid       <= '0;
      head_tag         <= '0;
      credit_stage_valid <= '0;
      credit_far_valid   <= '0;
      link_up         <= '0;
      link_up_last    <= '0;
    end else begin
      head_valid       <= rq_valid;
      head_tag         <= rq_tag;
      credit_stage_valid <= cr_stage_valid;
      credit_far_valid   <= cr_far_valid;
      link_up         <= cr_link_up;
      link_up_last    <= link_up;
    end
  end

  // frame sizes of every head, taken before the head register
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int q = 0; q < QUEUES; q++) begin
        request_units[i][q] = units_of(rq_bytes[i][q*LEN_W +: LEN_W]);
      end
    end
  end

  always_ff @(posedge clk) begin
    head_units       <= request_units;
    credit_stage_units <= cr_stage_units;
    credit_far_units   <= cr_far_units;
  end

  // eligibility one cycle ahead
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      for (int c = 0; c < CLASSES; c++) begin
        for (int i = 0; i < PORTS; i++) begin
          logic [UNITS_W-1:0] units;
          logic               open;
          logic               far_ok;
          logic               stage_ok;
          units    = head_units[i][2*o+c];
          open     = head_valid[i][2*o+c] && !(masked[i][2*o+c] && head_tag[i][2*o+c] == granted_tag[i][2*o+c]) && link_up[o];
          far_ok   = far[o][c] >= FAR_W'(units);
          stage_ok = stage[o] >= units;
          candidate_next[c][o][i] = open;
          eligible_next[c][o][i]  = open && far_ok && stage_ok && admit[c][o][i];
          if (c == 1) begin
            staging_short_next[o][i] = open && far_ok && !stage_ok;
          end
        end
      end
    end
  end

  // no reset: these follow registers that reset, one cycle later
  always_ff @(posedge clk) begin
    candidate     <= candidate_next;
    eligible      <= eligible_next;
    staging_short <= staging_short_next;
  end

  // output side: round robin within each class
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      out_ok[o] = link_up[o] && grant_set[o] == '0 && !out_hold[o];
    end

    // eligibility already holds the reservations, and a busy output is
    // masked after its pick, which keeps both off the longest path
    for (int c = 0; c < CLASSES; c++) begin
      for (int o = 0; o < PORTS; o++) begin
        for (int i = 0; i < PORTS; i++) begin
          ready[c][o][i]   = eligible[c][o][i] && in_free[i];
          waiting[c][o][i] = candidate[c][o][i] && (!reserved[c][o] || reserved_input[c][o][i]) && in_free[i];
        end
        pick[c][o]     = round_robin(ready[c][o], out_after[c][o]);
        pick_any[c][o] = ready[c][o] != '0;
        choice[c][o]   = round_robin(waiting[c][o], out_after[c][o]) & {PORTS{out_ok[o]}};
        reserve[c][o]  = !reserved[c][o] && (choice[c][o] & ~eligible[c][o]) != '0;
      end
    end

    // inputs the reservations admit after this cycle
    for (int c = 0; c < CLASSES; c++) begin
      for (int o = 0; o < PORTS; o++) begin
        reserve_clear[c][o] = out_granted[o] && int'(grant_tc1[o]) == c && grant_set[o] == reserved_input[c][o];
        for (int i = 0; i < PORTS; i++) begin
          admit[c][o][i] = reserved[c][o] ? reserve_clear[c][o] || reserved_input[c][o][i] : !reserve[c][o] || choice[c][o][i];
        end
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      block_tc0[o] = reserved[1][o] && (reserved_input[1][o] & staging_short[o]) != '0;
      take_tc0[o]  = pick_any[0][o] && !pick_any[1][o] && !block_tc0[o];
      offer[o]     = (pick[1][o] | (pick[0][o] & {PORTS{take_tc0[o]}})) & {PORTS{out_ok[o]}};
    end
  end

  // input side: round robin over the outputs that offer
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        offer_to_input[i][o] = offer[o][i];
      end
      accept[i]          = round_robin(offer_to_input[i], in_after[i]);
      in_granted_next[i] = offer_to_input[i] != '0;
    end
    for (int o = 0; o < PORTS; o++) begin
      for (int i = 0; i < PORTS; i++) begin
        grant_set_next[o][i] = accept[i][o];
      end
    end
  end

  // frame starts, registered with the grant from the request inputs
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      start_class_next[i]  = (accept[i] & pick_any[1]) != '0;
      start_output_next[i] = index_of(accept[i]);
      start_unit_next[i]   = '0;
      start_bytes_next[i]  = '0;
      for (int o = 0; o < PORTS; o++) begin
        logic [UNIT_W-1:0] unit;
        logic [LEN_W-1:0]  bytes;
        unit  = pick_any[1][o] ? rq_unit[i][(2*o+1)*UNIT_W +: UNIT_W] : rq_unit[i][2*o*UNIT_W +: UNIT_W];
        bytes = pick_any[1][o] ? rq_bytes[i][(2*o+1)*LEN_W +: LEN_W] : rq_bytes[i][2*o*LEN_W +: LEN_W];
        start_unit_next[i]  = start_unit_next[i] | (unit & {UNIT_W{accept[i][o]}});
        start_bytes_next[i] = start_bytes_next[i] | (bytes & {LEN_W{accept[i][o]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_set    <= '0;
      grant_tc1    <= '0;
      grant_tc0    <= '1;
      in_free      <= '0;
      start_valid  <= '0;
      start_class  <= '0;
      start_output <= '0;
      start_unit   <= '0;
      start_bytes  <= '0;
    end else begin
      grant_set    <= grant_set_next;
      grant_tc1    <= pick_any[1];
      grant_tc0    <= ~pick_any[1];
      in_free      <= ~in_granted_next & ~in_hold_next;
      start_valid  <= in_granted_next;
      start_class  <= start_class_next;
      start_output <= start_output_next;
      start_unit   <= start_unit_next;
      start_bytes  <= start_bytes_next;
    end
  end

  // granted frames, seen from both sides
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        in_outputs[i][o]   = grant_set[o][i];
        in_queue[i][2*o+1] = grant_set[o][i] && grant_tc1[o];
        in_queue[i][2*o]   = grant_set[o][i] && grant_tc0[o];
      end
      in_beats[i] = beats_of(start_bytes[i]);
      in_long[i]  = in_beats[i] > BEATS_W'(2);
      in_rest[i]  = in_long[i] ? in_beats[i] - BEATS_W'(2) : '0;
      in_drain[i] = in_beats[i] + BEATS_W'(DRAIN_EXTRA);
    end
    for (int i = 0; i < PORTS; i++) begin
      in_hold_next[i] = start_valid[i] ? in_long[i] : in_left[i] > BEATS_W'(1);
    end
    for (int o = 0; o < PORTS; o++) begin
      out_granted[o] = grant_set[o] != '0;
      class_units[o] = '0;
      out_rest[o]    = '0;
      out_drain[o]   = '0;
      for (int i = 0; i < PORTS; i++) begin
        for (int c = 0; c < CLASSES; c++) begin
          class_units[o][c] = class_units[o][c] | (head_units[i][2*o+c] & {UNITS_W{in_queue[i][2*o+c]}});
        end
        out_rest[o]  = out_rest[o] | (in_rest[i] & {BEATS_W{grant_set[o][i]}});
        out_drain[o] = out_drain[o] | (in_drain[i] & {BEATS_W{grant_set[o][i]}});
      end
      out_units[o] = class_units[o][0] | class_units[o][1];
    end
  end

  // counts: the debit arrives late, so it is taken from the low bits only
  // and their borrow selects the high bits
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      logic [STAGE_W+1:0]         stage_credit;
      logic [STAGE_W+1:0]         stage_base;
      logic [UNITS_W:0]           stage_low;
      logic [STAGE_W-UNITS_W+1:0] stage_high;

      for (int c = 0; c < CLASSES; c++) begin
        logic [FAR_W+1:0]         far_credit;
        logic [FAR_W+1:0]         far_base;
        logic [UNITS_W:0]         far_low;
        logic [FAR_W-UNITS_W+1:0] far_high;
        far_credit    = credit_far_valid[o][c] ? (FAR_W+2)'(credit_far_units[o][c]) : '0;
        far_base      = (FAR_W+2)'(far[o][c]) + far_credit;
        far_low       = {1'b0, far_base[UNITS_W-1:0]} - {1'b0, class_units[o][c]};
        far_high      = far_low[UNITS_W] ? far_base[FAR_W+1:UNITS_W] - 1'b1 : far_base[FAR_W+1:UNITS_W];
        far_sum[o][c] = {far_high, far_low[UNITS_W-1:0]};
      end

      // staging returned while the link is down is dropped, because the count is reloaded when it comes up
      stage_credit = (credit_stage_valid[o] && link_up[o]) ? (STAGE_W+2)'(credit_stage_units[o]) : '0;
      stage_base   = (STAGE_W+2)'(stage[o]) + stage_credit;
      stage_low    = {1'b0, stage_base[UNITS_W-1:0]} - {1'b0, out_units[o]};
      stage_high   = stage_low[UNITS_W] ? stage_base[STAGE_W+1:UNITS_W] - 1'b1 : stage_base[STAGE_W+1:UNITS_W];
      stage_sum[o] = {stage_high, stage_low[UNITS_W-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      far   <= '0;
      stage <= {PORTS{STAGE_W'(STAGE_UNITS)}};
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        for (int c = 0; c < CLASSES; c++) begin
          far[o][c] <= link_up[o] ? far_sum[o][c][FAR_W-1:0] : '0;
        end
        if (link_up[o] && !link_up_last[o]) begin
          stage[o] <= STAGE_W'(STAGE_UNITS);
        end else begin
          stage[o] <= stage_sum[o][STAGE_W-1:0];
        end
      end
    end
  end

  // reservations: set by a credit-blocked choice, cleared by its grant
  always_comb begin
    reserved_next       = reserved;
    reserved_input_next = reserved_input;
    for (int o = 0; o < PORTS; o++) begin
      for (int c = 0; c < CLASSES; c++) begin
        if (!link_up[o]) begin
          reserved_next[c][o] = 1'b0;
        end else if (reserve[c][o]) begin
          reserved_next[c][o]       = 1'b1;
          reserved_input_next[c][o] = choice[c][o];
        end else if (reserve_clear[c][o]) begin
          reserved_next[c][o] = 1'b0;
        end
      end
    end
  end

  // masks, pointers, reservations and busy counts follow the grant register
  always_ff @(posedge clk) begin
    if (rst) begin
      masked      <= '0;
      out_after   <= '0;
      in_after    <= '0;
      reserved   <= '0;
      reserved_input   <= '0;
      in_left     <= '0;
      out_left    <= '0;
      out_hold    <= '0;
      drain       <= '0;
      out_quiet   <= '0;
    end else begin
      reserved <= reserved_next;
      reserved_input <= reserved_input_next;
      for (int i = 0; i < PORTS; i++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (in_queue[i][q]) begin
            masked[i][q]      <= 1'b1;
            granted_tag[i][q] <= head_tag[i][q];
          end
        end
        if (start_valid[i]) begin
          in_after[i] <= above(in_outputs[i]);
          in_left[i]  <= in_rest[i];
        end else begin
          in_left[i] <= (in_left[i] != '0) ? in_left[i] - BEATS_W'(1) : '0;
        end
      end
      for (int o = 0; o < PORTS; o++) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (out_granted[o] && int'(grant_tc1[o]) == c) begin
            out_after[c][o] <= above(grant_set[o]);
          end
        end
        // an output stays busy for the cycle after its grant register even
        // for a short frame, because its eligibility, mask and counts are
        // only then up to date
        if (out_granted[o]) begin
          out_left[o] <= out_rest[o];
          out_hold[o] <= 1'b1;
          drain[o]    <= out_drain[o];
        end else begin
          out_left[o] <= (out_left[o] != '0) ? out_left[o] - BEATS_W'(1) : '0;
          out_hold[o] <= out_left[o] > BEATS_W'(1);
          drain[o]    <= (drain[o] != '0) ? drain[o] - BEATS_W'(1) : '0;
        end
        out_quiet[o] <= !link_up[o] && !out_granted[o] && drain[o] == '0;
      end
    end
  end

  // probe
  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      grant_valid[o] = out_granted[o];
      grant_input[o] = index_of(grant_set[o]);
      grant_class[o] = out_granted[o] && grant_tc1[o];
    end
  end

  assign request_valid = head_valid;
  assign request_tag   = head_tag;

  // checks
  for (genvar o = 0; o < PORTS; o++) begin : g_check_output
    a_grant_class: assert property (@(posedge clk) disable iff (rst) !out_granted[o] || grant_tc0[o] == !grant_tc1[o]);
    a_one_input: assert property (@(posedge clk) disable iff (rst) (grant_set[o] & (grant_set[o] - PORTS'(1))) == '0);
    a_stage_range: assert property (@(posedge clk) disable iff (rst) stage_sum[o] <= (STAGE_W+2)'(STAGE_UNITS));
    a_stage_covers: assert property (@(posedge clk) disable iff (rst) !out_granted[o] || stage[o] >= out_units[o]);
    a_far_covers: assert property (@(posedge clk) disable iff (rst) !out_granted[o] || far[o][grant_tc1[o]] >= FAR_W'(out_units[o]));
    a_link_up: assert property (@(posedge clk) disable iff (rst) !out_granted[o] || $past(link_up[o]));
    a_output_free: assert property (@(posedge clk) disable iff (rst) !out_granted[o] || !$past(out_granted[o] || out_hold[o]));
    a_tc0_blocked: assert property (@(posedge clk) disable iff (rst) !(out_granted[o] && !grant_tc1[o]) || !$past(block_tc0[o]));
    for (genvar c = 0; c < CLASSES; c++) begin : g_class
      a_far_range: assert property (@(posedge clk) disable iff (rst) far_sum[o][c] <= (FAR_W+2)'(FAR_MAX));
      a_reserved: assert property (@(posedge clk) disable iff (rst) !(out_granted[o] && int'(grant_tc1[o]) == c && $past(reserved[c][o])) || grant_set[o] == $past(reserved_input[c][o]));
      a_reserved_head: assert property (@(posedge clk) disable iff (rst) !reserved[c][o] || (reserved_input[c][o] & candidate[c][o]) != '0 || !$past(link_up[o]));
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_check_input
    a_one_output: assert property (@(posedge clk) disable iff (rst) (in_outputs[i] & (in_outputs[i] - PORTS'(1))) == '0);
    a_head_valid: assert property (@(posedge clk) disable iff (rst) (in_queue[i] & ~head_valid[i]) == '0);
    a_head_fresh: assert property (@(posedge clk) disable iff (rst) (in_queue[i] & masked[i] & ~(head_tag[i] ^ granted_tag[i])) == '0);
    a_input_free: assert property (@(posedge clk) disable iff (rst) !start_valid[i] || $past(in_free[i]));
    a_start_grant: assert property (@(posedge clk) disable iff (rst) start_valid[i] == (in_outputs[i] != '0));
    a_start_queue: assert property (@(posedge clk) disable iff (rst) !start_valid[i] || (start_output[i] == index_of(in_outputs[i]) && start_class[i] == ((in_outputs[i] & grant_tc1) != '0)));
  end

endmodule
