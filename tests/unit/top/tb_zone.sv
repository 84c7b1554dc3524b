// Zone unit bench

module tb_zone;
  import sfe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic                          summary_write = 1'b0;
  logic [7:0]                    summary_address = '0;
  logic [255:0]                  summary_data = '0;
  predicate_t [1:0][COLUMNS-1:0] predicate;
  logic [1:0][COLUMNS-1:0][1:0]  bounds_ordered;
  logic [1:0]                    bank_busy = 2'b00;
  logic [1:0]                    bank_order = 2'b00;
  logic [1:0][INDEX_BITS-1:0]    bank_count = '0;
  logic [1:0][3:0][COLUMNS-1:0]  bank_term_mask = '0;
  logic [1:0][3:0]               bank_term_en = '0;
  logic [1:0][COLUMNS-1:0]       bank_live;
  logic                          decision_valid;
  logic                          decision_ready = 1'b0;
  logic                          decision_bank;
  logic [INDEX_BITS-1:0]         decision_index;
  logic                          decision_prune;
  logic                          decision_last;
  logic [1:0]                    bist_fail;

  sfe_zone dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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
    .bist_run(1'b0),
    .bist_valid(1'b0),
    .bist_write(1'b0),
    .bist_invert(1'b0),
    .bist_addr(8'd0),
    .bist_clear(1'b0),
    .bist_fail(bist_fail)
  );

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_live[bank] = '0;
      for (int term = 0; term < 4; term++) begin
        if (bank_term_en[bank][term]) begin
          bank_live[bank] = bank_live[bank] | bank_term_mask[bank][term];
        end
      end
    end
  end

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
  // Reference decision

  logic [31:0] minimum[2][128][COLUMNS];
  logic [31:0] maximum[2][128][COLUMNS];

  function automatic bit less_equal(input logic [31:0] a, input logic [31:0] b, input bit is_signed);
    if (is_signed) begin
      return $signed(a) <= $signed(b);
    end
    return a <= b;
  endfunction

  // The ingest stores with each predicate whether each range's bounds are in
  // order; the bench gives the zone that bit from its own predicates.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        bounds_ordered[b][c][0] = less_equal(predicate[b][c].low0, predicate[b][c].high0, predicate[b][c].is_signed);
        bounds_ordered[b][c][1] = less_equal(predicate[b][c].low1, predicate[b][c].high1, predicate[b][c].is_signed);
      end
    end
  end

  function automatic bit column_can(input predicate_t rule, input logic [31:0] low_value, input logic [31:0] high_value);
    bit meets;
    bit contained;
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

  function automatic bit expect_prune(input int bank, input int index);
    bit can[COLUMNS];
    bit tree;
    for (int c = 0; c < COLUMNS; c++) begin
      can[c] = bank_live[bank][c] && column_can(predicate[bank][c], minimum[bank][index][c], maximum[bank][index][c]);
    end
    tree = 0;
    for (int term = 0; term < 4; term++) begin
      bit product;
      product = bank_term_en[bank][term];
      for (int c = 0; c < COLUMNS; c++) begin
        if (bank_term_mask[bank][term][c] && !can[c]) begin
          product = 0;
        end
      end
      tree = tree || product;
    end
    return !tree;
  endfunction

  // small values near the ranges, so that every case comes up
  function automatic logic [31:0] near(input logic [31:0] anchor);
    return anchor + 32'($urandom_range(0, 6)) - 32'd3;
  endfunction

  task automatic write_summary(input int bank, input int index);
    logic [31:0] a;
    logic [31:0] b;
    @(negedge clk);
    for (int c = 0; c < COLUMNS; c++) begin
      predicate_t rule;
      rule = predicate[bank][c];
      case ($urandom_range(0, 3))
        0: a = near(rule.low0);
        1: a = near(rule.high0);
        2: a = near(rule.low1);
        default: a = $urandom;
      endcase
      case ($urandom_range(0, 3))
        0: b = near(rule.low0);
        1: b = near(rule.high0);
        2: b = near(rule.high1);
        default: b = $urandom;
      endcase
      if (less_equal(a, b, rule.is_signed)) begin
        minimum[bank][index][c] = a;
        maximum[bank][index][c] = b;
      end else begin
        minimum[bank][index][c] = b;
        maximum[bank][index][c] = a;
      end
      summary_data[64*c +: 32] = minimum[bank][index][c];
      summary_data[64*c + 32 +: 32] = maximum[bank][index][c];
    end
    summary_write = 1'b1;
    summary_address = {bank[0], 7'(index)};
    @(negedge clk);
    summary_write = 1'b0;
  endtask

  function automatic predicate_t random_rule();
    predicate_t rule;
    logic [31:0] a;
    logic [31:0] b;
    rule.width = 6'd32;
    rule.packed_layout = 1'b0;
    rule.is_signed = 1'($urandom);
    rule.negate = ($urandom_range(0, 3) == 0);
    rule.null_en = ($urandom_range(0, 3) == 0);
    rule.null_match = 1'($urandom);
    rule.range_en = 2'($urandom_range(1, 3));
    rule.null_code = $urandom;
    a = $urandom;
    b = $urandom;
    rule.low0 = less_equal(a, b, rule.is_signed) ? a : b;
    rule.high0 = less_equal(a, b, rule.is_signed) ? b : a;
    a = $urandom;
    b = $urandom;
    rule.low1 = less_equal(a, b, rule.is_signed) ? a : b;
    rule.high1 = less_equal(a, b, rule.is_signed) ? b : a;

    // swap range 1's bounds now and then, for an empty range
    if ($urandom_range(0, 7) == 0) begin
      rule.low1 = less_equal(a, b, rule.is_signed) ? b : a;
      rule.high1 = less_equal(a, b, rule.is_signed) ? a : b;
    end
    return rule;
  endfunction

  // ---------------------------------------------------------------------
  // Decision checker

  int expected_bank[$];
  int expected_index[$];
  int outstanding[2] = '{0, 0};
  int idle_cycles[2] = '{0, 0};

  // Free a bank some cycles after its last decision, long enough for a
  // short batch on the other bank to be read meanwhile.
  always @(negedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_busy[bank] && (outstanding[bank] == 0)) begin
        idle_cycles[bank]++;
        if (idle_cycles[bank] == 60) begin
          bank_busy[bank] = 1'b0;
        end
      end else begin
        idle_cycles[bank] = 0;
      end
    end
  end
  int expected_count[2];
  int checked = 0;
  int pruned = 0;
  int stall_percent = 30;

  always @(negedge clk) begin
    decision_ready <= ($urandom_range(0, 99) >= stall_percent);
  end

  always @(posedge clk) begin
    if (rst_n && decision_valid && decision_ready) begin
      int bank;
      int index;
      if (expected_bank.size() == 0) begin
        check(0, "unexpected decision");
      end else begin
        bank = expected_bank.pop_front();
        index = expected_index.pop_front();
        outstanding[bank]--;
        check(decision_bank == bank[0] && decision_index == 7'(index),
              $sformatf("decision for bank %0d index %0d, expected %0d %0d", decision_bank, decision_index, bank, index));
        check(decision_prune == expect_prune(bank, index),
              $sformatf("bank %0d index %0d prune %0b, expected %0b", bank, index, decision_prune, expect_prune(bank, index)));
        check(decision_last == (index == expected_count[bank] - 1), "last flag");
        checked++;
        pruned += int'(decision_prune);
      end
    end
  end

  // Column 1 passes 10 <= x <= -10 in range 1 alone (9 bits, signed),
  // which holds no value, so under the tree c1 or c0 only column 0 can keep
  // a group. Column 1's summaries lie across, below, above, between and on
  // the bounds, and column 0's keeps the last group alone.
  task automatic load_empty_range(input int bank);
    logic [31:0] column1_min [6] = '{32'hFFFF_FF00, 32'hFFFF_FF00, 32'd11, 32'hFFFF_FFF7, 32'hFFFF_FFF6, 32'hFFFF_FF00};
    logic [31:0] column1_max [6] = '{32'd255, 32'hFFFF_FFF5, 32'd255, 32'd9, 32'd10, 32'd255};
    $display("zone: empty range in column 1 of bank %0d", bank);
    for (int c = 0; c < COLUMNS; c++) begin
      predicate[bank][c] = random_rule();
    end
    predicate[bank][0] = '0;
    predicate[bank][0].width = 6'd8;
    predicate[bank][0].range_en = 2'b01;
    predicate[bank][0].low0 = 32'd50;
    predicate[bank][0].high0 = 32'd200;
    predicate[bank][1] = '0;
    predicate[bank][1].width = 6'd9;
    predicate[bank][1].packed_layout = 1'b1;
    predicate[bank][1].is_signed = 1'b1;
    predicate[bank][1].range_en = 2'b10;
    predicate[bank][1].low1 = 32'd10;
    predicate[bank][1].high1 = 32'hFFFF_FFF6;
    bank_term_mask[bank] = '0;
    bank_term_mask[bank][0] = 4'b0010;
    bank_term_mask[bank][1] = 4'b0001;
    bank_term_en[bank] = 4'b0011;

    // write the summaries
    for (int index = 0; index < 6; index++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        minimum[bank][index][c] = 32'd0;
        maximum[bank][index][c] = 32'd0;
      end
      minimum[bank][index][0] = (index == 5) ? 32'd60 : 32'd201;
      maximum[bank][index][0] = (index == 5) ? 32'd70 : 32'd255;
      minimum[bank][index][1] = column1_min[index];
      maximum[bank][index][1] = column1_max[index];
      @(negedge clk);
      for (int c = 0; c < COLUMNS; c++) begin
        summary_data[64*c +: 32] = minimum[bank][index][c];
        summary_data[64*c + 32 +: 32] = maximum[bank][index][c];
      end
      summary_write = 1'b1;
      summary_address = {bank[0], 7'(index)};
      @(negedge clk);
      summary_write = 1'b0;
    end
    bank_count[bank] = 7'd5;
    expected_count[bank] = 6;

    // hold the model to the known decisions
    for (int index = 0; index < 6; index++) begin
      check(expect_prune(bank, index) == (index < 5),
            $sformatf("model: empty-range group %0d prune %0b, expected %0b", index, expect_prune(bank, index), index < 5));
    end
  endtask

  // ---------------------------------------------------------------------
  // Test sequence

  task automatic load_bank(input int bank, input int count);
    for (int c = 0; c < COLUMNS; c++) begin
      predicate[bank][c] = random_rule();
    end
    for (int term = 0; term < 4; term++) begin
      bank_term_mask[bank][term] = 4'($urandom);
      bank_term_en[bank][term] = ($urandom_range(0, 2) != 0);
    end
    for (int index = 0; index < count; index++) begin
      write_summary(bank, index);
    end
    // a later summary replaces the earlier one
    write_summary(bank, 0);
    bank_count[bank] = 7'(count - 1);
    expected_count[bank] = count;
  endtask

  initial begin
    predicate = '0;
    $display("zone: reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < 9; round++) begin
      int bank;
      int count;
      bank = round % 2;
      count = (round == 1) ? 128 : ((round % 2 == 0) ? $urandom_range(1, 5) : $urandom_range(1, 40));
      if (round == 8) begin
        count = 6;
      end
      $display("zone: batch %0d on bank %0d, %0d groups", round, bank, count);
      wait (!bank_busy[bank]);
      if (round == 8) begin
        load_empty_range(bank);
      end else begin
        load_bank(bank, count);
      end
      for (int index = 0; index < count; index++) begin
        expected_bank.push_back(bank);
        expected_index.push_back(index);
      end
      outstanding[bank] = count;
      @(negedge clk);
      bank_order[bank] = round[0];
      bank_busy[bank] = 1'b1;
      // summary writes into the other bank while this one is read
      repeat ($urandom_range(0, 20)) @(negedge clk);
    end
    wait (expected_bank.size() == 0);
    wait (bank_busy == 2'b00);
    repeat (10) @(negedge clk);
    check(!decision_valid, "decision left over");
    $display("zone: %0d decisions checked, %0d pruned", checked, pruned);
    if (checked < 100 || pruned == 0 || pruned == checked) begin
      check(0, "too few decisions or no mix of pruned and kept groups");
    end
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
