// Four-state reset bench

`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CLK_PERIOD = 1ns;
  localparam realtime TCK_PERIOD = 40ns;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 2000;
  localparam int OUTPUTS = 6;

  logic         clk;
  logic         rst_n;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         tdo_en;
  logic [511:0] page_tdata;
  logic         page_tvalid;
  logic         page_tlast;
  logic [1:0]   page_tdest;
  logic         page_tuser;
  logic         page_tready;
  logic         fetch_valid;
  logic [1:0]   fetch_column;
  logic [23:0]  fetch_group;
  logic [1:0]   fetch_dest;
  logic [5:0]   fetch_beats;
  logic         fetch_ready;
  logic [63:0]  bitmap_tdata;
  logic         bitmap_tvalid;
  logic         bitmap_tlast;
  logic [23:0]  bitmap_tuser;
  logic         bitmap_tready;
  logic         scan_en;
  logic         scan_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  sfe_top u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .page_tdata(page_tdata),
    .page_tvalid(page_tvalid),
    .page_tlast(page_tlast),
    .page_tdest(page_tdest),
    .page_tuser(page_tuser),
    .page_tready(page_tready),
    .fetch_valid(fetch_valid),
    .fetch_column(fetch_column),
    .fetch_group(fetch_group),
    .fetch_dest(fetch_dest),
    .fetch_beats(fetch_beats),
    .fetch_ready(fetch_ready),
    .bitmap_tdata(bitmap_tdata),
    .bitmap_tvalid(bitmap_tvalid),
    .bitmap_tlast(bitmap_tlast),
    .bitmap_tuser(bitmap_tuser),
    .bitmap_tready(bitmap_tready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks from the start
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2) clk = ~clk;
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_PERIOD / 2) tck = ~tck;
    end
  end

  // Drive known inputs into an unknown state
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    page_tdata = '0;
    page_tvalid = 1'b0;
    page_tlast = 1'b0;
    page_tdest = '0;
    page_tuser = 1'b0;
    fetch_ready = 1'b1;
    bitmap_tready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  string names [OUTPUTS] = '{"page_tready", "fetch_valid", "bitmap_tvalid", "bitmap_tlast", "tdo", "tdo_en"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic watching_core;
  logic watching_tap;
  logic [31:0] shifted;
  int shift_count;
  logic in_shift;

  initial begin
    watching_core = 1'b0;
    watching_tap = 1'b0;
    in_shift = 1'b0;
    shift_count = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      first_unknown[i] = 0;
    end
  end

  // Record one sample of an output
  task automatic record(input int index, input logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  // Sample the core's control outputs in the middle of each cycle
  always @(negedge clk) begin
    if (watching_core) begin
      record(0, page_tready);
      record(1, fetch_valid);
      record(2, bitmap_tvalid);
      record(3, bitmap_tlast);
    end
  end

  // Sample tdo and tdo_en where the TAP takes tdi
  always @(posedge tck) begin
    if (watching_tap) begin
      record(4, tdo);
      record(5, tdo_en);
      if (in_shift && shift_count < 32) begin
        shifted[shift_count] = tdo;
        shift_count++;
      end
    end
  end

  // Move the TAP by one tck cycle
  task automatic tap_step(input logic mode);
    @(negedge tck);
    tms = mode;
  endtask

  // Reset the TAP for one period, then read IDCODE through Shift-DR
  initial begin
    #(TCK_PERIOD);
    @(negedge tck);
    trst_n = 1'b1;
    watching_tap = 1'b1;
    $display("xprop: trst_n released at %t", $realtime);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);

    // Shift the 32 bits out, leaving Shift-DR on the last
    @(negedge tck);
    in_shift = 1'b1;
    tms = 1'b0;
    repeat (30) begin
      tap_step(1'b0);
    end
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    in_shift = 1'b0;
  end

  // Reset the core for the minimum length, then let it idle
  initial begin
    int failures;
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    watching_core = 1'b1;
    $display("xprop: %0d reset cycles done at %t, sampling the core's outputs", RESET_CYCLES, $realtime);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xprop: rst_n released at %t", $realtime);
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0 || unknown[i] > 0) begin
        failures++;
        $display("FAIL  %-14s unknown in %0d of %0d samples, first at %t", names[i], unknown[i], samples[i], first_unknown[i]);
      end else begin
        $display("PASS  %-14s unknown in 0 of %0d samples", names[i], samples[i]);
      end
    end
    $display("xprop: IDCODE read through tdo: %h (%0d bits)", shifted, shift_count);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
