// Caliper-SFE package

package sfe_pkg;

  // lanes per partition, set from trial synthesis
  parameter int LANES = 8;

  // sizes fixed by the interface
  parameter int PARTS = 4;
  parameter int COLUMNS = 4;
  parameter int WINDOW = 16;
  parameter int SLOTS = 8;
  parameter int GROUP_ROWS = 512;
  parameter int WORD_BITS = 64;
  parameter int WORDS_PER_PAGE = GROUP_ROWS / WORD_BITS;
  parameter int BATCH_GROUPS = 128;
  parameter int CHAINS = 24;
  parameter int PART_CHAINS = 6;

  // top-level field widths
  parameter int TAG_BITS = 4;
  parameter int SLOT_BITS = 3;
  parameter int INDEX_BITS = 7;
  parameter int GROUP_BITS = 24;
  parameter int MATCH_BITS = 10;

  // configuration command kinds
  parameter logic [3:0] KIND_COLUMN = 4'd1;
  parameter logic [3:0] KIND_SUMMARY = 4'd2;
  parameter logic [3:0] KIND_BATCH = 4'd3;

  // predicate of one column
  typedef struct packed {
    logic [5:0] width;
    logic packed_layout;
    logic is_signed;
    logic negate;
    logic null_en;
    logic null_match;
    logic [1:0] range_en;
    logic [31:0] null_code;
    logic [31:0] low0;
    logic [31:0] high0;
    logic [31:0] low1;
    logic [31:0] high1;
  } predicate_t;

  // TAP instructions
  parameter logic [3:0] IR_IDCODE = 4'b0001;
  parameter logic [3:0] IR_BIST_CTRL = 4'b1000;
  parameter logic [3:0] IR_BIST_STATUS = 4'b1001;
  parameter logic [3:0] IR_BIST_FAIL = 4'b1010;
  parameter logic [3:0] IR_BYPASS = 4'b1111;

  // BIST
  parameter int MACROS = 14;

endpackage
