// Zone summaries and pruning

module sfe_zone
  import sfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // summary writes
  input  logic                                summary_write,
  input  logic [7:0]                          summary_address,
  input  logic [255:0]                        summary_data,

  // banks
  input  predicate_t [1:0][COLUMNS-1:0]       predicate,
  input  logic [1:0][COLUMNS-1:0][1:0]        bounds_ordered,
  input  logic [1:0]                          bank_busy,
  input  logic [1:0]                          bank_order,
  input  logic [1:0][INDEX_BITS-1:0]          bank_count,
  input  logic [1:0][3:0][COLUMNS-1:0]        bank_term_mask,
  input  logic [1:0][3:0]                     bank_term_en,
  input  logic [1:0][COLUMNS-1:0]             bank_live,

  // decisions in row-group order
  output logic                                decision_valid,
  input  logic                                decision_ready,
  output logic                                decision_bank,
  output logic [INDEX_BITS-1:0]               decision_index,
  output logic                                decision_prune,
  output logic                                decision_last,

  // memory BIST
  input  logic                                bist_run,
  input  logic                                bist_valid,
  input  logic                                bist_write,
  input  logic                                bist_invert,
  input  logic [7:0]                          bist_addr,
  input  logic                                bist_clear,
  output logic [1:0]                          bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    COLUMN,
    FINISH,
    DECIDE
  } state_t;

  state_t                  state;
  logic                    order;
  logic                    bank;
  logic [INDEX_BITS-1:0]   index;
  logic [1:0]              column;
  logic [COLUMNS-1:0]      can_match;
  logic                    read;
  logic                    push;
  logic [1:0]              queue_count;
  logic                    start;
  logic                    start_bank;
  logic [1:0]              taken;

  // Take the next batch in commit order. A bank whose batch has been read
  // stays in use until its last bitmap, so it is marked to avoid a second
  // pass over it.
  always_comb begin
    start = 1'b0;
    start_bank = 1'b0;
    if (bank_busy[0] && !taken[0] && (bank_order[0] == order)) begin
      start = 1'b1;
    end else if (bank_busy[1] && !taken[1] && (bank_order[1] == order)) begin
      start = 1'b1;
      start_bank = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (!bank_busy[b]) begin
          taken[b] <= 1'b0;
        end else if ((state == IDLE) && start && (start_bank == b[0])) begin
          taken[b] <= 1'b1;
        end
      end
    end
  end

  // A summary write takes the memories and the read waits.
  assign read = (state == READ) && !summary_write;

  // ---------------------------------------------------------------------
  // Summary memories, columns 0 and 1 in the first, 2 and 3 in the second

  logic [255:0] read_data;
  logic         memory_enable;
  logic [7:0]   memory_address;

  assign memory_enable = summary_write || read;
  assign memory_address = summary_write ? summary_address : {bank, index};

  for (genvar m = 0; m < 2; m++) begin : g_memory
    sfe_sram_256x128 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .clock_enable(memory_enable),
      .ce(memory_enable),
      .we(summary_write),
      .addr(memory_address),
      .wdata(summary_data[128*m +: 128]),
      .rdata(read_data[128*m +: 128]),
      .bist_run(bist_run),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_invert(bist_invert),
      .bist_addr(bist_addr),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[m]),
      .scan_en(scan_en)
    );
  end

  logic [255:0] summary;
  logic         summary_clock;

  sfe_clock_gate u_summary_gate (
    .clk(clk),
    .enable(state == CAPTURE),
    .test_enable(scan_en),
    .gated_clk(summary_clock)
  );

  always_ff @(posedge summary_clock) begin
    summary <= read_data;
  end

  // ---------------------------------------------------------------------
  // Can-match test of one column a cycle

  // Select one column's operands in a cycle and compare them in the next.
  predicate_t  rule;
  logic        is_signed;
  logic [31:0] minimum;
  logic [31:0] maximum;
  logic [31:0] low0;
  logic [31:0] high0;
  logic [31:0] low1;
  logic [31:0] high1;
  logic [1:0]  range_en;
  logic [1:0]  range_open;
  logic        negate;
  logic        always_can;
  logic        compare_valid;
  logic [1:0]  compare_column;
  logic [1:0]  meets;
  logic [1:0]  contained;
  logic        column_can;

  assign rule = predicate[bank][column];
  assign is_signed = rule.is_signed;

  // Load the operands in the column state only, because the compare reads
  // them only in the cycle after it.
  logic operand_clock;

  sfe_clock_gate u_operand_gate (
    .clk(clk),
    .enable(state == COLUMN),
    .test_enable(scan_en),
    .gated_clk(operand_clock)
  );

  // Flip the sign bits of signed operands, so that one unsigned compare
  // serves both kinds.
  always_ff @(posedge operand_clock) begin
    minimum <= summary[64*column +: 32] ^ {is_signed, 31'd0};
    maximum <= summary[64*column + 32 +: 32] ^ {is_signed, 31'd0};
    low0 <= rule.low0 ^ {is_signed, 31'd0};
    high0 <= rule.high0 ^ {is_signed, 31'd0};
    low1 <= rule.low1 ^ {is_signed, 31'd0};
    high1 <= rule.high1 ^ {is_signed, 31'd0};
    range_en <= rule.range_en;
    range_open <= rule.range_en & bounds_ordered[bank][column];
    negate <= rule.negate;
    always_can <= rule.null_en && rule.null_match;
    compare_column <= column;
  end

  // Compare in a tree of halves, five levels deep, rather than bit by bit
  // from the top.
  function automatic logic not_greater(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    for (int width = 1; width < 32; width = width * 2) begin
      for (int n = 0; n < 32; n = n + 2 * width) begin
        if (width == 1) begin
          greater[n] = (a[n+1] && !b[n+1]) || ((a[n+1] == b[n+1]) && a[n] && !b[n]);
          equal[n] = (a[n+1] == b[n+1]) && (a[n] == b[n]);
        end else begin
          greater[n] = greater[n + width] || (equal[n + width] && greater[n]);
          equal[n] = equal[n + width] && equal[n];
        end
      end
    end
    return !greater[0];
  endfunction

  // A range meets the summary only if it is enabled and its bounds are in
  // order (range_open), since an empty range meets no value. A contained
  // summary has minimum <= maximum, so an empty range contains none.
  assign meets[0] = range_open[0] && not_greater(minimum, high0) && not_greater(low0, maximum);
  assign meets[1] = range_open[1] && not_greater(minimum, high1) && not_greater(low1, maximum);
  assign contained[0] = range_en[0] && not_greater(low0, minimum) && not_greater(maximum, high0);
  assign contained[1] = range_en[1] && not_greater(low1, minimum) && not_greater(maximum, high1);

  always_comb begin
    if (always_can) begin
      column_can = 1'b1;
    end else if (negate) begin
      column_can = !(|contained);
    end else begin
      column_can = |meets;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      can_match <= '0;
    end else begin
      compare_valid <= (state == COLUMN);
      if (compare_valid) begin
        can_match[compare_column] <= column_can;
      end
    end
  end

  // tree over the live columns
  logic               tree;
  logic [COLUMNS-1:0] live_can;

  assign live_can = can_match & bank_live[bank];

  always_comb begin
    tree = 1'b0;
    for (int term = 0; term < 4; term++) begin
      if (bank_term_en[bank][term] && ((live_can & bank_term_mask[bank][term]) == bank_term_mask[bank][term])) begin
        tree = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Sequencer

  assign push = (state == DECIDE) && (queue_count != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      order <= 1'b0;
      bank <= 1'b0;
      index <= '0;
      column <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            bank <= start_bank;
            index <= '0;
          end
        end
        READ: begin
          if (read) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= COLUMN;
          column <= 2'd0;
        end
        COLUMN: begin
          column <= column + 2'd1;
          if (column == 2'd3) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (push) begin
            if (index == bank_count[bank]) begin
              state <= IDLE;
              order <= !order;
            end else begin
              state <= READ;
              index <= index + 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------
  // Decision queue

  logic [1:0]                  queue_bank;
  logic [1:0][INDEX_BITS-1:0]  queue_index;
  logic [1:0]                  queue_prune;
  logic [1:0]                  queue_last;
  logic                        pop;
  logic                        slot;

  assign pop = decision_valid && decision_ready;
  assign slot = pop ? queue_count[1] : queue_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_bank <= '0;
      queue_index <= '0;
      queue_prune <= '0;
      queue_last <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
      if (pop) begin
        queue_bank[0] <= queue_bank[1];
        queue_index[0] <= queue_index[1];
        queue_prune[0] <= queue_prune[1];
        queue_last[0] <= queue_last[1];
      end
      if (push) begin
        queue_bank[slot] <= bank;
        queue_index[slot] <= index;
        queue_prune[slot] <= !tree;
        queue_last[slot] <= (index == bank_count[bank]);
      end
    end
  end

  assign decision_valid = (queue_count != 2'd0);
  assign decision_bank = queue_bank[0];
  assign decision_index = queue_index[0];
  assign decision_prune = queue_prune[0];
  assign decision_last = queue_last[0];

endmodule
