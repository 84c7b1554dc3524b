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

  logic       pipe_scan_en = 1'b0;
  int         pipe_edges = 0;

  sfe_pipe #(.STAGES(3), .WIDTH(8)) u_pipe (.clk(clk), .rst_n(rst_n), .scan_en(pipe_scan_en), .d(pipe_d), .q(pipe_q));
  sfe_pipe #(.STAGES(0), .WIDTH(8)) u_wire (.clk(clk), .rst_n(rst_n), .scan_en(pipe_scan_en), .d(pipe_d), .q(wire_q));

  always @(posedge u_pipe.g_stages.stage_clock) begin
    pipe_edges++;
  end

  // one memory of each kind, idle but for the accesses below
  logic         memory_rst_n = 1'b0;
  logic         memory_scan_en = 1'b0;
  logic         page_clock_enable = 1'b0;
  logic         page_ce = 1'b0;
  logic         page_we = 1'b0;
  logic [5:0]   page_addr = '0;
  logic [255:0] page_wdata = '0;
  logic [255:0] page_rdata;
  logic         page_fail;
  logic         summary_clock_enable = 1'b0;
  logic         summary_ce = 1'b0;
  logic         summary_we = 1'b0;
  logic [7:0]   summary_addr = '0;
  logic [127:0] summary_wdata = '0;
  logic [127:0] summary_rdata;
  logic         summary_fail;
  logic         align_write_clock_enable = 1'b0;
  logic         align_read_clock_enable = 1'b0;
  logic         align_we = 1'b0;
  logic         align_re = 1'b0;
  logic [5:0]   align_waddr = '0;
  logic [5:0]   align_raddr = '0;
  logic [63:0]  align_wdata = '0;
  logic [63:0]  align_rdata;
  logic         align_fail;

  sfe_sram_64x256 u_page (
    .clk(clk), .rst_n(memory_rst_n), .clock_enable(page_clock_enable), .ce(page_ce), .we(page_we),
    .addr(page_addr), .wdata(page_wdata), .rdata(page_rdata),
    .bist_run(1'b0), .bist_valid(1'b0), .bist_write(1'b0), .bist_invert(1'b0), .bist_addr(8'd0),
    .bist_clear(1'b0), .bist_fail(page_fail), .scan_en(memory_scan_en)
  );

  sfe_sram_256x128 u_summary (
    .clk(clk), .rst_n(memory_rst_n), .clock_enable(summary_clock_enable), .ce(summary_ce), .we(summary_we),
    .addr(summary_addr), .wdata(summary_wdata), .rdata(summary_rdata),
    .bist_run(1'b0), .bist_valid(1'b0), .bist_write(1'b0), .bist_invert(1'b0), .bist_addr(8'd0),
    .bist_clear(1'b0), .bist_fail(summary_fail), .scan_en(memory_scan_en)
  );

  sfe_sram_64x64 u_align (
    .clk(clk), .rst_n(memory_rst_n), .write_clock_enable(align_write_clock_enable),
    .read_clock_enable(align_read_clock_enable), .we(align_we), .waddr(align_waddr), .wdata(align_wdata),
    .re(align_re), .raddr(align_raddr), .rdata(align_rdata),
    .bist_run(1'b0), .bist_valid(1'b0), .bist_write(1'b0), .bist_invert(1'b0), .bist_addr(8'd0),
    .bist_clear(1'b0), .bist_fail(align_fail), .scan_en(memory_scan_en)
  );

  // macro clock edges: page, summary, alignment write and read
  int memory_edges [4] = '{0, 0, 0, 0};

  always @(posedge u_page.macro_clock) begin
    memory_edges[0]++;
  end

  always @(posedge u_summary.macro_clock) begin
    memory_edges[1]++;
  end

  always @(posedge u_align.write_clock) begin
    memory_edges[2]++;
  end

  always @(posedge u_align.read_clock) begin
    memory_edges[3]++;
  end

  task automatic clear_memory_edges();
    for (int memory = 0; memory < 4; memory++) begin
      memory_edges[memory] = 0;
    end
  endtask

  function automatic bit memory_edges_are(input int page, input int summary, input int write, input int read);
    return memory_edges[0] == page && memory_edges[1] == summary && memory_edges[2] == write && memory_edges[3] == read;
  endfunction

  function automatic string memory_edge_text();
    return $sformatf("page %0d, summary %0d, alignment write %0d and read %0d",
                     memory_edges[0], memory_edges[1], memory_edges[2], memory_edges[3]);
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);

    $display("synchronizer and pipeline reset values");
    pipe_d = 8'h5A;
    sync_d = 1'b1;
    repeat (2) @(negedge clk);
    check(sync_low == 1'b0 && sync_high == 1'b1, "synchronizer reset values");
    check(pipe_q == 8'h00, "pipeline reset");
    check(wire_q == 8'h5A, "pipeline of no stages");

    $display("pipeline clock gate");
    pipe_d = 8'h00;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    pipe_edges = 0;
    repeat (4) @(negedge clk);
    check(pipe_edges == 0, $sformatf("pipeline clock ran %0d times with every bit 0", pipe_edges));
    pipe_scan_en = 1'b1;
    repeat (3) @(negedge clk);
    check(pipe_edges == 3, $sformatf("%0d pipeline edges in 3 cycles of scan_en", pipe_edges));
    pipe_scan_en = 1'b0;
    pipe_d = 8'h81;
    @(negedge clk);
    pipe_d = 8'h00;
    pipe_edges = 0;
    repeat (2) @(negedge clk);
    check(pipe_q == 8'h81, $sformatf("pipeline output %0h three edges after 81, clock gated", pipe_q));
    repeat (4) @(negedge clk);
    check(pipe_q == 8'h00, "pipeline did not drain to 0");
    check(pipe_edges == 3, $sformatf("%0d pipeline edges to drain a word from the first stage, expected 3", pipe_edges));
    pipe_edges = 0;
    repeat (4) @(negedge clk);
    check(pipe_edges == 0, "pipeline clock ran after draining");
    rst_n = 1'b0;
    pipe_d = 8'h5A;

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

    // The coarse enable must open the macro clock for an access, and the
    // clock must stay still without it, outside BIST and shift.
    $display("memory clock gates");
    repeat (4) @(negedge clk);
    memory_rst_n = 1'b1;
    @(negedge clk);
    clear_memory_edges();
    repeat (8) @(negedge clk);
    check(memory_edges_are(0, 0, 0, 0), {"memory clocks ran while idle: ", memory_edge_text()});
    page_clock_enable = 1'b1;
    page_ce = 1'b1;
    page_we = 1'b1;
    page_addr = 6'd9;
    page_wdata = {8{32'hC0DE_0009}};
    summary_clock_enable = 1'b1;
    summary_ce = 1'b1;
    summary_we = 1'b1;
    summary_addr = 8'd201;
    summary_wdata = {4{32'h5EED_00C9}};
    align_write_clock_enable = 1'b1;
    align_we = 1'b1;
    align_waddr = 6'd33;
    align_wdata = {2{32'hA11C_0021}};
    @(negedge clk);
    page_we = 1'b0;
    summary_we = 1'b0;
    align_write_clock_enable = 1'b0;
    align_we = 1'b0;
    align_read_clock_enable = 1'b1;
    align_re = 1'b1;
    align_raddr = 6'd33;
    @(negedge clk);
    page_clock_enable = 1'b0;
    page_ce = 1'b0;
    summary_clock_enable = 1'b0;
    summary_ce = 1'b0;
    align_read_clock_enable = 1'b0;
    align_re = 1'b0;
    check(page_rdata == {8{32'hC0DE_0009}}, $sformatf("page word read back as %h", page_rdata[31:0]));
    check(summary_rdata == {4{32'h5EED_00C9}}, $sformatf("summary word read back as %h", summary_rdata[31:0]));
    check(align_rdata == {2{32'hA11C_0021}}, $sformatf("alignment word read back as %h", align_rdata[31:0]));
    check(memory_edges_are(2, 2, 1, 1), {"memory clock edges for the accesses: ", memory_edge_text()});
    clear_memory_edges();
    repeat (8) @(negedge clk);
    check(memory_edges_are(0, 0, 0, 0), {"memory clocks ran after the accesses: ", memory_edge_text()});
    check(align_rdata == {2{32'hA11C_0021}}, "alignment read data changed while its clock was gated");
    memory_scan_en = 1'b1;
    repeat (3) @(negedge clk);
    check(memory_edges_are(3, 3, 3, 3), {"memory clocks in 3 cycles of scan_en: ", memory_edge_text()});
    memory_scan_en = 1'b0;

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
