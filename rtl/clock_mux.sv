module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  // test_mode is static in every mode, so a plain AND-OR is glitch free here
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (functional_clk),
    .B2 (functional_select),
    .Y  (clk_out)
  );

endmodule
