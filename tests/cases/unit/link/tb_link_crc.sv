module tb_link_crc;

  logic [15:0] crc_in;
  logic [63:0] data;
  logic [15:0] crc_out;
  logic [15:0] check;
  int          errors;

  usw_crc16 u_dut (
    .crc_in  (crc_in),
    .data    (data),
    .crc_out (crc_out)
  );

  // bit-serial reference, most significant bit first
  function automatic logic [15:0] serial_byte(input logic [15:0] start, input logic [7:0] value);
    logic [15:0] crc;
    crc = start;
    for (int b = 7; b >= 0; b--) begin
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ value[b]) ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] serial_beat(input logic [15:0] start, input logic [63:0] bits);
    logic [15:0] crc;
    crc = start;
    for (int j = 0; j < 8; j++) begin
      crc = serial_byte(crc, bits[8*j+:8]);
    end
    return crc;
  endfunction

  initial begin
    errors = 0;

    // published check value of "123456789"
    check = 16'hFFFF;
    for (int j = 0; j < 9; j++) begin
      check = serial_byte(check, 8'h31 + 8'(j));
    end
    if (check != 16'h29B1) begin
      errors++;
      $display("reference gives %h for the check string", check);
    end

    // random states and beats
    for (int i = 0; i < 20000; i++) begin
      crc_in = 16'($urandom);
      data = {$urandom, $urandom};
      #1;
      if (crc_out != serial_beat(crc_in, data)) begin
        errors++;
        $display("crc mismatch: in %h data %h got %h expected %h", crc_in, data, crc_out, serial_beat(crc_in, data));
      end
    end

    if (errors == 0) begin
      $display("PASS tb_link_crc");
    end else begin
      $error("FAIL tb_link_crc: %0d errors", errors);
    end
    $finish;
  end

endmodule
