// Bitmap sink with back-pressure

module sfe_bitmap_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] bitmap_tdata,
  input  logic        bitmap_tvalid,
  input  logic        bitmap_tlast,
  input  logic [23:0] bitmap_tuser,
  output logic        bitmap_tready
);

  import sfe_stim_pkg::*;
  import sfe_bench_pkg::*;

  rng_c rng;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    rng = new(longint'(seed) * 5 + 2);
    bitmap_tready = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && bitmap_tvalid === 1'b1 && bitmap_tready === 1'b1) begin
      on_bitmap(bitmap_tdata, bitmap_tlast, bitmap_tuser);
    end
    bitmap_tready <= !bitmap_hold && rng.chance(bitmap_ready_rate);
  end

endmodule
