// Selection word alignment

module sfe_align
  import sfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                enable,
  input  logic                                scan_en,

  // selection words of the partitions
  input  logic [PARTS-1:0]                    sel_valid,
  output logic [PARTS-1:0]                    sel_ready,
  input  logic [PARTS-1:0][WORD_BITS-1:0]     sel_data,
  input  logic [PARTS-1:0][2:0]               sel_index,
  input  logic [PARTS-1:0]                    sel_last,
  input  logic [PARTS-1:0][TAG_BITS-1:0]      sel_tag,

  // fetch records, one a page in fetch order
  input  logic                                record_push,
  input  logic [1:0]                          record_dest,
  input  logic [1:0]                          record_column,
  input  logic                                record_bank,
  input  logic [SLOT_BITS-1:0]                record_slot,
  input  logic                                record_generation,
  input  logic                                record_first,
  input  logic [COLUMNS-1:0]                  record_fetched,

  // tree of both banks
  input  logic [1:0][3:0][COLUMNS-1:0]        bank_term_mask,
  input  logic [1:0][3:0]                     bank_term_en,

  // short-circuit loop
  output logic                                early_valid,
  output logic [TAG_BITS-1:0]                 early_tag,
  output logic                                outcome_valid,
  output logic [TAG_BITS-1:0]                 outcome_tag,
  output logic                                outcome_alive,

  // match counts of finished pages
  output logic                                rate_valid,
  output logic [1:0]                          rate_column,
  output logic [MATCH_BITS-1:0]               rate_count,

  // bitmap reads, served in cycles without a selection word
  input  logic                                bitmap_read,
  input  logic [5:0]                          bitmap_address,
  output logic                                bitmap_granted,
  output logic [COLUMNS-1:0][WORD_BITS-1:0]   bitmap_data,
  input  logic                                slot_free,
  input  logic [SLOT_BITS-1:0]                slot_freed,

  // memory BIST
  input  logic [COLUMNS-1:0]                  bist_run,
  input  logic [COLUMNS-1:0]                  bist_valid,
  input  logic [COLUMNS-1:0]                  bist_write,
  input  logic [COLUMNS-1:0]                  bist_invert,
  input  logic [COLUMNS-1:0][7:0]             bist_addr,
  input  logic [COLUMNS-1:0]                  bist_clear,
  output logic [COLUMNS-1:0]                  bist_fail
);

  // ---------------------------------------------------------------------
  // Selection word registers at the partition edges

  logic [PARTS-1:0]                 word_valid;
  logic [PARTS-1:0][WORD_BITS-1:0]  word_data;
  logic [PARTS-1:0][2:0]            word_index;
  logic [PARTS-1:0]                 word_last;
  logic [PARTS-1:0][TAG_BITS-1:0]   word_tag;
  logic [PARTS-1:0]                 word_takes_slot;
  logic [PARTS-1:0]                 grant;
  logic [PARTS-1:0]                 head_first;

  for (genvar p = 0; p < PARTS; p++) begin : g_edge
    logic                 valid;
    logic                 ready;
    logic                 capture;
    logic                 capture_clock;
    logic [WORD_BITS-1:0] data;
    logic [2:0]           index;
    logic                 last;
    logic [TAG_BITS-1:0]  tag;
    logic                 takes;

    assign capture = sel_valid[p] && ready;

    // Take a word only into an empty register, so that ready comes from a
    // flop; a partition yields a word every 64/LANES cycles at most.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        valid <= capture || (valid && !grant[p]);
        ready <= enable && !(capture || (valid && !grant[p]));
      end
    end

    sfe_clock_gate u_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(scan_en),
      .gated_clk(capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      data <= sel_data[p];
      index <= sel_index[p];
      last <= sel_last[p];
      tag <= sel_tag[p];
      takes <= head_first[p] && (sel_index[p] == 3'd0);
    end

    assign sel_ready[p] = ready;
    assign word_valid[p] = valid;
    assign word_data[p] = data;
    assign word_index[p] = index;
    assign word_last[p] = last;
    assign word_tag[p] = tag;
    assign word_takes_slot[p] = takes;
  end

  // ---------------------------------------------------------------------
  // Fetch records of each partition

  logic [PARTS-1:0][1:0]            head_column;
  logic [PARTS-1:0]                 head_bank;
  logic [PARTS-1:0][SLOT_BITS-1:0]  head_slot;
  logic [PARTS-1:0]                 head_generation;
  logic [PARTS-1:0][COLUMNS-1:0]    head_fetched;
  logic [PARTS-1:0]                 record_pop;
  logic [PARTS-1:0][1:0]            record_count;

  localparam int RECORD_BITS = 2 + 1 + SLOT_BITS + 1 + 1 + COLUMNS;

  for (genvar p = 0; p < PARTS; p++) begin : g_records
    logic                        push;
    logic [1:0]                  count;
    logic                        slot;
    logic [1:0][RECORD_BITS-1:0] records;

    assign push = record_push && (record_dest == p);
    assign slot = record_pop[p] ? count[1] : count[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
        records <= '0;
      end else begin
        count <= count + 2'(push) - 2'(record_pop[p]);
        if (record_pop[p]) begin
          records[0] <= records[1];
        end
        if (push) begin
          records[slot] <= {record_column, record_bank, record_slot, record_generation, record_first, record_fetched};
        end
      end
    end

    assign record_count[p] = count;
    assign {head_column[p], head_bank[p], head_slot[p], head_generation[p], head_first[p], head_fetched[p]} = records[0];
  end

  // ---------------------------------------------------------------------
  // Slots, taken in row-group order at a group's first word

  logic [(1<<SLOT_BITS)-1:0] slot_busy;
  logic [(1<<SLOT_BITS)-1:0] slot_generation;
  logic [PARTS-1:0]          takes_slot;
  logic [PARTS-1:0]          eligible;

  // Check each partition's slot a cycle ahead, in one register, to keep the
  // slot lookup and the record head off the arbiter's path. The check fails
  // for a cycle after the record head changes. A slot that is freed shows a
  // cycle late, and a slot taken by another group can't be this group's,
  // because two open groups never share both slot and generation.
  logic [PARTS-1:0] slot_ready;

  for (genvar p = 0; p < PARTS; p++) begin : g_eligible
    logic head_changes;

    assign head_changes = record_pop[p] || (record_push && (record_dest == p) && (record_count[p] == 2'd0));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_ready[p] <= 1'b0;
      end else begin
        slot_ready[p] <= !slot_busy[head_slot[p]] && (slot_generation[head_slot[p]] == head_generation[p])
                         && !head_changes;
      end
    end

    assign takes_slot[p] = word_takes_slot[p];
    assign eligible[p] = word_valid[p] && (!takes_slot[p] || slot_ready[p]);

    // A word reads its record head when it is taken, so no word may be
    // taken in the cycle in which its partition's record is retired.
    assert property (@(posedge clk) disable iff (!rst_n)
      (sel_valid[p] && sel_ready[p]) |-> !record_pop[p]);
  end

  // ---------------------------------------------------------------------
  // Cycle 1: one word a cycle, last words first, then the lower partition

  logic [PARTS-1:0] last_requests;
  logic [PARTS-1:0] requests;
  logic [PARTS-1:0] pick;
  logic             granted;
  logic [1:0]       chosen;

  assign last_requests = eligible & word_last;
  assign requests = (last_requests != '0) ? last_requests : eligible;

  // The choice is kept one-hot for the memory address and enables, which
  // then take AND-OR gates, and in binary for the wide word muxes, so that
  // their select load stays off the memory pins' path.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      pick[p] = requests[p];
      for (int lower = 0; lower < p; lower++) begin
        if (requests[lower]) begin
          pick[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    chosen = 2'd0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (requests[p]) begin
        chosen = 2'(p);
      end
    end
  end

  assign granted = enable && (requests != '0);
  assign grant = enable ? pick : '0;
  // Retire a page's record a cycle after its last word, off the arbiter's
  // path. The partition's next word can't be in its edge register earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pop <= '0;
    end else begin
      record_pop <= grant & word_last;
    end
  end

  logic [WORD_BITS-1:0] chosen_data;
  logic [2:0]           chosen_index;
  logic [1:0]           chosen_column;
  logic                 chosen_bank;
  logic [SLOT_BITS-1:0] chosen_slot;
  logic [COLUMNS-1:0]   chosen_fetched;
  logic [5:0]           word_address;

  assign chosen_data = word_data[chosen];
  assign chosen_index = word_index[chosen];
  assign chosen_bank = head_bank[chosen];
  assign chosen_slot = head_slot[chosen];
  assign chosen_fetched = head_fetched[chosen];

  // memory address and column of the picked word, zero when none is picked
  always_comb begin
    word_address = '0;
    chosen_column = '0;
    for (int p = 0; p < PARTS; p++) begin
      word_address = word_address | ({6{pick[p]}} & {head_slot[p], word_index[p]});
      chosen_column = chosen_column | ({2{pick[p]}} & head_column[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_generation <= '0;
    end else begin
      if (slot_free) begin
        slot_busy[slot_freed] <= 1'b0;
      end
      if (granted && takes_slot[chosen]) begin
        slot_busy[chosen_slot] <= 1'b1;
        slot_generation[chosen_slot] <= !slot_generation[chosen_slot];
      end
    end
  end

  // Write the word and read the same rows of the other three columns.
  // Bitmap reads use the read ports in cycles without a word.
  logic [COLUMNS-1:0]                 write_enable;
  logic [COLUMNS-1:0]                 read_enable;
  logic [5:0]                         read_address;
  logic [COLUMNS-1:0][WORD_BITS-1:0]  read_data;

  assign bitmap_granted = bitmap_read && !granted;
  assign read_address = granted ? word_address : bitmap_address;

  // Enable the memory clock gates from registers only, since the exact
  // enables come from the arbiter and reach the macro pins late in the
  // cycle. A word is written into the column that its head record names and
  // read from the others, so these are high whenever the exact ones are.
  logic [COLUMNS-1:0] write_clock_enable;
  logic [COLUMNS-1:0] read_clock_enable;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      write_clock_enable[c] = 1'b0;
      read_clock_enable[c] = bitmap_read;
      for (int p = 0; p < PARTS; p++) begin
        if (word_valid[p] && (head_column[p] == 2'(c))) begin
          write_clock_enable[c] = 1'b1;
        end
        if (word_valid[p] && (head_column[p] != 2'(c))) begin
          read_clock_enable[c] = 1'b1;
        end
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_memory
    assign write_enable[c] = granted && (chosen_column == c);
    assign read_enable[c] = granted ? (chosen_column != c) : bitmap_read;

    sfe_sram_64x64 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .write_clock_enable(write_clock_enable[c]),
      .read_clock_enable(read_clock_enable[c]),
      .we(write_enable[c]),
      .waddr(word_address),
      .wdata(chosen_data),
      .re(read_enable[c]),
      .raddr(read_address),
      .rdata(read_data[c]),
      .bist_run(bist_run[c]),
      .bist_valid(bist_valid[c]),
      .bist_write(bist_write[c]),
      .bist_invert(bist_invert[c]),
      .bist_addr(bist_addr[c]),
      .bist_clear(bist_clear[c]),
      .bist_fail(bist_fail[c]),
      .scan_en(scan_en)
    );
  end

  assign bitmap_data = read_data;

  // tree controls of the chosen word
  logic [3:0]               term_enable;
  logic [3:0]               term_uses_word;
  logic [3:0][COLUMNS-1:0]  term_needs;

  always_comb begin
    for (int term = 0; term < 4; term++) begin
      term_enable[term] = bank_term_en[chosen_bank][term];
      term_uses_word[term] = bank_term_mask[chosen_bank][term][chosen_column];
      term_needs[term] = bank_term_mask[chosen_bank][term] & chosen_fetched;
    end
  end

  // stage 2 registers
  logic                     stage_valid;
  logic [1:0]               stage_part;
  logic                     stage_first;
  logic                     stage_last;
  logic [TAG_BITS-1:0]      stage_tag;
  logic [1:0]               stage_column;
  logic [3:0]               stage_enable;
  logic [3:0]               stage_uses_word;
  logic [3:0][COLUMNS-1:0]  stage_needs;
  logic [WORD_BITS-1:0]     stage_data;
  logic                     stage_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_part <= 2'd0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_tag <= '0;
      stage_column <= 2'd0;
      stage_enable <= '0;
      stage_uses_word <= '0;
      stage_needs <= '0;
    end else begin
      stage_valid <= granted;
      if (granted) begin
        stage_part <= chosen;
        stage_first <= (chosen_index == 3'd0);
        stage_last <= word_last[chosen];
        stage_tag <= word_tag[chosen];
        stage_column <= chosen_column;
        stage_enable <= term_enable;
        stage_uses_word <= term_uses_word;
        stage_needs <= term_needs;
      end
    end
  end

  sfe_clock_gate u_stage_gate (
    .clk(clk),
    .enable(granted),
    .test_enable(scan_en),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= chosen_data;
  end

  assign early_valid = stage_valid && stage_last;
  assign early_tag = stage_tag;

  // ---------------------------------------------------------------------
  // Cycle 2: upper bound of the word's rows, columns not fetched taken as 1

  logic [WORD_BITS-1:0] bound;
  logic                 any_row;
  logic [PARTS-1:0]     alive;

  always_comb begin
    bound = '0;
    for (int term = 0; term < 4; term++) begin
      logic [WORD_BITS-1:0] product;
      product = {WORD_BITS{stage_enable[term]}};
      if (stage_uses_word[term]) begin
        product = product & stage_data;
      end
      for (int c = 0; c < COLUMNS; c++) begin
        if (stage_needs[term][c]) begin
          product = product & read_data[c];
        end
      end
      bound = bound | product;
    end
  end

  assign any_row = |bound;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive <= '0;
      outcome_valid <= 1'b0;
      outcome_tag <= '0;
      outcome_alive <= 1'b0;
    end else begin
      if (stage_valid) begin
        alive[stage_part] <= (!stage_first && alive[stage_part]) || any_row;
      end
      outcome_valid <= stage_valid && stage_last;
      outcome_tag <= stage_tag;
      outcome_alive <= (!stage_first && alive[stage_part]) || any_row;
    end
  end

  // ---------------------------------------------------------------------
  // Cycles 2 to 4: match count of each page

  logic                       count_valid;
  logic [1:0]                 count_part;
  logic                       count_first;
  logic                       count_last;
  logic [1:0]                 count_column;
  logic [6:0]                 count_word;
  logic [PARTS-1:0][MATCH_BITS-1:0] page_count;
  logic [MATCH_BITS-1:0]      running;

  // count each byte of the word, then add the bytes a cycle later
  logic [7:0][3:0] byte_count;
  logic            tally_valid;
  logic [1:0]      tally_part;
  logic            tally_first;
  logic            tally_last;
  logic [1:0]      tally_column;
  logic [7:0][3:0] tally_bytes;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      byte_count[n] = '0;
      for (int b = 0; b < 8; b++) begin
        byte_count[n] = byte_count[n] + 4'(stage_data[8*n + b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tally_valid <= 1'b0;
      tally_part <= 2'd0;
      tally_first <= 1'b0;
      tally_last <= 1'b0;
      tally_column <= 2'd0;
      count_valid <= 1'b0;
      count_part <= 2'd0;
      count_first <= 1'b0;
      count_last <= 1'b0;
      count_column <= 2'd0;
    end else begin
      tally_valid <= stage_valid;
      tally_part <= stage_part;
      tally_first <= stage_first;
      tally_last <= stage_last;
      tally_column <= stage_column;
      count_valid <= tally_valid;
      count_part <= tally_part;
      count_first <= tally_first;
      count_last <= tally_last;
      count_column <= tally_column;
    end
  end

  always_ff @(posedge clk) begin
    tally_bytes <= byte_count;
    count_word <= 7'(tally_bytes[0]) + 7'(tally_bytes[1]) + 7'(tally_bytes[2]) + 7'(tally_bytes[3])
                  + 7'(tally_bytes[4]) + 7'(tally_bytes[5]) + 7'(tally_bytes[6]) + 7'(tally_bytes[7]);
  end

  assign running = (count_first ? '0 : page_count[count_part]) + MATCH_BITS'(count_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_count <= '0;
      rate_valid <= 1'b0;
      rate_column <= 2'd0;
      rate_count <= '0;
    end else begin
      if (count_valid) begin
        page_count[count_part] <= running;
      end
      rate_valid <= count_valid && count_last;
      rate_column <= count_column;
      rate_count <= running;
    end
  end

endmodule
