module usw_router_queues
  import usw_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // commit of one descriptor
  input  logic                      commit_valid,
  input  logic [QUEUE_W-1:0]        commit_queue,
  input  logic [UNIT_W-1:0]         commit_unit,
  input  logic [LEN_W-1:0]          commit_bytes,

  // grant of a head
  input  logic                      grant_valid,
  input  logic [QUEUE_W-1:0]        grant_queue,

  // queue heads
  output logic [QUEUES-1:0]         rq_valid,
  output logic [QUEUES-1:0]         rq_tag,
  output logic [QUEUES*UNIT_W-1:0]  rq_unit,
  output logic [QUEUES*LEN_W-1:0]   rq_bytes
);

  localparam int ENTRIES = TC0_UNITS + TC1_UNITS;
  localparam int INDEX_W = UNIT_W + 1;

  // descriptor store, indexed by {class, first unit}
  logic [LEN_W-1:0]   store_bytes [ENTRIES];
  logic [UNIT_W-1:0]  store_next [ENTRIES];

  // lists behind the heads
  logic [QUEUES-1:0]  list_valid;
  logic [UNIT_W-1:0]  list_first [QUEUES];
  logic [UNIT_W-1:0]  list_last [QUEUES];

  logic [UNIT_W-1:0]  head_unit [QUEUES];
  logic [LEN_W-1:0]   head_bytes [QUEUES];

  // pending commit
  logic               push_pending;
  logic [QUEUE_W-1:0] push_queue;
  logic [UNIT_W-1:0]  push_unit;
  logic [LEN_W-1:0]   push_bytes;
  logic               push_go;
  logic               push_head;
  logic               push_append;
  logic               push_extend;
  logic [INDEX_W-1:0] push_index;

  // pop pipeline
  logic               pop_valid;
  logic [QUEUE_W-1:0] pop_queue;
  logic               pop_has;
  logic               pop_single;
  logic [UNIT_W-1:0]  pop_unit;
  logic [INDEX_W-1:0] pop_index;
  logic [LEN_W-1:0]   pop_bytes;
  logic [UNIT_W-1:0]  pop_next;

  // delayed next-unit write
  logic               link_valid;
  logic [INDEX_W-1:0] link_index;
  logic [UNIT_W-1:0]  link_next;

  // commit slot
  // a commit waits while a pop of its queue is in either pop stage, at most two cycles, because both stages read the list that it changes
  assign push_go = push_pending
                 & ~(grant_valid & grant_queue == push_queue)
                 & ~(pop_valid & pop_queue == push_queue);
  assign push_head = push_go & ~rq_valid[push_queue];
  assign push_append = push_go & rq_valid[push_queue];
  assign push_extend = push_append & list_valid[push_queue];
  assign push_index = {push_queue[0], push_unit};

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pending <= 1'b0;
    end else if (commit_valid) begin
      push_pending <= 1'b1;
    end else if (push_go) begin
      push_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      push_queue <= commit_queue;
      push_unit <= commit_unit;
      push_bytes <= commit_bytes;
    end
  end

  // pop stage 1: list state of the granted queue
  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    pop_queue <= grant_queue;
    pop_has <= list_valid[grant_queue];
    pop_single <= list_first[grant_queue] == list_last[grant_queue];
    pop_unit <= list_first[grant_queue];
  end

  // pop stage 2: store read
  assign pop_index = {pop_queue[0], pop_unit};
  assign pop_bytes = store_bytes[pop_index];
  assign pop_next = store_next[pop_index];

  // next pointer of the old tail, written one cycle after the commit
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= push_extend;
    end
  end

  always_ff @(posedge clk) begin
    link_index <= {push_queue[0], list_last[push_queue]};
    link_next <= push_unit;
  end

  // descriptor store, one clock gate a field for a group of eight entries
  localparam int GROUP = 8;
  localparam int GROUP_W = $clog2(GROUP);

  for (genvar g = 0; g < ENTRIES / GROUP; g++) begin : g_group
    logic bytes_clk;
    logic next_clk;

    usw_clock_gate u_bytes_gate (
      .clk         (clk),
      .enable      (rst | (push_append & push_index[INDEX_W-1:GROUP_W] == (INDEX_W-GROUP_W)'(g))),
      .test_enable (scan_en),
      .gated_clk   (bytes_clk)
    );

    usw_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (rst | (link_valid & link_index[INDEX_W-1:GROUP_W] == (INDEX_W-GROUP_W)'(g))),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    for (genvar k = 0; k < GROUP; k++) begin : g_entry
      logic [LEN_W-1:0]  bytes;
      logic [UNIT_W-1:0] next;

      always_ff @(posedge bytes_clk) begin
        if (rst) begin
          bytes <= '0;
        end else if (push_index[GROUP_W-1:0] == GROUP_W'(k)) begin
          bytes <= push_bytes;
        end
      end

      always_ff @(posedge next_clk) begin
        if (rst) begin
          next <= '0;
        end else if (link_index[GROUP_W-1:0] == GROUP_W'(k)) begin
          next <= link_next;
        end
      end

      assign store_bytes[GROUP*g+k] = bytes;
      assign store_next[GROUP*g+k] = next;
    end
  end

  // queues
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic load_push;
    logic load_pop;
    logic clear_pop;
    logic first_push;
    logic first_pop;
    logic last_push;
    logic              head_clk;
    logic              first_clk;
    logic              last_clk;
    logic [UNIT_W-1:0] unit;
    logic [LEN_W-1:0]  bytes;
    logic [UNIT_W-1:0] first;
    logic [UNIT_W-1:0] last;

    assign load_push = push_head & push_queue == QUEUE_W'(q);
    assign load_pop = pop_valid & pop_has & pop_queue == QUEUE_W'(q);
    assign clear_pop = pop_valid & ~pop_has & pop_queue == QUEUE_W'(q);
    assign first_push = push_append & ~list_valid[q] & push_queue == QUEUE_W'(q);
    assign first_pop = load_pop & ~pop_single;
    assign last_push = push_append & push_queue == QUEUE_W'(q);

    // head valid and tag
    always_ff @(posedge clk) begin
      if (rst) begin
        rq_valid[q] <= 1'b0;
        rq_tag[q] <= 1'b0;
      end else if (load_push | load_pop) begin
        rq_valid[q] <= 1'b1;
        rq_tag[q] <= ~rq_tag[q];
      end else if (clear_pop) begin
        rq_valid[q] <= 1'b0;
      end
    end

    // list valid
    always_ff @(posedge clk) begin
      if (rst) begin
        list_valid[q] <= 1'b0;
      end else if (first_push) begin
        list_valid[q] <= 1'b1;
      end else if (load_pop & pop_single) begin
        list_valid[q] <= 1'b0;
      end
    end

    // head descriptor
    usw_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (rst | load_push | load_pop),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst) begin
        unit <= '0;
        bytes <= '0;
      end else if (load_push) begin
        unit <= push_unit;
        bytes <= push_bytes;
      end else begin
        unit <= pop_unit;
        bytes <= pop_bytes;
      end
    end

    assign head_unit[q] = unit;
    assign head_bytes[q] = bytes;

    assign rq_unit[UNIT_W*q +: UNIT_W] = head_unit[q];
    assign rq_bytes[LEN_W*q +: LEN_W] = head_bytes[q];

    // list pointers
    usw_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (rst | first_push | first_pop),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      if (rst) begin
        first <= '0;
      end else if (first_push) begin
        first <= push_unit;
      end else begin
        first <= pop_next;
      end
    end

    assign list_first[q] = first;

    usw_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (rst | last_push),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
      if (rst) begin
        last <= '0;
      end else begin
        last <= push_unit;
      end
    end

    assign list_last[q] = last;
  end

  // checks
  a_grant_valid: assert property (@(posedge clk) disable iff (rst) !grant_valid || rq_valid[grant_queue]);
  a_grant_again: assert property (@(posedge clk) disable iff (rst)
    !grant_valid || (!(pop_valid && pop_queue == grant_queue)));
  a_commit_slot: assert property (@(posedge clk) disable iff (rst) !commit_valid || !push_pending || push_go);
  a_commit_range: assert property (@(posedge clk) disable iff (rst)
    !commit_valid || (!commit_queue[0] || commit_unit < UNIT_W'(TC1_UNITS)));
  a_store_overwrite: assert property (@(posedge clk) disable iff (rst)
    !push_extend || list_last[push_queue] != push_unit && list_first[push_queue] != push_unit);
  a_head_unit: assert property (@(posedge clk) disable iff (rst)
    !push_go || (!(rq_valid[push_queue] && head_unit[push_queue] == push_unit)));
  a_list_head: assert property (@(posedge clk) disable iff (rst) (list_valid & ~rq_valid) == '0);

endmodule
