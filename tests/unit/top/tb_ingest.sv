// Ingest unit bench

module tb_ingest;
  import sfe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic [511:0] page_tdata;
  logic         page_tvalid;
  logic         page_tlast;
  logic [1:0]   page_tdest;
  logic         page_tuser;
  logic         page_tready;

  logic [PARTS-1:0]               part_valid;
  logic [PARTS-1:0]               part_first;
  logic [PARTS-1:0]               part_last;
  logic [PARTS-1:0][255:0]        part_data;
  logic [PARTS-1:0][TAG_BITS-1:0] part_tag;
  predicate_t [PARTS-1:0]         part_predicate;

  logic                           summary_write;
  logic [7:0]                     summary_address;
  logic [255:0]                   summary_data;
  predicate_t [1:0][COLUMNS-1:0]  predicate;
  logic [1:0][COLUMNS-1:0][1:0]   bounds_ordered;
  logic [1:0]                     bank_busy;
  logic [1:0]                     bank_order;
  logic [1:0][INDEX_BITS-1:0]     bank_count;
  logic [1:0][GROUP_BITS-1:0]     bank_first;
  logic [1:0][3:0][COLUMNS-1:0]   bank_term_mask;
  logic [1:0][3:0]                bank_term_en;
  logic [1:0][COLUMNS-1:0]        bank_live;
  logic                           batch_done = 1'b0;
  logic                           batch_done_bank = 1'b0;
  logic                           record_push = 1'b0;
  logic [1:0]                     record_dest = '0;
  logic [TAG_BITS-1:0]            record_tag = '0;
  logic [1:0]                     record_column = '0;
  logic                           record_bank = 1'b0;

  sfe_ingest dut (
    .clk(clk),
    .rst_n(rst_n),
    .enable(1'b1),
    .scan_en(1'b0),
    .page_tdata(page_tdata),
    .page_tvalid(page_tvalid),
    .page_tlast(page_tlast),
    .page_tdest(page_tdest),
    .page_tuser(page_tuser),
    .page_tready(page_tready),
    .part_valid(part_valid),
    .part_first(part_first),
    .part_last(part_last),
    .part_data(part_data),
    .part_tag(part_tag),
    .part_predicate(part_predicate),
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

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------
  // Beat source: a queue of beats, each with the cycles to wait received_before it

  typedef struct {
    logic [511:0] data;
    logic         last;
    logic [1:0]   dest;
    logic         user;
    int           gap;
  } beat_t;

  beat_t beats[$];
  int    ready_low_cycles = 0;
  bit    sending = 0;

  initial begin
    page_tvalid = 1'b0;
    page_tdata = '0;
    page_tlast = 1'b0;
    page_tdest = '0;
    page_tuser = 1'b0;
  end

  task automatic send_all();
    beat_t beat;
    sending = 1;
    while (beats.size() != 0) begin
      beat = beats.pop_front();
      repeat (beat.gap) @(negedge clk);
      page_tvalid = 1'b1;
      page_tdata = beat.data;
      page_tlast = beat.last;
      page_tdest = beat.dest;
      page_tuser = beat.user;
      @(posedge clk);
      while (!page_tready) begin
        @(posedge clk);
      end
      @(negedge clk);
      page_tvalid = 1'b0;
      page_tdata = 'x;
    end
    sending = 0;
  endtask

  always @(posedge clk) begin
    if (sending && page_tvalid && !page_tready) begin
      ready_low_cycles++;
    end
  end

  // ---------------------------------------------------------------------
  // Words expected at each partition

  typedef struct {
    logic [255:0] data;
    logic         first;
    logic         last;
    logic [3:0]   tag;
    logic [1:0]   column;
    predicate_t   rule;
  } word_t;

  word_t expected[PARTS][$];
  int    received = 0;

  always @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      if (rst_n && part_valid[p]) begin
        word_t word;
        received++;
        if (expected[p].size() == 0) begin
          check(0, $sformatf("partition %0d got an unexpected word", p));
        end else begin
          word = expected[p].pop_front();
          check(part_data[p] == word.data, $sformatf("partition %0d word data", p));
          check(part_first[p] == word.first, $sformatf("partition %0d first flag", p));
          check(part_last[p] == word.last, $sformatf("partition %0d last flag", p));
          if (word.first) begin
            check(part_tag[p] == word.tag, $sformatf("partition %0d tag %0d, expected %0d", p, part_tag[p], word.tag));
            check(part_predicate[p] == word.rule, $sformatf("partition %0d predicate", p));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Commands

  function automatic predicate_t random_rule();
    predicate_t rule;
    rule.width = 6'($urandom_range(1, 32));
    rule.packed_layout = 1'($urandom);
    rule.is_signed = 1'($urandom);
    rule.negate = 1'($urandom);
    rule.null_en = 1'($urandom);
    rule.null_match = 1'($urandom);
    rule.range_en = 2'($urandom);
    rule.null_code = $urandom;
    rule.low0 = $urandom;
    rule.high0 = $urandom;
    rule.low1 = $urandom;
    rule.high1 = $urandom;
    return rule;
  endfunction

  function automatic beat_t column_beat(input bit bank, input int column, input predicate_t rule, input int gap);
    beat_t beat;
    beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat.data[3:0] = KIND_COLUMN;
    beat.data[4] = bank;
    beat.data[9:8] = 2'(column);
    beat.data[21:16] = rule.width;
    beat.data[24] = rule.packed_layout;
    beat.data[25] = rule.is_signed;
    beat.data[26] = rule.negate;
    beat.data[27] = rule.null_en;
    beat.data[28] = rule.null_match;
    beat.data[30:29] = rule.range_en;
    beat.data[63:32] = rule.null_code;
    beat.data[95:64] = rule.low0;
    beat.data[127:96] = rule.high0;
    beat.data[159:128] = rule.low1;
    beat.data[191:160] = rule.high1;
    beat.last = 1'b1;
    beat.dest = 2'($urandom);
    beat.user = 1'b1;
    beat.gap = gap;
    return beat;
  endfunction

  function automatic beat_t batch_beat(input bit bank, input int count, input int first, input logic [15:0] masks, input logic [3:0] enables);
    beat_t beat;
    beat.data = '0;
    beat.data[3:0] = KIND_BATCH;
    beat.data[4] = bank;
    beat.data[14:8] = 7'(count);
    beat.data[47:24] = 24'(first);
    beat.data[79:64] = masks;
    beat.data[83:80] = enables;
    beat.last = 1'b1;
    beat.dest = 2'd0;
    beat.user = 1'b1;
    beat.gap = 0;
    return beat;
  endfunction

  // Bounds in order, from the interface specification's predicate fields: bit
  // r is 1 when range r's low bound is not above its high bound, as signed
  // values where the column is signed.
  function automatic logic [1:0] ordered_bits(input predicate_t rule);
    logic [1:0] bits;
    if (rule.is_signed) begin
      bits[0] = $signed(rule.low0) <= $signed(rule.high0);
      bits[1] = $signed(rule.low1) <= $signed(rule.high1);
    end else begin
      bits[0] = rule.low0 <= rule.high0;
      bits[1] = rule.low1 <= rule.high1;
    end
    return bits;
  endfunction

  // Once every column has a predicate, the bits must agree with the stored
  // bounds in every cycle, so a bit taken from the previous command's bounds
  // or a cycle late fails here.
  bit check_order = 0;
  int order_checks = 0;

  always @(negedge clk) begin
    if (rst_n && check_order) begin
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          order_checks++;
          check(bounds_ordered[b][c] == ordered_bits(predicate[b][c]),
                $sformatf("bounds order of bank %0d column %0d is %b, its bounds give %b", b, c,
                          bounds_ordered[b][c], ordered_bits(predicate[b][c])));
        end
      end
    end
  end

  // summary writes seen
  logic [7:0]   summary_seen_address[$];
  logic [255:0] summary_seen_data[$];

  always @(posedge clk) begin
    if (rst_n && summary_write) begin
      summary_seen_address.push_back(summary_address);
      summary_seen_data.push_back(summary_data);
    end
  end

  // ---------------------------------------------------------------------
  // Pages

  // Queue the beats of one page and the words that the partition must see.
  task automatic queue_page(input int dest, input int beat_count, input int tag, input int column, input bit bank, input int gap);
    for (int k = 0; k < beat_count; k++) begin
      beat_t beat;
      word_t low;
      word_t high;
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat.last = (k == beat_count - 1);
      beat.dest = 2'(dest);
      beat.user = 1'b0;
      beat.gap = (k == 0) ? gap : 0;
      beats.push_back(beat);
      low.data = beat.data[255:0];
      low.first = (k == 0);
      low.last = 1'b0;
      low.tag = 4'(tag);
      low.column = 2'(column);
      low.rule = predicate[bank][column];
      high.data = beat.data[511:256];
      high.first = 1'b0;
      high.last = beat.last;
      expected[dest].push_back(low);
      expected[dest].push_back(high);
    end
  endtask

  task automatic push_record(input int dest, input int tag, input int column, input bit bank);
    @(negedge clk);
    record_push = 1'b1;
    record_dest = 2'(dest);
    record_tag = 4'(tag);
    record_column = 2'(column);
    record_bank = bank;
    @(negedge clk);
    record_push = 1'b0;
  endtask

  // Interleave the beats of four pages, one destination a cycle.
  task automatic queue_interleaved(input int beat_count, input int tag_base, input bit bank);
    beat_t page_beats[PARTS][$];
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < beat_count; k++) begin
        beat_t beat;
        word_t low;
        word_t high;
        beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                     $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        beat.last = (k == beat_count - 1);
        beat.dest = 2'(p);
        beat.user = 1'b0;
        beat.gap = 0;
        page_beats[p].push_back(beat);
        low.data = beat.data[255:0];
        low.first = (k == 0);
        low.last = 1'b0;
        low.tag = 4'(tag_base + p);
        low.column = 2'(p);
        low.rule = predicate[bank][p];
        high.data = beat.data[511:256];
        high.first = 1'b0;
        high.last = beat.last;
        expected[p].push_back(low);
        expected[p].push_back(high);
      end
    end
    for (int k = 0; k < beat_count; k++) begin
      for (int p = 0; p < PARTS; p++) begin
        beats.push_back(page_beats[p][k]);
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Test sequence

  predicate_t rules[2][COLUMNS];

  initial begin
    int   received_before;
    int   sent;
    logic [255:0] summary_value;
    beat_t beat;

    $display("ingest: reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(page_tready, "page_tready low after reset");

    $display("ingest: column commands of both banks");
    for (int bank = 0; bank < 2; bank++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        rules[bank][column] = random_rule();
        beats.push_back(column_beat(bank[0], column, rules[bank][column], 0));
      end
    end
    send_all();
    repeat (3) @(negedge clk);
    for (int bank = 0; bank < 2; bank++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        check(predicate[bank][column] == rules[bank][column], $sformatf("predicate of bank %0d column %0d", bank, column));
      end
    end
    check_order = 1;

    $display("ingest: bounds order of two column commands back to back");
    // The first command's range 0 is empty (unsigned) and range 1 in order;
    // the second, for the same column, is signed, so range 0 is in order,
    // and its range 1 is empty.
    rules[1][3] = random_rule();
    rules[1][3].is_signed = 1'b0;
    rules[1][3].low0 = 32'hFFFF_FFF6;
    rules[1][3].high0 = 32'd10;
    rules[1][3].low1 = 32'd3;
    rules[1][3].high1 = 32'd3;
    beats.push_back(column_beat(1'b1, 3, rules[1][3], 0));
    rules[1][3].is_signed = 1'b1;
    rules[1][3].low1 = 32'd4;
    beats.push_back(column_beat(1'b1, 3, rules[1][3], 0));
    send_all();
    repeat (3) @(negedge clk);
    check(predicate[1][3] == rules[1][3], "predicate of bank 1 column 3 after two commands");
    check(bounds_ordered[1][3] == 2'b01, $sformatf("bounds order %b after two commands, expected 01", bounds_ordered[1][3]));

    $display("ingest: summary command and an unknown kind");
    beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                 $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    beat.data[3:0] = KIND_SUMMARY;
    beat.data[4] = 1'b1;
    beat.data[14:8] = 7'd93;
    beat.last = 1'b1;
    beat.dest = 2'd2;
    beat.user = 1'b1;
    beat.gap = 0;
    summary_value = beat.data[319:64];
    beats.push_back(beat);
    beat.data[3:0] = 4'd7;
    beats.push_back(beat);
    send_all();
    repeat (3) @(negedge clk);
    check(summary_seen_address.size() == 1, $sformatf("%0d summary writes, expected 1", summary_seen_address.size()));
    if (summary_seen_address.size() == 1) begin
      check(summary_seen_address[0] == 8'h80 + 8'd93, "summary address");
      check(summary_seen_data[0] == summary_value, "summary data");
    end
    for (int bank = 0; bank < 2; bank++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        check(predicate[bank][column] == rules[bank][column], "predicate changed by a later command");
      end
    end

    $display("ingest: batch command");
    beats.push_back(batch_beat(1'b0, 77, 24'h123456, 16'h8421, 4'b0101));
    send_all();
    repeat (3) @(negedge clk);
    check(bank_busy == 2'b01, "bank 0 in use after its batch command");
    check(bank_count[0] == 7'd77, "batch count");
    check(bank_first[0] == 24'h123456, "batch first group");
    check(bank_term_en[0] == 4'b0101, "term enables");
    check(bank_live[0] == 4'b0101, $sformatf("live columns %b", bank_live[0]));

    $display("ingest: a command for a bank in use is held");
    rules[0][2] = random_rule();
    beats.push_back(column_beat(1'b0, 2, rules[0][2], 0));
    fork
      send_all();
      begin
        repeat (20) @(negedge clk);
        check(dut.main_valid && dut.bank_held, "command for a bank in use is not held");
        check(predicate[0][2] != rules[0][2], "predicate of a bank in use changed");
        batch_done = 1'b1;
        batch_done_bank = 1'b0;
        @(negedge clk);
        batch_done = 1'b0;
      end
    join
    repeat (3) @(negedge clk);
    check(predicate[0][2] == rules[0][2], "held command not applied after the bank was freed");
    check(bank_busy == 2'b00, "bank still in use");

    $display("ingest: commit both banks for the pages");
    beats.push_back(batch_beat(1'b0, 3, 0, 16'hFFFF, 4'b1111));
    beats.push_back(batch_beat(1'b1, 3, 0, 16'hFFFF, 4'b1111));
    send_all();
    repeat (3) @(negedge clk);
    check(bank_order[0] != bank_order[1], "batches have the same order bit");

    $display("ingest: four pages interleaved, a beat every cycle");
    for (int p = 0; p < PARTS; p++) begin
      push_record(p, 4 + p, p, 1'b1);
    end
    queue_interleaved(32, 4, 1'b1);
    ready_low_cycles = 0;
    received_before = received;
    send_all();
    repeat (6) @(negedge clk);
    check(ready_low_cycles == 0, $sformatf("page_tready low for %0d cycles in an interleaved stream", ready_low_cycles));
    check(received - received_before == 4 * 64, $sformatf("%0d words, expected 256", received - received_before));

    $display("ingest: back-to-back beats of one destination");
    push_record(1, 9, 3, 1'b0);
    push_record(1, 10, 0, 1'b0);
    queue_page(1, 5, 9, 3, 1'b0, 0);
    queue_page(1, 3, 10, 0, 1'b0, 0);
    ready_low_cycles = 0;
    send_all();
    repeat (6) @(negedge clk);
    check(ready_low_cycles > 0, "page_tready never fell for back-to-back beats of one partition");

    $display("ingest: commands between page beats");
    for (int p = 0; p < PARTS; p++) begin
      push_record(p, 12 + p, p, 1'b0);
    end
    for (int p = 0; p < PARTS; p++) begin
      queue_page(p, 2 + p, 12 + p, p, 1'b0, $urandom_range(0, 3));
      beat = column_beat(1'b1, p, rules[1][p], 0);
      beat.data[3:0] = 4'd5;
      beats.push_back(beat);
    end
    send_all();
    repeat (6) @(negedge clk);

    for (int p = 0; p < PARTS; p++) begin
      check(expected[p].size() == 0, $sformatf("partition %0d still expects %0d words", p, expected[p].size()));
    end

    check(order_checks > 0, "the bounds order was never checked");
    $display("ingest: %0d words checked, bounds order checked %0d times", received, order_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
