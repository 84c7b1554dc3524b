// Filter partition

module sfe_part
  import sfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         page_valid,
  input  logic         page_first,
  input  logic         page_last,
  input  logic [255:0] page_data,

  input  logic [3:0]   cfg_tag,
  input  logic [5:0]   cfg_width,
  input  logic         cfg_packed,
  input  logic         cfg_signed,
  input  logic         cfg_negate,
  input  logic         cfg_null_en,
  input  logic         cfg_null_match,
  input  logic [1:0]   cfg_range_en,
  input  logic [31:0]  cfg_null_code,
  input  logic [31:0]  cfg_low0,
  input  logic [31:0]  cfg_high0,
  input  logic [31:0]  cfg_low1,
  input  logic [31:0]  cfg_high1,

  output logic         sel_valid,
  input  logic         sel_ready,
  output logic [63:0]  sel_data,
  output logic [2:0]   sel_index,
  output logic         sel_last,
  output logic [3:0]   sel_tag,

  input  logic         bist_run,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic         bist_invert,
  input  logic [7:0]   bist_addr,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,

  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // register the page inputs
  logic         load_valid;
  logic         load_first;
  logic         load_last;
  logic [255:0] load_data;
  logic [3:0]   load_tag;
  predicate_t   load_predicate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_first <= 1'b0;
      load_last <= 1'b0;
    end else begin
      load_valid <= page_valid;
      load_first <= page_first;
      load_last <= page_last;
    end
  end

  always_ff @(posedge clk) begin
    load_data <= page_data;
    load_tag <= cfg_tag;
    load_predicate.width <= cfg_width;
    load_predicate.packed_layout <= cfg_packed;
    load_predicate.is_signed <= cfg_signed;
    load_predicate.negate <= cfg_negate;
    load_predicate.null_en <= cfg_null_en;
    load_predicate.null_match <= cfg_null_match;
    load_predicate.range_en <= cfg_range_en;
    load_predicate.null_code <= cfg_null_code;
    load_predicate.low0 <= cfg_low0;
    load_predicate.high0 <= cfg_high0;
    load_predicate.low1 <= cfg_low1;
    load_predicate.high1 <= cfg_high1;
  end

  // register the BIST commands and results
  logic       test_run;
  logic       test_valid;
  logic       test_write;
  logic       test_invert;
  logic [7:0] test_addr;
  logic       test_clear;
  logic [1:0] test_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_run <= 1'b0;
      test_valid <= 1'b0;
      test_write <= 1'b0;
      test_invert <= 1'b0;
      test_addr <= 8'd0;
      test_clear <= 1'b0;
      bist_fail <= 2'b00;
    end else begin
      test_run <= bist_run;
      test_valid <= bist_valid;
      test_write <= bist_write;
      test_invert <= bist_invert;
      test_addr <= bist_addr;
      test_clear <= bist_clear;
      bist_fail <= test_fail;
    end
  end

  // page buffers and scan
  logic [1:0][3:0]   page_tag;
  logic [1:0][5:0]   page_container;
  predicate_t [1:0]  page_predicate;
  logic              credit_ok;
  logic              credit_claim;
  logic [1:0][255:0] read_data;
  logic              read_valid;
  logic              read_buffer;
  logic              read_fresh;
  logic              read_same;
  logic [7:0]        read_shift;
  logic [8:0]        read_row;
  logic [3:0]        read_count;

  sfe_page_buffer u_page_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_first(load_first),
    .load_last(load_last),
    .load_data(load_data),
    .load_tag(load_tag),
    .load_predicate(load_predicate),
    .page_tag(page_tag),
    .page_container(page_container),
    .page_predicate(page_predicate),
    .credit_ok(credit_ok),
    .credit_claim(credit_claim),
    .read_data(read_data),
    .read_valid(read_valid),
    .read_buffer(read_buffer),
    .read_fresh(read_fresh),
    .read_same(read_same),
    .read_shift(read_shift),
    .read_row(read_row),
    .read_count(read_count),
    .bist_run(test_run),
    .bist_valid(test_valid),
    .bist_write(test_write),
    .bist_invert(test_invert),
    .bist_addr(test_addr),
    .bist_clear(test_clear),
    .bist_fail(test_fail)
  );

  // unpack the values
  logic [LANES-1:0][31:0] value;
  logic                   value_valid;
  logic                   value_buffer;
  logic [8:0]             value_row;
  logic [3:0]             value_count;

  sfe_unpack u_unpack (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_data(read_data),
    .read_valid(read_valid),
    .read_buffer(read_buffer),
    .read_fresh(read_fresh),
    .read_same(read_same),
    .read_shift(read_shift),
    .read_row(read_row),
    .read_count(read_count),
    .page_container(page_container),
    .page_predicate(page_predicate),
    .value(value),
    .value_valid(value_valid),
    .value_buffer(value_buffer),
    .value_row(value_row),
    .value_count(value_count)
  );

  // select each stage's predicate
  logic [31:0] low0;
  logic [31:0] high0;
  logic [31:0] low1;
  logic [31:0] high1;
  logic [31:0] null_code;
  logic        negate;
  logic        null_en;
  logic        null_match;
  logic [1:0]  range_en;
  logic        pack_valid;
  logic [8:0]  pack_row;
  logic [3:0]  pack_count;
  logic [3:0]  pack_tag;

  sfe_predicate u_predicate (
    .clk(clk),
    .rst_n(rst_n),
    .page_tag(page_tag),
    .page_predicate(page_predicate),
    .value_valid(value_valid),
    .value_buffer(value_buffer),
    .value_row(value_row),
    .value_count(value_count),
    .low0(low0),
    .high0(high0),
    .low1(low1),
    .high1(high1),
    .null_code(null_code),
    .negate(negate),
    .null_en(null_en),
    .null_match(null_match),
    .range_en(range_en),
    .pack_valid(pack_valid),
    .pack_row(pack_row),
    .pack_count(pack_count),
    .pack_tag(pack_tag)
  );

  // test every value
  logic [LANES-1:0] pack_match;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sfe_lane u_lane (
      .clk(clk),
      .value(value[lane]),
      .low0(low0),
      .high0(high0),
      .low1(low1),
      .high1(high1),
      .null_code(null_code),
      .negate(negate),
      .null_en(null_en),
      .null_match(null_match),
      .range_en(range_en),
      .match(pack_match[lane])
    );
  end

  // pack the selection words
  sfe_sel_pack u_sel_pack (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pack_valid(pack_valid),
    .pack_row(pack_row),
    .pack_count(pack_count),
    .pack_tag(pack_tag),
    .pack_match(pack_match),
    .credit_claim(credit_claim),
    .credit_ok(credit_ok),
    .sel_valid(sel_valid),
    .sel_ready(sel_ready),
    .sel_data(sel_data),
    .sel_index(sel_index),
    .sel_last(sel_last),
    .sel_tag(sel_tag)
  );

  // Scan chains are stitched in the layout, so the outputs stay tied low
  // here and the column number, which the top tracks, is not kept.
  assign scan_out = 6'd0;

endmodule
