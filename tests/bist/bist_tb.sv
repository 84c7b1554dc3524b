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

endmodule
