// Port rules of the top

module sfe_port_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        page_tready,
  input logic        fetch_valid,
  input logic        fetch_ready,
  input logic [1:0]  fetch_column,
  input logic [23:0] fetch_group,
  input logic [1:0]  fetch_dest,
  input logic [5:0]  fetch_beats,
  input logic        bitmap_tvalid,
  input logic        bitmap_tready,
  input logic [63:0] bitmap_tdata,
  input logic        bitmap_tlast,
  input logic [23:0] bitmap_tuser
);

  import sfe_bench_pkg::*;

  logic reset_seen;
  logic was_reset;
  logic [2:0] reset_age;
  logic fetch_held;
  logic [33:0] fetch_fields;
  logic bitmap_held;
  logic [88:0] bitmap_fields;

  initial begin
    reset_seen = 1'b0;
    was_reset = 1'b0;
    reset_age = '0;
    fetch_held = 1'b0;
    bitmap_held = 1'b0;
    fetch_fields = '0;
    bitmap_fields = '0;
  end

  always @(posedge clk) begin
    // outputs low in reset, once the core's two-stage reset synchronizer
    // has passed it on and it has acted for a cycle
    if (rst_n !== 1'b1 && (&reset_age)) begin
      if (page_tready !== 1'b0 || fetch_valid !== 1'b0 || bitmap_tvalid !== 1'b0) begin
        fail($sformatf("in reset: page_tready %b fetch_valid %b bitmap_tvalid %b", page_tready, fetch_valid, bitmap_tvalid));
      end
    end

    // outputs low while a BIST run owns the memories
    if (rst_n === 1'b1 && bist_owns) begin
      if (page_tready !== 1'b0 || fetch_valid !== 1'b0 || bitmap_tvalid !== 1'b0) begin
        fail($sformatf("BIST running: page_tready %b fetch_valid %b bitmap_tvalid %b", page_tready, fetch_valid, bitmap_tvalid));
      end
    end

    // no unknown control output after reset
    if (reset_seen && rst_n === 1'b1) begin
      if ($isunknown(page_tready) || $isunknown(fetch_valid) || $isunknown(bitmap_tvalid)) begin
        fail($sformatf("unknown control output: page_tready %b fetch_valid %b bitmap_tvalid %b", page_tready, fetch_valid, bitmap_tvalid));
      end
      if (fetch_valid === 1'b1 && $isunknown({fetch_column, fetch_group, fetch_dest, fetch_beats})) begin
        fail("unknown fetch fields");
      end
      if (bitmap_tvalid === 1'b1 && $isunknown({bitmap_tdata, bitmap_tlast, bitmap_tuser})) begin
        fail("unknown bitmap fields");
      end
    end

    // a presented request stays, unchanged, until its handshake
    if (rst_n === 1'b1 && was_reset === 1'b0 && reset_seen && !bist_owns) begin
      if (fetch_held && (fetch_valid !== 1'b1 || {fetch_column, fetch_group, fetch_dest, fetch_beats} !== fetch_fields)) begin
        fail("fetch request withdrawn or changed before its handshake");
      end
      if (bitmap_held && (bitmap_tvalid !== 1'b1 || {bitmap_tdata, bitmap_tlast, bitmap_tuser} !== bitmap_fields)) begin
        fail("bitmap word withdrawn or changed before its handshake");
      end
    end
    fetch_held <= (rst_n === 1'b1) && fetch_valid === 1'b1 && fetch_ready !== 1'b1;
    fetch_fields <= {fetch_column, fetch_group, fetch_dest, fetch_beats};
    bitmap_held <= (rst_n === 1'b1) && bitmap_tvalid === 1'b1 && bitmap_tready !== 1'b1;
    bitmap_fields <= {bitmap_tdata, bitmap_tlast, bitmap_tuser};

    was_reset <= (rst_n !== 1'b1);
    reset_age <= {reset_age[1:0], rst_n !== 1'b1};
    if (rst_n !== 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

endmodule
