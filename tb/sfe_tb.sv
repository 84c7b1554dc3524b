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
  // IDCODE of release 1.6 (version 3); +idcode=HEX names an older
  // netlist's value, such as 25FE0001 for release 1.5 and 15FE0001 up to
  // release 1.4
  logic [31:0] idcode = 32'h35FE_0001;
  initial void'($value$plusargs("idcode=%h", idcode));
  localparam int RESET_CYCLES = 8;
  localparam int ORDER_BATCHES = 32;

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
  realtime known_from;
  bit known_checked;

  sfe_top dut (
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

  sfe_tap_monitor #(
    .ENABLE_PORT(1'b1)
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
  // Each edge falls on the picosecond nearest its exact time, so that the
  // mean period is the design's and the cuts below can find every edge.
  // A half period added up edge by edge drifts by whole cycles over a
  // BIST run at 833.333 ps.
  longint clk_edges;

  function automatic realtime clk_edge(longint index);
    return real'(longint'(real'(index) * period_ns * 500.0 + 0.5)) * 1ps;
  endfunction

  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_edges = 0;
    forever begin
      clk_edges++;
      #(clk_edge(clk_edges) - $realtime);
      clk = ~clk;
    end
  end

  // TAP clock, 25 MHz, with its edges away from the core clock's
  // A cut may hold TCK low for longer (hold_tck_low), which the standard
  // allows, to set the phase of the TAP's edges against clk.
  realtime tck_next_edge;
  realtime tck_low_extra;

  initial begin
    tck = 1'b0;
    tck_low_extra = 0;
    tck_next_edge = 33.3ns;
    forever begin
      while ($realtime + 0.5ps < tck_next_edge) begin
        #(tck_next_edge - $realtime);
      end
      tck = ~tck;
      tck_next_edge = $realtime + 20ns;
      if (tck == 1'b0) begin
        tck_next_edge += tck_low_extra;
        tck_low_extra = 0;
      end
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
    info($sformatf("%s: pass-rate order checked in %0d groups, %0d fetches", test, order_groups, order_fetches));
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

  // Unknown outputs. From +known_from_ns on, no output may read unknown at
  // a rising clk or TCK edge, whether its valid is high or not. The memory
  // models check their own clock and command pins from the same time.
  initial begin
    known_from = 0;
    known_checked = 1'b0;
    if ($value$plusargs("known_from_ns=%f", known_from)) begin
      known_from = known_from * 1ns;
    end
  end

  always @(posedge clk) begin
    if (known_from > 0 && $realtime >= known_from) begin
      known_checked = 1'b1;
      if ($isunknown({page_tready, fetch_valid, fetch_column, fetch_group, fetch_dest, fetch_beats,
                      bitmap_tvalid, bitmap_tdata, bitmap_tlast, bitmap_tuser, scan_out})) begin
        fail($sformatf("unknown output: page_tready %b fetch_valid %b fetch %b %h %b %h bitmap_tvalid %b bitmap %h %b %h scan_out %h",
                       page_tready, fetch_valid, fetch_column, fetch_group, fetch_dest, fetch_beats,
                       bitmap_tvalid, bitmap_tdata, bitmap_tlast, bitmap_tuser, scan_out));
      end
    end
  end

  always @(posedge tck) begin
    if (known_from > 0 && $realtime >= known_from && $isunknown({tdo, tdo_en})) begin
      fail($sformatf("unknown TAP output: tdo %b tdo_en %b", tdo, tdo_en));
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
    start_raised = 1'b0;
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
    if (value !== idcode) begin
      fail($sformatf("%s: data register reads 0x%08x, expected IDCODE 0x%08x", when, value, idcode));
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
    batch_c empty;
    batches.push_back(rules_batch(rng, 0, 1'b0, 24'h020000));
    batches.push_back(disjoint_batch(rng, 1, 1'b1, 24'h020100));
    batches.push_back(or_batch(rng, 2, 1'b0, 24'h020200));
    batches.push_back(disjoint_batch(rng, 3, 1'b1, 24'h020300));
    for (int variant = 0; variant < 3; variant++) begin
      batches.push_back(tree_batch(rng, 4 + variant, 1'(variant), 24'h020400 + 24'(variant * 16), variant));
    end

    // hold the model to the empty-range groups' known decisions
    empty = empty_batch(rng, 7, 1'b1, 24'h020500);
    for (int index = 0; index < empty.groups; index++) begin
      if (empty.pruned(index) != (index < 5)) begin
        fail($sformatf("reference model: empty-range group %0d pruned %0b, expected %0b", index, empty.pruned(index), index < 5));
      end
    end
    batches.push_back(empty);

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

    // write 1 and cut the transfer in its clk cycle offset, with the start
    // bit at a phase against clk of its own
    u_tap.idle(1);
    update_time = place_start(5, spread_lead(offset + 2 + 3 * kind, 9));
    u_tap.scan_dr_to_update(1, 32'd1, value);
    fork
      u_tap.step(1'b0, 1'b0, unused);
      begin
        #(clk_cycle_cut(update_time, offset) - $realtime);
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
    if (value !== idcode) begin
      fail($sformatf("IDCODE reads 0x%08x", value));
    end
    u_tap.scan_ir(IR_IDCODE, captured, 1);
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b in a paused scan", captured));
    end
    u_tap.scan_dr(32, 32'd0, value, 12);
    if (value !== idcode) begin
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

  // From power-on with every register unknown, as in the four-state
  // simulator, to the first bitmap and the first BIST result. The run must
  // give +known_from_ns, the end of the resets, from which no output and no
  // memory command may read unknown.
  task automatic run_unknown_start();
    logic [31:0] value;
    realtime started;
    if (known_from == 0) begin
      fail("unknown_start needs +known_from_ns, which arms the checks of the outputs and memory commands");
    end else if ($realtime > known_from) begin
      fail($sformatf("the resets ended at %0.1f ns, after +known_from_ns", $realtime));
    end
    info($sformatf("unknown start: resets over at %0.1f ns, outputs and memory commands checked from %0.1f ns", $realtime, known_from));

    // IDCODE, then the first bitmap
    expect_idcode("first access after power-on");
    short_traffic(1);
    info($sformatf("unknown start: first batch done, %0d bitmap words", bitmap_words));
    if (bitmap_words == 0) begin
      fail("unknown start: no bitmap word came out");
    end

    // first BIST run
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("start bit reads %b after power-on, expected 0", value[0]));
    end
    u_tap.scan_dr(1, 32'd1, value);
    started = $realtime - 20ns;
    info("BIST started");
    wait_cycles(12);
    bist_owns = 1'b1;
    expect_outcome(started, 14'd0, "first BIST run");
    if (!known_checked) begin
      fail("unknown start: the outputs were never checked");
    end

    // both resets, so that a test after this one starts as from power-on
    core_reset(RESET_CYCLES);
    tap_reset(40ns);
    u_tap.idle(1);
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
    start_raised = 1'b1;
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
    cut = clk_cycle_cut(started, 1284);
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

  // ---------------------------------------------------------------------
  // reset cuts in BIST runs, in the start and status transfers and in
  // traffic

  function automatic string reset_name(int kind);
    return (kind == 0) ? "rst_n" : ((kind == 1) ? "trst_n" : "both resets");
  endfunction

  // The TAP clock's next rising edge after a moment, as the generator above
  // will place it
  function automatic realtime next_tck_rise(realtime moment);
    realtime rise;
    rise = (tck === 1'b1) ? tck_next_edge + 20ns + tck_low_extra : tck_next_edge;
    if (moment >= rise) begin
      rise += 40ns * ($floor((moment - rise) / 40ns) + 1.0);
    end
    return rise;
  endfunction

  function automatic realtime to_picoseconds(realtime moment);
    return real'(longint'($floor(moment / 1ps + 0.5))) * 1ps;
  endfunction

  // Hold TCK low for longer, from its next falling edge, or from now where
  // it is low already
  function automatic void hold_tck_low(realtime extra);
    if (tck === 1'b1) begin
      tck_low_extra += to_picoseconds(extra);
    end else begin
      tck_next_edge += to_picoseconds(extra);
    end
  endfunction

  // Rising clk edge number index, counted from 0, and the number of the
  // first one after a moment
  function automatic realtime clk_rise(longint index);
    return clk_edge(2 * index + 1);
  endfunction

  function automatic longint clk_rise_after(realtime moment);
    longint index;
    index = longint'($floor(moment / (period_ns * 1ns) - 0.5)) + 1;
    if (index < 0) begin
      index = 0;
    end
    while (clk_rise(index) <= moment) begin
      index++;
    end
    while (index > 0 && clk_rise(index - 1) > moment) begin
      index--;
    end
    return index;
  endfunction

  // Moment of a cut in cycle number of a transfer into clk whose source
  // changes at a moment. Cycle 0 runs from the change to the first rising
  // clk edge after it, and cycle n from the n-th rising edge to the next.
  // Cycles before 0 are the whole clk cycles before the change. A cut
  // comes at the falling clk edge of its cycle, or half way through cycle 0.
  function automatic realtime clk_cycle_cut(realtime change, int number);
    longint first;
    first = clk_rise_after(change);
    if (number == 0) begin
      return to_picoseconds((change + clk_rise(first)) / 2.0);
    end
    return clk_edge(2 * (first + number - 1) + 2);
  endfunction

  // Move the start bit's rising edge against clk. The start bit rises at
  // the falling TCK edge after steps more TCK cycles from Run-Test/Idle.
  // TCK is held low so that this edge comes lead (a fraction of a clk
  // period) before a rising clk edge. Returns the moment of the edge.
  function automatic realtime place_start(int steps, real lead);
    realtime start;
    realtime gap;
    realtime hold;
    if (tck !== 1'b1) begin
      fail("the start bit's edge was placed from a low TCK");
    end
    start = next_tck_rise($realtime) + (steps - 1) * 40ns + 20ns;
    gap = to_picoseconds(lead * period_ns * 1ns);
    hold = clk_rise(clk_rise_after(start + gap - 0.5ps)) - gap - start;
    hold_tck_low(hold);
    return start + to_picoseconds(hold);
  endfunction

  // Lead of the start bit for case number of count, spread evenly over a
  // clk period
  function automatic real spread_lead(int number, int count);
    return (real'(number % count) + 0.5) / real'(count);
  endfunction

  // Assert rst_n (kind 0), trst_n (1) or both (2) at a moment, each for its
  // minimum length. rst_n rises on a falling clk edge after eight rising
  // edges have sampled it low. A trst_n edge within 2 ns of a rising TCK
  // edge would race the controller, so such a cut moves 4 ns later.
  task automatic cut_resets(int kind, realtime moment);
    if (kind != 0 && next_tck_rise(moment - 2ns) < moment + 2ns) begin
      moment += 4ns;
    end
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
    fork
      begin
        if (kind != 1) begin
          rst_n = 1'b0;
          abort_all();
          bist_owns = 1'b0;
          start_raised = 1'b0;
          repeat (RESET_CYCLES) begin
            @(posedge clk);
          end
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        if (kind != 0) begin
          trst_n = 1'b0;
          #(40ns);
          trst_n = 1'b1;
        end
      end
    join
  endtask

  // Write 0 and then 1 to the start bit after a core reset, and stop the
  // second scan in Update-DR. The start bit rises on the next falling TCK
  // edge, lead clk periods before a rising clk edge.
  task automatic start_to_update(real lead, output realtime started);
    logic [31:0] value;
    core_reset(RESET_CYCLES);
    tap_access(IR_BIST_CTRL, 1, 32'd0, value);
    u_tap.idle(rng.below(4));
    started = place_start(5, lead);
    start_raised = 1'b1;
    u_tap.scan_dr_to_update(1, 32'd1, value);
  endtask

  // Return to Run-Test/Idle, so that the start bit rises, and cut the run
  // with the resets of a kind at a moment.
  task automatic cut_run(int kind, realtime started, realtime moment);
    logic unused;
    realtime owned;
    owned = clk_rise(clk_rise_after(started) + 11);
    fork
      begin
        u_tap.step(1'b0, 1'b0, unused);
      end
      begin
        @(negedge tck);
        if ($realtime > started + 0.5ps || $realtime < started - 0.5ps) begin
          fail($sformatf("the start bit rose at %0.3f ns, where the cut expected %0.3f ns", $realtime, started));
        end
      end
      begin
        if (owned < moment) begin
          #(owned - $realtime);
          bist_owns = 1'b1;
        end
      end
      cut_resets(kind, moment);
    join
  endtask

  // Read the start bit with a scan that writes back the expected value.
  task automatic expect_start_bit(string label, logic expected);
    logic [31:0] value;
    tap_access(IR_BIST_CTRL, 1, {31'd0, expected}, value);
    if (value[0] !== expected) begin
      fail($sformatf("%s: start bit reads %b, expected %b", label, value[0], expected));
    end
  endtask

  task automatic expect_result(string label, logic [2:0] expected_status, logic [13:0] expected_map);
    logic [2:0] status;
    logic [31:0] value;
    read_status(status);
    tap_access(IR_BIST_FAIL, 14, 32'd0, value);
    if (status !== expected_status) begin
      fail($sformatf("%s: BIST_STATUS reads %03b, expected %03b", label, status, expected_status));
    end
    if (value[13:0] !== expected_map) begin
      fail($sformatf("%s: BIST_FAIL reads 0x%04x, expected 0x%04x", label, value[13:0], expected_map));
    end
    info($sformatf("%s: status %03b, map 0x%04x", label, status, value[13:0]));
  endtask

  // A run that went on from its start ends as an uncut one: busy in a
  // capture 2,500 cycles after the start where one still fits, then done in
  // the first capture after 2,640 cycles and three TCK periods, with pass
  // and the map as the planted faults give them.
  task automatic expect_outcome(realtime started, logic [13:0] map, string label);
    logic [3:0] captured;
    logic [2:0] status;
    logic [2:0] expected;
    logic [31:0] value;
    string busy;
    busy = "";
    expected = {1'b0, map == 14'd0, 1'b1};
    u_tap.scan_ir(IR_BIST_STATUS, captured);
    if ($realtime + 120ns < started + 2500 * period_ns * 1ns) begin
      status_at(started + 2500 * period_ns * 1ns, status);
      busy = $sformatf("status %03b at 2,500 cycles, ", status);
      if (status !== 3'b100) begin
        fail($sformatf("%s: BIST_STATUS reads %03b 2,500 cycles after the start, expected busy 100", label, status));
      end
    end
    status_at(started + 2640 * period_ns * 1ns + 120ns, status);
    if (status !== expected) begin
      fail($sformatf("%s: BIST_STATUS reads %03b 2,640 cycles after the start, expected %03b", label, status, expected));
    end
    tap_access(IR_BIST_FAIL, 14, 32'd0, value);
    if (value[13:0] !== map) begin
      fail($sformatf("%s: BIST_FAIL reads 0x%04x, expected 0x%04x", label, value[13:0], map));
    end
    info($sformatf("%s: %sstatus %03b at the end, map 0x%04x", label, busy, status, value[13:0]));
  endtask

  // A stopped run must not come back: status still reads 000 when it
  // would have ended.
  task automatic expect_no_end(realtime started, string label);
    logic [3:0] captured;
    logic [2:0] status;
    if ($realtime + 120ns >= started + 2640 * period_ns * 1ns) begin
      return;
    end
    u_tap.scan_ir(IR_BIST_STATUS, captured);
    status_at(started + 2640 * period_ns * 1ns + 120ns, status);
    if (status !== 3'b000) begin
      fail($sformatf("%s: BIST_STATUS reads %03b when the run would have ended, expected 000", label, status));
    end
  endtask

  // Cut points in cycles after the start bit rises. Operation k of March C-
  // comes k + 4 cycles after it, and the elements hold 256, 512, 512, 512,
  // 512 and 256 operations, so each point is an element's middle operation.
  // The sequencer is in the drain from rising edge 2,565 to 2,574, at which
  // done rises. rst_n, cut in cycle 2,566, reaches it at edge 2,569.
  function automatic int march_cut(int place);
    case (place)
      0: return 4 + 128;
      1: return 4 + 512;
      2: return 4 + 1024;
      3: return 4 + 1536;
      4: return 4 + 2048;
      5: return 4 + 2432;
      default: return 2566;
    endcase
  endfunction

  // Cut a run in a March C- element (place 0 to 5) or in the drain (6),
  // check the result as the test guide gives it, and run again.
  task automatic bist_cut_case(int kind, int place, logic [13:0] map, int number);
    string label;
    realtime started;
    real lead;
    label = $sformatf("%s in %s", reset_name(kind), (place < 6) ? $sformatf("March C- element %0d", place) : "the drain");
    lead = spread_lead(place + 3 * kind, 7);
    start_to_update(lead, started);
    info($sformatf("BIST cut: %s, in cycle %0d after the start, start bit %0.2f clk periods before a clk edge", label, march_cut(place), lead));
    cut_run(kind, started, clk_cycle_cut(started, march_cut(place)));
    u_tap.idle(1);
    if (kind != 0) begin
      expect_idcode(label);
    end
    expect_start_bit(label, kind == 0);
    if (kind == 1) begin
      expect_outcome(started, map, label);
    end else begin
      expect_result(label, 3'b000, 14'd0);
      short_traffic(number);
      expect_no_end(started, label);
    end

    // second run, then traffic
    start_bist(started);
    expect_outcome(started, map, $sformatf("run after %s", label));
    core_reset(RESET_CYCLES);
    short_traffic(number + 1);
  endtask

  task automatic run_bist_cuts();
    logic [13:0] map;
    map = planted_map();
    for (int kind = 0; kind < 3; kind++) begin
      for (int place = 0; place < 7; place++) begin
        bist_cut_case(kind, place, map, 60 + 16 * kind + 2 * place);
      end
    end
    settle();
  endtask

  // TAP work before a cut, from Run-Test/Idle: idle cycles, then a scan of a
  // random instruction, with its data or without, some of them paused
  task automatic random_tap_work();
    logic [31:0] value;
    logic [3:0] captured;
    int pause;
    u_tap.idle(rng.below(8));
    pause = rng.chance(300) ? rng.below(3) : -1;
    case (rng.below(5))
      0: begin
        u_tap.scan_ir(IR_IDCODE, captured, pause);
        u_tap.scan_dr(32, rng.word(), value, pause);
        if (value !== idcode) begin
          fail($sformatf("IDCODE reads 0x%08x before a cut", value));
        end
      end
      1: begin
        u_tap.scan_ir(IR_BYPASS, captured, pause);
        u_tap.scan_dr(8, rng.word(), value, pause);
      end
      2: begin
        u_tap.scan_ir(IR_BIST_STATUS, captured, pause);
        u_tap.scan_dr(3, rng.word(), value, pause);
      end
      3: begin
        u_tap.scan_ir(IR_BIST_FAIL, captured, pause);
        u_tap.scan_dr(14, rng.word(), value, pause);
      end
      default: begin
        u_tap.scan_ir(4'(rng.below(16)), captured, pause);
      end
    endcase
    if (captured !== 4'b0101) begin
      fail($sformatf("instruction register captured %b before a cut, expected 0101", captured));
    end
  endtask

  // Cut the start bit's transfer into the core in clk cycle offset, from
  // 4 before the start bit rises to 4 after. The synchronizer takes the bit
  // at the first rising clk edge after it, and the run starts at the third.
  // rst_n reaches the core two edges after the cut. Only trst_n alone from
  // cycle 1 on, once the first edge has taken the bit, lets a run start and
  // go on. Each case sets the start bit's own phase against clk.
  task automatic start_cut_case(int kind, int offset, logic [13:0] map);
    string label;
    realtime started;
    real lead;
    label = $sformatf("%s in cycle %0d of the start transfer", reset_name(kind), offset);
    random_tap_work();
    lead = spread_lead(offset + 4 + 3 * kind, 9);
    start_to_update(lead, started);
    info($sformatf("%s, start bit %0.2f clk periods before a clk edge", label, lead));
    cut_run(kind, started, clk_cycle_cut(started, offset));
    u_tap.idle(1);
    if (kind != 0) begin
      expect_idcode(label);
    end
    expect_start_bit(label, kind == 0);
    if (kind == 1 && offset >= 1) begin
      bist_owns = 1'b1;
      expect_outcome(started, map, label);
    end else begin
      expect_result(label, 3'b000, 14'd0);
    end
  endtask

  task automatic run_start_cuts();
    logic [13:0] map;
    realtime started;
    map = planted_map();
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        start_cut_case(kind, offset, map);
      end
      start_bist(started);
      expect_outcome(started, map, $sformatf("run after the %s start cuts", reset_name(kind)));
      core_reset(RESET_CYCLES);
      short_traffic(110 + kind);
    end
    settle();
  endtask

  // Cut the transfer of busy (side 0) or done (side 1) into the TCK domain
  // in its TCK cycle 0 to 3. Cycle 0 runs from the change in the core to the
  // first rising TCK edge after it, and the TAP's copy takes the bit at the
  // third. Busy rises on the third rising clk edge after the start bit and
  // done on the 2,574th. A cut in cycle 0 comes half way through it, and a
  // cut in cycle n 5 ns after the falling TCK edge that follows the n-th
  // rising edge.
  task automatic status_cut_case(int kind, int side, int cycle_number, logic [13:0] map, int number);
    string label;
    realtime started;
    realtime change;
    realtime moment;
    realtime length;
    realtime natural;
    real lead;
    label = $sformatf("%s in TCK cycle %0d of the %s transfer", reset_name(kind), cycle_number, (side == 0) ? "busy" : "done");
    lead = spread_lead(cycle_number + 4 * side + 3 * kind, 8);
    start_to_update(lead, started);
    change = clk_rise(clk_rise_after(started) + ((side == 0) ? 2 : 2573));

    // Hold TCK low after the start bit's edge, so that TCK cycle 0 lasts 20
    // to 48 ns for busy and 6 to 34 ns for done, a different length in each
    // case. Busy comes 2 to 3 ns after that edge, so only a longer low phase
    // moves it against TCK. A cycle 0 of 6 ns keeps a trst_n cut in it 3 ns
    // from the rising edge, and the added 0.1 ns keeps TCK's edges off
    // clk's, which whole nanoseconds would meet at 833.333 ps.
    length = ((side == 0) ? 20.1ns : 6.1ns) + 4ns * ((cycle_number + 3 * kind) % 8);
    natural = next_tck_rise(change) - change;
    hold_tck_low(length - natural - 40ns * $floor((length - natural) / 40ns));
    if (cycle_number == 0) begin
      moment = to_picoseconds((change + next_tck_rise(change)) / 2.0);
    end else begin
      moment = next_tck_rise(change) + (cycle_number - 1) * 40ns + 25ns;
    end
    info($sformatf("%s, %0.1f ns after the start, TCK cycle 0 of %0.1f ns, start bit %0.2f clk periods before a clk edge", label, moment - started, next_tck_rise(change) - change, lead));
    cut_run(kind, started, moment);
    u_tap.idle(1);
    if (kind != 0) begin
      expect_idcode(label);
    end
    expect_start_bit(label, kind == 0);
    if (kind == 1 && side == 0) begin
      expect_outcome(started, map, label);
    end else if (kind == 1) begin
      expect_result(label, {1'b0, map == 14'd0, 1'b1}, map);
    end else begin
      expect_result(label, 3'b000, 14'd0);
      short_traffic(number);
      expect_no_end(started, label);
    end
  endtask

  task automatic run_status_cuts();
    logic [13:0] map;
    realtime started;
    map = planted_map();
    for (int kind = 0; kind < 3; kind++) begin
      for (int side = 0; side < 2; side++) begin
        for (int cycle_number = 0; cycle_number < 4; cycle_number++) begin
          status_cut_case(kind, side, cycle_number, map, 120 + 8 * side + cycle_number);
        end
      end
      start_bist(started);
      expect_outcome(started, map, $sformatf("run after the %s status cuts", reset_name(kind)));
      core_reset(RESET_CYCLES);
      short_traffic(136 + kind);
    end
    settle();
  endtask

  // With a stuck bit planted, the map must stay readable after trst_n and a
  // TMS reset, and read 0 after rst_n, also once the TAP has taken its
  // copies again. Runs cut before the first compare, after the fault is
  // found and in the drain show the same.
  task automatic run_map_resets();
    logic [13:0] map;
    realtime started;
    map = planted_map();
    if (map == 14'd0) begin
      fail("map_resets needs a stuck bit planted by +fault_macro");
    end

    // a whole run that finds the fault
    start_bist(started);
    expect_outcome(started, map, "run with a stuck bit");

    // TAP resets keep the result
    tap_reset(40ns);
    u_tap.idle(1);
    expect_idcode("trst_n after the run");
    expect_start_bit("trst_n after the run", 1'b0);
    expect_result("trst_n after the run", {1'b0, map == 14'd0, 1'b1}, map);
    u_tap.reset_by_tms();
    expect_idcode("TMS reset after the run");
    expect_result("TMS reset after the run", {1'b0, map == 14'd0, 1'b1}, map);

    // rst_n clears it for good
    core_reset(RESET_CYCLES);
    expect_result("rst_n after the run", 3'b000, 14'd0);
    tap_reset(40ns);
    u_tap.idle(1);
    expect_idcode("trst_n after rst_n");
    expect_result("trst_n after rst_n", 3'b000, 14'd0);
    short_traffic(140);

    // cuts in element 0, element 3 and the drain
    for (int kind = 0; kind < 3; kind++) begin
      for (int place = 0; place < 7; place += 3) begin
        bist_cut_case(kind, place, map, 142 + 8 * kind + place);
      end
    end
    settle();
  endtask

  function automatic string access_name(int access);
    case (access)
      0: return "page beat";
      1: return "configuration beat";
      2: return "fetch";
      default: return "bitmap word";
    endcase
  endfunction

  // A transfer of a kind, seen as valid and ready at a falling clk edge,
  // happens at the rising edge after it.
  function automatic bit transfer_seen(int access);
    case (access)
      0: return (page_tvalid === 1'b1) && (page_tready === 1'b1) && (page_tuser === 1'b0);
      1: return (page_tvalid === 1'b1) && (page_tready === 1'b1) && (page_tuser === 1'b1);
      2: return (fetch_valid === 1'b1) && (fetch_ready === 1'b1);
      default: return (bitmap_tvalid === 1'b1) && (bitmap_tready === 1'b1);
    endcase
  endfunction

  task automatic wait_transfer(int access);
    bit seen;
    seen = 1'b0;
    while (!seen && !finished) begin
      @(negedge clk);
      seen = transfer_seen(access);
    end
    @(posedge clk);
  endtask

  // One reset alone in mid-traffic, in the cycle of a transfer of a kind.
  // After rst_n the next batch's first command stands on the stream in the
  // first cycle, and no port may transfer until the release has reached the
  // partitions, three cycles after rst_n rises. During trst_n the traffic
  // goes on, and the first TCK cycle after it starts an IDCODE read.
  task automatic reset_access_case(int kind, int access, int number);
    batch_c batch;
    track_c track;
    string label;
    realtime length;
    int transfers;
    int taken;
    label = $sformatf("%s in the cycle of a %s", reset_name(kind), access_name(access));
    batch = workload_batch(rng, number, 1'(number), 24'h070000 + 24'(number * 64), 12);
    track = send_batch(batch);
    if (access == 1) begin
      repeat (1 + rng.below(12)) begin
        wait_transfer(1);
      end
    end else begin
      wait_fetches(track, 2 + rng.below(4));
      wait_transfer(access);
    end
    info(label);
    #(0.25 * period_ns * 1ns);

    if (kind == 0) begin
      rst_n = 1'b0;
      abort_all();
      #(RESET_CYCLES * period_ns * 1ns);
      @(negedge clk);
      track = send_batch(random_batch(rng, number + 1, 1'(number + 1), 24'h070000 + 24'(number * 64 + 32), 4));
      rst_n = 1'b1;
      taken = 0;
      for (int edge_number = 1; edge_number <= 16 && taken == 0; edge_number++) begin
        if (edge_number <= 3 && (page_tready !== 1'b0 || fetch_valid !== 1'b0 || bitmap_tvalid !== 1'b0)) begin
          fail($sformatf("%s: page_tready %b fetch_valid %b bitmap_tvalid %b at rising clk edge %0d after rst_n rises", label, page_tready, fetch_valid, bitmap_tvalid, edge_number));
        end
        if (transfer_seen(1)) begin
          taken = edge_number;
        end
        @(negedge clk);
        if (edge_number == 1 && !(page_tvalid === 1'b1 && page_tuser === 1'b1)) begin
          fail($sformatf("%s: no command on the stream in the first cycle after rst_n", label));
        end
      end
      info($sformatf("%s: first command taken at rising clk edge %0d after rst_n rises", label, taken));
    end else begin
      length = 40ns;
      if (next_tck_rise($realtime + 38ns) < $realtime + 42ns) begin
        length = 45ns;
      end
      transfers = 0;
      trst_n = 1'b0;
      fork
        begin
          #(length);
          trst_n = 1'b1;
        end
        begin
          while (trst_n !== 1'b1) begin
            @(negedge clk);
            transfers += int'(transfer_seen(0)) + int'(transfer_seen(1)) + int'(transfer_seen(2)) + int'(transfer_seen(3));
          end
        end
      join
      info($sformatf("%s: %0d transfers while trst_n was low", label, transfers));
      if (transfers == 0) begin
        fail($sformatf("%s: no transfer while trst_n was low", label));
      end
      u_tap.idle(1);
      expect_idcode(label);
    end
    wait_done(track);
    settle();
  endtask

  task automatic run_reset_access();
    for (int kind = 0; kind < 2; kind++) begin
      for (int access = 0; access < 4; access++) begin
        reset_access_case(kind, access, 160 + 2 * (4 * kind + access));
      end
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

  // Column order. Every batch holds one row group and is sent once the one
  // before it has finished, so the group is opened at a quiet point with the
  // averages that the bench has kept. Most batches choose the counts that
  // bring the live columns' averages to one value or one apart, so that an
  // error of one in any count changes a later order. Every fourth spreads
  // them to a random order, the sixth of every eight leaves one or two
  // columns out, and the eighth has three columns under an AND term that
  // empties the group after two pages.
  task automatic run_order();
    int patterns [6][COLUMNS] = '{'{0, 0, 0, 0}, '{0, -1, -1, -1}, '{0, 0, -1, -1}, '{0, 0, 0, -1}, '{0, -1, 0, -1}, '{-1, 0, -1, 0}};
    int spread [COLUMNS] = '{0, 40, 90, 150};
    int offsets [COLUMNS];
    int counts [COLUMNS];
    int kept [COLUMNS];
    int lowest;
    int highest;
    int target;
    int match_count;
    int other;
    int swap;
    bit [3:0] live;
    bit [23:0] first;
    batch_c batch;
    track_c track;

    // clear the averages
    core_reset(RESET_CYCLES);
    wait_cycles(20);
    for (int number = 0; number < ORDER_BATCHES; number++) begin
      first = 24'h070000 + 24'(number * 5);
      if (number % 8 == 7) begin
        batch = order_stop_batch(rng, number, 1'(number), first, rng.below(COLUMNS));
      end else begin
        // live columns and the offsets of their averages
        live = 4'b1111;
        if (number % 8 == 5) begin
          live[rng.below(COLUMNS)] = 1'b0;
          live[rng.below(COLUMNS)] = 1'b0;
        end
        if (number % 4 == 3) begin
          for (int position = COLUMNS - 1; position > 0; position--) begin
            other = rng.below(position + 1);
            swap = spread[position];
            spread[position] = spread[other];
            spread[other] = swap;
          end
          offsets = spread;
        end else begin
          offsets = patterns[number % 6];
        end

        // A target within reach of every live column: a page of 512
        // matches, a page of none, or between. A group with no match at all
        // would be pruned.
        lowest = 0;
        highest = 1 << 20;
        for (int column = 0; column < COLUMNS; column++) begin
          kept[column] = int'(rate_average[column]) - int'(rate_average[column] >> 3) - offsets[column];
          if (live[column]) begin
            lowest = (kept[column] > lowest) ? kept[column] : lowest;
            highest = (kept[column] + 512 < highest) ? kept[column] + 512 : highest;
          end
        end
        highest = (highest > lowest) ? highest : lowest + 1;
        case (number % 3)
          0: target = highest;
          1: target = lowest;
          default: target = lowest + rng.below(highest - lowest + 1);
        endcase
        for (int attempt = 0; attempt < 2; attempt++) begin
          match_count = 0;
          for (int column = 0; column < COLUMNS; column++) begin
            counts[column] = target - kept[column];
            counts[column] = (counts[column] < 0) ? 0 : ((counts[column] > 512) ? 512 : counts[column]);
            match_count += live[column] ? counts[column] : 0;
          end
          if (match_count == 0) begin
            target = highest;
          end
        end
        batch = order_batch(rng, number, 1'(number), first, live, counts);
      end
      track = send_batch(batch);
      info($sformatf("order batch %0d: averages %0d %0d %0d %0d, order %s, counts %0d %0d %0d %0d", number,
                     rate_average[0], rate_average[1], rate_average[2], rate_average[3], order_text(rate_average, batch.live()),
                     $countones(batch.column_rows(0, 0)), $countones(batch.column_rows(0, 1)), $countones(batch.column_rows(0, 2)), $countones(batch.column_rows(0, 3))));
      wait_done(track);
      wait_cycles(20);
    end
    settle();
  endtask

  // Window rule on every entry. While the fabric takes no fetch, two
  // groups of a one-column batch fill the fetch port, and the next batch's
  // groups are decided behind them: group 0 with two pages, seven pruned
  // groups, and group 8. Group 8 may open only once group 0 has had its
  // last fetch, so its first fetch must follow both of group 0's, although
  // the two wait for the port together. Group 4 is pruned, so that their
  // partition has a credit for each. A round of eleven groups moves the
  // window by eleven entries, so sixteen rounds put group 0 on every entry.
  task automatic run_window();
    batch_c blocker;
    batch_c batch;
    track_c blocker_track;
    track_c track;
    for (int round = 0; round < 16; round++) begin
      blocker = new(2 * round, 1'b0, 24'h080000 + 24'(round * 32), 2);
      blocker.columns[0] = byte_column(32'd50, 32'd200);
      blocker.configured = 4'b0001;
      blocker.term_mask[0] = 4'b0001;
      blocker.term_en = 4'b0001;
      batch = new(2 * round + 1, 1'b1, 24'h080010 + 24'(round * 32), 9);
      batch.columns[0] = byte_column(32'd50, 32'd200);
      batch.columns[1] = byte_column(32'd50, 32'd200);
      batch.configured = 4'b0011;
      batch.term_mask[0] = 4'b0011;
      batch.term_en = 4'b0001;
      for (int index = 0; index < blocker.groups; index++) begin
        blocker.profiles[index][0] = plain_profile(32'd50, 32'd200, 0, rng.word());
      end
      for (int index = 0; index < batch.groups; index++) begin
        for (int column = 0; column < 2; column++) begin
          batch.profiles[index][column] = plain_profile(32'd50, 32'd200, 0, rng.word());
        end
        if (index != 0 && index != 8) begin
          batch.profiles[index][0] = plain_profile(32'd210, 32'd255, 0, rng.word());
        end
      end
      blocker.summarize_all();
      batch.summarize_all();

      // decide both batches while the port is held
      fetch_ready_rate = 0;
      blocker_track = send_batch(blocker);
      track = send_batch(batch);
      while (!finished && track.config_cycle < 0) begin
        @(posedge clk);
      end
      wait_cycles(200);
      fetch_ready_rate = 1000;
      wait_done(blocker_track);
      wait_done(track);
    end
    settle();
  endtask

  // Held fetch requests. The fabric takes no fetch until the first group's
  // request stands on the port with the second group's queued behind it.
  // It then takes that one request, and holds the second group's while the
  // first group's next column queues behind it. Batch b takes two group
  // numbers that differ in bit b and in every bit below it, and two columns
  // and containers drawn at random, so that each field bit of the port
  // changes both ways between a held request and the one behind it.
  task automatic run_fetch_hold();
    batch_c batch;
    track_c track;
    bit [23:0] first;
    int pair [2];
    bit bank;
    for (int position = 0; position < 24; position++) begin
      first = (24'(rng.word()) << (position + 1)) | ((24'd1 << position) - 24'd1);
      pair[0] = rng.below(COLUMNS);
      pair[1] = (pair[0] + 1 + rng.below(COLUMNS - 1)) % COLUMNS;
      bank = 1'(position);
      batch = new(position, bank, first, 2);
      foreach (pair[place]) begin
        batch.columns[pair[place]] = open_column(pick_width(rng), rng.chance(500), rng.chance(500));
        batch.term_mask[0][pair[place]] = 1'b1;
      end
      batch.configured = batch.term_mask[0];
      batch.term_en = 4'b0001;
      for (int index = 0; index < batch.groups; index++) begin
        foreach (pair[place]) begin
          batch.profiles[index][pair[place]] = full_profile(rng, batch.columns[pair[place]], 0);
        end
      end
      batch.summarize_all();

      // hold the port until both groups have asked
      fetch_ready_rate = 0;
      track = send_batch(batch);
      while (!finished && fetch_valid !== 1'b1) begin
        @(negedge clk);
      end
      wait_cycles(20);

      // take one request, then hold the next past the first group's page
      @(negedge clk);
      fetch_ready_rate = 1000;
      @(negedge clk);
      fetch_ready_rate = 0;
      wait_cycles(300);
      fetch_ready_rate = 1000;
      wait_done(track);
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
      "unknown_start": run_unknown_start();
      "random": run_random();
      "tap_reset": run_tap_reset();
      "bist_resets": run_bist_resets();
      "order": run_order();
      "bist_cuts": run_bist_cuts();
      "start_cuts": run_start_cuts();
      "status_cuts": run_status_cuts();
      "map_resets": run_map_resets();
      "reset_access": run_reset_access();
      "window": run_window();
      "fetch_hold": run_fetch_hold();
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
