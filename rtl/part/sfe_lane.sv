// Comparator lane

module sfe_lane (
  input  logic        clk,

  input  logic [31:0] value,

  input  logic [31:0] low0,
  input  logic [31:0] high0,
  input  logic [31:0] low1,
  input  logic [31:0] high1,
  input  logic [31:0] null_code,

  input  logic        negate,
  input  logic        null_en,
  input  logic        null_match,
  input  logic [1:0]  range_en,

  output logic        match
);

  // register the value
  logic [31:0] value_q;

  always_ff @(posedge clk) begin
    value_q <= value;
  end

  // compare against both ranges and the NULL code
  logic above_low0;
  logic below_high0;
  logic above_low1;
  logic below_high1;
  logic is_null;

  always_ff @(posedge clk) begin
    above_low0 <= value_q >= low0;
    below_high0 <= value_q <= high0;
    above_low1 <= value_q >= low1;
    below_high1 <= value_q <= high1;
    is_null <= value_q == null_code;
  end

  // combine into the row's match bit
  logic hit;

  assign hit = (range_en[0] && above_low0 && below_high0) || (range_en[1] && above_low1 && below_high1);
  assign match = null_en && is_null ? null_match : hit ^ negate;

endmodule
