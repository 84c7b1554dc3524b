// Top-level unit bench

module tb_top;
  import sfe_pkg::*;

  // ---------------------------------------------------------------------
  // Clocks, ports and the design

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #0.5 clk = !clk;
  always #20 tck = !tck;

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
  logic [23:0]  scan_out;

  sfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------
  // Options

  string test = "mixed";
  int    seed = 1;
  bit    stalls = 0;
  bit    short_run = 0;
  bit    corrupt_reference = 0;
  int    errors = 0;
  int    cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Batches and their data

  typedef struct {
    int                bank;
    int                first;
    int                count;
    logic [3:0][3:0]   term_mask;
    logic [3:0]        term_en;
    predicate_t        rule[COLUMNS];
    int                salt;
    int                kind;
  } batch_t;

  batch_t batches[$];

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int container(input predicate_t rule);
    if (rule.packed_layout) begin
      return int'(rule.width);
    end
    if (rule.width <= 6'd8) begin
      return 8;
    end
    if (rule.width <= 6'd16) begin
      return 16;
    end
    return 32;
  endfunction

  function automatic logic [31:0] width_mask(input predicate_t rule);
    return (rule.width == 6'd32) ? 32'hFFFF_FFFF : ((32'd1 << rule.width) - 32'd1);
  endfunction

  function automatic logic [31:0] extend(input logic [31:0] raw, input predicate_t rule);
    logic [31:0] value;
    value = raw & width_mask(rule);
    if (rule.is_signed && value[rule.width - 1]) begin
      value = value | ~width_mask(rule);
    end
    return value;
  endfunction

  function automatic bit less_equal(input logic [31:0] a, input logic [31:0] b, input bit is_signed);
    if (is_signed) begin
      return $signed(a) <= $signed(b);
    end
    return a <= b;
  endfunction

  // Raw container content of a row: the low w bits are the value.
  function automatic logic [31:0] raw_value(input int batch, input int index, input int column, input int row);
    batch_t      b;
    predicate_t  rule;
    logic [31:0] key;
    logic [31:0] shape;
    logic [31:0] anchor;
    logic [31:0] spread;
    logic [31:0] noise;
    b = batches[batch];
    rule = b.rule[column];
    key = mix(32'(b.salt), 32'(index * 4 + column));
    shape = mix(key, 32'h51ED);
    noise = mix(key, 32'(row));
    if (test == "workload") begin
      return noise;
    end
    if (rule.null_en && (noise[31:28] == 4'd0)) begin
      return {noise[31:16] ^ 16'hA5A5, 16'd0} | (rule.null_code & width_mask(rule));
    end

    // Half the columns match in one window of rows only, so that the
    // columns of a group often select disjoint rows.
    if (shape[2] || (b.kind == 3)) begin
      logic [31:0] start;
      logic [31:0] inside_value;
      start = shape[16:8] % 480;
      inside_value = rule.range_en[0] ? rule.low0 : rule.low1;
      if ((row >= start) && (row < start + 24)) begin
        return inside_value ^ (noise & ~width_mask(rule));
      end
      return (inside_value - 32'd1 - (noise % 32'd8)) ^ (noise & ~width_mask(rule));
    end

    case (shape[1:0])
      2'd0: anchor = rule.low0;
      2'd1: anchor = rule.high0;
      2'd2: anchor = rule.low1;
      default: anchor = mix(key, 32'h77);
    endcase
    spread = 32'd1 << shape[7:3] % 12;
    return (anchor + (noise % spread) - (spread >> 1)) ^ (noise & ~width_mask(rule));
  endfunction

  function automatic bit row_match(input int batch, input int index, input int column, input int row);
    predicate_t  rule;
    logic [31:0] value;
    bit          is_null;
    bit          hit;
    rule = batches[batch].rule[column];
    value = extend(raw_value(batch, index, column, row), rule);
    is_null = rule.null_en && (value == extend(rule.null_code, rule));
    hit = (rule.range_en[0] && less_equal(rule.low0, value, rule.is_signed) && less_equal(value, rule.high0, rule.is_signed))
          || (rule.range_en[1] && less_equal(rule.low1, value, rule.is_signed) && less_equal(value, rule.high1, rule.is_signed));
    return is_null ? rule.null_match : (hit ^ rule.negate);
  endfunction

  function automatic logic [COLUMNS-1:0] live_columns(input int batch);
    logic [COLUMNS-1:0] live;
    live = '0;
    for (int term = 0; term < 4; term++) begin
      if (batches[batch].term_en[term]) begin
        live = live | batches[batch].term_mask[term];
      end
    end
    return live;
  endfunction

  // tree of one row, with the columns outside known taken as 1
  function automatic bit tree_row(input int batch, input int index, input int row, input logic [COLUMNS-1:0] known);
    bit result;
    result = 0;
    for (int term = 0; term < 4; term++) begin
      bit product;
      product = batches[batch].term_en[term];
      for (int c = 0; c < COLUMNS; c++) begin
        if (batches[batch].term_mask[term][c] && known[c] && !row_match(batch, index, c, row)) begin
          product = 0;
        end
      end
      result = result || product;
    end
    return result;
  endfunction

  function automatic bit upper_bound(input int batch, input int index, input logic [COLUMNS-1:0] known);
    for (int row = 0; row < GROUP_ROWS; row++) begin
      if (tree_row(batch, index, row, known)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // zone summary of a column: least and greatest non-NULL extended value
  function automatic logic [63:0] summary(input int batch, input int index, input int column);
    predicate_t  rule;
    logic [31:0] low_value;
    logic [31:0] high_value;
    bit          seen;
    rule = batches[batch].rule[column];
    seen = 0;
    low_value = '0;
    high_value = '0;
    for (int row = 0; row < GROUP_ROWS; row++) begin
      logic [31:0] value;
      value = extend(raw_value(batch, index, column, row), rule);
      if (!(rule.null_en && (value == extend(rule.null_code, rule)))) begin
        if (!seen || less_equal(value, low_value, rule.is_signed)) begin
          low_value = value;
        end
        if (!seen || less_equal(high_value, value, rule.is_signed)) begin
          high_value = value;
        end
        seen = 1;
      end
    end
    return {high_value, low_value};
  endfunction

  function automatic bit column_can(input predicate_t rule, input logic [63:0] zone);
    bit meets;
    bit contained;
    logic [31:0] low_value;
    logic [31:0] high_value;
    low_value = zone[31:0];
    high_value = zone[63:32];
    if (rule.null_en && rule.null_match) begin
      return 1;
    end
    // An empty range (low above high) meets no summary.
    meets = (rule.range_en[0] && less_equal(rule.low0, rule.high0, rule.is_signed)
             && less_equal(low_value, rule.high0, rule.is_signed) && less_equal(rule.low0, high_value, rule.is_signed))
            || (rule.range_en[1] && less_equal(rule.low1, rule.high1, rule.is_signed)
                && less_equal(low_value, rule.high1, rule.is_signed) && less_equal(rule.low1, high_value, rule.is_signed));
    contained = (rule.range_en[0] && less_equal(rule.low0, low_value, rule.is_signed) && less_equal(high_value, rule.high0, rule.is_signed))
                || (rule.range_en[1] && less_equal(rule.low1, low_value, rule.is_signed) && less_equal(high_value, rule.high1, rule.is_signed));
    return rule.negate ? !contained : meets;
  endfunction

  // per group: pruned by its summaries, as the bench computes them
  bit pruned[int];

  function automatic bit expect_pruned(input int batch, input int index);
    bit tree;
    logic [COLUMNS-1:0] live;
    live = live_columns(batch);
    tree = 0;
    for (int term = 0; term < 4; term++) begin
      bit product;
      product = batches[batch].term_en[term];
      for (int c = 0; c < COLUMNS; c++) begin
        if (batches[batch].term_mask[term][c] && !(live[c] && column_can(batches[batch].rule[c], summary(batch, index, c)))) begin
          product = 0;
        end
      end
      tree = tree || product;
    end
    return !tree;
  endfunction

  function automatic predicate_t random_rule(input int kind);
    predicate_t  rule;
    logic [31:0] a;
    logic [31:0] b;
    case ($urandom_range(0, 5))
      0: rule.width = 6'd8;
      1: rule.width = 6'd16;
      2: rule.width = 6'd32;
      default: rule.width = 6'($urandom_range(1, 32));
    endcase
    rule.packed_layout = 1'($urandom);
    rule.is_signed = 1'($urandom);
    rule.negate = ($urandom_range(0, 3) == 0);
    rule.null_en = ($urandom_range(0, 3) == 0);
    rule.null_match = 1'($urandom);
    rule.range_en = 2'($urandom_range(1, 3));
    rule.null_code = extend($urandom, rule);
    a = extend($urandom, rule);
    b = extend($urandom, rule);
    rule.low0 = less_equal(a, b, rule.is_signed) ? a : b;
    rule.high0 = less_equal(a, b, rule.is_signed) ? b : a;
    a = extend($urandom, rule);
    b = extend($urandom, rule);
    rule.low1 = less_equal(a, b, rule.is_signed) ? a : b;
    rule.high1 = less_equal(a, b, rule.is_signed) ? b : a;
    if (kind == 3) begin
      rule.negate = 1'b0;
      rule.null_en = 1'b0;
      rule.range_en = 2'b01;
    end
    if (kind == 1) begin
      rule = '0;
      rule.width = 6'd32;
      rule.range_en = 2'b01;
      rule.low0 = 32'd0;
      rule.high0 = 32'hFFFF_FFFF;
    end
    return rule;
  endfunction

  // ---------------------------------------------------------------------
  // Configuration beats

  typedef struct {
    logic [511:0] data;
    logic         last;
    logic [1:0]   dest;
    logic         user;
  } beat_t;

  beat_t commands[$];

  task automatic queue_batch(input int batch);
    batch_t b;
    beat_t  beat;
    b = batches[batch];
    for (int c = 0; c < COLUMNS; c++) begin
      beat.data = {16{$urandom}};
      beat.data[3:0] = KIND_COLUMN;
      beat.data[4] = b.bank[0];
      beat.data[9:8] = 2'(c);
      beat.data[21:16] = b.rule[c].width;
      beat.data[24] = b.rule[c].packed_layout;
      beat.data[25] = b.rule[c].is_signed;
      beat.data[26] = b.rule[c].negate;
      beat.data[27] = b.rule[c].null_en;
      beat.data[28] = b.rule[c].null_match;
      beat.data[30:29] = b.rule[c].range_en;
      beat.data[63:32] = b.rule[c].null_code;
      beat.data[95:64] = b.rule[c].low0;
      beat.data[127:96] = b.rule[c].high0;
      beat.data[159:128] = b.rule[c].low1;
      beat.data[191:160] = b.rule[c].high1;
      beat.last = 1'b1;
      beat.dest = 2'($urandom);
      beat.user = 1'b1;
      commands.push_back(beat);
    end
    for (int index = 0; index < b.count; index++) begin
      beat.data = {16{$urandom}};
      beat.data[3:0] = KIND_SUMMARY;
      beat.data[4] = b.bank[0];
      beat.data[14:8] = 7'(index);
      for (int c = 0; c < COLUMNS; c++) begin
        beat.data[64 + 64*c +: 64] = summary(batch, index, c);
      end
      commands.push_back(beat);
      pruned[(batch << 8) + index] = expect_pruned(batch, index);
    end
    beat.data = {16{$urandom}};
    beat.data[3:0] = KIND_BATCH;
    beat.data[4] = b.bank[0];
    beat.data[14:8] = 7'(b.count - 1);
    beat.data[47:24] = 24'(b.first);
    beat.data[79:64] = b.term_mask;
    beat.data[83:80] = b.term_en;
    commands.push_back(beat);
  endtask

  // ---------------------------------------------------------------------
  // Expected bitmaps and fetch bookkeeping

  typedef struct {
    int batch;
    int index;
  } group_ref_t;

  group_ref_t       group_order[$];
  group_ref_t       group_by_number[int];
  logic [COLUMNS-1:0] fetched[int];
  int               groups_done = 0;
  int               groups_total = 0;

  task automatic add_batch(input int bank, input int first, input int count, input int kind);
    batch_t b;
    group_ref_t ref_entry;
    b.bank = bank;
    b.first = first;
    b.count = count;
    b.salt = $urandom;
    b.kind = kind;
    for (int c = 0; c < COLUMNS; c++) begin
      b.rule[c] = random_rule(kind);
    end
    if ((kind == 1) || (kind == 3)) begin
      b.term_mask = 16'h000F;
      b.term_en = 4'b0001;
    end else begin
      for (int term = 0; term < 4; term++) begin
        b.term_mask[term] = 4'($urandom_range(1, 15));
      end
      b.term_en = 4'($urandom_range(1, 15));
    end
    batches.push_back(b);
    for (int index = 0; index < count; index++) begin
      ref_entry.batch = batches.size() - 1;
      ref_entry.index = index;
      group_order.push_back(ref_entry);
      group_by_number[(first + index) & 24'hFFFFFF] = ref_entry;
      fetched[((batches.size() - 1) << 8) + index] = '0;
    end
    groups_total += count;
  endtask

  // ---------------------------------------------------------------------
  // Fabric: two pseudo-channels, each one page at a time

  typedef struct {
    int   group;
    int   column;
    int   dest;
    int   beats;
    int   batch;
    int   index;
    longint handshake;
  } fetch_t;

  fetch_t channel_queue[2][$];
  bit     channel_busy[2];
  fetch_t channel_page[2];
  int     channel_beat[2];
  longint channel_ready_at[2];
  longint channel_last_end[2] = '{-100, -100};
  int     last_channel = 1;
  int     pages_started = 0;
  longint first_beat_cycle[$];
  int     fetch_stall_percent = 0;
  int     bitmap_stall_percent = 0;
  int     fetch_burst = 0;
  int     fetch_burst_left = 0;
  int     stall_at_last = 0;
  bit     bitmap_hold = 0;
  bit     beat_valid = 0;
  beat_t  beat_now;
  int     beat_channel = -1;
  bit     beat_first = 0;

  // pages fetched for each partition, in order, for the loop check
  fetch_t part_pages[PARTS][$];

  initial begin
    page_tvalid = 1'b0;
    page_tdata = '0;
    page_tlast = 1'b0;
    page_tdest = '0;
    page_tuser = 1'b0;
    fetch_ready = 1'b0;
    bitmap_tready = 1'b0;
  end

  function automatic logic [511:0] page_beat(input fetch_t page, input int beat);
    logic [511:0] bits;
    predicate_t   rule;
    int           width;
    rule = batches[page.batch].rule[page.column];
    width = container(rule);
    bits = '0;
    for (int position = 0; position < 512; position++) begin
      int page_bit;
      int row;
      int offset;
      page_bit = 512 * beat + position;
      row = page_bit / width;
      offset = page_bit % width;
      if (row < GROUP_ROWS) begin
        logic [31:0] raw;
        raw = raw_value(page.batch, page.index, page.column, row);
        bits[position] = raw[offset];
      end
    end
    return bits;
  endfunction

  // accept fetches
  always @(posedge clk) begin
    if (rst_n && fetch_valid && fetch_ready) begin
      fetch_t page;
      group_ref_t ref_entry;
      int key;
      logic [COLUMNS-1:0] live;
      page.group = int'(fetch_group);
      page.column = int'(fetch_column);
      page.dest = int'(fetch_dest);
      page.beats = int'(fetch_beats);
      page.handshake = cycle;
      if (!group_by_number.exists(page.group)) begin
        check(0, $sformatf("fetch of unknown group %0d", page.group));
      end else begin
        ref_entry = group_by_number[page.group];
        page.batch = ref_entry.batch;
        page.index = ref_entry.index;
        key = (page.batch << 8) + page.index;
        check(page.dest == (page.group & 3), "fetch_dest is not fetch_group[1:0]");
        check(page.beats == container(batches[page.batch].rule[page.column]),
              $sformatf("fetch_beats %0d for a container of %0d", page.beats, container(batches[page.batch].rule[page.column])));
        check(!pruned[key], $sformatf("fetch of pruned group %0d", page.group));
        live = live_columns(page.batch);
        check(live[page.column], $sformatf("fetch of column %0d, not live in group %0d", page.column, page.group));
        check(!fetched[key][page.column], $sformatf("second fetch of column %0d of group %0d", page.column, page.group));
        check(upper_bound(page.batch, page.index, fetched[key]),
              $sformatf("fetch of column %0d of group %0d, which is already empty", page.column, page.group));
        fetched[key][page.column] = 1'b1;
        channel_queue[page.group & 1].push_back(page);
        part_pages[page.dest].push_back(page);
      end
    end
  end

  // A +stall_burst run also holds fetch_ready low for that many cycles at
  // a time, which fills the fetch queue. A +stall_at_last run holds it low
  // from the cycle in which all partitions present last words, so that the
  // four next-column requests meet a stalled port.
  always @(negedge clk) begin
    if (fetch_burst_left == 0 && fetch_burst > 0 && $urandom_range(0, 99) < 5) begin
      fetch_burst_left = fetch_burst;
    end
    if (fetch_burst_left == 0 && stall_at_last > 0 && ((dut.sel_valid & dut.sel_last) == '1)) begin
      fetch_burst_left = stall_at_last;
    end
    if (fetch_burst_left > 0) begin
      fetch_burst_left--;
      fetch_ready <= 1'b0;
    end else begin
      fetch_ready <= rst_n && ($urandom_range(0, 99) >= fetch_stall_percent);
    end
    bitmap_tready <= !bitmap_hold && ($urandom_range(0, 99) >= bitmap_stall_percent);
  end

  // drive the page stream
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid = 0;
      for (int ch = 0; ch < 2; ch++) begin
        channel_queue[ch].delete();
        channel_busy[ch] = 0;
      end
    end else begin
      if (page_tvalid && page_tready) begin
        if (beat_channel >= 0) begin
          if (beat_first) begin
            first_beat_cycle.push_back(cycle);
          end
          channel_ready_at[beat_channel] = cycle + 2;
          channel_beat[beat_channel]++;
          if (channel_beat[beat_channel] == channel_page[beat_channel].beats) begin
            channel_busy[beat_channel] = 0;
            channel_last_end[beat_channel] = cycle;
          end
        end
        beat_valid = 0;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && !beat_valid) begin
      bit ready[2];
      int chosen;
      for (int ch = 0; ch < 2; ch++) begin
        if (!channel_busy[ch] && (channel_queue[ch].size() != 0)) begin
          longint start;
          start = channel_queue[ch][0].handshake + 32;
          if (channel_last_end[ch] + 1 > start) begin
            start = channel_last_end[ch] + 1;
          end
          if (cycle >= start) begin
            channel_page[ch] = channel_queue[ch].pop_front();
            channel_busy[ch] = 1;
            channel_beat[ch] = 0;
            channel_ready_at[ch] = cycle;
          end
        end
        ready[ch] = channel_busy[ch] && (cycle >= channel_ready_at[ch]);
      end
      chosen = -1;
      if (commands.size() != 0) begin
        beat_now = commands.pop_front();
        beat_valid = 1;
        beat_channel = -1;
        beat_first = 0;
      end else if (ready[0] || ready[1]) begin
        if (ready[0] && ready[1]) begin
          chosen = 1 - last_channel;
        end else begin
          chosen = ready[0] ? 0 : 1;
        end
        last_channel = chosen;
        beat_now.data = page_beat(channel_page[chosen], channel_beat[chosen]);
        beat_now.last = (channel_beat[chosen] == channel_page[chosen].beats - 1);
        beat_now.dest = 2'(channel_page[chosen].dest);
        beat_now.user = 1'b0;
        beat_valid = 1;
        beat_channel = chosen;
        beat_first = (channel_beat[chosen] == 0);
      end
    end
    page_tvalid <= beat_valid;
    page_tdata <= beat_now.data;
    page_tlast <= beat_now.last;
    page_tdest <= beat_now.dest;
    page_tuser <= beat_now.user;
  end

  // ---------------------------------------------------------------------
  // Bitmap checker

  int word_of_group = 0;
  int bitmap_words = 0;
  int empty_groups = 0;
  int pruned_groups = 0;

  always @(posedge clk) begin
    if (rst_n && bitmap_tvalid && bitmap_tready) begin
      group_ref_t ref_entry;
      logic [63:0] expected;
      int key;
      bitmap_words++;
      if (group_order.size() == 0) begin
        check(0, "bitmap word beyond the last group");
      end else begin
        ref_entry = group_order[0];
        key = (ref_entry.batch << 8) + ref_entry.index;
        for (int b = 0; b < 64; b++) begin
          expected[b] = tree_row(ref_entry.batch, ref_entry.index, 64 * word_of_group + b, '1);
        end
        if (corrupt_reference && (bitmap_words == 50)) begin
          expected[3] = !expected[3];
        end
        check(bitmap_tuser == 24'(batches[ref_entry.batch].first + ref_entry.index),
              $sformatf("bitmap_tuser %0d, expected %0d", bitmap_tuser, batches[ref_entry.batch].first + ref_entry.index));
        check(bitmap_tlast == (word_of_group == 7), "bitmap_tlast");
        check(bitmap_tdata == expected,
              $sformatf("group %0d word %0d is %h, expected %h", bitmap_tuser, word_of_group, bitmap_tdata, expected));
        if (word_of_group == 0) begin
          // the group stopped fetching only when its bound was zero
          logic [COLUMNS-1:0] have;
          have = fetched[key];
          if (pruned[key]) begin
            pruned_groups++;
            check(have == '0, "pruned group was fetched");
          end else if (have != live_columns(ref_entry.batch)) begin
            empty_groups++;
            check(!upper_bound(ref_entry.batch, ref_entry.index, have),
                  $sformatf("group %0d stopped after columns %b with rows still possible", bitmap_tuser, have));
          end
        end
        word_of_group++;
        if (word_of_group == 8) begin
          word_of_group = 0;
          void'(group_order.pop_front());
          groups_done++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Short-circuit loop: at most 7 cycles from a partition's last word to
  // the group's next fetch on the port or its end

  int loop_max = 0;
  int loops = 0;
  int loop_limit = 7;

  for (genvar p = 0; p < PARTS; p++) begin : g_loop
    bit     pending = 0;
    bit     presented = 0;
    int     group = 0;
    int     tag = 0;
    longint start = 0;
    int     excused = 0;

    always @(posedge clk) begin
      if (!rst_n) begin
        pending = 0;
        presented = 0;
      end else begin
        // a new last word at the port
        if (dut.sel_valid[p] && dut.sel_last[p] && !presented) begin
          presented = 1;
          if (part_pages[p].size() == 0) begin
            check(0, $sformatf("partition %0d finished a page that was never fetched", p));
          end else begin
            check(!pending, $sformatf("partition %0d ended a page while its previous loop was open", p));
            pending = 1;
            group = part_pages[p][0].group;
            tag = int'(dut.sel_tag[p]);
            start = cycle;
            excused = 0;
          end
        end
        if (dut.sel_valid[p] && dut.sel_ready[p] && dut.sel_last[p]) begin
          presented = 0;
          if (part_pages[p].size() != 0) begin
            void'(part_pages[p].pop_front());
          end
        end
        if (pending) begin
          bit ended;
          ended = (fetch_valid && (int'(fetch_group) == group)) || dut.u_sched.entry_finished[tag];
          if (ended) begin
            int elapsed;
            elapsed = int'(cycle - start) - excused;
            assert (elapsed <= loop_limit) else begin
              errors++;
              $error("loop of group %0d took %0d cycles", group, elapsed);
            end
            if (elapsed > loop_max) begin
              loop_max = elapsed;
            end
            loops++;
            pending = 0;
          end else if (fetch_valid && !fetch_ready) begin
            excused++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Orders that hold the loop: selection words and fetch requests

  // The 7-cycle count rests on both, and the loop's figure alone can't show
  // them, because a run meets the bound with either order broken. Both
  // checks read the design's own arbiter and queue.

  // take one word a cycle, last words first, then the lower partition
  always @(posedge clk) begin
    if (dut.u_align.rst_n && (dut.u_align.grant != '0)) begin
      logic [PARTS-1:0] candidates;
      logic [PARTS-1:0] expected;
      candidates = dut.u_align.eligible;
      if ((candidates & dut.u_align.word_last) != '0) begin
        candidates = candidates & dut.u_align.word_last;
      end
      expected = candidates & (~candidates + 1'b1);
      check(dut.u_align.grant == expected,
            $sformatf("alignment took the word of partitions %b from %b with last words %b",
                      dut.u_align.grant, dut.u_align.eligible, dut.u_align.word_last));
    end
  end

  // let at most one first-column request stand ahead of a next-column one
  bit fetch_queue_first[$];
  int first_ahead_max = 0;

  always @(posedge clk) begin
    if (!dut.u_sched.rst_n || !dut.u_sched.port_enable) begin
      fetch_queue_first.delete();
    end else begin
      check(fetch_queue_first.size() == int'(dut.u_sched.queue_count) + int'(fetch_valid),
            $sformatf("fetch queue holds %0d requests, the bench counts %0d",
                      int'(dut.u_sched.queue_count) + int'(fetch_valid), fetch_queue_first.size()));
      if (fetch_valid && fetch_ready && (fetch_queue_first.size() != 0)) begin
        void'(fetch_queue_first.pop_front());
      end
      if (dut.u_sched.push) begin
        if (!dut.u_sched.push_request.first) begin
          int ahead;
          ahead = 0;
          foreach (fetch_queue_first[entry]) begin
            ahead += int'(fetch_queue_first[entry]);
          end
          check(ahead <= 1, $sformatf("next-column request of group %0d queued behind %0d first-column requests",
                                      dut.u_sched.push_request.group, ahead));
          if (ahead > first_ahead_max) begin
            first_ahead_max = ahead;
          end
        end
        fetch_queue_first.push_back(dut.u_sched.push_request.first);
      end
    end
  end

  // ---------------------------------------------------------------------
  // TAP access

  task automatic tap_step(input bit mode, input bit data, output bit out);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    @(negedge tck);
  endtask

  task automatic tap_shift(input bit instruction, input int bits, input logic [31:0] value, output logic [31:0] result);
    bit out;
    result = '0;
    @(negedge tck);
    tap_step(1, 0, out);
    if (instruction) begin
      tap_step(1, 0, out);
    end
    tap_step(0, 0, out);
    tap_step(0, 0, out);
    for (int n = 0; n < bits; n++) begin
      tap_step(n == bits - 1, value[n], out);
      result[n] = out;
    end
    tap_step(1, 0, out);
    tap_step(0, 0, out);
  endtask

  task automatic run_bist();
    logic [31:0] result;
    logic [13:0] expect_map;
    bit out;
    expect_map = '0;
    if ($value$plusargs("expect_map=%h", expect_map)) begin end
    $display("top: BIST through the TAP");
    @(negedge tck);
    repeat (5) tap_step(1, 0, out);
    tap_step(0, 0, out);
    tap_shift(1, 4, 32'b1000, result);
    tap_shift(0, 1, 32'd0, result);
    tap_shift(0, 1, 32'd1, result);
    repeat (20) @(negedge clk);
    check(!page_tready && !fetch_valid && !bitmap_tvalid, "ports not held low while BIST runs");
    repeat (3000) @(negedge clk);
    tap_shift(1, 4, 32'b1001, result);
    tap_shift(0, 3, 32'd0, result);
    $display("top: BIST status %b", result[2:0]);
    check(result[2:0] == ((expect_map == '0) ? 3'b011 : 3'b001), $sformatf("BIST status %b, expected done%s", result[2:0], (expect_map == '0) ? " and pass" : ""));
    tap_shift(1, 4, 32'b1010, result);
    tap_shift(0, 14, 32'd0, result);
    $display("top: BIST fail map %b", result[13:0]);
    check(result[13:0] == expect_map, $sformatf("BIST fail map %b, expected %b", result[13:0], expect_map));
  endtask

  // ---------------------------------------------------------------------
  // Clock gates at rest

  // Edges of each gated clock of the top while counting is on: the memory
  // clocks, the BIST pipes and the still register groups, and the window
  // entries of the scheduler, which count as the entries that ticked.
  bit gate_counting = 1'b0;
  int gate_edges [string];
  bit [WINDOW-1:0] entries_ticked;

  task automatic count_gate(input string name);
    if (gate_counting) begin
      gate_edges[name] = gate_edges.exists(name) ? gate_edges[name] + 1 : 1;
    end
  endtask

  for (genvar m = 0; m < 2; m++) begin : g_summary_edges
    always @(posedge dut.u_zone.g_memory[m].u_sram.macro_clock) count_gate($sformatf("summary memory %0d", m));
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_align_edges
    always @(posedge dut.u_align.g_memory[c].u_sram.write_clock) count_gate($sformatf("alignment memory %0d write", c));
    always @(posedge dut.u_align.g_memory[c].u_sram.read_clock) count_gate($sformatf("alignment memory %0d read", c));
    always @(posedge dut.g_align_bist[c].u_command.g_stages.stage_clock) count_gate($sformatf("alignment command pipe %0d", c));
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_part_edges
    always @(posedge dut.g_part[p].u_command.g_stages.stage_clock) count_gate($sformatf("partition command pipe %0d", p));
    always @(posedge dut.g_part[p].u_fail.g_stages.stage_clock) count_gate($sformatf("partition fail pipe %0d", p));
  end

  for (genvar b = 0; b < 2; b++) begin : g_batch_edges
    always @(posedge dut.u_ingest.g_batch[b].batch_clock) count_gate($sformatf("batch registers of bank %0d", b));
  end

  always @(posedge dut.u_summary_command.g_stages.stage_clock) count_gate("summary command pipe");
  always @(posedge dut.u_summary_fail.g_stages.stage_clock) count_gate("summary fail pipe");
  always @(posedge dut.u_align_fail.g_stages.stage_clock) count_gate("alignment fail pipe");
  always @(posedge dut.u_zone.operand_clock) count_gate("zone operands");
  always @(posedge dut.u_sched.average_clock) count_gate("pass-rate averages");

  for (genvar tag = 0; tag < WINDOW; tag++) begin : g_entry_edges
    always @(posedge dut.u_sched.g_entry[tag].entry_clock) begin
      if (gate_counting) begin
        entries_ticked[tag] = 1'b1;
      end
    end
  end

  // Once the traffic has drained, every gate must stay shut but the
  // entry gate of the empty window's head, which is also its tail.
  task automatic check_gates_at_rest();
    gate_edges.delete();
    entries_ticked = '0;
    @(negedge clk);
    gate_counting = 1'b1;
    repeat (64) @(negedge clk);
    gate_counting = 1'b0;
    foreach (gate_edges[name]) begin
      check(0, $sformatf("clock of the %s ran %0d times in 64 idle cycles", name, gate_edges[name]));
    end
    check($countones(entries_ticked) <= 1, $sformatf("%0d window entries clocked while idle (%b)",
                                                    $countones(entries_ticked), entries_ticked));
    $display("top: %0d gated clocks ran and %0d window entries were clocked in 64 idle cycles",
             gate_edges.size(), $countones(entries_ticked));
  endtask

  // ---------------------------------------------------------------------
  // Tests

  function automatic int next_first(input int previous_first, input int previous_count);
    return previous_first + previous_count + $urandom_range(0, 3);
  endfunction

  initial begin
    int first;
    int count;
    if ($value$plusargs("test=%s", test)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("loop_limit=%d", loop_limit)) begin end
    stalls = $test$plusargs("stalls");
    if ($value$plusargs("stall_burst=%d", fetch_burst)) begin end
    if ($value$plusargs("stall_at_last=%d", stall_at_last)) begin end
    short_run = $test$plusargs("short");
    corrupt_reference = $test$plusargs("corrupt_reference");
    void'($urandom(seed));
    if (stalls) begin
      fetch_stall_percent = 20;
      bitmap_stall_percent = 20;
    end
    $display("top: test %s, seed %0d, LANES %0d%s", test, seed, LANES, stalls ? ", with stalls" : "");

    repeat (10) @(negedge clk);
    trst_n = 1'b1;
    rst_n = 1'b1;
    check(!page_tready && !fetch_valid && !bitmap_tvalid, "ports active right after reset");

    case (test)
      "workload": begin
        // 96 pages of 32-bit values, all passing, four live columns
        add_batch(0, 1000, 24, 1);
        queue_batch(0);
      end
      "mixed": begin
        first = $urandom_range(0, 1000);
        count = short_run ? 6 : $urandom_range(20, 40);
        add_batch(0, first, count, 0);
        queue_batch(0);
        first = next_first(first, count);
        add_batch(1, first, short_run ? 4 : $urandom_range(10, 30), 0);
        queue_batch(1);
      end
      "batches": begin
        // Each batch's configuration follows once the batch two before it
        // has sent its last bitmap word, while pages are still owed.
        first = 24'hFFFFF0;
        for (int batch = 0; batch < 6; batch++) begin
          count = (batch == 2) ? 128 : $urandom_range(3, 20);
          add_batch(batch % 2, first, count, 0);
          first = next_first(first, count) & 24'hFFFFFF;
        end
      end
      "contention": begin
        // with +sync_last the partitions end their pages together
        add_batch(0, 300, 24, 1);
        queue_batch(0);
      end
      "short_circuit": begin
        // every column matches one window of rows, so that most groups
        // end after two columns
        add_batch(0, 700, 40, 3);
        queue_batch(0);
      end
      "full_slots": begin
        bitmap_hold = 1;
        add_batch(0, 4000, 40, 1);
        queue_batch(0);
      end
      "bist": begin
        // A planted memory fault would also spoil the bitmaps, so those
        // runs test the BIST alone.
        if (!$test$plusargs("fault_macro")) begin
          add_batch(0, 50, 4, 0);
          queue_batch(0);
        end
      end
      default: begin
        check(0, {"unknown test ", test});
      end
    endcase

    if (test == "batches") begin
      queue_batch(0);
      queue_batch(1);
      for (int batch = 2; batch < 6; batch++) begin
        int groups_before;
        groups_before = 0;
        for (int earlier = 0; earlier <= batch - 2; earlier++) begin
          groups_before += batches[earlier].count;
        end
        wait (groups_done >= groups_before);
        @(negedge clk);
        $display("top: batch %0d configured at cycle %0d, %0d groups out", batch, cycle, groups_done);
        queue_batch(batch);
      end
    end

    if (test == "full_slots") begin
      // hold the bitmaps until every alignment slot is taken
      fork
        begin
          wait (dut.u_align.slot_busy == '1);
          $display("top: every slot full at cycle %0d", cycle);
        end
        begin
          repeat (20000) @(negedge clk);
        end
      join_any
      disable fork;
      check(dut.u_align.slot_busy == '1, "alignment slots never all full");
      repeat (200) @(negedge clk);
      bitmap_hold = 0;
    end

    if (test == "bist") begin
      wait (groups_done == groups_total);
      run_bist();
      rst_n = 1'b0;
      repeat (10) @(negedge clk);
      rst_n = 1'b1;
      groups_done = 0;
      groups_total = 0;
      if (!$test$plusargs("fault_macro")) begin
        add_batch(1, 90, 6, 0);
        queue_batch(batches.size() - 1);
      end
    end

    fork
      wait (groups_done == groups_total);
      begin
        repeat (200000) @(negedge clk);
        check(0, $sformatf("timeout with %0d of %0d groups out", groups_done, groups_total));
      end
    join_any
    disable fork;
    repeat (20) @(negedge clk);
    check(commands.size() == 0, "configuration beats left unsent");
    check_gates_at_rest();

    // throughput from the 17th page to the 17th from the end
    if (test == "workload") begin
      int pages;
      real interval;
      pages = first_beat_cycle.size();
      check(pages == 96, $sformatf("%0d pages on the stream, expected 96", pages));
      if (pages >= 40) begin
        interval = real'(first_beat_cycle[pages - 17] - first_beat_cycle[16]) / real'(pages - 17 - 16);
        $display("FIGURE page_interval_cycles %0.2f", interval);
        check(interval <= 32.0, $sformatf("page interval %0.2f cycles, over 32", interval));
      end
    end
    if (test == "contention") begin
      check(loop_max >= 6, $sformatf("longest loop %0d cycles, so the partitions never ended together", loop_max));
    end
    if (test == "short_circuit") begin
      check(empty_groups >= 10, $sformatf("only %0d groups stopped early", empty_groups));
    end
    $display("FIGURE loop_max_cycles %0d", loop_max);
    $display("FIGURE first_column_ahead_max %0d", first_ahead_max);
    $display("top: %0d groups, %0d bitmap words, %0d pruned, %0d stopped early, %0d loops, longest %0d cycles",
             groups_done, bitmap_words, pruned_groups, empty_groups, loops, loop_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
