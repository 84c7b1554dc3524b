// Caliper-SFE stimulus generators

package sfe_stim_pkg;

  import sfe_ref_pkg::*;

  // Own generator, so that runs repeat whatever the simulator does with
  // its own seeds.
  class rng_c;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed);
    endfunction

    function longint unsigned next();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next();
      return int'(value % longint'(limit));
    endfunction

    function bit chance(int rate);
      return below(1000) < rate;
    endfunction

    function bit [31:0] word();
      longint unsigned value;
      value = next();
      return value[31:0];
    endfunction

    function beat_t beat();
      beat_t value;
      for (int part = 0; part < 16; part++) begin
        value[32 * part +: 32] = word();
      end
      return value;
    endfunction
  endclass

  // extended limits of a width
  function automatic bit [31:0] lowest(int width, bit is_signed);
    if (!is_signed) begin
      return 32'd0;
    end
    return ~width_mask(width - 1);
  endfunction

  function automatic bit [31:0] highest(int width, bit is_signed);
    if (!is_signed) begin
      return width_mask(width);
    end
    return width_mask(width - 1);
  endfunction

  function automatic column_t blank_column(int width, bit packed_layout, bit is_signed);
    column_t column;
    column.width = 6'(width);
    column.packed_layout = packed_layout;
    column.is_signed = is_signed;
    column.negate = 1'b0;
    column.null_en = 1'b0;
    column.null_match = 1'b0;
    column.range_en = 2'b00;
    column.null_code = 32'd0;
    column.low0 = 32'd0;
    column.high0 = 32'd0;
    column.low1 = 32'd0;
    column.high1 = 32'd0;
    return column;
  endfunction

  function automatic bit [31:0] random_value(rng_c rng, column_t column);
    return extend(rng.word(), column);
  endfunction

  // two values in increasing order
  function automatic void random_pair(rng_c rng, column_t column, output bit [31:0] low, output bit [31:0] high);
    bit [31:0] first;
    bit [31:0] second;
    first = random_value(rng, column);
    second = random_value(rng, column);
    if (less_equal(first, second, column.is_signed)) begin
      low = first;
      high = second;
    end else begin
      low = second;
      high = first;
    end
  endfunction

  function automatic column_t random_column(rng_c rng, int width, bit packed_layout, bit is_signed);
    column_t column;
    column = blank_column(width, packed_layout, is_signed);
    random_pair(rng, column, column.low0, column.high0);
    random_pair(rng, column, column.low1, column.high1);
    column.range_en = 2'(1 + rng.below(3));
    if (rng.chance(80)) begin
      column.range_en = 2'b00;
    end
    column.negate = rng.chance(250);
    column.null_en = rng.chance(300);
    column.null_match = rng.chance(500);
    column.null_code = random_value(rng, column);
    return column;
  endfunction

  // a column that every value of its width passes
  function automatic column_t open_column(int width, bit packed_layout, bit is_signed);
    column_t column;
    column = blank_column(width, packed_layout, is_signed);
    column.range_en = 2'b01;
    column.low0 = lowest(width, is_signed);
    column.high0 = highest(width, is_signed);
    return column;
  endfunction

  function automatic profile_t full_profile(rng_c rng, column_t column, int null_rate);
    return plain_profile(lowest(int'(column.width), column.is_signed), highest(int'(column.width), column.is_signed), null_rate, rng.word());
  endfunction

  // values clustered around a random point
  function automatic profile_t narrow_profile(rng_c rng, column_t column, int null_rate);
    bit [31:0] low;
    bit [31:0] high;
    low = random_value(rng, column);
    high = low + 32'(rng.below(8));
    if (!less_equal(low, high, column.is_signed) || !less_equal(high, highest(int'(column.width), column.is_signed), column.is_signed)) begin
      high = low;
    end
    return plain_profile(low, high, null_rate, rng.word());
  endfunction

  function automatic int pick_width(rng_c rng);
    int widths [10] = '{1, 3, 5, 8, 12, 16, 17, 24, 31, 32};
    return widths[rng.below(10)];
  endfunction

  // random tree: plain AND, OR of single columns, two AND terms, or any
  function automatic void random_tree(rng_c rng, batch_c batch);
    int shape;
    shape = rng.below(4);
    for (int term = 0; term < TERMS; term++) begin
      batch.term_mask[term] = 4'b0000;
    end
    batch.term_en = 4'b0000;
    case (shape)
      0: begin
        batch.term_mask[0] = 4'(1 + rng.below(15));
        batch.term_en = 4'b0001;
      end
      1: begin
        for (int term = 0; term < TERMS; term++) begin
          batch.term_mask[term] = 4'(1 << term);
        end
        batch.term_en = 4'(1 + rng.below(15));
      end
      2: begin
        batch.term_mask[0] = 4'b0011;
        batch.term_mask[1] = 4'b1100;
        batch.term_mask[2] = 4'(rng.below(16));
        batch.term_en = 4'b0011;
      end
      default: begin
        for (int term = 0; term < TERMS; term++) begin
          batch.term_mask[term] = 4'(1 + rng.below(15));
        end
        batch.term_en = 4'(1 + rng.below(15));
      end
    endcase
  endfunction

  // Random batch. Groups mix full-range data, clustered data that the
  // summaries may prune, and data inside the first range.
  function automatic batch_c random_batch(rng_c rng, int number, bit bank, bit [23:0] first, int groups);
    batch_c batch;
    bit [3:0] live;
    bit [31:0] bound;
    int kind;
    batch = new(number, bank, first, groups);
    random_tree(rng, batch);
    live = batch.live();
    for (int column = 0; column < COLUMNS; column++) begin
      batch.columns[column] = random_column(rng, pick_width(rng), rng.chance(500), rng.chance(500));
      batch.configured[column] = live[column] || rng.chance(500);

      // swap the bounds of the second range, or else the first, now and
      // then, for an empty range
      if (rng.chance(80)) begin
        if (batch.columns[column].range_en[1]) begin
          bound = batch.columns[column].low1;
          batch.columns[column].low1 = batch.columns[column].high1;
          batch.columns[column].high1 = bound;
        end else begin
          bound = batch.columns[column].low0;
          batch.columns[column].low0 = batch.columns[column].high0;
          batch.columns[column].high0 = bound;
        end
      end
    end
    for (int index = 0; index < groups; index++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        kind = rng.below(10);
        if (kind < 5) begin
          batch.profiles[index][column] = full_profile(rng, batch.columns[column], 16);
        end else if (kind < 8) begin
          batch.profiles[index][column] = narrow_profile(rng, batch.columns[column], 0);
        end else begin
          batch.profiles[index][column] = plain_profile(batch.columns[column].low0, batch.columns[column].high0, 8, rng.word());
          batch.profiles[index][column].base_low = lowest(int'(batch.columns[column].width), batch.columns[column].is_signed);
          batch.profiles[index][column].base_high = highest(int'(batch.columns[column].width), batch.columns[column].is_signed);
          batch.profiles[index][column].row_first = rng.below(512);
          batch.profiles[index][column].row_last = batch.profiles[index][column].row_first + rng.below(200);
        end
      end
    end
    batch.summarize_all();
    return batch;
  endfunction

  // Workload batch: four live 32-bit columns under one AND term, and every
  // row passes.
  function automatic batch_c workload_batch(rng_c rng, int number, bit bank, bit [23:0] first, int groups);
    batch_c batch;
    batch = new(number, bank, first, groups);
    batch.term_mask[0] = 4'b1111;
    batch.term_en = 4'b0001;
    for (int column = 0; column < COLUMNS; column++) begin
      batch.columns[column] = blank_column(32, column[0], column[1]);
      batch.columns[column].range_en = 2'b01;
      if (batch.columns[column].is_signed) begin
        batch.columns[column].low0 = -32'sd1_500_000_000;
        batch.columns[column].high0 = 32'sd1_500_000_000;
      end else begin
        batch.columns[column].low0 = 32'd1_000;
        batch.columns[column].high0 = 32'd4_000_000_000;
      end
      batch.configured[column] = 1'b1;
    end
    for (int index = 0; index < groups; index++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (batch.columns[column].is_signed) begin
          batch.profiles[index][column] = plain_profile(-32'sd1_400_000_000, 32'sd1_400_000_000, 0, rng.word());
        end else begin
          batch.profiles[index][column] = plain_profile(32'd2_000, 32'd3_900_000_000, 0, rng.word());
        end
      end
    end
    batch.summarize_all();
    return batch;
  endfunction

  // A range that holds every value of a narrow column is cut to its low
  // end, so that the column's bits can reach the bitmap either way.
  function automatic column_t partial_ranges(column_t column);
    bit [31:0] low;
    bit [31:0] high;
    low = lowest(int'(column.width), column.is_signed);
    high = highest(int'(column.width), column.is_signed);
    if (column.low0 == low && column.high0 == high) begin
      column.high0 = column.low0;
    end
    if (column.low1 == low && column.high1 == high) begin
      column.high1 = column.low1;
    end
    return column;
  endfunction

  // Widths run: columns of 1, 3, 17 and 32 bits. Variants 0 to 7 select
  // one column alone, packed then fixed, so that its bits reach the
  // bitmap unmixed. Variants 8 to 11 use all four under OR and AND trees.
  // Variants 12 to 27 sweep every width from 1 to 32, packed in 12 to 19
  // and fixed in 20 to 27, with the other signedness in the second pass,
  // so that each width's extension and neighbour bits are seen. Their
  // tree ANDs the columns in pairs, so that each column decides about a
  // third of the rows, and their four groups reach every partition.
  function automatic batch_c widths_batch(rng_c rng, int number, bit bank, bit [23:0] first, int variant);
    batch_c batch;
    int widths [4] = '{1, 3, 17, 32};
    int width;
    bit packed_layout;
    bit is_signed;
    bit sweep;
    sweep = (variant >= 12);
    batch = new(number, bank, first, sweep ? 4 : 3);
    packed_layout = (variant < 4) || (variant >= 8 && variant < 12 && variant[0]) || (variant >= 12 && variant < 20);
    for (int column = 0; column < COLUMNS; column++) begin
      is_signed = 1'(((variant >> 2) + column) % 2);
      width = widths[column];
      if (sweep) begin
        width = 1 + 4 * ((variant - 12) % 8) + column;
        is_signed = 1'((variant + column + int'(variant >= 20)) % 2);
      end
      batch.columns[column] = random_column(rng, width, packed_layout, is_signed);
      batch.columns[column].range_en = 2'(1 + (variant + column) % 3);
      batch.columns[column].negate = ((variant + column) % 3 == 1);
      batch.columns[column].null_en = ((variant + column) % 2 == 1);
      batch.columns[column].null_match = ((variant / 2 + column) % 2 == 1);
      batch.columns[column] = partial_ranges(batch.columns[column]);
      batch.configured[column] = 1'b1;
    end
    if (variant < 8) begin
      batch.term_mask[0] = 4'(1 << (variant % 4));
      batch.term_en = 4'b0001;
    end else if (sweep) begin
      batch.term_mask[0] = 4'b0011;
      batch.term_mask[1] = 4'b1100;
      batch.term_en = 4'b0011;
    end else if (variant % 2 == 0) begin
      for (int term = 0; term < TERMS; term++) begin
        batch.term_mask[term] = 4'(1 << term);
      end
      batch.term_en = 4'b1111;
    end else begin
      batch.term_mask[0] = 4'b0011;
      batch.term_mask[1] = 4'b1100;
      batch.term_mask[2] = 4'b0101;
      batch.term_en = 4'b0111;
    end
    for (int index = 0; index < batch.groups; index++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        batch.profiles[index][column] = full_profile(rng, batch.columns[column], 40);
      end
    end
    batch.summarize_all();
    return batch;
  endfunction

  // 8-bit unsigned fixed-width column with one range
  function automatic column_t byte_column(bit [31:0] low, bit [31:0] high);
    column_t column;
    column = blank_column(8, 1'b0, 1'b0);
    column.range_en = 2'b01;
    column.low0 = low;
    column.high0 = high;
    return column;
  endfunction

  // Prune run, first batch: one column for each summary rule under one
  // AND term. Column 0 is plain, column 1 negates two ranges that leave
  // 200 to 255 outside, column 2 matches NULL and column 3 drops NULL.
  function automatic batch_c rules_batch(rng_c rng, int number, bit bank, bit [23:0] first);
    batch_c batch;
    batch = new(number, bank, first, 12);
    batch.columns[0] = byte_column(32'd50, 32'd200);
    batch.columns[1] = byte_column(32'd0, 32'd99);
    batch.columns[1].range_en = 2'b11;
    batch.columns[1].low1 = 32'd100;
    batch.columns[1].high1 = 32'd199;
    batch.columns[1].negate = 1'b1;
    batch.columns[2] = byte_column(32'd0, 32'd127);
    batch.columns[2].null_en = 1'b1;
    batch.columns[2].null_match = 1'b1;
    batch.columns[2].null_code = 32'd255;
    batch.columns[3] = byte_column(32'd0, 32'd127);
    batch.columns[3].null_en = 1'b1;
    batch.columns[3].null_code = 32'd254;
    batch.configured = 4'b1111;
    batch.term_mask[0] = 4'b1111;
    batch.term_en = 4'b0001;

    // passing data
    for (int index = 0; index < batch.groups; index++) begin
      batch.profiles[index][0] = plain_profile(32'd50, 32'd200, 0, rng.word());
      batch.profiles[index][1] = plain_profile(32'd200, 32'd255, 0, rng.word());
      batch.profiles[index][2] = plain_profile(32'd0, 32'd127, 20, rng.word());
      batch.profiles[index][3] = plain_profile(32'd0, 32'd127, 20, rng.word());
    end

    // group 1: column 0 wholly outside its range, pruned
    batch.profiles[1][0] = plain_profile(32'd210, 32'd255, 0, rng.word());
    // group 2: negated column wholly inside range 0, pruned
    batch.profiles[2][1] = plain_profile(32'd10, 32'd50, 0, rng.word());
    // group 3: negated column across both ranges, kept, and no row passes
    batch.profiles[3][1] = plain_profile(32'd90, 32'd110, 0, rng.word());
    // group 4: NULL-matching column outside its range with NULLs, kept
    batch.profiles[4][2] = plain_profile(32'd128, 32'd250, 40, rng.word());
    // group 5: NULL-matching column outside its range, no NULL, kept
    batch.profiles[5][2] = plain_profile(32'd128, 32'd250, 0, rng.word());
    // group 6: NULL-dropping column outside its range with NULLs, pruned
    batch.profiles[6][3] = plain_profile(32'd128, 32'd250, 40, rng.word());
    // group 7: negated column wholly inside range 1, pruned
    batch.profiles[7][1] = plain_profile(32'd150, 32'd160, 0, rng.word());
    // group 8: column 0 partly inside its range
    batch.profiles[8][0] = plain_profile(32'd20, 32'd60, 0, rng.word());
    // groups 9 to 11: full-range data
    for (int index = 9; index < 12; index++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        batch.profiles[index][column] = plain_profile(32'd0, 32'd255, 30, rng.word());
      end
    end
    batch.summarize_all();
    return batch;
  endfunction

  // Prune run, second batch: under one AND term, columns 0 and 1 pass
  // only a window of rows each, disjoint in most groups, so the bound is
  // zero once both are fetched. Columns 2 and 3 pass every row.
  function automatic batch_c disjoint_batch(rng_c rng, int number, bit bank, bit [23:0] first);
    batch_c batch;
    int windows [8][4] = '{
      '{0, 9, 100, 109},
      '{200, 300, 250, 260},
      '{400, 449, 0, 63},
      '{64, 127, 128, 191},
      '{300, 300, 300, 300},
      '{511, 511, 0, 0},
      '{10, 20, 21, 40},
      '{0, 255, 256, 511}};
    batch = new(number, bank, first, 8);
    for (int column = 0; column < COLUMNS; column++) begin
      batch.columns[column] = blank_column(16, 1'b0, 1'b0);
      batch.columns[column].range_en = 2'b01;
      batch.columns[column].low0 = 32'd1000;
      batch.columns[column].high0 = 32'd2000;
      batch.configured[column] = 1'b1;
    end
    batch.term_mask[0] = 4'b1111;
    batch.term_en = 4'b0001;
    for (int index = 0; index < batch.groups; index++) begin
      batch.profiles[index][0] = window_profile(32'd3000, 32'd60000, 32'd1000, 32'd2000, windows[index][0], windows[index][1], 0, rng.word());
      batch.profiles[index][1] = window_profile(32'd3000, 32'd60000, 32'd1000, 32'd2000, windows[index][2], windows[index][3], 0, rng.word());
      batch.profiles[index][2] = plain_profile(32'd1000, 32'd2000, 0, rng.word());
      batch.profiles[index][3] = plain_profile(32'd1000, 32'd2000, 0, rng.word());
    end
    batch.summarize_all();
    return batch;
  endfunction

  // Prune run, third batch: (c0 and c1) or (c2 and c3)
  function automatic batch_c or_batch(rng_c rng, int number, bit bank, bit [23:0] first);
    batch_c batch;
    batch = new(number, bank, first, 8);
    for (int column = 0; column < COLUMNS; column++) begin
      batch.columns[column] = byte_column(32'd50, 32'd200);
      batch.configured[column] = 1'b1;
    end
    batch.term_mask[0] = 4'b0011;
    batch.term_mask[1] = 4'b1100;
    batch.term_en = 4'b0011;
    for (int index = 0; index < batch.groups; index++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        batch.profiles[index][column] = plain_profile(32'd0, 32'd255, 0, rng.word());
      end
    end
    // group 0: one column of each term outside, pruned
    batch.profiles[0][0] = plain_profile(32'd201, 32'd255, 0, rng.word());
    batch.profiles[0][2] = plain_profile(32'd0, 32'd49, 0, rng.word());
    // group 1: first term outside, second passes, kept
    batch.profiles[1][0] = plain_profile(32'd201, 32'd255, 0, rng.word());
    batch.profiles[1][2] = plain_profile(32'd50, 32'd200, 0, rng.word());
    batch.profiles[1][3] = plain_profile(32'd50, 32'd200, 0, rng.word());
    // group 2: disjoint rows inside each term
    batch.profiles[2][0] = window_profile(32'd0, 32'd49, 32'd50, 32'd200, 0, 99, 0, rng.word());
    batch.profiles[2][1] = window_profile(32'd0, 32'd49, 32'd50, 32'd200, 100, 199, 0, rng.word());
    batch.profiles[2][2] = window_profile(32'd0, 32'd49, 32'd50, 32'd200, 200, 299, 0, rng.word());
    batch.profiles[2][3] = window_profile(32'd0, 32'd49, 32'd50, 32'd200, 300, 399, 0, rng.word());
    // group 3: every row passes
    for (int column = 0; column < COLUMNS; column++) begin
      batch.profiles[3][column] = plain_profile(32'd50, 32'd200, 0, rng.word());
    end
    // group 4: the other column of each term outside, pruned
    batch.profiles[4][1] = plain_profile(32'd0, 32'd49, 0, rng.word());
    batch.profiles[4][3] = plain_profile(32'd201, 32'd255, 0, rng.word());
    // group 5: second term outside, first term disjoint
    batch.profiles[5][0] = window_profile(32'd0, 32'd49, 32'd50, 32'd200, 0, 9, 0, rng.word());
    batch.profiles[5][1] = window_profile(32'd0, 32'd49, 32'd50, 32'd200, 500, 511, 0, rng.word());
    batch.profiles[5][3] = plain_profile(32'd201, 32'd255, 0, rng.word());
    batch.summarize_all();
    return batch;
  endfunction

  // Prune run, trees without columns: none enabled prunes every group, and
  // an enabled empty term selects every row
  function automatic batch_c tree_batch(rng_c rng, int number, bit bank, bit [23:0] first, int variant);
    batch_c batch;
    batch = new(number, bank, first, 4);
    for (int column = 0; column < COLUMNS; column++) begin
      batch.columns[column] = byte_column(32'd50, 32'd200);
      batch.configured[column] = 1'b1;
      for (int index = 0; index < batch.groups; index++) begin
        batch.profiles[index][column] = plain_profile(32'd0, 32'd255, 0, rng.word());
      end
    end
    case (variant)
      0: begin
        batch.term_mask[0] = 4'b1111;
        batch.term_en = 4'b0000;
      end
      1: begin
        batch.term_mask[0] = 4'b0000;
        batch.term_mask[1] = 4'b0100;
        batch.term_en = 4'b0011;
      end
      default: begin
        batch.term_mask[2] = 4'b0000;
        batch.term_en = 4'b0100;
      end
    endcase
    batch.summarize_all();
    return batch;
  endfunction

  // Prune run, empty ranges: column 1 passes only 10 <= x <= -10 and
  // column 2 negates 200 <= x <= 100, so column 1 can never match and
  // column 2 always can. The tree is c1 or c0 or (c2 and c3). Columns 0
  // and 3 lie outside their ranges except in groups 5 and 6.
  function automatic batch_c empty_batch(rng_c rng, int number, bit bank, bit [23:0] first);
    batch_c batch;
    batch = new(number, bank, first, 7);
    batch.columns[0] = byte_column(32'd50, 32'd200);
    batch.columns[1] = blank_column(9, 1'b1, 1'b1);
    batch.columns[1].range_en = 2'b10;
    batch.columns[1].low1 = 32'd10;
    batch.columns[1].high1 = -32'sd10;
    batch.columns[2] = byte_column(32'd200, 32'd100);
    batch.columns[2].negate = 1'b1;
    batch.columns[3] = byte_column(32'd50, 32'd200);
    batch.configured = 4'b1111;
    batch.term_mask[0] = 4'b0010;
    batch.term_mask[1] = 4'b0001;
    batch.term_mask[2] = 4'b1100;
    batch.term_en = 4'b0111;

    // column 1 across its bounds, the others outside
    for (int index = 0; index < batch.groups; index++) begin
      batch.profiles[index][0] = plain_profile(32'd201, 32'd255, 0, rng.word());
      batch.profiles[index][1] = plain_profile(-32'sd256, 32'sd255, 0, rng.word());
      batch.profiles[index][2] = plain_profile(32'd0, 32'd255, 0, rng.word());
      batch.profiles[index][3] = plain_profile(32'd0, 32'd49, 0, rng.word());
    end

    // group 0: column 1 across, pruned
    // group 1: column 1 below both bounds, pruned
    batch.profiles[1][1] = plain_profile(-32'sd256, -32'sd11, 0, rng.word());
    // group 2: column 1 above both bounds, pruned
    batch.profiles[2][1] = plain_profile(32'd11, 32'd255, 0, rng.word());
    // group 3: column 1 between the bounds, pruned
    batch.profiles[3][1] = plain_profile(-32'sd9, 32'sd9, 0, rng.word());
    // group 4: column 1 from the high bound to the low bound, pruned
    batch.profiles[4][1] = plain_profile(-32'sd10, 32'sd10, 0, rng.word());
    // group 5: column 0 inside, kept, and every row passes
    batch.profiles[5][0] = plain_profile(32'd50, 32'd200, 0, rng.word());
    // group 6: column 3 inside, kept through the negated column
    batch.profiles[6][3] = plain_profile(32'd50, 32'd200, 0, rng.word());
    batch.summarize_all();
    return batch;
  endfunction

  // Batches run: 128 groups of a 1-bit and a 3-bit column under one AND
  // term, most of them pruned by a constant 0 in column 0. The summary
  // fields of columns 2 and 3, which no term uses here, are left at 16 so
  // that a later batch in the same bank meets them.
  function automatic batch_c large_batch(rng_c rng, int number, bit bank, bit [23:0] first);
    batch_c batch;
    batch = new(number, bank, first, 128);
    batch.columns[0] = blank_column(1, 1'b1, 1'b0);
    batch.columns[0].range_en = 2'b01;
    batch.columns[0].low0 = 32'd1;
    batch.columns[0].high0 = 32'd1;
    batch.columns[1] = random_column(rng, 3, 1'b1, 1'b1);
    batch.columns[1].range_en = 2'b01;
    batch.columns[1].low0 = 32'hFFFF_FFFE;
    batch.columns[1].high0 = 32'd2;
    batch.configured = 4'b0011;
    batch.term_mask[0] = 4'b0011;
    batch.term_en = 4'b0001;
    for (int index = 0; index < batch.groups; index++) begin
      if (rng.chance(700)) begin
        batch.profiles[index][0] = plain_profile(32'd0, 32'd0, 0, rng.word());
      end else begin
        batch.profiles[index][0] = plain_profile(32'd0, 32'd1, 0, rng.word());
      end
      batch.profiles[index][1] = full_profile(rng, batch.columns[1], 30);
    end
    batch.summarize_all();
    for (int index = 0; index < batch.groups; index++) begin
      for (int column = 2; column < COLUMNS; column++) begin
        batch.summary_min[index][column] = 32'd16;
        batch.summary_max[index][column] = 32'd16;
      end
    end
    return batch;
  endfunction

  // Batches run, reused bank: column 2 holds 1 in even groups, which pass
  // "x <= 4", and 16 in odd groups, which are pruned. Old words of 16 or
  // decoys of 1 must lose to the new summaries.
  function automatic batch_c reload_batch(rng_c rng, int number, bit bank, bit [23:0] first);
    batch_c batch;
    batch = new(number, bank, first, 8);
    batch.columns[2] = byte_column(32'd0, 32'd4);
    batch.columns[3] = open_column(8, 1'b0, 1'b0);
    batch.configured = 4'b1100;
    batch.term_mask[0] = 4'b1100;
    batch.term_en = 4'b0001;
    for (int index = 0; index < batch.groups; index++) begin
      batch.profiles[index][2] = plain_profile(index[0] ? 32'd16 : 32'd1, index[0] ? 32'd16 : 32'd1, 0, rng.word());
      batch.profiles[index][3] = full_profile(rng, batch.columns[3], 0);
    end
    batch.summarize_all();
    return batch;
  endfunction

  // Slots run: every group kept, two 8-bit columns under one AND term
  function automatic batch_c slots_batch(rng_c rng, int number, bit bank, bit [23:0] first, int groups);
    batch_c batch;
    batch = new(number, bank, first, groups);
    batch.columns[0] = byte_column(32'd10, 32'd250);
    batch.columns[1] = byte_column(32'd0, 32'd200);
    batch.configured = 4'b0011;
    batch.term_mask[0] = 4'b0011;
    batch.term_en = 4'b0001;
    for (int index = 0; index < batch.groups; index++) begin
      batch.profiles[index][0] = plain_profile(32'd0, 32'd255, 0, rng.word());
      batch.profiles[index][1] = plain_profile(32'd0, 32'd255, 0, rng.word());
    end
    batch.summarize_all();
    return batch;
  endfunction

  // Order run: a page's match count split over its eight words, filled
  // from word 0, even, or moved about at random
  function automatic bit [7:0][7:0] word_split(rng_c rng, int count, int style);
    bit [7:0][7:0] rows;
    int left;
    int from;
    int to;
    int amount;
    rows = '0;
    left = count;
    for (int word = 0; word < 8; word++) begin
      if (style == 0) begin
        amount = (left > 64) ? 64 : left;
      end else begin
        amount = count / 8 + int'(word < count % 8);
      end
      rows[word] = 8'(amount);
      left -= amount;
    end
    if (style >= 2) begin
      for (int move = 0; move < 8; move++) begin
        from = rng.below(8);
        to = rng.below(8);
        amount = rng.below(65);
        if (amount > int'(rows[from])) begin
          amount = int'(rows[from]);
        end
        if (amount > 64 - int'(rows[to])) begin
          amount = 64 - int'(rows[to]);
        end
        rows[from] = rows[from] - 8'(amount);
        rows[to] = rows[to] + 8'(amount);
      end
    end
    return rows;
  endfunction

  // Unsigned column of 1, 4 or 8 bits that matches the upper half of its
  // values
  function automatic column_t half_column(rng_c rng);
    int widths [3] = '{1, 4, 8};
    int width;
    column_t column;
    width = widths[rng.below(3)];
    column = blank_column(width, width < 8, 1'b0);
    column.range_en = 2'b01;
    column.low0 = 32'd1 << (width - 1);
    column.high0 = width_mask(width);
    return column;
  endfunction

  // Order run batch: one row group whose column c matches counts[c] rows.
  // The tree ORs the live columns, so every live column is fetched.
  function automatic batch_c order_batch(rng_c rng, int number, bit bank, bit [23:0] first, bit [3:0] live, int counts [COLUMNS]);
    batch_c batch;
    column_t column;
    batch = new(number, bank, first, 1);
    for (int index = 0; index < COLUMNS; index++) begin
      column = half_column(rng);
      batch.columns[index] = column;
      batch.configured[index] = 1'b1;
      batch.term_mask[index] = 4'(1 << index);
      batch.profiles[0][index] = word_profile(32'd0, column.low0 - 32'd1, column.low0, column.high0, word_split(rng, counts[index], rng.below(3)), rng.word());
    end
    batch.term_en = live;
    batch.summarize_all();
    return batch;
  endfunction

  // Order run batch whose group empties after two pages: the live columns
  // but one stand under one AND term and match disjoint runs of rows
  function automatic batch_c order_stop_batch(rng_c rng, int number, bit bank, bit [23:0] first, int left_out);
    batch_c batch;
    column_t column;
    int slot;
    int length;
    batch = new(number, bank, first, 1);
    slot = 0;
    for (int index = 0; index < COLUMNS; index++) begin
      column = half_column(rng);
      batch.columns[index] = column;
      batch.configured[index] = 1'b1;
      batch.profiles[0][index] = plain_profile(32'd0, column.low0 - 32'd1, 0, rng.word());
      if (index != left_out) begin
        length = 1 + rng.below(170);
        batch.profiles[0][index] = window_profile(32'd0, column.low0 - 32'd1, column.low0, column.high0, 170 * slot, 170 * slot + length - 1, 0, rng.word());
        batch.term_mask[0][index] = 1'b1;
        slot++;
      end
    end
    batch.term_en = 4'b0001;
    batch.summarize_all();
    return batch;
  endfunction

endpackage
