// Final-netlist BIST bench

module bist_tb;

  sfe_tb u_bench ();

  bist_tap_monitor u_monitor (
    .clk(u_bench.clk),
    .tck(u_bench.tck),
    .trst_n(u_bench.trst_n),
    .tms(u_bench.tms),
    .tdi(u_bench.tdi),
    .tdo(u_bench.tdo),
    .tdo_en(u_bench.tdo_en)
  );

  bist_watch u_watch (
    .clk(u_bench.clk),
    .rst_n(u_bench.rst_n),
    .page_tready(u_bench.page_tready),
    .fetch_valid(u_bench.fetch_valid),
    .fetch_column(u_bench.fetch_column),
    .fetch_group(u_bench.fetch_group),
    .fetch_dest(u_bench.fetch_dest),
    .fetch_beats(u_bench.fetch_beats),
    .bitmap_tvalid(u_bench.bitmap_tvalid),
    .bitmap_tdata(u_bench.bitmap_tdata),
    .bitmap_tlast(u_bench.bitmap_tlast),
    .bitmap_tuser(u_bench.bitmap_tuser),
    .tdo(u_bench.tdo),
    .tdo_en(u_bench.tdo_en)
  );

endmodule
