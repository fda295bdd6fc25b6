module usw_probe
  import usw_pkg::*;
#(
  parameter int TIME_W = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         clear,

  // PROBE_SEL write
  input  logic                         write_valid,
  input  logic [6:0]                   write_data,

  // queue heads as registered at the top, one edge after the partition's head register
  input  logic [PORTS*QUEUES-1:0]      head_valid,
  input  logic [PORTS*QUEUES-1:0]      head_tag,

  // grants by output
  input  logic [PORTS-1:0]             grant_valid,
  input  logic [PORTS*PORT_W-1:0]      grant_input,
  input  logic [PORTS-1:0]             grant_class,

  // crossbar output registers
  input  logic [PORTS-1:0]             xo_valid,
  input  logic [PORTS-1:0]             xo_first,
  input  logic [PORTS-1:0]             xo_last,

  // results
  output logic [6:0]                   select,
  output logic [TIME_W-1:0]            commit_max,
  output logic [TIME_W-1:0]            stall_max
);

  // frames granted to one output whose first beat has not yet arrived; grants
  // to one output are at least three cycles apart and a first beat follows
  // its grant by six, so three are the most
  localparam int DEPTH = 4;
  localparam int FLIGHT_W = 3;

  // the head load is edge 0; the top's copy, the two event registers and the
  // head timer take edges 1 to 4; every event reaches the timers two edges
  // late, so a timer holds one less than its edge number, and a first beat
  // that the partition registers at edge n is popped at edge n + 2 holding n
  localparam logic [TIME_W-1:0] DETECT_AGE = TIME_W'(3);

  logic [PORT_W-1:0] select_input;
  logic              select_class;
  logic [PORT_W-1:0] select_output;
  logic [3:0]        queue;
  logic [1:0]        fresh_stage;
  logic              fresh;

  logic [QUEUES-1:0] input_tag;
  logic [QUEUES-1:0] input_valid;
  logic              tag_now;
  logic              tag_seen;
  logic              loaded;
  logic              grant_early;
  logic              grant_match_early;
  logic              beat_early;
  logic              first_early;
  logic              last_early;
  logic              grant;
  logic              grant_match;
  logic              beat;
  logic              first;
  logic              last;

  logic              head_live;
  logic [TIME_W-1:0] head_age;

  logic [FLIGHT_W-1:0] in_flight [PORTS];
  logic [FLIGHT_W-1:0] count;
  logic                push;
  logic                pop;
  logic                push_flag;
  logic [FLIGHT_W-1:0] push_slot;
  logic [DEPTH-1:0]    entry_flag;
  logic [TIME_W-1:0]   entry_age [DEPTH];
  logic [DEPTH-1:0]    shifted_flag;
  logic [TIME_W-1:0]   shifted_age [DEPTH];

  logic              armed;
  logic [TIME_W-1:0] idle;

  // count up, holding at all ones; the carry out of the increment is the saturation
  function automatic logic [TIME_W-1:0] bump(input logic [TIME_W-1:0] value);
    logic [TIME_W:0] sum;
    sum = {1'b0, value} + (TIME_W+1)'(1);
    return sum[TIME_W-1:0] | {TIME_W{sum[TIME_W]}};
  endfunction

  // selected queue, unsettled for two cycles after a change
  assign select_input = select[2:0];
  assign select_class = select[3];
  assign select_output = select[6:4];
  assign queue = {select_output, select_class};
  assign fresh = |fresh_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
      fresh_stage <= 2'b11;
    end else if (clear) begin
      select <= '0;
      fresh_stage <= 2'b11;
    end else if (write_valid) begin
      select <= write_data;
      fresh_stage <= 2'b11;
    end else begin
      fresh_stage <= {1'b0, fresh_stage[1]};
    end
  end

  // events of the selected queue and output, in two registers
  assign tag_now = input_tag[queue];

  always_ff @(posedge clk) begin
    if (reset) begin
      input_tag <= '0;
      input_valid <= '0;
      tag_seen <= 1'b0;
      loaded <= 1'b0;
      grant_early <= 1'b0;
      grant_match_early <= 1'b0;
      beat_early <= 1'b0;
      first_early <= 1'b0;
      last_early <= 1'b0;
      grant <= 1'b0;
      grant_match <= 1'b0;
      beat <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
    end else begin
      input_tag <= head_tag[select_input*QUEUES +: QUEUES];
      input_valid <= head_valid[select_input*QUEUES +: QUEUES];
      tag_seen <= tag_now;
      loaded <= ~fresh & (tag_now != tag_seen) & input_valid[queue];
      grant_early <= grant_valid[select_output];
      grant_match_early <= (grant_input[select_output*PORT_W +: PORT_W] == select_input)
                         & (grant_class[select_output] == select_class);
      beat_early <= xo_valid[select_output];
      first_early <= xo_first[select_output];
      last_early <= xo_last[select_output];
      grant <= grant_early;
      grant_match <= grant_match_early;
      beat <= beat_early;
      first <= first_early;
      last <= last_early;
    end
  end

  // frames in flight to every output, so that a new select starts aligned
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int o = 0; o < PORTS; o++) begin
        in_flight[o] <= '0;
      end
    end else begin
      for (int o = 0; o < PORTS; o++) begin
        if (grant_valid[o] & ~(xo_valid[o] & xo_first[o])) begin
          in_flight[o] <= in_flight[o] + FLIGHT_W'(1);
        end else if (~grant_valid[o] & xo_valid[o] & xo_first[o] & (in_flight[o] != '0)) begin
          in_flight[o] <= in_flight[o] - FLIGHT_W'(1);
        end
      end
    end
  end

  // head timer
  assign push = ~fresh & grant;
  assign push_flag = push & grant_match & head_live;

  always_ff @(posedge clk) begin
    if (reset | fresh) begin
      head_live <= 1'b0;
      head_age <= '0;
    end else if (loaded) begin
      head_live <= 1'b1;
      head_age <= DETECT_AGE;
    end else begin
      if (push_flag) begin
        head_live <= 1'b0;
      end
      head_age <= bump(head_age);
    end
  end

  // grant order at the selected output, with the age of the selected queue's frames
  assign pop = ~fresh & beat & first & (count != '0);
  assign push_slot = count - FLIGHT_W'(pop);

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop & (k < DEPTH - 1)) begin
        shifted_flag[k] = entry_flag[(k + 1) % DEPTH];
        shifted_age[k] = bump(entry_age[(k + 1) % DEPTH]);
      end else if (pop) begin
        shifted_flag[k] = 1'b0;
        shifted_age[k] = '0;
      end else begin
        shifted_flag[k] = entry_flag[k];
        shifted_age[k] = bump(entry_age[k]);
      end
    end
  end

  // the count starts from the new output's frames in flight one edge after a
  // change, while the old output's events drain unused
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (fresh_stage == 2'b11) begin
      count <= in_flight[select_output];
    end else begin
      count <= count + FLIGHT_W'(push) - FLIGHT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | fresh) begin
      entry_flag <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        entry_age[k] <= '0;
      end
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (push & (push_slot == FLIGHT_W'(k))) begin
          entry_flag[k] <= push_flag;
          entry_age[k] <= bump(head_age);
        end else begin
          entry_flag[k] <= shifted_flag[k];
          entry_age[k] <= shifted_age[k];
        end
      end
    end
  end

  // commit to first beat maximum
  always_ff @(posedge clk) begin
    if (reset | clear | write_valid | fresh) begin
      commit_max <= '0;
    end else if (pop & entry_flag[0] & (entry_age[0] > commit_max)) begin
      commit_max <= entry_age[0];
    end
  end

  // cycles without a beat inside a frame at the selected output
  always_ff @(posedge clk) begin
    if (reset | fresh) begin
      armed <= 1'b0;
      idle <= '0;
    end else if (beat & first) begin
      armed <= ~last;
      idle <= '0;
    end else if (armed & beat & last) begin
      armed <= 1'b0;
    end else if (armed & ~beat) begin
      idle <= bump(idle);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear | write_valid | fresh) begin
      stall_max <= '0;
    end else if (idle > stall_max) begin
      stall_max <= idle;
    end
  end

endmodule
