// BIST sequencer and collar bench

module tb_mbist;

  // command and fail pipeline depths of the three memories
  localparam int PAGE_COMMAND = 3;
  localparam int PAGE_FAIL = 2;
  localparam int SUMMARY_COMMAND = 1;
  localparam int SUMMARY_FAIL = 1;
  localparam int ALIGN_COMMAND = 2;
  localparam int ALIGN_FAIL = 0;
  localparam int COLLAR = 4;
  localparam int LATENCY = PAGE_COMMAND + COLLAR + PAGE_FAIL;
  localparam int OPERATIONS = 2560;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start_async = 1'b1;

  always #0.5 clk = !clk;

  // sequencer
  logic        bist_run;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_invert;
  logic [7:0]  bist_addr;
  logic        bist_clear;
  logic [13:0] fail_in;
  logic        done;
  logic        pass;
  logic        busy;
  logic [13:0] fail_map;

  sfe_mbist #(
    .LATENCY(LATENCY)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start_async(start_async),
    .bist_run(bist_run),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_invert(bist_invert),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .fail_in(fail_in),
    .done(done),
    .pass(pass),
    .busy(busy),
    .fail_map(fail_map)
  );

  logic [12:0] command;

  assign command = {bist_run, bist_valid, bist_write, bist_invert, bist_addr, bist_clear};

  // page buffer memory
  logic [12:0]  page_command;
  logic         page_fail;
  logic         page_fail_back;
  logic         page_ce = 1'b0;
  logic         page_we = 1'b0;
  logic [5:0]   page_addr = '0;
  logic [255:0] page_wdata = '0;
  logic [255:0] page_rdata;

  sfe_pipe #(.STAGES(PAGE_COMMAND), .WIDTH(13)) u_page_command (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .d(command), .q(page_command));

  sfe_sram_64x256 u_page (
    .clk(clk),
    .rst_n(rst_n),
    .clock_enable(page_ce),
    .ce(page_ce),
    .we(page_we),
    .addr(page_addr),
    .wdata(page_wdata),
    .rdata(page_rdata),
    .bist_run(page_command[12]),
    .bist_valid(page_command[11]),
    .bist_write(page_command[10]),
    .bist_invert(page_command[9]),
    .bist_addr(page_command[8:1]),
    .bist_clear(page_command[0]),
    .bist_fail(page_fail),
    .scan_en(1'b0)
  );

  sfe_pipe #(.STAGES(PAGE_FAIL), .WIDTH(1)) u_page_fail (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .d(page_fail), .q(page_fail_back));

  // summary memory
  logic [12:0]  summary_command;
  logic         summary_fail;
  logic         summary_fail_back;
  logic         summary_ce = 1'b0;
  logic         summary_we = 1'b0;
  logic [7:0]   summary_addr = '0;
  logic [127:0] summary_wdata = '0;
  logic [127:0] summary_rdata;

  sfe_pipe #(.STAGES(SUMMARY_COMMAND), .WIDTH(13)) u_summary_command (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .d(command), .q(summary_command));

  sfe_sram_256x128 u_summary (
    .clk(clk),
    .rst_n(rst_n),
    .clock_enable(summary_ce),
    .ce(summary_ce),
    .we(summary_we),
    .addr(summary_addr),
    .wdata(summary_wdata),
    .rdata(summary_rdata),
    .bist_run(summary_command[12]),
    .bist_valid(summary_command[11]),
    .bist_write(summary_command[10]),
    .bist_invert(summary_command[9]),
    .bist_addr(summary_command[8:1]),
    .bist_clear(summary_command[0]),
    .bist_fail(summary_fail),
    .scan_en(1'b0)
  );

  sfe_pipe #(.STAGES(SUMMARY_FAIL), .WIDTH(1)) u_summary_fail (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .d(summary_fail), .q(summary_fail_back));

  // alignment memory
  logic [12:0] align_command;
  logic        align_fail;
  logic        align_fail_back;
  logic        align_we = 1'b0;
  logic [5:0]  align_waddr = '0;
  logic [63:0] align_wdata = '0;
  logic        align_re = 1'b0;
  logic [5:0]  align_raddr = '0;
  logic [63:0] align_rdata;

  sfe_pipe #(.STAGES(ALIGN_COMMAND), .WIDTH(13)) u_align_command (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .d(command), .q(align_command));

  sfe_sram_64x64 u_align (
    .clk(clk),
    .rst_n(rst_n),
    .write_clock_enable(align_we),
    .read_clock_enable(align_re),
    .we(align_we),
    .waddr(align_waddr),
    .wdata(align_wdata),
    .re(align_re),
    .raddr(align_raddr),
    .rdata(align_rdata),
    .bist_run(align_command[12]),
    .bist_valid(align_command[11]),
    .bist_write(align_command[10]),
    .bist_invert(align_command[9]),
    .bist_addr(align_command[8:1]),
    .bist_clear(align_command[0]),
    .bist_fail(align_fail),
    .scan_en(1'b0)
  );

  sfe_pipe #(.STAGES(ALIGN_FAIL), .WIDTH(1)) u_align_fail (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .d(align_fail), .q(align_fail_back));

  // Stand in for a collar whose fail arrives at the latest legal cycle,
  // LATENCY cycles after the last operation left the sequencer.
  logic late_fail = 1'b0;

  assign fail_in = {late_fail, 2'b00, align_fail_back, 1'b0, summary_fail_back, 7'd0, page_fail_back};

  integer errors = 0;

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR at %t: %s", $realtime, message);
    end
  endtask

  // expected operation n of March C- over 256 addresses
  task automatic expected_op(input int n, output logic write, output logic invert, output logic [7:0] address);
    int element;
    int step;
    logic second;
    logic background;
    if (n < 256) begin
      write = 1'b1;
      invert = 1'b0;
      address = 8'(n);
    end else if (n < 2304) begin
      element = 1 + (n - 256) / 512;
      step = (n - 256) % 512;
      second = step[0];
      background = (element == 2) || (element == 4);
      write = second;
      invert = second ? !background : background;
      address = (element >= 3) ? 8'(255 - step / 2) : 8'(step / 2);
    end else begin
      write = 1'b0;
      invert = 1'b0;
      address = 8'(n - 2304);
    end
  endtask

  // Check every command against March C- at mid-cycle, where all
  // registered outputs are settled.
  int   op_count = 0;
  int   clear_count = 0;
  int   cycle = 0;
  int   last_op_cycle = -1;
  int   done_cycle = -1;
  logic inject_late = 1'b0;
  logic done_previous = 1'b0;
  logic expect_write;
  logic expect_invert;
  logic [7:0] expect_address;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && bist_clear) begin
      clear_count <= clear_count + 1;
      check(op_count == 0, "bist_clear after the first operation");
      check(bist_run, "bist_clear without bist_run");
    end
    if (rst_n && bist_valid) begin
      expected_op(op_count, expect_write, expect_invert, expect_address);
      check(bist_run, "operation without bist_run");
      check(bist_write == expect_write && bist_invert == expect_invert && bist_addr == expect_address,
            $sformatf("operation %0d is write %0b invert %0b address %0d, expected %0b %0b %0d",
                      op_count, bist_write, bist_invert, bist_addr, expect_write, expect_invert, expect_address));
      check(last_op_cycle < 0 || last_op_cycle == cycle - 1, "gap between operations");
      op_count <= op_count + 1;
      last_op_cycle <= cycle;
      if (op_count == OPERATIONS - 1 && inject_late) begin
        fork
          begin
            repeat (LATENCY) @(negedge clk);
            late_fail = 1'b1;
          end
        join_none
      end
    end
    done_previous <= done;
    if (rst_n && done && !done_previous && done_cycle < 0) begin
      done_cycle <= cycle;
    end
    if (bist_clear) begin
      late_fail = 1'b0;
    end
  end

  // functional write and read through a wrapper
  task automatic functional_test();
    logic [255:0] page_word;
    logic [127:0] summary_word;
    logic [63:0]  align_word;
    $display("functional access to the three memories");
    page_word = {8{32'hA5C3_0F01}};
    summary_word = {4{32'h1234_5678}};
    align_word = 64'hFEDC_BA98_7654_3210;
    @(negedge clk);
    page_ce = 1'b1;
    page_we = 1'b1;
    page_addr = 6'd9;
    page_wdata = page_word;
    summary_ce = 1'b1;
    summary_we = 1'b1;
    summary_addr = 8'd200;
    summary_wdata = summary_word;
    align_we = 1'b1;
    align_waddr = 6'd33;
    align_wdata = align_word;
    @(negedge clk);
    page_wdata = ~page_word;
    page_addr = 6'd10;
    summary_wdata = 128'h1;
    summary_addr = 8'd201;
    align_wdata = ~align_word;
    align_waddr = 6'd34;
    @(negedge clk);
    // overwrite word 200 to see that a write replaces it
    summary_wdata = 128'h2;
    summary_addr = 8'd200;
    align_we = 1'b0;
    page_we = 1'b0;
    page_addr = 6'd9;
    align_re = 1'b1;
    align_raddr = 6'd33;
    @(negedge clk);
    check(page_rdata == page_word, "page buffer read-back");
    check(align_rdata == align_word, "alignment read-back");
    check(summary_rdata == summary_word, "summary read of the old word in its write cycle");
    summary_ce = 1'b0;
    summary_we = 1'b0;
    page_ce = 1'b0;
    align_re = 1'b0;
    @(negedge clk);
    check(page_rdata == page_word, "page buffer output kept while ce is low");
    check(align_rdata == align_word, "alignment output kept while re is low");
    summary_ce = 1'b1;
    summary_addr = 8'd200;
    @(negedge clk);
    summary_ce = 1'b0;
    check(summary_rdata == 128'h2, "summary write replaces the word");
  endtask

  // run one BIST and check its outcome
  task automatic bist_run_test(input logic [13:0] expect_map, input int run);
    int start_cycle;
    op_count = 0;
    clear_count = 0;
    last_op_cycle = -1;
    done_cycle = -1;
    $display("run %0d: start", run);
    @(negedge clk);
    start_async = 1'b0;
    repeat (4) @(negedge clk);
    #0.3 start_async = 1'b1;
    start_cycle = cycle;
    wait (done_cycle >= 0 || cycle > start_cycle + 4000);
    @(negedge clk);
    $display("run %0d: done after %0d cycles, %0d operations, pass %0b, map %014b",
             run, done_cycle - start_cycle, op_count, pass, fail_map);
    check(done_cycle >= 0, "no done within 4000 cycles");
    check(op_count == OPERATIONS, "operation count");
    check(clear_count == 1, "bist_clear pulses");
    check(done_cycle - last_op_cycle == LATENCY + 1, $sformatf("done %0d cycles after the last operation", done_cycle - last_op_cycle));
    check(!busy, "busy after done");
    check(bist_run, "bist_run fell after done");
    check(fail_map == expect_map, $sformatf("fail map %014b, expected %014b", fail_map, expect_map));
    check(pass == (expect_map == '0), "pass");
  endtask

  logic [13:0] expect_map;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("expect_map=%h", expect_map)) begin
      expect_map = '0;
    end
    inject_late = $test$plusargs("late_fail");

    // Hold start high through reset release: no run may follow.
    $display("reset with the start level high");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    check(!bist_run && !busy && !done, "a start level high at reset release started a run");

    functional_test();

    bist_run_test(expect_map, 1);

    // Remove the planted faults, so that the second run must clear the
    // fail flags that the first one set.
    if ($test$plusargs("heal_after_first")) begin
      $display("faults removed");
      u_page.u_macro.fault_on = 1'b0;
      u_summary.u_macro.fault_on = 1'b0;
      u_align.u_macro.fault_on = 1'b0;
      expect_map = '0;
    end
    bist_run_test(expect_map, 2);

    // Reset ends the run and hands the memories back.
    $display("reset after the run");
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!bist_run && !done && !busy, "BIST state after reset");
    functional_test();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
