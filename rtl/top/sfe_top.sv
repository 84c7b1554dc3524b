// Caliper-SFE top level

module sfe_top
  import sfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  tdo_en,

  // page stream
  input  logic [511:0]          page_tdata,
  input  logic                  page_tvalid,
  input  logic                  page_tlast,
  input  logic [1:0]            page_tdest,
  input  logic                  page_tuser,
  output logic                  page_tready,

  // fetch requests
  output logic                  fetch_valid,
  output logic [1:0]            fetch_column,
  output logic [23:0]           fetch_group,
  output logic [1:0]            fetch_dest,
  output logic [5:0]            fetch_beats,
  input  logic                  fetch_ready,

  // bitmaps
  output logic [63:0]           bitmap_tdata,
  output logic                  bitmap_tvalid,
  output logic                  bitmap_tlast,
  output logic [23:0]           bitmap_tuser,
  input  logic                  bitmap_tready,

  // scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  // ---------------------------------------------------------------------
  // Reset and start-up

  logic             core_rst_n;
  logic [PARTS-1:0] part_rst_n;
  logic [2:0]       start_up;
  logic             bist_run;
  logic             enable;

  sfe_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  // One register stage to each partition, which registers it again.
  always_ff @(posedge clk) begin
    part_rst_n <= {PARTS{core_rst_n}};
  end

  // Give each top unit its own reset register too, so that no reset net
  // spans the whole top region.
  logic [4:0] unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= {5{core_rst_n}};
  end

  // Hold the ports until the reset has left every partition.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_up <= 3'b000;
    end else begin
      start_up <= {start_up[1:0], 1'b1};
    end
  end

  // The ports fall at the first clock edge of a reset, because the port
  // registers see the synchronizer's output here and not their unit's
  // registered reset.
  assign enable = core_rst_n && start_up[2] && !bist_run;

  // The alignment store and the scheduler take the enable a cycle later,
  // from a register, because their logic reaches memory pins and clock gate
  // latches, which the reset's asynchronous assertion must not reach
  // through gates. The fetch port's register keeps the direct enable.
  logic enable_q;

  always_ff @(posedge clk) begin
    enable_q <= enable;
  end

  // ---------------------------------------------------------------------
  // Memory BIST command pipelines and fail returns

  // Stages on each path. A partition adds one register at its boundary
  // each way, and the collar takes four cycles from command to fail flag.
  localparam int PART_COMMAND = 2;
  localparam int PART_INSIDE = 2;
  localparam int PART_FAIL = 2;
  localparam int SUMMARY_COMMAND = 1;
  localparam int SUMMARY_FAIL = 1;
  localparam int ALIGN_COMMAND = 2;
  localparam int ALIGN_FAIL = 1;
  localparam int COLLAR = 4;
  localparam int LATENCY = PART_COMMAND + PART_INSIDE + COLLAR + PART_FAIL;

  logic        bist_valid;
  logic        bist_write;
  logic        bist_invert;
  logic [7:0]  bist_addr;
  logic        bist_clear;
  logic [12:0] bist_command;
  logic [13:0] bist_fail_map;
  logic        bist_start;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_busy;
  logic [13:0] bist_fail;

  assign bist_command = {bist_run, bist_valid, bist_write, bist_invert, bist_addr, bist_clear};

  sfe_mbist #(
    .LATENCY(LATENCY)
  ) u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .start_async(bist_start),
    .bist_run(bist_run),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_invert(bist_invert),
    .bist_addr(bist_addr),
    .bist_clear(bist_clear),
    .fail_in(bist_fail),
    .done(bist_done),
    .pass(bist_pass),
    .busy(bist_busy),
    .fail_map(bist_fail_map)
  );

  sfe_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_busy(bist_busy),
    .bist_fail_map(bist_fail_map)
  );

  // summary memories
  logic [12:0] summary_command;
  logic [1:0]  summary_fail;

  sfe_pipe #(
    .STAGES(SUMMARY_COMMAND),
    .WIDTH(13)
  ) u_summary_command (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .d(bist_command),
    .q(summary_command)
  );

  sfe_pipe #(
    .STAGES(SUMMARY_FAIL),
    .WIDTH(2)
  ) u_summary_fail (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .d(summary_fail),
    .q(bist_fail[9:8])
  );

  // alignment memories
  logic [COLUMNS-1:0][12:0] align_command;
  logic [COLUMNS-1:0]       align_fail;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_align_bist
    sfe_pipe #(
      .STAGES(ALIGN_COMMAND),
      .WIDTH(13)
    ) u_command (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .d(bist_command),
      .q(align_command[c])
    );
  end

  sfe_pipe #(
    .STAGES(ALIGN_FAIL),
    .WIDTH(COLUMNS)
  ) u_align_fail (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .d(align_fail),
    .q(bist_fail[13:10])
  );

  // ---------------------------------------------------------------------
  // Ingest

  logic [PARTS-1:0]                 page_valid;
  logic [PARTS-1:0]                 page_first;
  logic [PARTS-1:0]                 page_last;
  logic [PARTS-1:0][255:0]          page_data;
  logic [PARTS-1:0][TAG_BITS-1:0]   page_tag;
  predicate_t [PARTS-1:0]           page_predicate;

  logic                             summary_write;
  logic [7:0]                       summary_address;
  logic [255:0]                     summary_data;

  predicate_t [1:0][COLUMNS-1:0]    predicate;
  logic [1:0][COLUMNS-1:0][1:0]     bounds_ordered;
  logic [1:0]                       bank_busy;
  logic [1:0]                       bank_order;
  logic [1:0][INDEX_BITS-1:0]       bank_count;
  logic [1:0][GROUP_BITS-1:0]       bank_first;
  logic [1:0][3:0][COLUMNS-1:0]     bank_term_mask;
  logic [1:0][3:0]                  bank_term_en;
  logic [1:0][COLUMNS-1:0]          bank_live;
  logic                             batch_done;
  logic                             batch_done_bank;

  logic                             record_push;
  logic [1:0]                       record_dest;
  logic [TAG_BITS-1:0]              record_tag;
  logic [1:0]                       record_column;
  logic                             record_bank;
  logic [SLOT_BITS-1:0]             record_slot;
  logic                             record_generation;
  logic                             record_first;
  logic [COLUMNS-1:0]               record_fetched;

  sfe_ingest u_ingest (
    .clk(clk),
    .rst_n(unit_rst_n[0]),
    .enable(enable),
    .scan_en(scan_en),
    .page_tdata(page_tdata),
    .page_tvalid(page_tvalid),
    .page_tlast(page_tlast),
    .page_tdest(page_tdest),
    .page_tuser(page_tuser),
    .page_tready(page_tready),
    .part_valid(page_valid),
    .part_first(page_first),
    .part_last(page_last),
    .part_data(page_data),
    .part_tag(page_tag),
    .part_predicate(page_predicate),
    .summary_write(summary_write),
    .summary_address(summary_address),
    .summary_data(summary_data),
    .predicate(predicate),
    .bounds_ordered(bounds_ordered),
    .bank_busy(bank_busy),
    .bank_order(bank_order),
    .bank_count(bank_count),
    .bank_first(bank_first),
    .bank_term_mask(bank_term_mask),
    .bank_term_en(bank_term_en),
    .bank_live(bank_live),
    .batch_done(batch_done),
    .batch_done_bank(batch_done_bank),
    .record_push(record_push),
    .record_dest(record_dest),
    .record_tag(record_tag),
    .record_column(record_column),
    .record_bank(record_bank)
  );

  // ---------------------------------------------------------------------
  // Zone summaries

  logic                  decision_valid;
  logic                  decision_ready;
  logic                  decision_bank;
  logic [INDEX_BITS-1:0] decision_index;
  logic                  decision_prune;
  logic                  decision_last;

  sfe_zone u_zone (
    .clk(clk),
    .rst_n(unit_rst_n[1]),
    .scan_en(scan_en),
    .summary_write(summary_write),
    .summary_address(summary_address),
    .summary_data(summary_data),
    .predicate(predicate),
    .bounds_ordered(bounds_ordered),
    .bank_busy(bank_busy),
    .bank_order(bank_order),
    .bank_count(bank_count),
    .bank_term_mask(bank_term_mask),
    .bank_term_en(bank_term_en),
    .bank_live(bank_live),
    .decision_valid(decision_valid),
    .decision_ready(decision_ready),
    .decision_bank(decision_bank),
    .decision_index(decision_index),
    .decision_prune(decision_prune),
    .decision_last(decision_last),
    .bist_run(summary_command[12]),
    .bist_valid(summary_command[11]),
    .bist_write(summary_command[10]),
    .bist_invert(summary_command[9]),
    .bist_addr(summary_command[8:1]),
    .bist_clear(summary_command[0]),
    .bist_fail(summary_fail)
  );

  // ---------------------------------------------------------------------
  // Scheduler

  logic                  early_valid;
  logic [TAG_BITS-1:0]   early_tag;
  logic                  outcome_valid;
  logic [TAG_BITS-1:0]   outcome_tag;
  logic                  outcome_alive;
  logic                  rate_valid;
  logic [1:0]            rate_column;
  logic [MATCH_BITS-1:0] rate_count;

  logic                  head_valid;
  logic                  head_finished;
  logic                  head_zero;
  logic                  head_has_slot;
  logic [SLOT_BITS-1:0]  head_slot;
  logic                  head_bank;
  logic [INDEX_BITS:0]   head_low;
  logic                  head_last;
  logic                  retire;
  logic [1:0][GROUP_BITS-1:INDEX_BITS] bank_high_next;

  sfe_sched u_sched (
    .clk(clk),
    .rst_n(unit_rst_n[2]),
    .enable(enable_q),
    .port_enable(enable),
    .scan_en(scan_en),
    .decision_valid(decision_valid),
    .decision_ready(decision_ready),
    .decision_bank(decision_bank),
    .decision_index(decision_index),
    .decision_prune(decision_prune),
    .decision_last(decision_last),
    .predicate(predicate),
    .bank_first(bank_first),
    .bank_live(bank_live),
    .early_valid(early_valid),
    .early_tag(early_tag),
    .outcome_valid(outcome_valid),
    .outcome_tag(outcome_tag),
    .outcome_alive(outcome_alive),
    .rate_valid(rate_valid),
    .rate_column(rate_column),
    .rate_count(rate_count),
    .head_valid(head_valid),
    .head_finished(head_finished),
    .head_zero(head_zero),
    .head_has_slot(head_has_slot),
    .head_slot(head_slot),
    .head_bank(head_bank),
    .head_low(head_low),
    .head_last(head_last),
    .retire(retire),
    .bank_high_next(bank_high_next),
    .record_push(record_push),
    .record_dest(record_dest),
    .record_tag(record_tag),
    .record_column(record_column),
    .record_bank(record_bank),
    .record_slot(record_slot),
    .record_generation(record_generation),
    .record_first(record_first),
    .record_fetched(record_fetched),
    .fetch_valid(fetch_valid),
    .fetch_column(fetch_column),
    .fetch_group(fetch_group),
    .fetch_dest(fetch_dest),
    .fetch_beats(fetch_beats),
    .fetch_ready(fetch_ready)
  );

  // ---------------------------------------------------------------------
  // Partitions

  logic [PARTS-1:0]                 sel_valid;
  logic [PARTS-1:0]                 sel_ready;
  logic [PARTS-1:0][WORD_BITS-1:0]  sel_data;
  logic [PARTS-1:0][2:0]            sel_index;
  logic [PARTS-1:0]                 sel_last;
  logic [PARTS-1:0][TAG_BITS-1:0]   sel_tag;

  logic [PARTS-1:0][12:0]           part_command;
  logic [PARTS-1:0][1:0]            part_fail;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    sfe_pipe #(
      .STAGES(PART_COMMAND),
      .WIDTH(13)
    ) u_command (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .d(bist_command),
      .q(part_command[p])
    );

    sfe_pipe #(
      .STAGES(PART_FAIL),
      .WIDTH(2)
    ) u_fail (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .d(part_fail[p]),
      .q(bist_fail[2*p +: 2])
    );
  end

  // instance names fix each partition's corner, so they are written out
  sfe_part u_part0 (
    .clk(clk),
    .rst_n(part_rst_n[0]),
    .page_valid(page_valid[0]),
    .page_first(page_first[0]),
    .page_last(page_last[0]),
    .page_data(page_data[0]),
    .cfg_tag(page_tag[0]),
    .cfg_width(page_predicate[0].width),
    .cfg_packed(page_predicate[0].packed_layout),
    .cfg_signed(page_predicate[0].is_signed),
    .cfg_negate(page_predicate[0].negate),
    .cfg_null_en(page_predicate[0].null_en),
    .cfg_null_match(page_predicate[0].null_match),
    .cfg_range_en(page_predicate[0].range_en),
    .cfg_null_code(page_predicate[0].null_code),
    .cfg_low0(page_predicate[0].low0),
    .cfg_high0(page_predicate[0].high0),
    .cfg_low1(page_predicate[0].low1),
    .cfg_high1(page_predicate[0].high1),
    .sel_valid(sel_valid[0]),
    .sel_ready(sel_ready[0]),
    .sel_data(sel_data[0]),
    .sel_index(sel_index[0]),
    .sel_last(sel_last[0]),
    .sel_tag(sel_tag[0]),
    .bist_run(part_command[0][12]),
    .bist_valid(part_command[0][11]),
    .bist_write(part_command[0][10]),
    .bist_invert(part_command[0][9]),
    .bist_addr(part_command[0][8:1]),
    .bist_clear(part_command[0][0]),
    .bist_fail(part_fail[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:0]),
    .scan_out()
  );

  sfe_part u_part1 (
    .clk(clk),
    .rst_n(part_rst_n[1]),
    .page_valid(page_valid[1]),
    .page_first(page_first[1]),
    .page_last(page_last[1]),
    .page_data(page_data[1]),
    .cfg_tag(page_tag[1]),
    .cfg_width(page_predicate[1].width),
    .cfg_packed(page_predicate[1].packed_layout),
    .cfg_signed(page_predicate[1].is_signed),
    .cfg_negate(page_predicate[1].negate),
    .cfg_null_en(page_predicate[1].null_en),
    .cfg_null_match(page_predicate[1].null_match),
    .cfg_range_en(page_predicate[1].range_en),
    .cfg_null_code(page_predicate[1].null_code),
    .cfg_low0(page_predicate[1].low0),
    .cfg_high0(page_predicate[1].high0),
    .cfg_low1(page_predicate[1].low1),
    .cfg_high1(page_predicate[1].high1),
    .sel_valid(sel_valid[1]),
    .sel_ready(sel_ready[1]),
    .sel_data(sel_data[1]),
    .sel_index(sel_index[1]),
    .sel_last(sel_last[1]),
    .sel_tag(sel_tag[1]),
    .bist_run(part_command[1][12]),
    .bist_valid(part_command[1][11]),
    .bist_write(part_command[1][10]),
    .bist_invert(part_command[1][9]),
    .bist_addr(part_command[1][8:1]),
    .bist_clear(part_command[1][0]),
    .bist_fail(part_fail[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:6]),
    .scan_out()
  );

  sfe_part u_part2 (
    .clk(clk),
    .rst_n(part_rst_n[2]),
    .page_valid(page_valid[2]),
    .page_first(page_first[2]),
    .page_last(page_last[2]),
    .page_data(page_data[2]),
    .cfg_tag(page_tag[2]),
    .cfg_width(page_predicate[2].width),
    .cfg_packed(page_predicate[2].packed_layout),
    .cfg_signed(page_predicate[2].is_signed),
    .cfg_negate(page_predicate[2].negate),
    .cfg_null_en(page_predicate[2].null_en),
    .cfg_null_match(page_predicate[2].null_match),
    .cfg_range_en(page_predicate[2].range_en),
    .cfg_null_code(page_predicate[2].null_code),
    .cfg_low0(page_predicate[2].low0),
    .cfg_high0(page_predicate[2].high0),
    .cfg_low1(page_predicate[2].low1),
    .cfg_high1(page_predicate[2].high1),
    .sel_valid(sel_valid[2]),
    .sel_ready(sel_ready[2]),
    .sel_data(sel_data[2]),
    .sel_index(sel_index[2]),
    .sel_last(sel_last[2]),
    .sel_tag(sel_tag[2]),
    .bist_run(part_command[2][12]),
    .bist_valid(part_command[2][11]),
    .bist_write(part_command[2][10]),
    .bist_invert(part_command[2][9]),
    .bist_addr(part_command[2][8:1]),
    .bist_clear(part_command[2][0]),
    .bist_fail(part_fail[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[17:12]),
    .scan_out()
  );

  sfe_part u_part3 (
    .clk(clk),
    .rst_n(part_rst_n[3]),
    .page_valid(page_valid[3]),
    .page_first(page_first[3]),
    .page_last(page_last[3]),
    .page_data(page_data[3]),
    .cfg_tag(page_tag[3]),
    .cfg_width(page_predicate[3].width),
    .cfg_packed(page_predicate[3].packed_layout),
    .cfg_signed(page_predicate[3].is_signed),
    .cfg_negate(page_predicate[3].negate),
    .cfg_null_en(page_predicate[3].null_en),
    .cfg_null_match(page_predicate[3].null_match),
    .cfg_range_en(page_predicate[3].range_en),
    .cfg_null_code(page_predicate[3].null_code),
    .cfg_low0(page_predicate[3].low0),
    .cfg_high0(page_predicate[3].high0),
    .cfg_low1(page_predicate[3].low1),
    .cfg_high1(page_predicate[3].high1),
    .sel_valid(sel_valid[3]),
    .sel_ready(sel_ready[3]),
    .sel_data(sel_data[3]),
    .sel_index(sel_index[3]),
    .sel_last(sel_last[3]),
    .sel_tag(sel_tag[3]),
    .bist_run(part_command[3][12]),
    .bist_valid(part_command[3][11]),
    .bist_write(part_command[3][10]),
    .bist_invert(part_command[3][9]),
    .bist_addr(part_command[3][8:1]),
    .bist_clear(part_command[3][0]),
    .bist_fail(part_fail[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:18]),
    .scan_out()
  );

  // ---------------------------------------------------------------------
  // Alignment and bitmaps

  logic                              bitmap_read;
  logic [5:0]                        bitmap_address;
  logic                              bitmap_granted;
  logic [COLUMNS-1:0][WORD_BITS-1:0] bitmap_data;
  logic                              slot_free;
  logic [SLOT_BITS-1:0]              slot_freed;

  sfe_align u_align (
    .clk(clk),
    .rst_n(unit_rst_n[3]),
    .enable(enable_q),
    .scan_en(scan_en),
    .sel_valid(sel_valid),
    .sel_ready(sel_ready),
    .sel_data(sel_data),
    .sel_index(sel_index),
    .sel_last(sel_last),
    .sel_tag(sel_tag),
    .record_push(record_push),
    .record_dest(record_dest),
    .record_column(record_column),
    .record_bank(record_bank),
    .record_slot(record_slot),
    .record_generation(record_generation),
    .record_first(record_first),
    .record_fetched(record_fetched),
    .bank_term_mask(bank_term_mask),
    .bank_term_en(bank_term_en),
    .early_valid(early_valid),
    .early_tag(early_tag),
    .outcome_valid(outcome_valid),
    .outcome_tag(outcome_tag),
    .outcome_alive(outcome_alive),
    .rate_valid(rate_valid),
    .rate_column(rate_column),
    .rate_count(rate_count),
    .bitmap_read(bitmap_read),
    .bitmap_address(bitmap_address),
    .bitmap_granted(bitmap_granted),
    .bitmap_data(bitmap_data),
    .slot_free(slot_free),
    .slot_freed(slot_freed),
    .bist_run({align_command[3][12], align_command[2][12], align_command[1][12], align_command[0][12]}),
    .bist_valid({align_command[3][11], align_command[2][11], align_command[1][11], align_command[0][11]}),
    .bist_write({align_command[3][10], align_command[2][10], align_command[1][10], align_command[0][10]}),
    .bist_invert({align_command[3][9], align_command[2][9], align_command[1][9], align_command[0][9]}),
    .bist_addr({align_command[3][8:1], align_command[2][8:1], align_command[1][8:1], align_command[0][8:1]}),
    .bist_clear({align_command[3][0], align_command[2][0], align_command[1][0], align_command[0][0]}),
    .bist_fail(align_fail)
  );

  sfe_combine u_combine (
    .clk(clk),
    .rst_n(unit_rst_n[4]),
    .enable(enable),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_finished(head_finished),
    .head_zero(head_zero),
    .head_has_slot(head_has_slot),
    .head_slot(head_slot),
    .head_bank(head_bank),
    .head_low(head_low),
    .head_last(head_last),
    .retire(retire),
    .bank_first(bank_first),
    .bank_high_next(bank_high_next),
    .bank_term_mask(bank_term_mask),
    .bank_term_en(bank_term_en),
    .batch_done(batch_done),
    .batch_done_bank(batch_done_bank),
    .bitmap_read(bitmap_read),
    .bitmap_address(bitmap_address),
    .bitmap_granted(bitmap_granted),
    .bitmap_data(bitmap_data),
    .slot_free(slot_free),
    .slot_freed(slot_freed),
    .bitmap_tdata(bitmap_tdata),
    .bitmap_tvalid(bitmap_tvalid),
    .bitmap_tlast(bitmap_tlast),
    .bitmap_tuser(bitmap_tuser),
    .bitmap_tready(bitmap_tready)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------------
  // Short-circuit loop bound

  // From the first cycle in which a partition presents a page's last
  // selection word, its row group's next fetch must be on the fetch port, or
  // the group complete, within 7 cycles. A window that holds a fetch_ready
  // stall, a reset or a BIST run is not judged, since stalls are not counted
  // against the bound; the stall-free runs judge every page. The check is
  // written into the property itself, so that synthesis sees none of it.
  for (genvar part = 0; part < PARTS; part++) begin : g_loop_bound
    assert property (@(posedge clk)
      ($past(sel_valid[part] && sel_last[part], 7)
       && !$past(sel_valid[part] && sel_last[part] && !sel_ready[part], 8)
       && core_rst_n && !bist_run && !(fetch_valid && !fetch_ready)
       && $past(core_rst_n && !bist_run && !(fetch_valid && !fetch_ready), 1)
       && $past(core_rst_n && !bist_run && !(fetch_valid && !fetch_ready), 2)
       && $past(core_rst_n && !bist_run && !(fetch_valid && !fetch_ready), 3)
       && $past(core_rst_n && !bist_run && !(fetch_valid && !fetch_ready), 4)
       && $past(core_rst_n && !bist_run && !(fetch_valid && !fetch_ready), 5)
       && $past(core_rst_n && !bist_run && !(fetch_valid && !fetch_ready), 6)
       && $past(core_rst_n && !bist_run && !(fetch_valid && !fetch_ready), 7))
      |-> ((u_sched.loop_ends && (u_sched.loop_request.part == 2'(part)))
           || $past(u_sched.loop_ends && (u_sched.loop_request.part == 2'(part)), 1)
           || $past(u_sched.loop_ends && (u_sched.loop_request.part == 2'(part)), 2)
           || $past(u_sched.loop_ends && (u_sched.loop_request.part == 2'(part)), 3)
           || $past(u_sched.loop_ends && (u_sched.loop_request.part == 2'(part)), 4)
           || $past(u_sched.loop_ends && (u_sched.loop_request.part == 2'(part)), 5)
           || $past(u_sched.loop_ends && (u_sched.loop_request.part == 2'(part)), 6)
           || $past(u_sched.loop_ends && (u_sched.loop_request.part == 2'(part)), 7)
           || (fetch_valid && (fetch_dest == 2'(part)) && !$past(fetch_valid && !fetch_ready, 1))
           || ($past(fetch_valid && (fetch_dest == 2'(part)), 1) && !$past(fetch_valid && !fetch_ready, 2))
           || ($past(fetch_valid && (fetch_dest == 2'(part)), 2) && !$past(fetch_valid && !fetch_ready, 3))
           || ($past(fetch_valid && (fetch_dest == 2'(part)), 3) && !$past(fetch_valid && !fetch_ready, 4))
           || ($past(fetch_valid && (fetch_dest == 2'(part)), 4) && !$past(fetch_valid && !fetch_ready, 5))
           || ($past(fetch_valid && (fetch_dest == 2'(part)), 5) && !$past(fetch_valid && !fetch_ready, 6))
           || ($past(fetch_valid && (fetch_dest == 2'(part)), 6) && !$past(fetch_valid && !fetch_ready, 7))
           || ($past(fetch_valid && (fetch_dest == 2'(part)), 7) && !$past(fetch_valid && !fetch_ready, 8))))
      else $error("partition %0d: short-circuit loop longer than 7 cycles", part);
  end

endmodule
