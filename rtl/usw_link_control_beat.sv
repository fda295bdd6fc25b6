module usw_link_control_beat
  import usw_pkg::*;
(
  input  logic             afc,
  input  logic             nac,
  input  logic             init,
  input  logic             beat_class,
  input  logic [SEQ_W-1:0] sequence_number,
  input  logic [7:0]       credit,
  input  logic             init_seen,
  input  logic             init_up,
  output logic [W-1:0]     beat
);

  logic [7:0]  symbol;
  logic [7:0]  field1;
  logic [7:0]  field2;
  logic [7:0]  field3;
  logic [15:0] crc;

  // fields by kind, zero where unused
  always_comb begin
    symbol = SYM_IDLE;
    field1 = '0;
    field2 = '0;
    field3 = '0;
    if (afc) begin
      symbol = SYM_AFC;
      field1 = {7'd0, beat_class};
      field2 = {3'd0, sequence_number};
      field3 = credit;
    end else if (nac) begin
      symbol = SYM_NAC;
      field1 = {7'd0, beat_class};
      field2 = {3'd0, sequence_number};
    end else if (init) begin
      symbol = SYM_INIT;
      field1 = {6'd0, init_up, init_seen};
    end
  end

  usw_crc16 u_crc (
    .crc_in  (16'hFFFF),
    .data    ({16'd0, 16'd0, field3, field2, field1, symbol}),
    .crc_out (crc)
  );

  // an idle beat carries no crc
  assign beat = {(afc | nac | init) ? crc : 16'd0, 16'd0, field3, field2, field1, symbol};

endmodule
