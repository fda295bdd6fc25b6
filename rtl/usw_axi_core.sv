module usw_axi_core
  import usw_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_reset,
  input  logic                              cfg_phase,

  // writes from the register block
  input  logic                              core_request,
  input  logic                              core_request_probe,
  input  logic [DEVID_W-1:0]                core_request_index,
  input  logic [6:0]                        core_request_data,
  output logic                              core_taken,

  // master DeviceID table
  input  logic [DEVICES*(PORT_W+1)-1:0]     table_entries,

  // status to the register block
  input  logic [PORT_W-1:0]                 counter_port,
  input  logic [2:0]                        counter_index,
  output logic [COUNT_W-1:0]                counter_value,
  output logic                              ready,
  output logic [PORTS-1:0]                  link_up,

  // probe select
  output logic                              probe_write,
  output logic [6:0]                        probe_data,

  // partitions
  output logic [PORTS-1:0]                  cfg_wr_valid,
  output logic [PORTS*DEVID_W-1:0]          cfg_wr_index,
  output logic [PORTS*(PORT_W+1)-1:0]       cfg_wr_entry,
  output logic [PORTS-1:0]                  cfg_ready,
  output logic [PORTS*3-1:0]                cfg_sel,
  input  logic [PORTS*COUNT_W-1:0]          st_count,
  input  logic [PORTS-1:0]                  cr_link_up
);

  logic                 capture;
  logic                 cpu_write;
  logic                 reload_write;
  logic                 reload_advance;
  logic [7:0]           reload_count;
  logic                 reload_done;
  logic                 reload_settled;
  logic [PORT_W:0]      reload_entry;

  logic                 write_valid;
  logic [DEVID_W-1:0]   write_index;
  logic [PORT_W:0]      write_entry;

  logic [COUNT_W-1:0]   count_held [PORTS];

  // the register block's request changes on a cfg_clk edge, so it is taken
  // in the core cycle after that edge, when cfg_phase is low, and exactly once
  assign capture = ~cfg_phase & core_request;
  assign cpu_write = capture & ~core_request_probe;

  // reload after a core reset; the first 128 counts are a wait that lets
  // every partition's own reset synchronizer and boundary registers release
  assign reload_entry = table_entries[reload_count[DEVID_W-1:0]*(PORT_W+1) +: PORT_W+1];
  assign reload_write = ~reload_done & reload_count[7] & ~cpu_write;
  assign reload_advance = ~reload_done & ~(reload_count[7] & cpu_write);

  // write stage; core_taken, ready, link_up and counter_value are read on
  // cfg_clk, so they change only on the core edges between cfg_clk edges,
  // where a zero-delay simulation samples them as the hardware does
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_taken <= 1'b0;
      probe_write <= 1'b0;
      probe_data <= '0;
      write_valid <= 1'b0;
      write_index <= '0;
      write_entry <= '0;
    end else begin
      if (~cfg_phase) begin
        core_taken <= capture;
      end
      probe_write <= capture & core_request_probe;
      if (capture) begin
        probe_data <= core_request_data;
      end
      write_valid <= cpu_write | reload_write;
      if (cpu_write) begin
        write_index <= core_request_index;
        write_entry <= core_request_data[PORT_W:0];
      end else if (reload_write) begin
        write_index <= reload_count[DEVID_W-1:0];
        write_entry <= reload_entry;
      end
    end
  end

  // reload sequence
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reload_count <= '0;
      reload_done <= 1'b0;
      reload_settled <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (reload_advance) begin
        reload_count <= reload_count + 8'd1;
      end
      if (reload_advance & (reload_count == 8'hFF)) begin
        reload_done <= 1'b1;
      end
      reload_settled <= reload_done;
      if (~cfg_phase) begin
        ready <= reload_done;
      end
    end
  end

  // copies for each partition, placed toward it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_wr_valid <= '0;
      cfg_wr_index <= '0;
      cfg_wr_entry <= '0;
      cfg_ready <= '0;
      cfg_sel <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        cfg_wr_valid[p] <= write_valid;
        cfg_wr_index[p*DEVID_W +: DEVID_W] <= write_index;
        cfg_wr_entry[p*(PORT_W+1) +: PORT_W+1] <= write_entry;
        cfg_ready[p] <= reload_settled;
        cfg_sel[p*3 +: 3] <= counter_index;
      end
    end
  end

  // counters and link state from the partitions
  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int p = 0; p < PORTS; p++) begin
        count_held[p] <= '0;
      end
      link_up <= '0;
      counter_value <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        count_held[p] <= st_count[p*COUNT_W +: COUNT_W];
      end
      if (~cfg_phase) begin
        link_up <= cr_link_up;
        counter_value <= count_held[counter_port];
      end
    end
  end

endmodule
