// Memory BIST collar

module sfe_bist_collar #(
  parameter int WORDS = 64,
  parameter int BITS = 256,
  parameter int GROUP_BITS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_run,
  input  logic                     bist_valid,
  input  logic                     bist_write,
  input  logic                     bist_invert,
  input  logic [7:0]               bist_addr,
  input  logic                     bist_clear,
  output logic                     bist_fail,
  output logic                     test_active,
  output logic                     test_enable,
  output logic                     test_write,
  output logic [$clog2(WORDS)-1:0] test_address,
  output logic [BITS-1:0]          test_data,
  input  logic [BITS-1:0]          read_data
);

  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int GROUPS = BITS / GROUP_BITS;

  // address range of this memory
  logic in_range;

  if (ADDRESS_BITS < 8) begin : g_short
    assign in_range = ~|bist_addr[7:ADDRESS_BITS];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // collar stage
  logic test_invert;
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      test_enable <= 1'b0;
      test_write <= 1'b0;
      test_invert <= 1'b0;
      test_address <= '0;
      clear <= 1'b0;
    end else begin
      test_active <= bist_run;
      test_enable <= bist_run && bist_valid && in_range;
      test_write <= bist_write;
      test_invert <= bist_invert;
      test_address <= bist_addr[ADDRESS_BITS-1:0];
      clear <= bist_clear;
    end
  end

  assign test_data = {BITS{test_invert}};

  // read issued, compare due next cycle
  logic check;
  logic expect_ones;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expect_ones <= 1'b0;
    end else begin
      check <= test_enable && !test_write;
      expect_ones <= test_invert;
    end
  end

  // Compare the read word in groups and register each group's result, so
  // that the macro's clock-to-output and the full-width OR never share a cycle.
  logic [GROUPS-1:0] group_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_mismatch <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        group_mismatch[group] <= check && (read_data[group*GROUP_BITS +: GROUP_BITS] != {GROUP_BITS{expect_ones}});
      end
    end
  end

  // Set the sticky fail flag four cycles after the read command reached
  // the collar's inputs. The sequencer's LATENCY must count these four.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear) begin
      bist_fail <= 1'b0;
    end else if (|group_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
