// Reset synchronizer

module sfe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic release_first;
  logic release_second;

  // Sample the pin through two plain stages, for assertion and release
  // alike. The core resets synchronously, so an asynchronous assertion would
  // only carry the pin's edge through logic into memory pins and clock gates.
  always_ff @(posedge clk) begin
    release_first <= rst_n_in;
    release_second <= release_first;
  end

  // Take the reset straight from the pin in scan mode, so that the tester
  // controls it and the two flops off the chains can't hold the core in reset.
  // The selector is built from kit cells, because synthesis otherwise adds
  // a consensus term that leaves the pin a timing arc to the core's reset
  // even with scan_mode held at 0.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(scan_mode),
    .A2(rst_n_in),
    .B1(scan_mode_n),
    .B2(release_second),
    .Y(rst_n_out)
  );

endmodule
