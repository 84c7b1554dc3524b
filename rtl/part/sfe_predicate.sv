// Lane predicate registers

module sfe_predicate
  import sfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0][3:0]  page_tag,
  input  predicate_t [1:0] page_predicate,

  input  logic             value_valid,
  input  logic             value_buffer,
  input  logic [8:0]       value_row,
  input  logic [3:0]       value_count,

  output logic [31:0]      low0,
  output logic [31:0]      high0,
  output logic [31:0]      low1,
  output logic [31:0]      high1,
  output logic [31:0]      null_code,

  output logic             negate,
  output logic             null_en,
  output logic             null_match,
  output logic [1:0]       range_en,

  output logic             pack_valid,
  output logic [8:0]       pack_row,
  output logic [3:0]       pack_count,
  output logic [3:0]       pack_tag
);

  // Load the bounds of the value entering the compare stage, with bit 31
  // inverted for a signed column to match the unpacker's values.
  predicate_t  entering;
  logic [31:0] sign_flip;

  assign entering = page_predicate[value_buffer];
  assign sign_flip = {entering.is_signed, 31'd0};

  logic       compare_valid;
  logic       compare_buffer;
  logic [8:0] compare_row;
  logic [3:0] compare_count;

  always_ff @(posedge clk) begin
    low0 <= entering.low0 ^ sign_flip;
    high0 <= entering.high0 ^ sign_flip;
    low1 <= entering.low1 ^ sign_flip;
    high1 <= entering.high1 ^ sign_flip;
    null_code <= entering.null_code ^ sign_flip;
    compare_buffer <= value_buffer;
    compare_row <= value_row;
    compare_count <= value_count;
  end

  // load the match rule for the combine stage
  predicate_t comparing;

  assign comparing = page_predicate[compare_buffer];

  always_ff @(posedge clk) begin
    negate <= comparing.negate;
    null_en <= comparing.null_en;
    null_match <= comparing.null_match;
    range_en <= comparing.range_en;
    pack_tag <= page_tag[compare_buffer];
    pack_row <= compare_row;
    pack_count <= compare_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      compare_valid <= value_valid;
      pack_valid <= compare_valid;
    end
  end

endmodule
