// Unknown watch of the final netlist

package bist_watch_pkg;
  bit armed;
endpackage

module bist_watch (
  input logic        clk,
  input logic        rst_n,
  input logic        page_tready,
  input logic        fetch_valid,
  input logic [1:0]  fetch_column,
  input logic [23:0] fetch_group,
  input logic [1:0]  fetch_dest,
  input logic [5:0]  fetch_beats,
  input logic        bitmap_tvalid,
  input logic [63:0] bitmap_tdata,
  input logic        bitmap_tlast,
  input logic [23:0] bitmap_tuser,
  input logic        tdo,
  input logic        tdo_en
);

  // Watch every macro port
  bind fakeram7_64x256 bist_macro_watch #(.ADDRESS_BITS(6)) u_unknown_watch (
    .armed(bist_watch_pkg::armed), .clock(clk), .select(ce_in), .write(we_in), .address(addr_in)
  );
  bind fakeram_256x128 bist_macro_watch #(.ADDRESS_BITS(8)) u_unknown_watch (
    .armed(bist_watch_pkg::armed), .clock(clk), .select(ce_in), .write(we_in), .address(addr_in)
  );
  bind fakeregfile_64x64 bist_macro_watch #(.ADDRESS_BITS(6)) u_write_watch (
    .armed(bist_watch_pkg::armed), .clock(wclk), .select(wen_in), .write(1'b1), .address(waddr_in)
  );
  bind fakeregfile_64x64 bist_macro_watch #(.ADDRESS_BITS(6)) u_read_watch (
    .armed(bist_watch_pkg::armed), .clock(rclk), .select(ren_in), .write(1'b0), .address(raddr_in)
  );

  // Arm the watches when the first core reset ends
  // From then on no control output may be unknown, nor the data beside a
  // valid, nor any macro clock or command. The scan outputs are left out,
  // since they carry no function outside scan mode.
  longint cycle;
  int     samples;
  int     unknowns;

  initial begin
    bist_watch_pkg::armed = 1'b0;
    cycle = 0;
    samples = 0;
    unknowns = 0;
    wait (rst_n === 1'b0);
    @(posedge rst_n);
    bist_watch_pkg::armed = 1'b1;
    $display("[%0d] bist watch: armed as the first core reset ends", cycle);
  end

  always @(posedge clk) begin
    cycle++;
  end

  // Sample the outputs in the middle of each core cycle
  always @(negedge clk) begin
    if (bist_watch_pkg::armed) begin
      samples++;
      if ($isunknown({page_tready, fetch_valid, bitmap_tvalid, tdo, tdo_en})
          || (fetch_valid && $isunknown({fetch_column, fetch_group, fetch_dest, fetch_beats}))
          || (bitmap_tvalid && $isunknown({bitmap_tdata, bitmap_tlast, bitmap_tuser}))) begin
        unknowns++;
        if (unknowns <= 5) begin
          $display("[%0d] bist watch: unknown output: page_tready %b, fetch_valid %b, bitmap_tvalid %b, tdo %b, tdo_en %b",
                   cycle, page_tready, fetch_valid, bitmap_tvalid, tdo, tdo_en);
        end
      end
    end
  end

  final begin
    $display("bist watch: ports: %0d of %0d samples unknown", unknowns, samples);
  end

endmodule
