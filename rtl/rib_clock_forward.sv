module rib_clock_forward (
  input  logic clk,
  input  logic enable,
  output logic clk_out
);

  // a kit cell, so that the layout can hang this gate on the clock tree by name
  AND2x2_ASAP7_75t_R u_gate (
    .Y (clk_out),
    .A (clk),
    .B (enable)
  );

endmodule
