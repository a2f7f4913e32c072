module rib_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_select;

  assign functional_select = ~test_mode;

  // test_mode is static within a test session, so the select never moves under a running clock
  AO22x1_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_mode)
  );

endmodule
