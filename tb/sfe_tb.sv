// Caliper-SFE top-level testbench

module sfe_tb;

  import sfe_ref_pkg::*;
  import sfe_stim_pkg::*;
  import sfe_bench_pkg::*;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BIST_FAIL = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h15FE_0001;
  localparam int RESET_CYCLES = 8;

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

  real period_ns;
  string test;
  string tests [$];
  int seed;
  rng_c rng;
  bit filler_on;
  bit shuffle_on;
  longint cycle_limit;
  bit finished;

  sfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
`ifndef NO_TDO_EN
    .tdo_en(tdo_en),
`endif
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

  sfe_fabric u_fabric (
    .clk(clk),
    .rst_n(rst_n),
    .fetch_valid(fetch_valid),
    .fetch_column(fetch_column),
    .fetch_group(fetch_group),
    .fetch_dest(fetch_dest),
    .fetch_beats(fetch_beats),
    .fetch_ready(fetch_ready),
    .page_tdata(page_tdata),
    .page_tvalid(page_tvalid),
    .page_tlast(page_tlast),
    .page_tdest(page_tdest),
    .page_tuser(page_tuser),
    .page_tready(page_tready)
  );

  sfe_bitmap_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .bitmap_tdata(bitmap_tdata),
    .bitmap_tvalid(bitmap_tvalid),
    .bitmap_tlast(bitmap_tlast),
    .bitmap_tuser(bitmap_tuser),
    .bitmap_tready(bitmap_tready)
  );

  sfe_tap_driver u_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // Release 1.0 has no tdo_en. Its bench runs are built with NO_TDO_EN,
  // which leaves the port out and checks tdo alone.
`ifdef NO_TDO_EN
  localparam bit TDO_EN_PORT = 1'b0;
`else
  localparam bit TDO_EN_PORT = 1'b1;
