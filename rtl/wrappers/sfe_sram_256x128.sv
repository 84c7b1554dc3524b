// Zone summary SRAM

module sfe_sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clock_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_run,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic         bist_invert,
  input  logic [7:0]   bist_addr,
  input  logic         bist_clear,
  output logic         bist_fail,
  input  logic         scan_en
);

  logic         test_active;
  logic         test_enable;
  logic         test_write;
  logic [7:0]   test_address;
  logic [127:0] test_data;

  sfe_bist_collar #(
    .WORDS(256),
    .BITS(128)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_run(bist_run),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_invert(bist_invert),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .test_active(test_active),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_address(test_address),
    .test_data(test_data),
    .read_data(rdata)
  );

  // BIST input mux
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  assign macro_ce = test_active ? test_enable : ce;
  assign macro_we = test_active ? test_write : we;
  assign macro_addr = test_active ? test_address : addr;
  assign macro_wdata = test_active ? test_data : wdata;

  // Gate the macro clock with the coarse enable. The collar's test_active
  // holds it open through a BIST run, which needs every edge.
  logic macro_clock;

  sfe_memory_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable || test_active),
    .test_enable(scan_en),
    .gated_clk(macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clock),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

endmodule
