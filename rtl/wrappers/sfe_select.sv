// Late select

module sfe_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] if_high,
  input  logic [WIDTH-1:0] if_low,
  output logic [WIDTH-1:0] result
);

  // Build each bit from a kit AND-OR cell, so that the select stays on the
  // last gate. Synthesis else folds a late select into the logic of both
  // inputs, a few gates from the register.
  logic select_n;

  INVx1_ASAP7_75t_R u_inverter (
    .A(select),
    .Y(select_n)
  );

  for (genvar position = 0; position < WIDTH; position++) begin : g_bit
    AO22x1_ASAP7_75t_R u_cell (
      .A1(select),
      .A2(if_high[position]),
      .B1(select_n),
      .B2(if_low[position]),
      .Y(result[position])
    );
  end

endmodule
