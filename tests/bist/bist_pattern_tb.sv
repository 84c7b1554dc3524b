// BIST sequence of the tester's pattern

module bist_pattern_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BIST_FAIL = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam realtime TCK_PERIOD = 40ns;
  localparam int RUN_IDLE = 56;

  logic         clk;
  logic         rst_n;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic         page_tready;
  logic         fetch_valid;
  logic [1:0]   fetch_column;
  logic [23:0]  fetch_group;
  logic [1:0]   fetch_dest;
  logic [5:0]   fetch_beats;
  logic [63:0]  bitmap_tdata;
  logic         bitmap_tvalid;
  logic         bitmap_tlast;
  logic [23:0]  bitmap_tuser;
  logic [23:0]  scan_out;

  real          period_ns;
  real          clk_rise_ps;
  bit           clock_set;
  logic [31:0]  idcode;
  int           errors;
  int           cycles;
  logic         tap_reset_level;
  logic         core_reset_level;
  int           trace;

  // The page stream is idle and the test inputs are off, as on a tester
  // that runs the BIST alone.
  sfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .page_tdata(512'd0),
    .page_tvalid(1'b0),
    .page_tlast(1'b0),
    .page_tdest(2'd0),
    .page_tuser(1'b0),
    .page_tready(page_tready),
    .fetch_valid(fetch_valid),
    .fetch_column(fetch_column),
    .fetch_group(fetch_group),
    .fetch_dest(fetch_dest),
    .fetch_beats(fetch_beats),
    .fetch_ready(1'b1),
    .bitmap_tdata(bitmap_tdata),
    .bitmap_tvalid(bitmap_tvalid),
    .bitmap_tlast(bitmap_tlast),
    .bitmap_tuser(bitmap_tuser),
    .bitmap_tready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  bist_tap_monitor u_monitor (
    .clk(clk),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  bist_watch u_watch (
    .clk(clk),
    .rst_n(rst_n),
    .page_tready(page_tready),
    .fetch_valid(fetch_valid),
    .fetch_column(fetch_column),
    .fetch_group(fetch_group),
    .fetch_dest(fetch_dest),
    .fetch_beats(fetch_beats),
    .bitmap_tvalid(bitmap_tvalid),
    .bitmap_tdata(bitmap_tdata),
    .bitmap_tlast(bitmap_tlast),
    .bitmap_tuser(bitmap_tuser),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  // Core clock from +period_ns, each edge on the picosecond nearest its
  // exact time
  // The first rising edge comes at +clk_rise_ps, half a period by default.
  // One TCK cycle holds a whole number of clk cycles, so this sets the
  // phase of clk against tck, which a tester's separate sources leave free.
  initial begin
    longint edges;
    clk = 1'b0;
    wait (clock_set);
    edges = 0;
    forever begin
      #(real'(longint'(clk_rise_ps + real'(edges) * period_ns * 500.0 + 0.5)) * 1ps - $realtime);
      clk = ~clk;
      edges++;
    end
  end

  task automatic fail(string message);
    errors++;
    $display("[%0d] ERROR: %s", u_monitor.cycle, message);
  endtask

  // One TCK cycle as a tester applies it
  // The inputs change as the cycle starts with TCK low, tdo is strobed at
  // the rising edge in the middle, and TCK falls at the end. With
  // +tap_trace, each cycle goes into the trace as it was applied and
  // strobed, with the state and output enable that the monitor expects.
  task automatic cycle(input bit mode, input bit data, output logic sampled);
    trst_n = tap_reset_level;
    rst_n = core_reset_level;
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2);
    sampled = tdo;
    if (trace != 0) begin
      $fdisplay(trace, "%0d %b %b %b %b %b %b %b %s", cycles, trst_n, tms, tdi, rst_n, tdo, tdo_en,
                u_monitor.enable, u_monitor.state.name());
    end
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
    cycles++;
  endtask

  task automatic idle(input int count);
    logic unused;
    repeat (count) begin
      cycle(1'b0, 1'b0, unused);
    end
  endtask

  // Shift a register from Shift-xR to Exit1-xR
  task automatic shift(input int bits, input logic [31:0] data, output logic [31:0] captured);
    logic sampled;
    captured = '0;
    for (int position = 0; position < bits; position++) begin
      cycle(position == bits - 1, data[position], sampled);
      captured[position] = sampled;
    end
  endtask

  // Instruction scan from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code);
    logic unused;
    logic [31:0] captured;
    cycle(1'b1, 1'b0, unused);
    cycle(1'b1, 1'b0, unused);
    cycle(1'b0, 1'b0, unused);
    cycle(1'b0, 1'b0, unused);
    shift(4, {28'd0, code}, captured);
    cycle(1'b1, 1'b0, unused);
    cycle(1'b0, 1'b0, unused);
    if (captured[3:0] !== 4'b0101) begin
      fail($sformatf("instruction register captured %b, expected 0101", captured[3:0]));
    end
  endtask

  // Data scan from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_dr(input int bits, input logic [31:0] data, output logic [31:0] captured);
    logic unused;
    cycle(1'b1, 1'b0, unused);
    cycle(1'b0, 1'b0, unused);
    cycle(1'b0, 1'b0, unused);
    shift(bits, data, captured);
    cycle(1'b1, 1'b0, unused);
    cycle(1'b0, 1'b0, unused);
  endtask

  task automatic expect_data(input string what, input int bits, input logic [31:0] data, input logic [31:0] expected);
    logic [31:0] captured;
    logic [31:0] mask;
    mask = (bits == 32) ? '1 : (32'd1 << bits) - 1;
    scan_dr(bits, data, captured);
    if ((captured & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads 0x%0h, expected 0x%0h", what, captured & mask, expected & mask));
    end
  endtask

  initial begin
    string trace_path;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_rise_ps = period_ns * 500.0;
    void'($value$plusargs("clk_rise_ps=%f", clk_rise_ps));
    clock_set = 1'b1;
    errors = 0;
    if (clk_rise_ps < 0.0 || clk_rise_ps >= period_ns * 1000.0) begin
      fail($sformatf("+clk_rise_ps=%0.3f is not within one clk period", clk_rise_ps));
    end
    cycles = 0;
    idcode = 32'h35FE_0001;
    void'($value$plusargs("idcode=%h", idcode));
    trace = 0;
    if ($value$plusargs("tap_trace=%s", trace_path)) begin
      trace = $fopen(trace_path, "w");
      if (trace == 0) begin
        fail($sformatf("can't write the TAP trace %s", trace_path));
      end else begin
        $fdisplay(trace, "# tck period %0.3f ns, clk period %0.6f ns, first rising clk edge at %0.3f ps", TCK_PERIOD / 1ns,
                  period_ns, clk_rise_ps);
        $fdisplay(trace, "cycle trst_n tms tdi rst_n tdo tdo_en expected_tdo_en state");
      end
    end
    tck = 1'b0;
    tap_reset_level = 1'b0;
    core_reset_level = 1'b0;
    $display("[0] pattern run: clk period %0.6f ns, first rising edge at %0.3f ps, IDCODE 0x%08x expected",
             period_ns, clk_rise_ps, idcode);

    // Both resets for four TCK cycles, 160 ns
    idle(4);
    tap_reset_level = 1'b1;
    core_reset_level = 1'b1;
    idle(1);

    // Identification and bypass
    expect_data("IDCODE after trst_n", 32, 32'd0, idcode);
    scan_ir(IR_BYPASS);
    expect_data("BYPASS", 8, 32'hB3, 32'h66);
    scan_ir(IR_BIST_STATUS);
    expect_data("BIST_STATUS before the run", 3, 32'd0, 32'b000);

    // Start the run: write 0, then 1
    scan_ir(IR_BIST_CTRL);
    expect_data("start bit before the run", 1, 32'd0, 32'd0);
    expect_data("start bit", 1, 32'd1, 32'd0);

    // Wait in Run-Test/Idle, then read the status and the map
    scan_ir(IR_BIST_STATUS);
    idle(RUN_IDLE);
    expect_data("BIST_STATUS after the run", 3, 32'd0, 32'b011);
    scan_ir(IR_BIST_FAIL);
    expect_data("BIST_FAIL", 14, 32'd0, 32'd0);

    // A TAP reset keeps the result
    tap_reset_level = 1'b0;
    idle(1);
    tap_reset_level = 1'b1;
    idle(1);
    expect_data("IDCODE after the second trst_n", 32, 32'd0, idcode);
    scan_ir(IR_BIST_STATUS);
    expect_data("BIST_STATUS after trst_n", 3, 32'd0, 32'b011);

    // A core reset clears it
    core_reset_level = 1'b0;
    idle(1);
    core_reset_level = 1'b1;
    idle(1);
    expect_data("BIST_STATUS after rst_n", 3, 32'd0, 32'b000);
    idle(2);

    $display("[%0d] pattern run: %0d TCK cycles, %0d errors", u_monitor.cycle, cycles, errors);
    if (trace != 0) begin
      $fclose(trace);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
