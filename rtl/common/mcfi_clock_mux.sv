// Test clock mux made of kit cells, so that synthesis keeps one known gate on each clock.
module mcfi_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A(test_mode),
    .Y(func_select)
  );

  // test_mode is static in both modes, so the mux needs no glitch protection.
  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_test),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
