// TAP and BIST bench

module tb_tap;

  import sfe_pkg::*;

  localparam logic [31:0] IDCODE = 32'h35FE_0001;
  localparam int PAGE_COMMAND = 3;
  localparam int PAGE_FAIL = 2;
  localparam int SUMMARY_COMMAND = 1;
  localparam int SUMMARY_FAIL = 1;
  localparam int ALIGN_COMMAND = 2;
  localparam int ALIGN_FAIL = 0;
  localparam int LATENCY = PAGE_COMMAND + 4 + PAGE_FAIL;

  // TCK at 25 MHz, with its edges off the core clock's grid
  localparam real TCK_HALF = 20.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;

  always #0.5 clk = !clk;

  // TAP and sequencer
  logic        bist_start;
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

  sfe_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .bist_start(bist_start),
    .bist_done(done),
    .bist_pass(pass),
    .bist_busy(busy),
    .bist_fail_map(fail_map)
  );

  sfe_mbist #(
    .LATENCY(LATENCY)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start_async(bist_start),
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

  // one memory of each kind, functional ports idle
  logic [12:0]  page_command;
  logic         page_fail;
  logic         page_fail_back;
  logic [255:0] page_rdata;

  sfe_pipe #(.STAGES(PAGE_COMMAND), .WIDTH(13)) u_page_command (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .d(command), .q(page_command));

  sfe_sram_64x256 u_page (
    .clk(clk),
    .rst_n(rst_n),
    .clock_enable(1'b0),
    .ce(1'b0),
    .we(1'b0),
    .addr(6'd0),
    .wdata(256'd0),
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

  logic [12:0]  summary_command;
  logic         summary_fail;
  logic         summary_fail_back;
  logic [127:0] summary_rdata;

  sfe_pipe #(.STAGES(SUMMARY_COMMAND), .WIDTH(13)) u_summary_command (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .d(command), .q(summary_command));

  sfe_sram_256x128 u_summary (
    .clk(clk),
    .rst_n(rst_n),
    .clock_enable(1'b0),
    .ce(1'b0),
    .we(1'b0),
    .addr(8'd0),
    .wdata(128'd0),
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

  logic [12:0] align_command;
  logic        align_fail;
  logic        align_fail_back;
  logic [63:0] align_rdata;

  sfe_pipe #(.STAGES(ALIGN_COMMAND), .WIDTH(13)) u_align_command (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .d(command), .q(align_command));

  sfe_sram_64x64 u_align (
    .clk(clk),
    .rst_n(rst_n),
    .write_clock_enable(1'b0),
    .read_clock_enable(1'b0),
    .we(1'b0),
    .waddr(6'd0),
    .wdata(64'd0),
    .re(1'b0),
    .raddr(6'd0),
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

  assign fail_in = {3'b000, align_fail_back, 1'b0, summary_fail_back, 7'd0, page_fail_back};

  integer errors = 0;

  // reference TAP controller
  typedef enum {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam int STATES = UPDATE_IR + 1;

  function automatic tap_state_t next_state(tap_state_t state, logic tms_value);
    case (state)
      TEST_LOGIC_RESET: return tms_value ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms_value ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: return tms_value ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms_value ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: return tms_value ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms_value ? UPDATE_IR : SHIFT_IR;
      default: return tms_value ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  endfunction

  tap_state_t model_state = TEST_LOGIC_RESET;
  bit         model_reset = 1'b0;
  logic       expected_en = 1'b0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      model_state <= TEST_LOGIC_RESET;
      model_reset <= 1'b1;
    end else begin
      model_state <= next_state(model_state, tms);
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      expected_en <= 1'b0;
    end else begin
      expected_en <= (model_state == SHIFT_IR) || (model_state == SHIFT_DR);
    end
  end

  // tdo_en scoreboard
  // Checks start at the first trst_n pulse, because the model's state is
  // unknown before it.
  int en_checks[STATES];
  int en_high_checks = 0;
  int en_errors = 0;

  task automatic check_tdo_en(input string moment);
    if (!model_reset) begin
      return;
    end
    en_checks[model_state]++;
    if (expected_en === 1'b1) begin
      en_high_checks++;
    end
    if (tdo_en !== expected_en) begin
      en_errors++;
      errors++;
      if (en_errors <= 10) begin
        $display("ERROR at %t: tdo_en is %b in %s 1 ns after %s, expected %b", $realtime, tdo_en, model_state.name(), moment, expected_en);
      end
    end
  endtask

  always @(posedge tck) begin
    #1;
    check_tdo_en("a rising tck edge");
  end

  always @(negedge tck) begin
    #1;
    check_tdo_en("a falling tck edge");
  end

  always @(negedge trst_n) begin
    #1;
    check_tdo_en("trst_n fell");
  end

  // Fail on an empty scoreboard or on a state that the bench never checked.
  task automatic report_tdo_en();
    tap_state_t state;
    int total;
    total = 0;
    for (int index = 0; index < STATES; index++) begin
      state = tap_state_t'(index);
      $display("tdo_en %-16s %5d checks", state.name(), en_checks[index]);
      total += en_checks[index];
      if (en_checks[index] == 0) begin
        errors++;
        $display("ERROR: tdo_en never checked in %s", state.name());
      end
    end
    $display("tdo_en checked %0d times, %0d of them high, %0d errors", total, en_high_checks, en_errors);
    if (total == 0) begin
      errors++;
      $display("ERROR: tdo_en never checked");
    end
    if (en_high_checks == 0) begin
      errors++;
      $display("ERROR: tdo_en never checked where it must be high");
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR at %t: %s", $realtime, message);
    end
  endtask

  // One TCK cycle: set TMS and TDI while TCK is low, sample TDO at the
  // rising edge.
  task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic move(input logic tms_value);
    logic ignored;
    tck_cycle(tms_value, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through an IR scan and back
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tck_cycle(bit_index == 3, code[bit_index], captured[bit_index]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle through a DR scan of the given length and back
  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tck_cycle(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  // A DR scan that pauses after bit pause_at, through Exit1-DR, two
  // cycles of Pause-DR and Exit2-DR
  task automatic shift_dr_paused(input int length, input int pause_at, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tck_cycle(bit_index == length - 1 || bit_index == pause_at, data_in[bit_index], data_out[bit_index]);
      if (bit_index == pause_at) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  // An IR scan that pauses after its second bit
  task automatic shift_ir_paused(input logic [3:0] code, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tck_cycle(bit_index == 3 || bit_index == 1, code[bit_index], captured[bit_index]);
      if (bit_index == 1) begin
        move(1'b0);
        move(1'b0);
        move(1'b1);
        move(1'b0);
      end
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Shift eight bits more than the register holds: the first bits out
  // are its capture, the last eight are the pattern shifted in.
  task automatic check_length(input logic [3:0] code, input int length, input string name);
    logic [31:0] value;
    logic [39:0] out_bits;
    logic [39:0] in_bits;
    load_instruction(code);
    in_bits = 40'h00_0000_0000;
    in_bits[7:0] = 8'hA7;
    out_bits = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int bit_index = 0; bit_index < length + 8; bit_index++) begin
      tck_cycle(bit_index == length + 7, in_bits[bit_index], out_bits[bit_index]);
    end
    move(1'b1);
    move(1'b0);
    value = 32'(out_bits >> length);
    check(value[7:0] == 8'hA7, $sformatf("%s is not %0d bits long: %02h came out", name, length, value[7:0]));
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    check(captured == 4'b0101, $sformatf("IR captured %04b", captured));
  endtask

  task automatic go_reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // Write 0 and then 1 to the start bit, and check each read-back.
  task automatic start_run();
    logic [31:0] value;
    load_instruction(IR_BIST_CTRL);
    shift_dr(1, 32'd0, value);
    shift_dr(1, 32'd1, value);
    check(value[0] == 1'b0, "start bit did not read back 0");
  endtask

  // Poll the status until done, counting polls that saw busy.
  task automatic wait_done(output logic [2:0] status);
    logic [31:0] value;
    int busy_polls;
    int polls;
    busy_polls = 0;
    polls = 0;
    load_instruction(IR_BIST_STATUS);
    do begin
      shift_dr(3, 32'd0, value);
      polls++;
      if (value[2]) begin
        busy_polls++;
      end
    end while (!value[0] && polls < 100);
    status = value[2:0];
    $display("status %03b after %0d polls, %0d of them busy", status, polls, busy_polls);
    check(value[0], "no done within 100 polls");
    check(busy_polls > 0, "busy never seen");
    check(!value[2], "busy together with done");
  endtask

  task automatic read_map(output logic [13:0] map);
    logic [31:0] value;
    load_instruction(IR_BIST_FAIL);
    shift_dr(14, 32'd0, value);
    map = value[13:0];
  endtask

  logic [13:0] expect_map;
  logic [31:0] value;
  logic [3:0]  captured;
  logic [2:0]  status;
  logic [13:0] map;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("expect_map=%h", expect_map)) begin
      expect_map = '0;
    end

    // Both resets, released apart. TRST_N falls after time 0, so that its
    // edge is seen.
    $display("resets");
    #1 trst_n = 1'b0;
    #100.3;
    trst_n = 1'b1;
    #50;
    rst_n = 1'b1;
    check(tdo == 1'b0, "tdo after reset");

    $display("IDCODE after reset");
    move(1'b0);
    shift_dr(32, 32'd0, value);
    check(value == IDCODE, $sformatf("IDCODE %08h after reset", value));

    $display("IR capture and IDCODE");
    shift_ir(IR_IDCODE, captured);
    check(captured == 4'b0101, $sformatf("IR captured %04b", captured));
    shift_dr(32, 32'hFFFF_FFFF, value);
    check(value == IDCODE, $sformatf("IDCODE %08h", value));

    $display("BYPASS and unlisted instructions");
    load_instruction(IR_BYPASS);
    shift_dr(8, 32'h0000_00B5, value);
    check(value[7:0] == 8'h6A, $sformatf("BYPASS shifted %02h", value[7:0]));
    load_instruction(4'b0000);
    shift_dr(8, 32'h0000_00C3, value);
    check(value[7:0] == 8'h86, $sformatf("instruction 0000 shifted %02h", value[7:0]));
    load_instruction(4'b1011);
    shift_dr(8, 32'h0000_0071, value);
    check(value[7:0] == 8'hE2, $sformatf("instruction 1011 shifted %02h", value[7:0]));

    $display("register lengths and pause states");
    check_length(IR_IDCODE, 32, "IDCODE");
    check_length(IR_BYPASS, 1, "BYPASS");
    check_length(IR_BIST_CTRL, 1, "BIST_CTRL");
    check_length(IR_BIST_STATUS, 3, "BIST_STATUS");
    check_length(IR_BIST_FAIL, 14, "BIST_FAIL");
    shift_ir_paused(IR_IDCODE, captured);
    check(captured == 4'b0101, $sformatf("IR captured %04b through Pause-IR", captured));
    shift_dr_paused(32, 12, 32'd0, value);
    check(value == IDCODE, $sformatf("IDCODE %08h through Pause-DR", value));
    go_reset_by_tms();
    shift_dr(32, 32'd0, value);
    check(value == IDCODE, "IDCODE not selected by Test-Logic-Reset");

    $display("status before any run");
    load_instruction(IR_BIST_STATUS);
    shift_dr(3, 32'd7, value);
    check(value[2:0] == 3'b000, $sformatf("status %03b before any run", value[2:0]));
    read_map(map);
    check(map == '0, $sformatf("fail map %014b before any run", map));

    $display("run 1");
    start_run();
    wait_done(status);
    check(status[1] == (expect_map == '0), "pass");
    read_map(map);
    $display("fail map %014b", map);
    check(map == expect_map, $sformatf("fail map %014b, expected %014b", map, expect_map));

    // TAP reset in mid-run: the run goes on and the start bit reads 0.
    $display("run 2 with a TAP reset in mid-run");
    start_run();
    #300;
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    move(1'b0);
    load_instruction(IR_BIST_CTRL);
    shift_dr(1, 32'd0, value);
    check(value[0] == 1'b0, "start bit after TAP reset");
    wait_done(status);
    read_map(map);
    check(map == expect_map, $sformatf("fail map %014b after run 2", map));

    // Test-Logic-Reset through TMS clears the start bit too.
    $display("start bit through Test-Logic-Reset");
    load_instruction(IR_BIST_CTRL);
    shift_dr(1, 32'd1, value);
    go_reset_by_tms();
    load_instruction(IR_BIST_CTRL);
    shift_dr(1, 32'd0, value);
    check(value[0] == 1'b0, "start bit after Test-Logic-Reset");

    // A core reset hides the result.
    $display("core reset");
    wait (done);
    #20.1 rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    load_instruction(IR_BIST_STATUS);
    shift_dr(3, 32'd0, value);
    check(value[2:0] == 3'b000, $sformatf("status %03b after core reset", value[2:0]));
    read_map(map);
    check(map == '0, $sformatf("fail map %014b after core reset", map));
    check(!bist_run, "bist_run after core reset");

    report_tdo_en();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
