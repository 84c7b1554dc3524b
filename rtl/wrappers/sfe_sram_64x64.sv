// Alignment store register file

module sfe_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_clock_enable,
  input  logic        read_clock_enable,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_run,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_invert,
  input  logic [7:0]  bist_addr,
  input  logic        bist_clear,
  output logic        bist_fail,
  input  logic        scan_en
);

  logic        test_active;
  logic        test_enable;
  logic        test_write;
  logic [5:0]  test_address;
  logic [63:0] test_data;

  sfe_bist_collar #(
    .WORDS(64),
    .BITS(64)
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

  // BIST input mux, writes on the write port and reads on the read port
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  assign macro_wen = test_active ? (test_enable && test_write) : we;
  assign macro_waddr = test_active ? test_address : waddr;
  assign macro_wdata = test_active ? test_data : wdata;
  assign macro_ren = test_active ? (test_enable && !test_write) : re;
  assign macro_raddr = test_active ? test_address : raddr;

  // Gate each port's clock with its coarse enable. The collar's
  // test_active holds both open through a BIST run, which needs every edge.
  logic write_clock;
  logic read_clock;

  sfe_memory_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_clock_enable || test_active),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  sfe_memory_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_clock_enable || test_active),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  fakeregfile_64x64 u_macro (
    .wclk(write_clock),
    .rclk(read_clock),
    .wen_in(macro_wen),
    .ren_in(macro_ren),
    .waddr_in(macro_waddr),
    .raddr_in(macro_raddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
