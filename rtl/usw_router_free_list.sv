module usw_router_free_list
  import usw_pkg::*;
#(
  parameter int UNITS = 64
) (
  input  logic               clk,
  input  logic               rst,

  // allocation
  input  logic               take,
  output logic               avail_valid,
  output logic [UNIT_W-1:0]  avail_unit,

  // release of one unit
  input  logic               release_valid,
  input  logic [UNIT_W-1:0]  release_unit,

  // discard of a whole frame
  input  logic [UNITS-1:0]   discard_mask,
  input  logic [3:0]         discard_units,

  output logic [UNIT_W:0]    free_units,
  output logic [UNITS-1:0]   free_map
);

  localparam int GROUPS = UNITS / 16;

  logic [GROUPS-1:0]   group_any;
  logic [3:0]          group_first [GROUPS];
  logic                load_block;
  logic                candidate_valid;
  logic [UNIT_W-1:0]   candidate;
  logic                load;
  logic [UNITS-1:0]    load_onehot;
  logic [UNITS-1:0]    release_onehot;
  logic [UNIT_W:0]     count;

  // first free unit of each group, one cycle behind the map
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (rst) begin
        group_any[g] <= 1'b0;
        group_first[g] <= '0;
      end else begin
        group_any[g] <= |free_map[16*g +: 16];
        group_first[g] <= '0;
        for (int b = 15; b >= 0; b--) begin
          if (free_map[16*g + b]) begin
            group_first[g] <= 4'(b);
          end
        end
      end
    end
  end

  // first group with a free unit
  always_comb begin
    candidate_valid = 1'b0;
    candidate = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        candidate_valid = 1'b1;
        candidate = UNIT_W'({g[1:0], group_first[g]});
      end
    end
  end

  // the group registers still show a unit in the cycle after it was loaded, so a load is never followed by another at once
  assign load = candidate_valid & ~load_block & (~avail_valid | take);

  always_comb begin
    load_onehot = '0;
    release_onehot = '0;
    load_onehot[candidate[$clog2(UNITS)-1:0]] = load;
    release_onehot[release_unit[$clog2(UNITS)-1:0]] = release_valid;
  end

  // bitmap and next free unit
  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      avail_valid <= 1'b0;
      avail_unit <= '0;
      load_block <= 1'b0;
    end else begin
      free_map <= (free_map | release_onehot | discard_mask) & ~load_onehot;
      load_block <= load;
      if (load) begin
        avail_valid <= 1'b1;
        avail_unit <= candidate;
      end else if (take) begin
        avail_valid <= 1'b0;
      end
    end
  end

  // free units, the reserved one included
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= (UNIT_W+1)'(UNITS);
    end else begin
      count <= count + (UNIT_W+1)'(release_valid) + (UNIT_W+1)'(discard_units) - (UNIT_W+1)'(take);
    end
  end

  assign free_units = count;

  // checks
  a_take_avail: assert property (@(posedge clk) disable iff (rst) !take || avail_valid);
  a_load_free: assert property (@(posedge clk) disable iff (rst) !load || (free_map[candidate[$clog2(UNITS)-1:0]]));
  a_release_held: assert property (@(posedge clk) disable iff (rst)
    !release_valid || (!free_map[release_unit[$clog2(UNITS)-1:0]] && !(avail_valid && avail_unit == release_unit)));
  a_release_range: assert property (@(posedge clk) disable iff (rst) !release_valid || (UNIT_W+1)'(release_unit) < (UNIT_W+1)'(UNITS));
  a_discard_held: assert property (@(posedge clk) disable iff (rst)
    (discard_mask & free_map) == '0 && !(avail_valid && discard_mask[avail_unit[$clog2(UNITS)-1:0]]));

  a_release_discard: assert property (@(posedge clk) disable iff (rst) !(release_valid && discard_mask[release_unit[$clog2(UNITS)-1:0]]));

  a_count: assert property (@(posedge clk) disable iff (rst) count <= (UNIT_W+1)'(UNITS));

  a_count_map: assert property (@(posedge clk) disable iff (rst)
    count == (UNIT_W+1)'($countones(free_map)) + (UNIT_W+1)'(avail_valid));

endmodule
