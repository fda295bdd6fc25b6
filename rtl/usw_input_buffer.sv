module usw_input_buffer
  import usw_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // buffer write from the partition
  input  logic                bw_valid,
  input  logic                bw_class,
  input  logic [LINE_W-1:0]   bw_line,
  input  logic [W-1:0]        bw_data,
  input  logic                bw_link_valid,
  input  logic                bw_link_class,
  input  logic [UNIT_W-1:0]   bw_link_unit,
  input  logic [UNIT_W-1:0]   bw_link_next,

  // frame start from the allocator
  input  logic                start_valid,
  input  logic                start_class,
  input  logic [PORT_W-1:0]   start_output,
  input  logic [UNIT_W-1:0]   start_unit,
  input  logic [LEN_W-1:0]    start_bytes,

  // grants and releases to the partition
  output logic                gr_valid,
  output logic [QUEUE_W-1:0]  gr_queue,
  output logic                gr_free_valid,
  output logic                gr_free_class,
  output logic [UNIT_W-1:0]   gr_free_unit,

  // beats to the crossbar
  output logic                beat_valid,
  output logic                beat_first,
  output logic                beat_last,
  output logic                beat_class,
  output logic [2:0]          beat_bytes,
  output logic [PORT_W-1:0]   beat_output,
  output logic [W-1:0]        beat_data
);

  localparam int MACROS = 3;
  localparam int ADDRESS_W = 7;

  logic [MACROS-1:0]                write_select;
  logic [MACROS-1:0]                write_clock;
  logic [MACROS-1:0]                ram_in_write_enable;
  logic [MACROS-1:0][ADDRESS_W-1:0] ram_in_write_address;
  logic [MACROS-1:0][W-1:0]         ram_in_write_data;

  logic                             link_valid;
  logic                             link_class;
  logic [UNIT_W-1:0]                link_unit;
  logic [UNIT_W-1:0]                link_next;
  localparam int NEXT_GROUP = 8;
  localparam int NEXT_GROUP_W = $clog2(NEXT_GROUP);

  logic [TC0_UNITS/NEXT_GROUP-1:0]  link_clock_tc0;
  logic [TC1_UNITS/NEXT_GROUP-1:0]  link_clock_tc1;
  logic [TC0_UNITS-1:0][UNIT_W-1:0] next_tc0;
  logic [TC1_UNITS-1:0][UNIT_W-1:0] next_tc1;

  logic                             read_active;
  logic                             read_class;
  logic [PORT_W-1:0]                read_output;
  logic [UNIT_W-1:0]                read_unit;
  logic [1:0]                       read_beat;
  logic [5:0]                       read_left;
  logic [2:0]                       read_last_bytes;
  logic [UNIT_W-1:0]                read_next;

  logic [LEN_W-1:0]                 start_bytes_less;
  logic                             start_single;
  logic                             issue_valid;
  logic                             issue_first;
  logic                             issue_last;
  logic                             issue_class;
  logic [PORT_W-1:0]                issue_output;
  logic [UNIT_W-1:0]                issue_unit;
  logic [1:0]                       issue_beat;
  logic [2:0]                       issue_bytes;
  logic [MACROS-1:0]                issue_bank;

  logic [MACROS-1:0]                ram_in_read_enable;
  logic [MACROS-1:0][ADDRESS_W-1:0] ram_in_read_address;
  logic [MACROS-1:0][W-1:0]         ram_read_data;

  logic                             address_valid;
  logic                             address_first;
  logic                             address_last;
  logic                             address_class;
  logic [2:0]                       address_bytes;
  logic [PORT_W-1:0]                address_output;
  logic [MACROS-1:0]                address_bank;
  logic                             address_free;
  logic [UNIT_W-1:0]                address_unit;

  logic                             macro_valid;
  logic                             macro_first;
  logic                             macro_last;
  logic                             macro_class;
  logic [2:0]                       macro_bytes;
  logic [PORT_W-1:0]                macro_output;
  logic [MACROS-1:0]                macro_bank;

  logic                             data_valid;
  logic                             data_first;
  logic                             data_last;
  logic                             data_class;
  logic [2:0]                       data_bytes;
  logic [PORT_W-1:0]                data_output;
  logic [MACROS-1:0]                data_bank;
  logic [MACROS-1:0]                read_clock;
  logic [MACROS-1:0][W-1:0]         ram_out_data;

  // write decode: TC0 lines 0 to 127, TC0 lines 128 to 255, TC1
  assign write_select[0] = bw_valid && !bw_class && !bw_line[7];
  assign write_select[1] = bw_valid && !bw_class && bw_line[7];
  assign write_select[2] = bw_valid && bw_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_in_write_enable <= '0;
    end else begin
      ram_in_write_enable <= write_select;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_write
    usw_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[m]),
      .test_enable (scan_en),
      .gated_clk   (write_clock[m])
    );

    logic [ADDRESS_W-1:0] ram_in_address;
    logic [W-1:0]         ram_in_data;

    always_ff @(posedge write_clock[m]) begin
      ram_in_address <= bw_line[ADDRESS_W-1:0];
      ram_in_data    <= bw_data;
    end

    assign ram_in_write_address[m] = ram_in_address;
    assign ram_in_write_data[m]    = ram_in_data;
  end

  // next-unit table
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
      link_class <= 1'b0;
      link_unit  <= '0;
      link_next  <= '0;
    end else begin
      link_valid <= bw_link_valid;
      link_class <= bw_link_class;
      link_unit  <= bw_link_unit;
      link_next  <= bw_link_next;
    end
  end

  for (genvar g = 0; g < TC0_UNITS / NEXT_GROUP; g++) begin : g_next_tc0
    usw_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_valid && !link_class && link_unit[UNIT_W-1:NEXT_GROUP_W] == (UNIT_W-NEXT_GROUP_W)'(g)),
      .test_enable (scan_en),
      .gated_clk   (link_clock_tc0[g])
    );

    for (genvar k = 0; k < NEXT_GROUP; k++) begin : g_entry
      logic [UNIT_W-1:0] entry;

      always_ff @(posedge link_clock_tc0[g]) begin
        if (link_unit[NEXT_GROUP_W-1:0] == NEXT_GROUP_W'(k)) begin
          entry <= link_next;
        end
      end

      assign next_tc0[NEXT_GROUP*g+k] = entry;
    end
  end

  for (genvar g = 0; g < TC1_UNITS / NEXT_GROUP; g++) begin : g_next_tc1
    usw_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_valid && link_class && link_unit[UNIT_W-1:NEXT_GROUP_W] == (UNIT_W-NEXT_GROUP_W)'(g)),
      .test_enable (scan_en),
      .gated_clk   (link_clock_tc1[g])
    );

    for (genvar k = 0; k < NEXT_GROUP; k++) begin : g_entry
      logic [UNIT_W-1:0] entry;

      always_ff @(posedge link_clock_tc1[g]) begin
        if (link_unit[NEXT_GROUP_W-1:0] == NEXT_GROUP_W'(k)) begin
          entry <= link_next;
        end
      end

      assign next_tc1[NEXT_GROUP*g+k] = entry;
    end
  end

  // next beat: a new frame or the following line of the current one
  assign start_bytes_less = start_bytes - LEN_W'(1);
  assign start_single     = start_bytes != '0 && start_bytes <= LEN_W'(8);

  always_comb begin
    issue_valid  = start_valid || read_active;
    issue_first  = start_valid;
    issue_class  = read_class;
    issue_output = read_output;
    issue_unit   = read_unit;
    issue_beat   = read_beat + 2'd1;
    issue_last   = read_left == 6'd1;
    issue_bytes  = issue_last ? read_last_bytes : 3'd7;
    if (read_beat == 2'd3) begin
      issue_unit = read_next;
    end
    if (start_valid) begin
      issue_class  = start_class;
      issue_output = start_output;
      issue_unit   = start_unit;
      issue_beat   = 2'd0;
      issue_last   = start_single;
      issue_bytes  = start_single ? start_bytes_less[2:0] : 3'd7;
    end
    issue_bank[0] = issue_valid && !issue_class && !issue_unit[UNIT_W-1];
    issue_bank[1] = issue_valid && !issue_class && issue_unit[UNIT_W-1];
    issue_bank[2] = issue_valid && issue_class;
  end

  // reader state
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active     <= 1'b0;
      read_class      <= 1'b0;
      read_output     <= '0;
      read_unit       <= '0;
      read_beat       <= '0;
      read_left       <= '0;
      read_last_bytes <= '0;
      read_next       <= '0;
    end else begin
      if (start_valid) begin
        read_active     <= !start_single;
        read_class      <= start_class;
        read_output     <= start_output;
        read_left       <= start_bytes_less[LEN_W-1:3];
        read_last_bytes <= start_bytes_less[2:0];
      end else if (read_active) begin
        read_active <= read_left != 6'd1;
        read_left   <= read_left - 6'd1;
      end
      if (issue_valid) begin
        read_unit <= issue_unit;
        read_beat <= issue_beat;
      end
      read_next <= read_class ? next_tc1[read_unit[UNIT_W-2:0]] : next_tc0[read_unit];
    end
  end

  // read address at the macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_in_read_enable  <= '0;
      ram_in_read_address <= '0;
    end else begin
      ram_in_read_enable <= issue_bank;
      for (int m = 0; m < MACROS; m++) begin
        if (issue_bank[m]) begin
          ram_in_read_address[m] <= {issue_unit[UNIT_W-2:0], issue_beat};
        end
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_ram
    usw_buffer_ram u_ram (
      .clk           (clk),
      .write_enable  (ram_in_write_enable[m]),
      .write_address (ram_in_write_address[m]),
      .write_data    (ram_in_write_data[m]),
      .read_enable   (ram_in_read_enable[m]),
      .read_address  (ram_in_read_address[m]),
      .read_data     (ram_read_data[m])
    );
  end

  // beat tags beside the macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid  <= 1'b0;
      address_first  <= 1'b0;
      address_last   <= 1'b0;
      address_class  <= 1'b0;
      address_bytes  <= '0;
      address_output <= '0;
      address_bank   <= '0;
      address_free   <= 1'b0;
      address_unit   <= '0;
      macro_valid  <= 1'b0;
      macro_first  <= 1'b0;
      macro_last   <= 1'b0;
      macro_class  <= 1'b0;
      macro_bytes  <= '0;
      macro_output <= '0;
      macro_bank   <= '0;
      data_valid  <= 1'b0;
      data_first  <= 1'b0;
      data_last   <= 1'b0;
      data_class  <= 1'b0;
      data_bytes  <= '0;
      data_output <= '0;
      data_bank   <= '0;
    end else begin
      address_valid  <= issue_valid;
      address_first  <= issue_first;
      address_last   <= issue_last;
      address_class  <= issue_class;
      address_bytes  <= issue_bytes;
      address_output <= issue_output;
      address_bank   <= issue_bank;
      address_free   <= issue_valid && (issue_last || issue_beat == 2'd3);
      address_unit   <= issue_unit;

      macro_valid  <= address_valid;
      macro_first  <= address_first;
      macro_last   <= address_last;
      macro_class  <= address_class;
      macro_bytes  <= address_bytes;
      macro_output <= address_output;
      macro_bank   <= address_bank;

      data_valid  <= macro_valid;
      data_first  <= macro_first;
      data_last   <= macro_last;
      data_class  <= macro_class;
      data_bytes  <= macro_bytes;
      data_output <= macro_output;
      data_bank   <= macro_bank;
    end
  end

  // macro outputs registered before any logic
  for (genvar m = 0; m < MACROS; m++) begin : g_read
    usw_clock_gate u_gate (
      .clk         (clk),
      .enable      (macro_bank[m]),
      .test_enable (scan_en),
      .gated_clk   (read_clock[m])
    );

    logic [W-1:0] ram_out;

    always_ff @(posedge read_clock[m]) begin
      ram_out <= ram_read_data[m];
    end

    assign ram_out_data[m] = ram_out;
  end

  // grant and release to the partition
  always_ff @(posedge clk) begin
    if (rst) begin
      gr_valid      <= 1'b0;
      gr_queue      <= '0;
      gr_free_valid <= 1'b0;
      gr_free_class <= 1'b0;
      gr_free_unit  <= '0;
    end else begin
      gr_valid      <= start_valid;
      gr_queue      <= {start_output, start_class};
      gr_free_valid <= address_free;
      gr_free_class <= address_class;
      gr_free_unit  <= address_unit;
    end
  end

  // beats to the crossbar
  assign beat_valid  = data_valid;
  assign beat_first  = data_first;
  assign beat_last   = data_last;
  assign beat_class  = data_class;
  assign beat_bytes  = data_bytes;
  assign beat_output = data_output;

  always_comb begin
    beat_data = '0;
    for (int m = 0; m < MACROS; m++) begin
      beat_data = beat_data | (ram_out_data[m] & {W{data_bank[m]}});
    end
  end

  // checks
  a_reader_free: assert property (@(posedge clk) disable iff (rst) !(start_valid && read_active));
  a_start_length: assert property (@(posedge clk) disable iff (rst) !start_valid || (start_bytes != '0 && start_bytes <= LEN_W'(MAX_FRAME_BYTES)));
  a_start_unit: assert property (@(posedge clk) disable iff (rst) !(start_valid && start_class) || (start_unit < UNIT_W'(TC1_UNITS)));
  a_write_line: assert property (@(posedge clk) disable iff (rst) !(bw_valid && bw_class && bw_line[7]));
  a_link_unit: assert property (@(posedge clk) disable iff (rst) !(bw_link_valid && bw_link_class) || (bw_link_unit < UNIT_W'(TC1_UNITS) && bw_link_next < UNIT_W'(TC1_UNITS)));
  a_chain_unit: assert property (@(posedge clk) disable iff (rst) !(issue_valid && issue_class) || (issue_unit < UNIT_W'(TC1_UNITS)));

endmodule
