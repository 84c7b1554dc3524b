// Top under scan shift

module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  sfe_top u_top (
    .clk(clk),
    .rst_n(1'b1),
    .tck(1'b0),
    .trst_n(1'b0),
    .tms(1'b0),
    .tdi(1'b0),
    .tdo(),
    .page_tdata('0),
    .page_tvalid(1'b0),
    .page_tlast(1'b0),
    .page_tdest('0),
    .page_tuser(1'b0),
    .page_tready(),
    .fetch_valid(),
    .fetch_column(),
    .fetch_group(),
    .fetch_dest(),
    .fetch_beats(),
    .fetch_ready(1'b0),
    .bitmap_tdata(),
    .bitmap_tvalid(),
    .bitmap_tlast(),
    .bitmap_tuser(),
    .bitmap_tready(1'b0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
