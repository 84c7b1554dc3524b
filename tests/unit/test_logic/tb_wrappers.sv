// Clock gate, synchronizer and pipeline bench

module tb_wrappers;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  integer errors = 0;

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR at %t: %s", $realtime, message);
    end
  endtask

  // clock gate
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  sfe_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // synchronizers with both reset values
  logic sync_d = 1'b0;
  logic sync_low;
  logic sync_high;

  sfe_sync #(.RESET_VALUE(1'b0)) u_sync_low (.clk(clk), .rst_n(rst_n), .d(sync_d), .q(sync_low));
  sfe_sync #(.RESET_VALUE(1'b1)) u_sync_high (.clk(clk), .rst_n(rst_n), .d(sync_d), .q(sync_high));

  // reset synchronizer
  logic reset_in = 1'b0;
  logic scan_mode = 1'b0;
  logic reset_out;

  sfe_reset_sync u_reset_sync (.clk(clk), .rst_n_in(reset_in), .scan_mode(scan_mode), .rst_n_out(reset_out));

  // pipelines of three stages and of none
  logic [7:0] pipe_d = 8'h00;
  logic [7:0] pipe_q;
  logic [7:0] wire_q;

  sfe_pipe #(.STAGES(3), .WIDTH(8)) u_pipe (.clk(clk), .rst_n(rst_n), .d(pipe_d), .q(pipe_q));
  sfe_pipe #(.STAGES(0), .WIDTH(8)) u_wire (.clk(clk), .rst_n(rst_n), .d(pipe_d), .q(wire_q));

  initial begin
    $timeformat(-9, 1, " ns", 0);

    $display("synchronizer and pipeline reset values");
    pipe_d = 8'h5A;
    sync_d = 1'b1;
    repeat (2) @(negedge clk);
    check(sync_low == 1'b0 && sync_high == 1'b1, "synchronizer reset values");
    check(pipe_q == 8'h00, "pipeline reset");
    check(wire_q == 8'h5A, "pipeline of no stages");

    $display("synchronizer latency");
    rst_n = 1'b1;
    sync_d = 1'b0;
    @(negedge clk);
    check(sync_high == 1'b1, "synchronizer changed after one edge");
    @(negedge clk);
    check(sync_high == 1'b0, "synchronizer did not change after two edges");
    #0.2 sync_d = 1'b1;
    @(negedge clk);
    check(sync_low == 1'b0, "synchronizer rose after one edge");
    @(negedge clk);
    check(sync_low == 1'b1, "synchronizer did not rise after two edges");

    // A word set at one falling edge leaves the third stage three rising
    // edges later, so each check sees the word of two steps before.
    $display("pipeline latency");
    for (int step = 0; step < 8; step++) begin
      pipe_d = 8'(step * 17 + 3);
      @(negedge clk);
      if (step >= 2) begin
        check(pipe_q == 8'((step - 2) * 17 + 3), $sformatf("pipeline output %0h at step %0d", pipe_q, step));
      end
    end

    $display("reset synchronizer");
    check(reset_out == 1'b0, "reset output while the input is low");
    @(negedge clk);
    reset_in = 1'b1;
    @(negedge clk);
    check(reset_out == 1'b0, "reset released after one edge");
    @(negedge clk);
    check(reset_out == 1'b1, "reset not released after two edges");
    // The pin's fall is sampled through the same two stages as its rise.
    #0.2 reset_in = 1'b0;
    #0.01;
    check(reset_out == 1'b1, "reset asserted before a clock edge");
    @(negedge clk);
    check(reset_out == 1'b1, "reset asserted after one edge");
    @(negedge clk);
    check(reset_out == 1'b0, "reset not asserted after two edges");
    scan_mode = 1'b1;
    #0.1 reset_in = 1'b1;
    #0.01;
    check(reset_out == 1'b1, "scan mode does not pass the pin");
    #0.1 reset_in = 1'b0;
    #0.01;
    check(reset_out == 1'b0, "scan mode does not pass the pin low");
    scan_mode = 1'b0;

    $display("clock gate");
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gated clock ran while disabled");
    enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, $sformatf("%0d gated edges in 4 enabled cycles", gated_edges));
    // A change of enable while the clock is high must wait for the next cycle.
    @(posedge clk);
    #0.2 enable = 1'b0;
    check(gated_clk == 1'b1, "gated clock cut while high");
    @(negedge clk);
    gated_edges = 0;
    @(posedge clk);
    #0.2 enable = 1'b1;
    check(gated_clk == 1'b0, "gated clock glitched on a late enable");
    @(negedge clk);
    check(gated_edges == 0, "late enable passed an edge");
    enable = 1'b0;
    test_enable = 1'b1;
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, "test enable does not force the clock on");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
