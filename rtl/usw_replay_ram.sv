module usw_replay_ram
  import usw_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              write_enable,
  input  logic              read_enable,
  input  logic [LINE_W-1:0] address,
  input  logic [W-1:0]      write_data,
  output logic              read_valid,
  output logic [W-1:0]      read_data
);

  logic              macro_enable;
  logic              macro_write;
  logic [LINE_W-1:0] macro_address;
  logic [W-1:0]      macro_data;
  logic [W-1:0]      macro_read;
  logic              read_pending;

  // macro input registers, placed beside the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_address <= '0;
      macro_data <= '0;
    end else begin
      macro_enable <= write_enable | read_enable;
      macro_write <= write_enable;
      macro_address <= address;
      macro_data <= write_data;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (macro_read)
  );

  // output register, loaded only after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_pending <= macro_enable & ~macro_write;
      read_valid <= read_pending;
      if (read_pending) begin
        read_data <= macro_read;
      end
    end
  end

  // single port: one access a cycle
  assert property (@(posedge clk) disable iff (rst) !(write_enable && read_enable));

endmodule
