// Partition under scan shift

module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  sfe_part u_part (
    .clk(clk),
    .rst_n(1'b1),
    .page_valid(1'b0),
    .page_first(1'b0),
    .page_last(1'b0),
    .page_data('0),
    .cfg_tag('0),
    .cfg_width('0),
    .cfg_packed(1'b0),
    .cfg_signed(1'b0),
    .cfg_negate(1'b0),
    .cfg_null_en(1'b0),
    .cfg_null_match(1'b0),
    .cfg_range_en('0),
    .cfg_null_code('0),
    .cfg_low0('0),
    .cfg_high0('0),
    .cfg_low1('0),
    .cfg_high1('0),
    .sel_valid(),
    .sel_ready(1'b0),
    .sel_data(),
    .sel_index(),
    .sel_last(),
    .sel_tag(),
    .bist_run(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_invert(1'b0),
    .bist_addr('0),
    .bist_clear(1'b0),
    .bist_fail(),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out(scan_out[5:0])
  );

  assign scan_out[23:6] = '0;

endmodule
