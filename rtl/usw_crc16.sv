module usw_crc16 (
  input  logic [15:0] crc_in,
  input  logic [63:0] data,
  output logic [15:0] crc_out
);

  // bytes 0 to 7 in order, most significant bit first
  function automatic logic [15:0] serial(input logic [15:0] start, input logic [63:0] bits);
    logic [15:0] crc;
    logic feedback;
    crc = start;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[15] ^ bits[8*byte_index+bit_index];
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h1021;
        end
      end
    end
    return crc;
  endfunction

  // one column a state or data bit, since the update is linear
  function automatic logic [15:0][79:0] matrix();
    logic [15:0][79:0] result;
    logic [79:0] unit;
    logic [15:0] column;
    result = '0;
    for (int k = 0; k < 80; k++) begin
      unit = 80'(1) << k;
      column = serial(unit[79:64], unit[63:0]);
      for (int i = 0; i < 16; i++) begin
        result[i][k] = column[i];
      end
    end
    return result;
  endfunction

  localparam logic [15:0][79:0] TERMS = matrix();

  for (genvar i = 0; i < 16; i++) begin : g_bit
    assign crc_out[i] = ^({crc_in, data} & TERMS[i]);
  end

endmodule