`endif

  sfe_tap_monitor #(
    .ENABLE_PORT(TDO_EN_PORT)
  ) u_tap_monitor (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdo(tdo),
    .tdo_en(tdo_en)
  );

  sfe_port_monitor u_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .page_tready(page_tready),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_column(fetch_column),
    .fetch_group(fetch_group),
    .fetch_dest(fetch_dest),
    .fetch_beats(fetch_beats),
    .bitmap_tvalid(bitmap_tvalid),
    .bitmap_tready(bitmap_tready),
    .bitmap_tdata(bitmap_tdata),
    .bitmap_tlast(bitmap_tlast),
    .bitmap_tuser(bitmap_tuser)
  );

  // core clock from +period_ns
  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // TAP clock, 25 MHz, with its edges away from the core clock's
  initial begin
    tck = 1'b0;
    #(13.3ns);
    forever begin
      #(20ns);
      tck = ~tck;
    end
  end

  // Both resets from time zero, scan off. The resets fall just after time
  // zero, so that a random start state still sees their asserting edges.
  initial begin
    rst_n = 1'b1;
    trst_n = 1'b1;
    #(0.1ns);
    rst_n = 1'b0;
    trst_n = 1'b0;
  end

  // Hold the design's assertions off until the first reset has reached every
  // unit. The core reset is synchronized in both directions, so for its first
  // few edges the units still see the random start state.
  initial begin
    $assertoff(0, dut);
    repeat (RESET_CYCLES) begin
      @(posedge clk);
    end
    $asserton(0, dut);
  end

  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // verdict
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    u_tap_monitor.summary();
    info($sformatf("%s done, %0d batches launched, %0d errors", test, launched, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdogs: a cycle limit for the run, and no handshake for long while
  // work is owed
  always @(posedge clk) begin
    if (!finished && errors >= 20) begin
      info("stopping after 20 errors");
      finish_run();
    end
    if (!finished && cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    if (!finished && !bitmap_hold && !idle() && cycle - last_progress > 20000) begin
      fail("watchdog: no handshake for 20000 cycles while bitmaps are owed");
      finish_run();
    end
  end

  function automatic beat_t filler();
    return filler_on ? rng.beat() : '0;
  endfunction

  // Queue a batch's commands and start checking it. Column and summary
  // commands may go in any order before the batch command.
  function automatic track_c send_batch(batch_c batch);
    beat_t beats [$];
    beat_t swap;
    int other;
    track_c track;
    for (int column = 0; column < COLUMNS; column++) begin
      if (batch.configured[column]) begin
        beats.push_back(column_beat(batch.bank, column, batch.columns[column], filler()));
      end
    end
    for (int index = 0; index < batch.groups; index++) begin
      beats.push_back(summary_beat(batch.bank, index, batch.summary_min[index], batch.summary_max[index], filler()));
    end
    if (shuffle_on) begin
      for (int position = beats.size() - 1; position > 0; position--) begin
        other = rng.below(position + 1);
        swap = beats[position];
        beats[position] = beats[other];
        beats[other] = swap;
      end
    end
    track = launch(batch);
    foreach (beats[position]) begin
      push_config(beats[position], track, 1'b0);
    end
    push_config(batch_beat(batch.bank, batch.groups, batch.first, batch.term_mask, batch.term_en, filler()), track, 1'b1);
    info($sformatf("batch %0d: bank %0d, groups 0x%06x + %0d, live %04b, %0d pruned", batch.number, batch.bank, batch.first, batch.groups, batch.live(), pruned_count(track)));
    return track;
  endfunction

  function automatic int pruned_count(track_c track);
    int count;
    count = 0;
    for (int index = 0; index < track.batch.groups; index++) begin
      count += track.pruned[index];
    end
    return count;
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_fetches(track_c track, int groups);
    while (!finished && !track.done && track.groups_fetched() < groups) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_done(track_c track);
    while (!track.done && !finished) begin
      @(posedge clk);
    end
  endtask

  // all checked, then a quiet spell in which no stray output may appear
  task automatic settle();
    while (!idle() && !finished) begin
      @(posedge clk);
    end
    wait_cycles(200);
  endtask

  // batches under the source's rule: a batch's commands only after the
  // batch two before it has finished
  task automatic run_batches(batch_c batches [$]);
    track_c tracks [$];
    foreach (batches[position]) begin
      if (position >= 2) begin
        wait_done(tracks[position - 2]);
      end
      tracks.push_back(send_batch(batches[position]));
    end
    foreach (tracks[position]) begin
      wait_done(tracks[position]);
    end
  endtask

  // core reset of the given length, asserted and released between edges
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    abort_all();
    bist_owns = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  // TAP reset of the given length, from the middle of a tck low phase
  task automatic tap_reset(realtime length);
    @(negedge tck);
    #(5ns);
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
  endtask

  task automatic power_on();
    wait_cycles(RESET_CYCLES + 2);
    #(45ns);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    u_tap.idle(1);
    wait_cycles(4);
  endtask

  // instruction then data scan; the instruction register must capture 0101
  task automatic tap_access(input logic [3:0] code, input int bits, input logic [31:0] data, output logic [31:0] value);
    logic [3:0] captured;
    u_tap.scan_ir(code, captured);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b, expected 0101", captured));
    end
    u_tap.scan_dr(bits, data, value);
  endtask

  task automatic expect_idcode(string when);
    logic [31:0] value;
    u_tap.scan_dr(32, 32'd0, value);
    if (value !== IDCODE) begin
      fail($sformatf("%s: data register reads 0x%08x, expected IDCODE 0x%08x", when, value, IDCODE));
    end
  endtask

  task automatic read_status(output logic [2:0] status);
    logic [31:0] value;
    tap_access(IR_BIST_STATUS, 3, 32'd0, value);
    status = value[2:0];
  endtask

  // Scan BIST_STATUS, already the instruction, with its capture at the
  // given time or up to a TCK period after it. A data scan from
  // Run-Test/Idle captures on its third rising TCK edge.
  task automatic status_at(realtime moment, output logic [2:0] status);
    logic [31:0] value;
    while ($realtime + 120ns < moment) begin
      u_tap.idle(1);
    end
    u_tap.scan_dr(3, 32'd0, value);
    status = value[2:0];
  endtask

  // A small batch that shows the core works. The handshake watchdog counts
  // from its start, since a BIST run or TAP work may have kept the ports
  // quiet for long before it.
  task automatic short_traffic(int number);
    batch_c batch;
    track_c track;
    if (idle()) begin
      last_progress = cycle;
    end
    batch = random_batch(rng, number, 1'(number), 24'(number * 16), 3);
    track = send_batch(batch);
    wait_done(track);
  endtask

  // ---------------------------------------------------------------------
  // runs

  task automatic run_workload();
    batch_c batch;
    track_c track;
    int pages;
    real interval;
    batch = workload_batch(rng, 0, 1'b0, 24'h000100, 32);
    track = send_batch(batch);
    wait_done(track);
    settle();
    pages = page_starts.size();
    if (pages != 4 * batch.groups) begin
      fail($sformatf("workload delivered %0d pages, expected %0d", pages, 4 * batch.groups));
    end
    if (pages >= 34) begin
      interval = real'(page_starts[pages - 17] - page_starts[16]) / real'(pages - 33);
      $display("FIGURE page_interval_cycles %0.2f", interval);
      // The steady window of the stream, the same pages as the interval:
      // first beat of the 17th page to that of the 17th from the end. Sign-off
      // takes power and drop over this window (specification, Power).
      $display("FIGURE power_window_from_ns %0.1f", page_start_times[16]);
      $display("FIGURE power_window_to_ns %0.1f", page_start_times[pages - 17]);
    end
  endtask

  task automatic run_widths();
    batch_c batches [$];
    filler_on = 1'b1;
    for (int variant = 0; variant < 28; variant++) begin
      batches.push_back(widths_batch(rng, variant, 1'(variant), 24'h010000 + 24'(variant * 8), variant));
    end
    run_batches(batches);
    settle();
  endtask

  task automatic run_prune();
    batch_c batches [$];
    batches.push_back(rules_batch(rng, 0, 1'b0, 24'h020000));
    batches.push_back(disjoint_batch(rng, 1, 1'b1, 24'h020100));
    batches.push_back(or_batch(rng, 2, 1'b0, 24'h020200));
    batches.push_back(disjoint_batch(rng, 3, 1'b1, 24'h020300));
    for (int variant = 0; variant < 3; variant++) begin
      batches.push_back(tree_batch(rng, 4 + variant, 1'(variant), 24'h020400 + 24'(variant * 16), variant));
    end
    run_batches(batches);
    settle();
  endtask

  task automatic run_stalls();
    batch_c batches [$];
    fetch_ready_rate = 400;
    bitmap_ready_rate = 300;
    gap_rate = 300;
    junk_rate = 100;
    config_first = 1'b0;
    filler_on = 1'b1;
    shuffle_on = 1'b1;
    for (int number = 0; number < 4; number++) begin
      batches.push_back(random_batch(rng, number, 1'(number), 24'h030000 + 24'(number * 32), 10));
    end
    run_batches(batches);
    settle();
  endtask

  task automatic run_batches_test();
    batch_c first_batch;
    batch_c second_batch;
    batch_c reload;
    track_c first_track;
    track_c second_track;
    track_c reload_track;
    bit [31:0] minimum [COLUMNS];
    bit [31:0] maximum [COLUMNS];
    first_batch = large_batch(rng, 0, 1'b0, 24'h040000);
    second_batch = large_batch(rng, 1, 1'b1, 24'h040080);
    reload = reload_batch(rng, 2, 1'b0, 24'h041000);
    first_track = send_batch(first_batch);

    // next batch's commands while pages of the first are owed
    while (!finished && !first_track.done && !(first_track.groups_fetched() >= 4 && first_track.pages_owed())) begin
      @(posedge clk);
    end
    second_track = send_batch(second_batch);
    while (!finished && second_track.config_cycle < 0) begin
      @(posedge clk);
    end
    if (first_track.done) begin
      fail("the second batch's commands were held until the first batch finished");
    end
    wait_done(first_track);

    // decoy summaries before the real ones in the reused bank
    for (int index = 0; index < reload.groups; index++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        minimum[column] = reload.summary_min[index][column];
        maximum[column] = reload.summary_max[index][column];
      end
      minimum[2] = 32'd17 - minimum[2];
      maximum[2] = 32'd17 - maximum[2];
      push_config(summary_beat(reload.bank, index, minimum, maximum, '0), null, 1'b0);
    end
    reload_track = send_batch(reload);
    wait_done(second_track);
    wait_done(reload_track);
    settle();

    // A source that breaks the rule: the first command for a bank still in
    // use may be taken, but it is held inside and the stream stalls behind
    // it until the bank's last bitmap word, so the batch's last command can't
    // be taken before then. The scoreboard shows that nothing changed.
    bitmap_hold = 1'b1;
    first_track = send_batch(random_batch(rng, 3, 1'b1, 24'h042000, 4));
    while (!finished && !first_track.done && !(first_track.config_cycle >= 0 && first_track.all_settled())) begin
      @(posedge clk);
    end
    second_track = send_batch(random_batch(rng, 4, 1'b1, 24'h042010, 4));
    wait_cycles(300);
    if (second_track.config_cycle >= 0) begin
      fail($sformatf("every command of a batch for a bank in use was taken by cycle %0d, before the bank was free", second_track.config_cycle));
    end
    bitmap_hold = 1'b0;
    wait_done(first_track);
    wait_done(second_track);
    if (second_track.config_cycle >= 0 && second_track.config_cycle <= first_track.done_cycle) begin
      fail("the last command for a bank in use was taken before the bank's last bitmap word");
    end
    settle();
  endtask

  task automatic run_slots();
    batch_c batch;
    track_c track;
    int started;
    bitmap_hold = 1'b1;
    batch = slots_batch(rng, 0, 1'b0, 24'h050000, 40);
    track = send_batch(batch);

    // wait until the engine stops asking for pages
    wait_cycles(200);
    while (!finished && cycle - last_progress < 1500) begin
      @(posedge clk);
    end
    started = 0;
    for (int index = 0; index < batch.groups; index++) begin
      started += (track.delivered[index] != 4'b0000);
    end
    info($sformatf("bitmaps held: %0d groups have pages, %0d fetched in full", started, track.groups_fetched_all()));
    if (started < 8) begin
      fail($sformatf("only %0d groups received pages while bitmaps were held, so the eight slots were never full", started));
    end
    if (track.groups_fetched_all() == batch.groups) begin
      fail("every group was fetched while no bitmap could leave");
    end
    bitmap_hold = 1'b0;
    wait_done(track);
    settle();
  endtask

  // rst_n alone in mid-traffic, with a command in the first cycle after
  task automatic reset_in_traffic(int number, string label);
    batch_c batch;
    batch_c next_batch;
    track_c track;
    batch = workload_batch(rng, number, 1'b0, 24'h060000 + 24'(number * 64), 12);
    next_batch = random_batch(rng, number + 1, 1'b1, 24'h060000 + 24'(number * 64 + 32), 4);
    track = send_batch(batch);
    wait_fetches(track, 5);
    wait_cycles(rng.below(60));
    info($sformatf("%s: rst_n for %0d cycles", label, RESET_CYCLES));
    @(negedge clk);
    rst_n = 1'b0;
    abort_all();
    repeat (RESET_CYCLES) begin
      @(negedge clk);
    end
    track = send_batch(next_batch);
    rst_n = 1'b1;
    wait_done(track);
    settle();
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic unused;
    batch_c batch;
    track_c track;

    // rst_n alone keeps the TAP's instruction
    u_tap.scan_ir(IR_BIST_STATUS, value[3:0]);
    reset_in_traffic(0, "core reset in traffic");
    u_tap.scan_dr(32, 32'd0, value);
    if (value !== 32'd0) begin
      fail($sformatf("after rst_n alone, BIST_STATUS reads 0x%08x, expected 0", value));
    end

    // rst_n alone with a fetch held and a bitmap word held
    batch = workload_batch(rng, 10, 1'b0, 24'h061000, 12);
    track = send_batch(batch);
    wait_fetches(track, 3);
    fetch_ready_rate = 0;
    bitmap_hold = 1'b1;
    wait_cycles(300);
    info("core reset with requests held");
    core_reset(RESET_CYCLES);
    fetch_ready_rate = 1000;
    bitmap_hold = 1'b0;
    short_traffic(11);

    // trst_n alone during a data scan, while traffic runs
    batch = random_batch(rng, 12, 1'b0, 24'h062000, 10);
    track = send_batch(batch);
    u_tap.scan_ir(IR_BYPASS, value[3:0]);
    u_tap.step(1'b1, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    u_tap.step(1'b0, 1'b0, unused);
    repeat (5) begin
      u_tap.step(1'b0, 1'b1, unused);
    end
    info("TAP reset during a data scan");
    #(5ns);
    trst_n = 1'b0;
    #(40ns);
    trst_n = 1'b1;
    u_tap.idle(1);
    expect_idcode("first access after trst_n");
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    if (value[0] !== 1'b0) begin
      fail("BIST start bit is not 0 after trst_n");
    end
    wait_done(track);
    settle();

    // both resets at their minimum lengths, in three orders
    for (int order = 0; order < 3; order++) begin
      batch = workload_batch(rng, 20 + order, 1'b0, 24'h063000 + 24'(order * 32), 10);
      track = send_batch(batch);
      u_tap.scan_ir(IR_BYPASS, value[3:0]);
      wait_fetches(track, 4);
      info($sformatf("both resets, order %0d", order));
      fork
        begin
          if (order == 1) begin
            #(30ns);
          end
          core_reset(RESET_CYCLES);
        end
        begin
          if (order == 0) begin
            #(3ns);
          end
          @(negedge tck);
          #(5ns);
          trst_n = 1'b0;
          #(40ns);
          trst_n = 1'b1;
        end
      join
      u_tap.idle(1);
      expect_idcode("first access after both resets");
      short_traffic(30 + order);
      settle();
    end
  endtask

  // Outcome of a start transfer cut by a reset: the run started and ends
  // passing, or it never started. Either way traffic works afterwards.
  task automatic crossing_case(int kind, int offset);
    logic [31:0] value;
    logic unused;
    logic [2:0] status;
    realtime update_time;
    int polls;

    // start bit to 0 and a clean core
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    core_reset(RESET_CYCLES);
    wait_cycles(4);

    // write 1 and cut the transfer
    u_tap.scan_dr_to_update(1, 32'd1, value);
    update_time = $realtime + 20ns;
    fork
      u_tap.step(1'b0, 1'b0, unused);
      begin
        #(update_time - $realtime + offset * period_ns * 1ns + period_ns * 0.3ns);
        if (kind != 1) begin
          rst_n = 1'b0;
          abort_all();
        end
        if (kind != 0) begin
          trst_n = 1'b0;
        end
        fork
          begin
            if (kind != 1) begin
              repeat (RESET_CYCLES) begin
                @(negedge clk);
              end
              rst_n = 1'b1;
            end
          end
          begin
            if (kind != 0) begin
              #(40ns);
              trst_n = 1'b1;
            end
          end
        join
      end
    join
    u_tap.idle(1);
    wait_cycles(20);

    read_status(status);
    info($sformatf("status %03b after the reset", status));
    if (status == 3'b100) begin
      bist_owns = 1'b1;
      polls = 0;
      while (status == 3'b100 && polls < 20) begin
        read_status(status);
        polls++;
      end
      if (status !== 3'b011) begin
        fail($sformatf("reset kind %0d at offset %0d: started run ends with status %03b", kind, offset, status));
      end
      core_reset(RESET_CYCLES);
    end else if (status !== 3'b000) begin
      fail($sformatf("reset kind %0d at offset %0d: status %03b is neither started nor idle", kind, offset, status));
      core_reset(RESET_CYCLES);
    end
    short_traffic(kind * 16 + offset + 4);
    read_status(status);
    if (status !== 3'b000) begin
      fail($sformatf("reset kind %0d at offset %0d: status %03b after traffic", kind, offset, status));
    end
  endtask

  task automatic run_crossing();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -2; offset <= 6; offset++) begin
        info($sformatf("crossing: %s at clk cycle %0d of the start transfer", (kind == 0) ? "rst_n" : ((kind == 1) ? "trst_n" : "both resets"), offset));
        crossing_case(kind, offset);
      end
    end
    settle();
  endtask

  // split a path at its dots, or a list at its commas
  function automatic void split_names(string path, ref string names [$], input byte separator = ".");
    string name;
    names.delete();
    name = "";
    for (int position = 0; position <= path.len(); position++) begin
      if (position == path.len() || path[position] == separator) begin
        if (name.len() > 0) begin
          names.push_back(name);
        end
        name = "";
      end else begin
        name = {name, string'(path[position])};
      end
    end
  endfunction

  // Map bits of the macros that +fault_macro names. It holds one or more
  // paths separated by commas, and a path names every macro whose instance
  // path holds its names in a row, so u_zone names both summary memories.
  // The macro models plant the fault by the same rule. A path that names
  // no macro of the map fails the run.
  function automatic logic [13:0] planted_map();
    string target;
    string item;
    string macros [14];
    string macro_names [$];
    string item_names [$];
    logic [13:0] map;
    bit known;
    bit same;
    for (int part = 0; part < 4; part++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        macros[2 * part + buffer] = $sformatf("u_part%0d.u_page_buffer.g_memory[%0d].u_memory.u_macro", part, buffer);
      end
    end
    for (int memory = 0; memory < 2; memory++) begin
      macros[8 + memory] = $sformatf("u_zone.g_memory[%0d].u_sram.u_macro", memory);
    end
    for (int column = 0; column < 4; column++) begin
      macros[10 + column] = $sformatf("u_align.g_memory[%0d].u_sram.u_macro", column);
    end
    map = 14'd0;
    if (!$value$plusargs("fault_macro=%s", target)) begin
      return map;
    end
    target = {target, ","};
    item = "";
    for (int position = 0; position < target.len(); position++) begin
      if (target[position] != ",") begin
        item = {item, string'(target[position])};
      end else if (item.len() > 0) begin
        split_names(item, item_names);
        known = 1'b0;
        foreach (macros[bit_index]) begin
          split_names(macros[bit_index], macro_names);
          for (int start = 0; start + item_names.size() <= macro_names.size(); start++) begin
            same = 1'b1;
            foreach (item_names[index]) begin
              if (macro_names[start + index] != item_names[index]) begin
                same = 1'b0;
              end
            end
            if (same) begin
              map[bit_index] = 1'b1;
              known = 1'b1;
            end
          end
        end
        if (!known) begin
          fail($sformatf("+fault_macro item %s names no macro of the failing-macro map", item));
        end
        item = "";
      end
    end
    return map;
  endfunction

  task automatic run_bist(bit faulty);
    logic [31:0] value;
    logic [3:0] captured;
    logic [2:0] status;
    logic [13:0] expected_map;
    int polls;
    realtime started;
    expected_map = 14'd0;
    if (faulty) begin
      expected_map = planted_map();
      if (expected_map == 14'd0) begin
        fail("bist_fault needs +fault_macro naming at least one macro of the map");
      end
    end

    // identification and bypass
    expect_idcode("after power-on");
    tap_access(IR_IDCODE, 32, 32'd0, value);
    if (value !== IDCODE) begin
      fail($sformatf("IDCODE reads 0x%08x", value));
    end
    u_tap.scan_ir(IR_IDCODE, captured, 1);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b in a paused scan", captured));
    end
    u_tap.scan_dr(32, 32'd0, value, 12);
    if (value !== IDCODE) begin
      fail($sformatf("IDCODE reads 0x%08x in a paused scan", value));
    end
    tap_access(IR_BYPASS, 8, 32'hB3, value);
    if (value[7:0] !== 8'h66) begin
      fail($sformatf("BYPASS returns 0x%02x for 0xB3, expected 0x66", value[7:0]));
    end
    tap_access(4'b0110, 8, 32'h5A, value);
    if (value[7:0] !== 8'hB4) begin
      fail($sformatf("unlisted instruction returns 0x%02x for 0x5A, expected 0xB4 as BYPASS", value[7:0]));
    end
    read_status(status);
    if (status !== 3'b000) begin
      fail($sformatf("BIST_STATUS reads %03b before any run", status));
    end

    // traffic before the run
    short_traffic(1);
    settle();

    // start: write 0, then 1
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    if (value[0] !== 1'b0) begin
      fail("BIST start bit is not 0 after power-on");
    end
    u_tap.scan_dr(1, 32'd1, value);
    started = $realtime - 20ns;
    info("BIST started");
    wait_cycles(12);
    bist_owns = 1'b1;

    // poll, with a TAP reset during the run
    read_status(status);
    if (status !== 3'b100) begin
      fail($sformatf("BIST_STATUS reads %03b just after the start, expected busy", status));
    end
    tap_reset(40ns);
    u_tap.idle(1);

    // Time the run from the start bit's update, which came half a TCK
    // period before the scan returned. March C- is 2,560 operations at one
    // a cycle, so done can't show before then. The run must be done 2,640
    // cycles after the start, read through the TAP's two-stage synchronizer.
    u_tap.scan_ir(IR_BIST_STATUS, captured);
    status_at(started + 2500 * period_ns * 1ns, status);
    if (status !== 3'b100) begin
      fail($sformatf("BIST_STATUS reads %03b 2,500 cycles after the start, expected busy", status));
    end
    status_at(started + 2640 * period_ns * 1ns + 120ns, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("BIST_STATUS reads %03b 2,640 cycles after the start, expected done", status));
    end
    polls = 0;
    while (status[0] !== 1'b1 && polls < 20) begin
      read_status(status);
      polls++;
    end
    info($sformatf("BIST_STATUS %03b after %0d polls", status, polls));
    if (status !== {1'b0, !faulty, 1'b1}) begin
      fail($sformatf("BIST_STATUS reads %03b, expected %03b", status, {1'b0, !faulty, 1'b1}));
    end
    tap_access(IR_BIST_FAIL, 14, 32'd0, value);
    if (value[13:0] !== expected_map) begin
      fail($sformatf("BIST_FAIL reads 0x%04x, expected 0x%04x", value[13:0], expected_map));
    end

    // a TAP reset leaves the result, and clears the start bit
    tap_reset(40ns);
    u_tap.idle(1);
    expect_idcode("after trst_n");
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    if (value[0] !== 1'b0) begin
      fail("BIST start bit is not 0 after trst_n");
    end
    read_status(status);
    if (status !== {1'b0, !faulty, 1'b1}) begin
      fail($sformatf("BIST_STATUS reads %03b after trst_n", status));
    end

    // rst_n clears the result, then traffic
    core_reset(RESET_CYCLES);
    read_status(status);
    if (status !== 3'b000) begin
      fail($sformatf("BIST_STATUS reads %03b after rst_n", status));
    end
    short_traffic(2);
    settle();
  endtask

  // ---------------------------------------------------------------------
  // resets of the TAP and of a BIST run

  // Start a run as the test guide gives it: a core reset, then 0 and 1 to
  // the start bit. The run starts at the second scan's Update-DR, half a TCK
  // period before the scan returns.
  task automatic start_bist(output realtime started);
    logic [31:0] value;
    core_reset(RESET_CYCLES);
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    u_tap.scan_dr(1, 32'd1, value);
    started = $realtime - 20ns;
    info("BIST started");
    wait_cycles(12);
    bist_owns = 1'b1;
  endtask

  // A run that went on from its start must end as an uninterrupted one:
  // busy in a capture 2,500 cycles after the start, where there is still
  // time for one, then done with pass in the first capture after 2,640
  // cycles and three TCK periods, and a map of 0.
  task automatic expect_run_end(realtime started, string label);
    logic [3:0] captured;
    logic [2:0] status;
    logic [31:0] value;
    string busy;
    busy = "";
    u_tap.scan_ir(IR_BIST_STATUS, captured);
    if ($realtime + 120ns < started + 2500 * period_ns * 1ns) begin
      status_at(started + 2500 * period_ns * 1ns, status);
      busy = $sformatf("status %03b at 2,500 cycles, ", status);
      if (status !== 3'b100) begin
        fail($sformatf("%s: BIST_STATUS reads %03b 2,500 cycles after the start, expected busy 100", label, status));
      end
    end
    status_at(started + 2640 * period_ns * 1ns + 120ns, status);
    if (status !== 3'b011) begin
      fail($sformatf("%s: BIST_STATUS reads %03b 2,640 cycles after the start, expected done and pass 011", label, status));
    end
    tap_access(IR_BIST_FAIL, 14, 32'd0, value);
    if (value[13:0] !== 14'd0) begin
      fail($sformatf("%s: BIST_FAIL reads 0x%04x, expected 0", label, value[13:0]));
    end
    info($sformatf("%s: %sstatus %03b at the end, map 0x%04x", label, busy, status, value[13:0]));
  endtask

  // Reads after a TAP reset. The first access is a data scan without an
  // instruction scan, which must read IDCODE.
  task automatic expect_after_tap_reset(string label, logic expected_start, logic [2:0] expected_status, bit full);
    logic [31:0] value;
    logic [2:0] status;
    logic start_bit;
    expect_idcode(label);
    if (!full) begin
      return;
    end
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    start_bit = value[0];
    if (value[0] !== expected_start) begin
      fail($sformatf("%s: start bit reads %b, expected %b", label, value[0], expected_start));
    end
    read_status(status);
    if (status !== expected_status) begin
      fail($sformatf("%s: BIST_STATUS reads %03b, expected %03b", label, status, expected_status));
    end
    tap_access(IR_BIST_FAIL, 14, 32'd0, value);
    if (value[13:0] !== 14'd0) begin
      fail($sformatf("%s: BIST_FAIL reads 0x%04x, expected 0", label, value[13:0]));
    end
    info($sformatf("%s: IDCODE read, start bit %b, status %03b, map 0x%04x", label, start_bit, status, value[13:0]));
  endtask

  // TMS and TDI from Run-Test/Idle into a controller state, bit 0 first.
  // The IR paths shift in BIST_CTRL (1000), so that a TMS reset that passes
  // Update-IR loads an instruction other than IDCODE.
  function automatic void tap_path(input int index, output string name, output logic [15:0] modes, output logic [15:0] data, output int steps);
    data = 16'd0;
    case (index)
      0: begin name = "Shift-DR"; modes = 16'b000_001; steps = 6; end
      1: begin name = "Pause-IR"; modes = 16'b00_1000_0011; data = 16'b00_1000_0000; steps = 10; end
      2: begin name = "Update-DR"; modes = 16'b1101; steps = 4; end
      3: begin name = "Test-Logic-Reset"; modes = 16'b111; steps = 3; end
      4: begin name = "Run-Test/Idle"; modes = 16'b0; steps = 1; end
      5: begin name = "Select-DR-Scan"; modes = 16'b1; steps = 1; end
      6: begin name = "Capture-DR"; modes = 16'b01; steps = 2; end
      7: begin name = "Exit1-DR"; modes = 16'b101; steps = 3; end
      8: begin name = "Pause-DR"; modes = 16'b0101; steps = 4; end
      9: begin name = "Exit2-DR"; modes = 16'b10101; steps = 5; end
      10: begin name = "Select-IR-Scan"; modes = 16'b11; steps = 2; end
      11: begin name = "Capture-IR"; modes = 16'b011; steps = 3; end
      12: begin name = "Shift-IR"; modes = 16'b00_0011; steps = 6; end
      13: begin name = "Exit1-IR"; modes = 16'b1000_0011; data = 16'b1000_0000; steps = 8; end
      14: begin name = "Exit2-IR"; modes = 16'b10_1000_0011; data = 16'b00_1000_0000; steps = 10; end
      default: begin name = "Update-IR"; modes = 16'b1_1000_0011; data = 16'b0_1000_0000; steps = 9; end
    endcase
  endfunction

  task automatic run_tap_reset();
    logic [31:0] value;
    logic [3:0] captured;
    realtime started;
    string name;
    logic [15:0] modes;
    logic [15:0] data;
    int steps;

    // A finished run whose result the TAP resets must keep. The start
    // bit stays 1 until the first of them.
    start_bist(started);
    expect_run_end(started, "run before the TAP resets");

    // From each controller state, with BIST_FAIL as the instruction, or
    // BIST_CTRL on the IR paths. Every case reads IDCODE first, and the
    // first three read the start bit, status and map as well.
    for (int index = 0; index < 16; index++) begin
      tap_path(index, name, modes, data, steps);
      u_tap.scan_ir(IR_BIST_FAIL, captured);
      u_tap.walk(modes, data, steps);
      info($sformatf("TAP reset through TMS from %s", name));
      u_tap.reset_by_tms();
      expect_after_tap_reset($sformatf("TMS reset from %s", name), 1'b0, 3'b011, index < 3);
    end

    // During a run, straight after its start from Run-Test/Idle: the run
    // goes on and the start bit clears.
    start_bist(started);
    info("TAP reset through TMS during a run");
    u_tap.reset_by_tms();
    expect_idcode("TMS reset during a run");
    expect_run_end(started, "run with a TMS reset");
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    if (value[0] !== 1'b0) begin
      fail("TMS reset during a run: start bit reads 1, expected 0");
    end

    // A TMS reset out of Shift-DR passes Update-DR, which writes the bit in
    // the shift stage. With BIST_CTRL selected and tdi high, the start bit
    // rises there and clears three TCK periods later in Test-Logic-Reset,
    // which starts a run.
    core_reset(RESET_CYCLES);
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    u_tap.walk(16'b001, 16'd0, 3);
    info("TAP reset through TMS from Shift-DR of BIST_CTRL with tdi high");
    u_tap.reset_by_tms(1'b1);
    started = $realtime - 140ns;
    bist_owns = 1'b1;
    expect_idcode("TMS reset from Shift-DR of BIST_CTRL");
    expect_run_end(started, "run started by the Update-DR of a TMS reset");
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    if (value[0] !== 1'b0) begin
      fail("TMS reset from Shift-DR of BIST_CTRL: start bit reads 1, expected 0");
    end

    // the engine works again after a core reset
    core_reset(RESET_CYCLES);
    short_traffic(40);
    settle();
  endtask

  // Assert rst_n, trst_n or both for their minimum lengths half way through
  // March C-, then start a second run, which must pass.
  task automatic bist_reset_case(int kind);
    string label;
    realtime started;
    realtime cut;
    logic [31:0] value;
    logic [3:0] captured;
    logic [2:0] status;
    logic [2:0] first_status;
    logic [13:0] map;
    label = (kind == 0) ? "rst_n" : ((kind == 1) ? "trst_n" : "both resets");
    start_bist(started);

    // Operation 1,280 of 2,560 comes 1,284 cycles after the start. A
    // trst_n comes in the second bit of a status scan, so that it also
    // clears tdo_en.
    cut = started + 1284 * period_ns * 1ns;
    if (kind != 0) begin
      u_tap.scan_ir(IR_BIST_STATUS, captured);
      cut -= 200ns;
    end
    #(cut - $realtime);
    if (kind != 0) begin
      u_tap.walk(16'b0001, 16'd0, 4);
    end
    info($sformatf("%s in mid-March", label));
    fork
      begin
        if (kind != 1) begin
          core_reset(RESET_CYCLES);
        end
      end
      begin
        if (kind != 0) begin
          @(negedge tck);
          #(5ns);
          trst_n = 1'b0;
          #(40ns);
          trst_n = 1'b1;
        end
      end
    join

    case (kind)
      // The run stops and the start bit stays 1. The first access, a
      // BIST_CTRL scan that writes 1 again, starts nothing.
      0: begin
        u_tap.scan_dr(1, 32'd1, value);
        if (value[0] !== 1'b1) begin
          fail("rst_n in mid-run: start bit reads 0, expected 1");
        end
        info($sformatf("rst_n in mid-run: start bit %b in the first scan after the reset", value[0]));
      end
      // The run goes on, and the status copies are taken again.
      1: begin
        read_status(status);
        if (status !== 3'b100) begin
          fail($sformatf("trst_n in mid-run: BIST_STATUS reads %03b, expected busy 100", status));
        end
        tap_access(IR_BIST_CTRL, 1, 32'd0, value);
        if (value[0] !== 1'b0) begin
          fail("trst_n in mid-run: start bit reads 1, expected 0");
        end
        info($sformatf("trst_n in mid-run: status %03b, then start bit %b", status, value[0]));
        expect_run_end(started, "run after trst_n");
      end
      // As rst_n alone, with the start bit at 0 and IDCODE selected
      default: begin
        expect_idcode("both resets in mid-run");
        tap_access(IR_BIST_CTRL, 1, 32'd0, value);
        if (value[0] !== 1'b0) begin
          fail("both resets in mid-run: start bit reads 1, expected 0");
        end
        info($sformatf("both resets in mid-run: IDCODE read, start bit %b", value[0]));
      end
    endcase

    // A stopped run shows nothing and does not resume, and traffic runs.
    if (kind != 1) begin
      tap_access(IR_BIST_FAIL, 14, 32'd0, value);
      map = value[13:0];
      if (map !== 14'd0) begin
        fail($sformatf("%s in mid-run: BIST_FAIL reads 0x%04x, expected 0", label, map));
      end
      read_status(first_status);
      if (first_status !== 3'b000) begin
        fail($sformatf("%s in mid-run: BIST_STATUS reads %03b, expected 000", label, first_status));
      end
      status_at(started + 2640 * period_ns * 1ns + 120ns, status);
      if (status !== 3'b000) begin
        fail($sformatf("%s in mid-run: BIST_STATUS reads %03b when the run would have ended, expected 000", label, status));
      end
      info($sformatf("%s in mid-run: map 0x%04x, status %03b, and %03b when the run would have ended", label, map, first_status, status));
      short_traffic(50 + kind);
    end

    // second run
    start_bist(started);
    expect_run_end(started, $sformatf("second run after %s", label));
    core_reset(RESET_CYCLES);
    short_traffic(54 + kind);
    settle();
  endtask

  task automatic run_bist_resets();
    for (int kind = 0; kind < 3; kind++) begin
      bist_reset_case(kind);
    end
  endtask

  task automatic run_random();
    track_c tracks [$];
    batch_c batch;
    bit [23:0] first;
    int groups;
    shuffle_on = 1'b1;
    for (int number = 0; number < 12; number++) begin
      if (number >= 2) begin
        wait_done(tracks[number - 2]);
      end
      fetch_ready_rate = rng.chance(500) ? 1000 : 300 + rng.below(700);
      bitmap_ready_rate = rng.chance(500) ? 1000 : 200 + rng.below(800);
      gap_rate = rng.chance(700) ? 0 : rng.below(400);
      junk_rate = rng.chance(700) ? 0 : rng.below(60);
      config_first = rng.chance(500);
      filler_on = rng.chance(500);
      groups = 2 + rng.below(23);
      first = (number == 5) ? 24'hFFFFFC : 24'(rng.word());
      batch = random_batch(rng, number, 1'(number), first, groups);
      tracks.push_back(send_batch(batch));
    end
    foreach (tracks[position]) begin
      wait_done(tracks[position]);
    end
    settle();
  endtask

  // ---------------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "widths": run_widths();
      "prune": run_prune();
      "stalls": run_stalls();
      "batches": run_batches_test();
      "slots": run_slots();
      "resets": run_resets();
      "crossing": run_crossing();
      "bist": run_bist(1'b0);
      "bist_fault": run_bist(1'b1);
      "random": run_random();
      "tap_reset": run_tap_reset();
      "bist_resets": run_bist_resets();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    finished = 1'b0;
    filler_on = 1'b0;
    shuffle_on = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    // A run may hold several tests, separated by commas, which follow one
    // another after one power-on. The first test's name seeds the random
    // choices, as in a run of that test alone.
    split_names(test, tests, ",");
    if (tests.size() == 0) begin
      tests.push_back("");
    end
    rng = new(longint'(seed) * 7 + longint'(tests[0].len()));
    cycle_limit = 400000;
    info($sformatf("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns));
    power_on();
    foreach (tests[index]) begin
      if (tests.size() > 1) begin
        info($sformatf("test %s", tests[index]));
      end
      run_test(tests[index]);
    end
    finish_run();
  end

endmodule
