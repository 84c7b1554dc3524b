// Caliper-SFE reference model

package sfe_ref_pkg;

  localparam int GROUP_ROWS = 512;
  localparam int BEAT_BITS = 512;
  localparam int PAGE_BITS = GROUP_ROWS * 32;
  localparam int BATCH_GROUPS = 128;
  localparam int COLUMNS = 4;
  localparam int TERMS = 4;

  typedef logic [PAGE_BITS-1:0] page_t;
  typedef logic [GROUP_ROWS-1:0] rows_t;
  typedef logic [BEAT_BITS-1:0] beat_t;

  // predicate and layout of one column
  typedef struct {
    bit [5:0] width;
    bit packed_layout;
    bit is_signed;
    bit negate;
    bit null_en;
    bit null_match;
    bit [1:0] range_en;
    bit [31:0] null_code;
    bit [31:0] low0;
    bit [31:0] high0;
    bit [31:0] low1;
    bit [31:0] high1;
  } column_t;

  // Values of one page are drawn from window_low..window_high for rows
  // row_first..row_last and from base_low..base_high elsewhere, in the
  // column's signedness. A row is NULL with probability null_rate/256.
  // With by_word set, the window rows are instead the first word_rows[k]
  // rows of each 64-row word k.
  typedef struct {
    bit [31:0] base_low;
    bit [31:0] base_high;
    bit [31:0] window_low;
    bit [31:0] window_high;
    int row_first;
    int row_last;
    int null_rate;
    bit [31:0] salt;
    bit by_word;
    bit [7:0][7:0] word_rows;
  } profile_t;

  function automatic profile_t plain_profile(bit [31:0] low, bit [31:0] high, int null_rate, bit [31:0] salt);
    profile_t profile;
    profile.base_low = low;
    profile.base_high = high;
    profile.window_low = low;
    profile.window_high = high;
    profile.row_first = GROUP_ROWS;
    profile.row_last = -1;
    profile.null_rate = null_rate;
    profile.salt = salt;
    profile.by_word = 1'b0;
    profile.word_rows = '0;
    return profile;
  endfunction

  function automatic profile_t window_profile(bit [31:0] base_low, bit [31:0] base_high, bit [31:0] window_low, bit [31:0] window_high, int row_first, int row_last, int null_rate, bit [31:0] salt);
    profile_t profile;
    profile = plain_profile(base_low, base_high, null_rate, salt);
    profile.window_low = window_low;
    profile.window_high = window_high;
    profile.row_first = row_first;
    profile.row_last = row_last;
    return profile;
  endfunction

  function automatic profile_t word_profile(bit [31:0] base_low, bit [31:0] base_high, bit [31:0] window_low, bit [31:0] window_high, bit [7:0][7:0] word_rows, bit [31:0] salt);
    profile_t profile;
    profile = plain_profile(base_low, base_high, 0, salt);
    profile.window_low = window_low;
    profile.window_high = window_high;
    profile.by_word = 1'b1;
    profile.word_rows = word_rows;
    return profile;
  endfunction

  // value mixing
  function automatic longint unsigned mix64(longint unsigned x);
    longint unsigned z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [31:0] width_mask(int width);
    if (width >= 32) begin
      return 32'hFFFF_FFFF;
    end
    return (32'd1 << width) - 32'd1;
  endfunction

  // container bits of one value
  function automatic int container(column_t column);
    if (column.packed_layout) begin
      return int'(column.width);
    end
    if (column.width <= 8) begin
      return 8;
    end
    if (column.width <= 16) begin
      return 16;
    end
    return 32;
  endfunction

  // sign or zero extension from the column's width
  function automatic bit [31:0] extend(bit [31:0] raw, column_t column);
    bit [31:0] mask;
    bit [31:0] value;
    mask = width_mask(int'(column.width));
    value = raw & mask;
    if (column.is_signed && column.width < 32 && value[column.width - 1]) begin
      value = value | ~mask;
    end
    return value;
  endfunction

  function automatic bit less_equal(bit [31:0] a, bit [31:0] b, bit is_signed);
    if (is_signed) begin
      return $signed(a) <= $signed(b);
    end
    return a <= b;
  endfunction

  // row match of one extended value
  function automatic bit value_matches(column_t column, bit [31:0] value);
    bit is_null;
    bit hit;
    is_null = column.null_en && (value == column.null_code);
    hit = 1'b0;
    if (column.range_en[0] && less_equal(column.low0, value, column.is_signed) && less_equal(value, column.high0, column.is_signed)) begin
      hit = 1'b1;
    end
    if (column.range_en[1] && less_equal(column.low1, value, column.is_signed) && less_equal(value, column.high1, column.is_signed)) begin
      hit = 1'b1;
    end
    if (is_null) begin
      return column.null_match;
    end
    return hit ^ column.negate;
  endfunction

  // value i of a page, extracted and extended
  function automatic bit [31:0] page_value(page_t page, column_t column, int index);
    int width;
    bit [31:0] raw;
    width = container(column);
    raw = page[index * width +: 32];
    return extend(raw, column);
  endfunction

  // match bits of a page, bit r for row r
  function automatic rows_t page_matches(page_t page, column_t column);
    rows_t bits;
    for (int row = 0; row < GROUP_ROWS; row++) begin
      bits[row] = value_matches(column, page_value(page, column, row));
    end
    return bits;
  endfunction

  // AND/OR tree of one row
  function automatic bit tree(bit [3:0] term_en, bit [3:0] term_mask [TERMS], bit [3:0] bits);
    bit result;
    result = 1'b0;
    for (int term = 0; term < TERMS; term++) begin
      if (term_en[term] && ((bits & term_mask[term]) == term_mask[term])) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic bit [3:0] live_columns(bit [3:0] term_en, bit [3:0] term_mask [TERMS]);
    bit [3:0] live;
    live = 4'b0000;
    for (int term = 0; term < TERMS; term++) begin
      if (term_en[term]) begin
        live = live | term_mask[term];
      end
    end
    return live;
  endfunction

  // summary test of one column
  function automatic bit can_match(column_t column, bit [31:0] minimum, bit [31:0] maximum);
    bit [31:0] low [2];
    bit [31:0] high [2];
    bit result;
    if (column.null_en && column.null_match) begin
      return 1'b1;
    end
    low[0] = column.low0;
    high[0] = column.high0;
    low[1] = column.low1;
    high[1] = column.high1;
    // An empty range (low above high) meets no summary.
    if (!column.negate) begin
      result = 1'b0;
      for (int range = 0; range < 2; range++) begin
        if (column.range_en[range] && less_equal(low[range], high[range], column.is_signed) && less_equal(low[range], maximum, column.is_signed) && less_equal(minimum, high[range], column.is_signed)) begin
          result = 1'b1;
        end
      end
      return result;
    end
    result = 1'b1;
    for (int range = 0; range < 2; range++) begin
      if (column.range_en[range] && less_equal(low[range], minimum, column.is_signed) && less_equal(maximum, high[range], column.is_signed)) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  // Configuration beats. Bits that the interface does not list are taken
  // from filler, so a run can show that they are ignored.
  function automatic beat_t column_beat(bit bank, int index, column_t column, beat_t filler);
    beat_t beat;
    beat = filler;
    beat[3:0] = 4'd1;
    beat[4] = bank;
    beat[9:8] = index[1:0];
    beat[21:16] = column.width;
    beat[24] = column.packed_layout;
    beat[25] = column.is_signed;
    beat[26] = column.negate;
    beat[27] = column.null_en;
    beat[28] = column.null_match;
    beat[30:29] = column.range_en;
    beat[63:32] = column.null_code;
    beat[95:64] = column.low0;
    beat[127:96] = column.high0;
    beat[159:128] = column.low1;
    beat[191:160] = column.high1;
    return beat;
  endfunction

  function automatic beat_t summary_beat(bit bank, int index, bit [31:0] minimum [COLUMNS], bit [31:0] maximum [COLUMNS], beat_t filler);
    beat_t beat;
    beat = filler;
    beat[3:0] = 4'd2;
    beat[4] = bank;
    beat[14:8] = index[6:0];
    for (int column = 0; column < COLUMNS; column++) begin
      beat[64 + 64 * column +: 32] = minimum[column];
      beat[96 + 64 * column +: 32] = maximum[column];
    end
    return beat;
  endfunction

  function automatic beat_t batch_beat(bit bank, int groups, bit [23:0] first, bit [3:0] term_mask [TERMS], bit [3:0] term_en, beat_t filler);
    beat_t beat;
    int count;
    count = groups - 1;
    beat = filler;
    beat[3:0] = 4'd3;
    beat[4] = bank;
    beat[14:8] = count[6:0];
    beat[47:24] = first;
    for (int term = 0; term < TERMS; term++) begin
      beat[64 + 4 * term +: 4] = term_mask[term];
    end
    beat[83:80] = term_en;
    return beat;
  endfunction

  // One batch: its configuration, the data of its pages and what the
  // engine must do with them.
  class batch_c;
    int number;
    bit bank;
    bit [23:0] first;
    int groups;
    bit [3:0] term_mask [TERMS];
    bit [3:0] term_en;
    column_t columns [COLUMNS];
    bit [3:0] configured;
    profile_t profiles [BATCH_GROUPS][COLUMNS];
    bit [31:0] summary_min [BATCH_GROUPS][COLUMNS];
    bit [31:0] summary_max [BATCH_GROUPS][COLUMNS];
    rows_t column_bits_cache [BATCH_GROUPS][COLUMNS];
    bit rows_known [BATCH_GROUPS][COLUMNS];

    function new(int number, bit bank, bit [23:0] first, int groups);
      this.number = number;
      this.bank = bank;
      this.first = first;
      this.groups = groups;
      term_en = 4'b0000;
      configured = 4'b0000;
      for (int term = 0; term < TERMS; term++) begin
        term_mask[term] = 4'b0000;
      end
      for (int index = 0; index < BATCH_GROUPS; index++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          rows_known[index][column] = 1'b0;
          summary_min[index][column] = 32'd0;
          summary_max[index][column] = 32'd0;
          profiles[index][column] = plain_profile(32'd0, 32'd0, 0, 32'd0);
        end
      end
    endfunction

    function bit [23:0] group_number(int index);
      return first + 24'(index);
    endfunction

    function bit [3:0] live();
      return live_columns(term_en, term_mask);
    endfunction

    // raw bits of value i of a page: the value in its low bits, filler
    // above it in a fixed-width container
    function bit [31:0] raw_value(int index, int column, int row);
      profile_t profile;
      column_t layout;
      longint unsigned hash;
      bit [31:0] low;
      bit [31:0] high;
      bit [31:0] difference;
      longint unsigned span;
      bit [31:0] value;
      bit in_window;
      profile = profiles[index][column];
      layout = columns[column];
      hash = mix64({8'(column), group_number(index), 32'(row)} ^ (longint'(profile.salt) << 32) ^ longint'(number));
      if (int'(hash[7:0]) < profile.null_rate) begin
        value = layout.null_code;
      end else begin
        if (profile.by_word) begin
          in_window = (row % 64) < int'(profile.word_rows[row / 64]);
        end else begin
          in_window = (row >= profile.row_first && row <= profile.row_last);
        end
        if (in_window) begin
          low = profile.window_low;
          high = profile.window_high;
        end else begin
          low = profile.base_low;
          high = profile.base_high;
        end
        difference = high - low;
        span = longint'(difference) + 1;
        value = low + 32'((hash >> 16) % span);
      end
      value = value & width_mask(int'(layout.width));
      value = value | (32'(hash >> 40) & ~width_mask(int'(layout.width)));
      return value;
    endfunction

    // page image, value 0 first, least significant bit first
    function page_t page_image(int index, int column);
      page_t page;
      int width;
      bit [31:0] raw;
      width = container(columns[column]);
      page = '0;
      for (int row = 0; row < GROUP_ROWS; row++) begin
        raw = raw_value(index, column, row);
        for (int position = 0; position < width; position++) begin
          page[row * width + position] = raw[position];
        end
      end
      return page;
    endfunction

    function int beats(int column);
      return container(columns[column]);
    endfunction

    // exact zone summary of a page, NULL rows left out
    function void summarize(int index, int column);
      column_t layout;
      bit [31:0] value;
      bit [31:0] minimum;
      bit [31:0] maximum;
      bit seen;
      layout = columns[column];
      seen = 1'b0;
      minimum = 32'd0;
      maximum = 32'd0;
      for (int row = 0; row < GROUP_ROWS; row++) begin
        value = extend(raw_value(index, column, row), layout);
        if (!(layout.null_en && value == layout.null_code)) begin
          if (!seen || !less_equal(minimum, value, layout.is_signed)) begin
            minimum = value;
          end
          if (!seen || !less_equal(value, maximum, layout.is_signed)) begin
            maximum = value;
          end
          seen = 1'b1;
        end
      end
      if (!seen) begin
        minimum = layout.null_code;
        maximum = layout.null_code;
      end
      summary_min[index][column] = minimum;
      summary_max[index][column] = maximum;
    endfunction

    // summaries of every configured column
    function void summarize_all();
      for (int index = 0; index < groups; index++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (configured[column]) begin
            summarize(index, column);
          end
        end
      end
    endfunction

    function rows_t column_rows(int index, int column);
      if (!rows_known[index][column]) begin
        column_bits_cache[index][column] = page_matches(page_image(index, column), columns[column]);
        rows_known[index][column] = 1'b1;
      end
      return column_bits_cache[index][column];
    endfunction

    // prune decision from the summaries
    function bit pruned(int index);
      bit [3:0] decisions;
      bit [3:0] live_set;
      live_set = live();
      decisions = 4'b0000;
      for (int column = 0; column < COLUMNS; column++) begin
        if (live_set[column]) begin
          decisions[column] = can_match(columns[column], summary_min[index][column], summary_max[index][column]);
        end
      end
      return !tree(term_en, term_mask, decisions);
    endfunction

    // upper bound of every row with the columns in known fetched
    function rows_t bound(int index, bit [3:0] known);
      rows_t result;
      rows_t column_bits [COLUMNS];
      bit [3:0] row_bits;
      for (int column = 0; column < COLUMNS; column++) begin
        if (known[column]) begin
          column_bits[column] = column_rows(index, column);
        end else begin
          column_bits[column] = '1;
        end
      end
      for (int row = 0; row < GROUP_ROWS; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          row_bits[column] = column_bits[column][row];
        end
        result[row] = tree(term_en, term_mask, row_bits);
      end
      return result;
    endfunction

    function rows_t expected(int index);
      if (pruned(index)) begin
        return '0;
      end
      return bound(index, live());
    endfunction

  endclass

endpackage
