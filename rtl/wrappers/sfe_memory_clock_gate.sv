// Memory clock gate

module sfe_memory_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Drive the macro's 25 fF clock pins from the gate itself, so that the
  // macro is clocked about as early as the registers beside it.
  ICGx8DC_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
