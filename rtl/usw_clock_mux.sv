module usw_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // the kit has no mux cell, so one AO22 carries both clocks and only the static select is inverted
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_select),
    .Y  (clk_out)
  );

endmodule
