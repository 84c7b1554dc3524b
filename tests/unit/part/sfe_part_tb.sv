// Partition unit testbench

module sfe_part_tb;

  import sfe_pkg::*;

  localparam int ROWS = GROUP_ROWS;
  localparam int SCAN_CYCLES = (ROWS + LANES - 1) / LANES;
  localparam int RANDOM_PAGES = 240;
  localparam int STEADY_PAGES = 24;
  localparam int RESET_TRIALS = 12;
  localparam int WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // partition ports
  logic         page_valid = 1'b0;
  logic         page_first = 1'b0;
  logic         page_last = 1'b0;
  logic [255:0] page_data = '0;
  logic [3:0]   cfg_tag = '0;
  logic [5:0]   cfg_width = '0;
  logic         cfg_packed = 1'b0;
  logic         cfg_signed = 1'b0;
  logic         cfg_negate = 1'b0;
  logic         cfg_null_en = 1'b0;
  logic         cfg_null_match = 1'b0;
  logic [1:0]   cfg_range_en = '0;
  logic [31:0]  cfg_null_code = '0;
  logic [31:0]  cfg_low0 = '0;
  logic [31:0]  cfg_high0 = '0;
  logic [31:0]  cfg_low1 = '0;
  logic [31:0]  cfg_high1 = '0;
  logic         sel_valid;
  logic         sel_ready = 1'b0;
  logic [63:0]  sel_data;
  logic [2:0]   sel_index;
  logic         sel_last;
  logic [3:0]   sel_tag;
  logic         bist_run = 1'b0;
  logic         bist_valid = 1'b0;
  logic         bist_write = 1'b0;
  logic         bist_invert = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_clear = 1'b0;
  logic [1:0]   bist_fail;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  sfe_part dut (.*);

  // one expected selection word
  typedef struct {
    logic [63:0] data;
    logic [3:0]  tag;
    int          index;
    int          page;
  } expected_t;

  expected_t expected[$];
  int        errors = 0;
  int        words_checked = 0;
  int        words_flushed = 0;
  int        words_queued = 0;
  int        pages_sent = 0;
  int        pages_done = 0;
  int        buffers_used = 0;
  int        ready_mode = 0;
  int        cycle = 0;
  int        last_done_cycle = 0;
  int        steady_intervals[$];
  int        ones_checked = 0;
  int        stall_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // extend a raw value as the column states
  function automatic logic [31:0] extend(logic [31:0] raw, int width, bit is_signed);
    logic [31:0] keep;
    logic [31:0] result;
    keep = width >= 32 ? 32'hFFFF_FFFF : (32'd1 << width) - 32'd1;
    result = raw & keep;
    if (is_signed && raw[width-1]) begin
      result = result | ~keep;
    end
    return result;
  endfunction

  // order two values in the column's signedness
  function automatic bit not_above(logic [31:0] left, logic [31:0] right, bit is_signed);
    if (is_signed) begin
      return $signed(left) <= $signed(right);
    end
    return left <= right;
  endfunction

  // the interface's match rule
  function automatic bit row_matches(logic [31:0] value, predicate_t rule);
    bit in0;
    bit in1;
    bit hit;
    in0 = not_above(rule.low0, value, rule.is_signed) && not_above(value, rule.high0, rule.is_signed);
    in1 = not_above(rule.low1, value, rule.is_signed) && not_above(value, rule.high1, rule.is_signed);
    hit = (rule.range_en[0] && in0) || (rule.range_en[1] && in1);
    if (rule.null_en && value == rule.null_code) begin
      return rule.null_match;
    end
    return hit ^ rule.negate;
  endfunction

  function automatic int container_of(int width, bit packed_layout);
    if (packed_layout) begin
      return width;
    end
    if (width <= 8) begin
      return 8;
    end
    if (width <= 16) begin
      return 16;
    end
    return 32;
  endfunction

  // Pick bounds from the page's own values most of the time, so that
  // ranges, NULL codes and negation all decide some rows.
  function automatic logic [31:0] pick_bound(logic [31:0] values[ROWS], int width, bit is_signed);
    case ($urandom_range(0, 5))
      0: return $urandom();
      1: return extend($urandom(), width, is_signed);
      default: return values[$urandom_range(0, ROWS - 1)];
    endcase
  endfunction

  // send one page and queue its expected words
  task automatic send_page(int width, bit packed_layout, int gap_chance);
    int          container;
    int          words;
    logic [255:0] word_data[64];
    logic [31:0] values[ROWS];
    predicate_t  rule;
    logic [3:0]  tag;
    logic [63:0] selection;
    expected_t   entry;
    logic [31:0] swap;

    container = container_of(width, packed_layout);
    words = 2 * container;
    for (int word = 0; word < words; word++) begin
      for (int part = 0; part < 8; part++) begin
        word_data[word][32*part +: 32] = $urandom();
      end
    end

    rule.width = 6'(width);
    rule.packed_layout = packed_layout;
    rule.is_signed = $urandom_range(0, 1);
    for (int row = 0; row < ROWS; row++) begin
      logic [31:0] raw;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        int position;
        position = row * container + bit_index;
        raw[bit_index] = position < 256 * words ? word_data[position / 256][position % 256] : 1'b0;
      end
      values[row] = extend(raw, width, rule.is_signed);
    end

    rule.negate = $urandom_range(0, 3) == 0;
    rule.null_en = $urandom_range(0, 2) == 0;
    rule.null_match = $urandom_range(0, 1);
    rule.range_en = 2'($urandom_range(0, 3));
    rule.null_code = pick_bound(values, width, rule.is_signed);
    rule.low0 = pick_bound(values, width, rule.is_signed);
    rule.high0 = pick_bound(values, width, rule.is_signed);
    rule.low1 = pick_bound(values, width, rule.is_signed);
    rule.high1 = pick_bound(values, width, rule.is_signed);
    if ($urandom_range(0, 3) != 0 && !not_above(rule.low0, rule.high0, rule.is_signed)) begin
      swap = rule.low0;
      rule.low0 = rule.high0;
      rule.high0 = swap;
    end
    if ($urandom_range(0, 3) != 0 && !not_above(rule.low1, rule.high1, rule.is_signed)) begin
      swap = rule.low1;
      rule.low1 = rule.high1;
      rule.high1 = swap;
    end
    tag = 4'($urandom_range(0, 15));

    for (int index = 0; index < 8; index++) begin
      for (int position = 0; position < 64; position++) begin
        selection[position] = row_matches(values[64 * index + position], rule);
      end
      entry.data = selection;
      entry.tag = tag;
      entry.index = index;
      entry.page = pages_sent;
      expected.push_back(entry);
      words_queued++;
    end

    // wait for a free buffer, as the top does
    while (buffers_used >= 2) begin
      @(posedge clk);
    end
    buffers_used++;
    pages_sent++;

    for (int word = 0; word < words; word++) begin
      while (gap_chance > 0 && $urandom_range(0, 99) < gap_chance) begin
        page_valid <= 1'b0;
        page_first <= 1'b0;
        page_last <= 1'b0;
        page_data <= {8{$urandom()}};
        @(posedge clk);
      end
      page_valid <= 1'b1;
      page_first <= word == 0;
      page_last <= word == words - 1;
      page_data <= word_data[word];
      if (word == 0) begin
        cfg_tag <= tag;
        cfg_width <= rule.width;
        cfg_packed <= rule.packed_layout;
        cfg_signed <= rule.is_signed;
        cfg_negate <= rule.negate;
        cfg_null_en <= rule.null_en;
        cfg_null_match <= rule.null_match;
        cfg_range_en <= rule.range_en;
        cfg_null_code <= rule.null_code;
        cfg_low0 <= rule.low0;
        cfg_high0 <= rule.high0;
        cfg_low1 <= rule.low1;
        cfg_high1 <= rule.high1;
      end else begin
        // scramble the descriptor between first words
        cfg_tag <= 4'($urandom());
        cfg_width <= 6'($urandom());
        cfg_packed <= 1'($urandom());
        cfg_signed <= 1'($urandom());
        cfg_negate <= 1'($urandom());
        cfg_range_en <= 2'($urandom());
        cfg_low0 <= $urandom();
        cfg_high1 <= $urandom();
      end
      @(posedge clk);
    end
    page_valid <= 1'b0;
    page_first <= 1'b0;
    page_last <= 1'b0;
  endtask

  // drive sel_ready by mode: 0 always, 1 random, 2 long stalls
  always @(posedge clk) begin
    case (ready_mode)
      0: sel_ready <= 1'b1;
      1: sel_ready <= $urandom_range(0, 1);
      default: sel_ready <= $urandom_range(0, 39) == 0 ? !sel_ready : sel_ready;
    endcase
  end

  // check every transferred word
  always @(posedge clk) begin
    if (rst_n && sel_valid && !sel_ready) begin
      stall_cycles++;
    end
    if (rst_n && sel_valid && sel_ready) begin
      if (expected.size() == 0) begin
        $display("part bench: ERROR unexpected word %0d tag %0d", sel_index, sel_tag);
        errors++;
      end else begin
        expected_t entry;
        entry = expected.pop_front();
        if (sel_data !== entry.data || sel_index !== 3'(entry.index) || sel_last !== (entry.index == 7) || sel_tag !== entry.tag) begin
          $display("part bench: ERROR page %0d word %0d: got %h index %0d last %b tag %0d, expected %h tag %0d",
                   entry.page, entry.index, sel_data, sel_index, sel_last, sel_tag, entry.data, entry.tag);
          errors++;
        end
        words_checked++;
        ones_checked += $countones(sel_data);
        if (sel_last) begin
          buffers_used--;
          pages_done++;
          steady_intervals.push_back(cycle - last_done_cycle);
          last_done_cycle = cycle;
        end
      end
    end
  end

  // apply one BIST operation to both buffers
  task automatic bist_step(bit write, bit invert, int address);
    bist_valid <= 1'b1;
    bist_write <= write;
    bist_invert <= invert;
    bist_addr <= 8'(address);
    @(posedge clk);
    bist_valid <= 1'b0;
  endtask

  // wait for every expected word
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("part bench: ERROR %0d words never arrived", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  initial begin
    int width;
    int sorted[$];

    $display("part bench: LANES %0d, page scan %0d cycles", LANES, SCAN_CYCLES);
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if ($isunknown({sel_valid, sel_index, sel_last, sel_tag, bist_fail, scan_out})) begin
      $display("part bench: ERROR control output unknown after reset");
      errors++;
    end

    // random pages of every width and layout with stalls
    for (int page = 0; page < RANDOM_PAGES; page++) begin
      if (page % 40 == 0) begin
        ready_mode = (page / 40) % 3;
        $display("part bench: page %0d of %0d, ready mode %0d, %0d words checked", page, RANDOM_PAGES, ready_mode, words_checked);
      end
      width = page < 64 ? page % 32 + 1 : $urandom_range(1, 32);
      send_page(width, page < 64 ? page / 32 == 0 : $urandom_range(0, 1), $urandom_range(0, 1) ? 0 : 30);
    end
    drain(20000);

    // Reset in mid-traffic for 1 to 8 cycles, then send a first word in
    // the first cycle after the reset.
    $display("part bench: reset in mid-traffic");
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      ready_mode = trial % 3;
      fork
        begin
          for (int page = 0; page < 3; page++) begin
            send_page($urandom_range(1, 32), $urandom_range(0, 1), 20);
          end
        end
        begin
          repeat ($urandom_range(10, 400)) @(posedge clk);
        end
      join_any
      disable fork;
      rst_n <= 1'b0;
      page_valid <= 1'b0;
      page_first <= 1'b0;
      page_last <= 1'b0;
      repeat ($urandom_range(1, 8)) @(posedge clk);
      words_flushed += expected.size();
      expected.delete();
      buffers_used = 0;
      rst_n <= 1'b1;
      send_page($urandom_range(1, 32), $urandom_range(0, 1), 0);
      drain(20000);
    end

    // back-to-back pages, ready always high, to time the scan
    $display("part bench: steady scan, %0d pages", STEADY_PAGES);
    ready_mode = 0;
    repeat (4) @(posedge clk);
    steady_intervals.delete();
    last_done_cycle = cycle;
    for (int page = 0; page < STEADY_PAGES; page++) begin
      send_page($urandom_range(1, 16), 1'b1, 0);
    end
    drain(20000);
    for (int index = 2; index < steady_intervals.size(); index++) begin
      if (steady_intervals[index] != SCAN_CYCLES) begin
        $display("part bench: ERROR page %0d left %0d cycles after the one before, expected %0d",
                 index, steady_intervals[index], SCAN_CYCLES);
        errors++;
      end
    end
    if (steady_intervals.size() > 2) begin
      $display("part bench: steady page interval %0d cycles", steady_intervals[steady_intervals.size() - 1]);
    end

    // Once the pages have drained, both page buffers' clocks must stay still.
    page_counting = 1'b1;
    repeat (32) @(posedge clk);
    page_counting = 1'b0;
    if (page_edges[0] != 0 || page_edges[1] != 0) begin
      $display("part bench: ERROR page buffer clocks ran %0d and %0d times in 32 idle cycles", page_edges[0], page_edges[1]);
      errors++;
    end

    // BIST routing through both buffers
    $display("part bench: BIST routing");
    bist_run <= 1'b1;
    bist_clear <= 1'b1;
    repeat (2) @(posedge clk);
    bist_clear <= 1'b0;
    for (int address = 0; address < 64; address++) begin
      bist_step(1'b1, 1'b0, address);
    end
    for (int address = 0; address < 64; address++) begin
      bist_step(1'b0, 1'b0, address);
    end
    repeat (8) @(posedge clk);
    if (bist_fail !== 2'b00) begin
      $display("part bench: ERROR BIST fail %b after a clean pass", bist_fail);
      errors++;
    end
    bist_step(1'b0, 1'b1, 5);
    repeat (8) @(posedge clk);
    if (bist_fail !== 2'b11) begin
      $display("part bench: ERROR BIST fail %b after a wrong background, expected 11", bist_fail);
      errors++;
    end
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    repeat (8) @(posedge clk);
    if (bist_fail !== 2'b00) begin
      $display("part bench: ERROR BIST fail %b after clear", bist_fail);
      errors++;
    end

    $display("part bench: %0d pages, %0d words checked, %0d rows selected, %0d cycles held by sel_ready",
             pages_done, words_checked, ones_checked, stall_cycles);
    $display("part bench: %0d errors", errors);
    if (errors == 0 && words_checked + words_flushed == words_queued && words_checked >= 8 * (RANDOM_PAGES + STEADY_PAGES)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // page buffer clock edges while counting is on
  bit page_counting = 1'b0;
  int page_edges [2] = '{0, 0};

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_page_edges
    always @(posedge dut.u_page_buffer.g_memory[buffer].u_memory.macro_clock) begin
      if (page_counting) begin
        page_edges[buffer]++;
      end
    end
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("part bench: ERROR watchdog after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
