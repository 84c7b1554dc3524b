// Stand-ins for the proofs

// The kit's clock gate. The proof script turns each register behind it
// into a register with an enable.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

// The memories' clock gate, which clocks only a macro. The macro is cut out
// and modelled on the proof's clock, so the gate drops out with it.
(* blackbox *)
module ICGx8DC_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
endmodule

// The macros, which the proof cuts out and models in its wrapper.
(* blackbox *)
module fakeram7_64x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [5:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);
endmodule

(* blackbox *)
module fakeregfile_64x64 (
  input         wclk,
  input         rclk,
  input         wen_in,
  input         ren_in,
  input  [5:0]  waddr_in,
  input  [5:0]  raddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);
endmodule
