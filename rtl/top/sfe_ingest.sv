// Page stream ingest

module sfe_ingest
  import sfe_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     enable,
  input  logic                                     scan_en,

  // page stream
  input  logic [511:0]                             page_tdata,
  input  logic                                     page_tvalid,
  input  logic                                     page_tlast,
  input  logic [1:0]                               page_tdest,
  input  logic                                     page_tuser,
  output logic                                     page_tready,

  // page words to the partitions
  output logic [PARTS-1:0]                         part_valid,
  output logic [PARTS-1:0]                         part_first,
  output logic [PARTS-1:0]                         part_last,
  output logic [PARTS-1:0][255:0]                  part_data,
  output logic [PARTS-1:0][TAG_BITS-1:0]           part_tag,
  output predicate_t [PARTS-1:0]                   part_predicate,

  // summary writes
  output logic                                     summary_write,
  output logic [7:0]                               summary_address,
  output logic [255:0]                             summary_data,

  // banks
  output predicate_t [1:0][COLUMNS-1:0]            predicate,
  output logic [1:0][COLUMNS-1:0][1:0]             bounds_ordered,
  output logic [1:0]                               bank_busy,
  output logic [1:0]                               bank_order,
  output logic [1:0][INDEX_BITS-1:0]               bank_count,
  output logic [1:0][GROUP_BITS-1:0]               bank_first,
  output logic [1:0][3:0][COLUMNS-1:0]             bank_term_mask,
  output logic [1:0][3:0]                          bank_term_en,
  output logic [1:0][COLUMNS-1:0]                  bank_live,
  input  logic                                     batch_done,
  input  logic                                     batch_done_bank,

  // fetch records, one a page in fetch order
  input  logic                                     record_push,
  input  logic [1:0]                               record_dest,
  input  logic [TAG_BITS-1:0]                      record_tag,
  input  logic [1:0]                               record_column,
  input  logic                                     record_bank
);

  // ---------------------------------------------------------------------
  // Input skid buffer

  logic         main_valid;
  logic [511:0] main_data;
  logic         main_last;
  logic [1:0]   main_dest;
  logic         main_user;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic         skid_last;
  logic [1:0]   skid_dest;
  logic         skid_user;
  logic         ready;
  logic         accept;
  logic         take;
  logic         main_free;
  logic         main_load;
  logic         skid_load;

  // page_tvalid arrives late and feeds both clock gates, so it enters each
  // enable at its last gate, with the other terms from registers.
  assign page_tready = ready;
  assign accept = page_tvalid && ready;
  assign main_free = !main_valid || take;
  assign main_load = (main_free && skid_valid) || (main_free && ready && page_tvalid);
  assign skid_load = (ready && main_valid && !take) && page_tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (!main_valid || take) begin
        main_valid <= skid_valid || accept;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (take) begin
        skid_valid <= 1'b0;
      end
      ready <= enable && !(skid_load || (skid_valid && !take));
    end
  end

  logic main_clock;
  logic skid_clock;

  sfe_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clock)
  );

  sfe_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge main_clock) begin
    if (skid_valid) begin
      main_data <= skid_data;
      main_last <= skid_last;
      main_dest <= skid_dest;
      main_user <= skid_user;
    end else begin
      main_data <= page_tdata;
      main_last <= page_tlast;
      main_dest <= page_tdest;
      main_user <= page_tuser;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= page_tdata;
    skid_last <= page_tlast;
    skid_dest <= page_tdest;
    skid_user <= page_tuser;
  end

  // ---------------------------------------------------------------------
  // Command decode

  logic [3:0] kind;
  logic       bank;
  logic       is_column;
  logic       is_summary;
  logic       is_batch;
  logic       is_page;
  logic       bank_held;
  logic       high_pending;
  logic [1:0] high_dest;
  logic       page_take;
  logic       command_take;

  assign kind = main_data[3:0];
  assign bank = main_data[4];
  assign is_column = main_user && (kind == KIND_COLUMN);
  assign is_summary = main_user && (kind == KIND_SUMMARY);
  assign is_batch = main_user && (kind == KIND_BATCH);
  assign is_page = !main_user;
  assign bank_held = (is_column || is_summary || is_batch) && bank_busy[bank];

  // Hold a page beat for a cycle when the high half of the previous beat
  // still goes to the same partition.
  assign page_take = main_valid && is_page && !(high_pending && (high_dest == main_dest));
  assign command_take = main_valid && main_user && !bank_held;
  assign take = page_take || command_take;

  // summary write into both memories at {bank, index}
  assign summary_write = command_take && is_summary;
  assign summary_address = {bank, main_data[14:8]};
  assign summary_data = main_data[319:64];

  // ---------------------------------------------------------------------
  // Predicates of both banks

  predicate_t command_predicate;

  assign command_predicate.width = main_data[21:16];
  assign command_predicate.packed_layout = main_data[24];
  assign command_predicate.is_signed = main_data[25];
  assign command_predicate.negate = main_data[26];
  assign command_predicate.null_en = main_data[27];
  assign command_predicate.null_match = main_data[28];
  assign command_predicate.range_en = main_data[30:29];
  assign command_predicate.null_code = main_data[63:32];
  assign command_predicate.low0 = main_data[95:64];
  assign command_predicate.high0 = main_data[127:96];
  assign command_predicate.low1 = main_data[159:128];
  assign command_predicate.high1 = main_data[191:160];

  // Bit r is 1 when range r's low bound is not above its high bound, compared
  // as the predicate's kind of value says. A range without it meets no value.
  // The bit is stored with the bounds, so the zone reads it beside them and
  // its compare stage holds only the summary compares.
  // The compare is a tree of halves, five levels deep, as in the zone, since
  // a compare from the top bit down is too slow for one cycle here.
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

  logic [31:0] sign_flip;
  logic [1:0]  command_ordered;

  assign sign_flip = {command_predicate.is_signed, 31'd0};
  assign command_ordered[0] = not_greater(command_predicate.low0 ^ sign_flip, command_predicate.high0 ^ sign_flip);
  assign command_ordered[1] = not_greater(command_predicate.low1 ^ sign_flip, command_predicate.high1 ^ sign_flip);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic write;
      logic record_clock;

      assign write = command_take && is_column && (bank == b) && (main_data[9:8] == c);

      sfe_clock_gate u_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated_clk(record_clock)
      );

      predicate_t stored;
      logic [1:0] ordered;

      always_ff @(posedge record_clock) begin
        stored <= command_predicate;
        ordered <= command_ordered;
      end

      assign predicate[b][c] = stored;
      assign bounds_ordered[b][c] = ordered;
    end
  end

  // ---------------------------------------------------------------------
  // Batch commands and banks in use

  logic                   order_next;
  logic [3:0][COLUMNS-1:0] command_mask;
  logic [3:0]             command_term_en;
  logic [COLUMNS-1:0]     command_live;

  always_comb begin
    command_live = '0;
    for (int term = 0; term < 4; term++) begin
      command_mask[term] = main_data[64 + 4*term +: 4];
      command_term_en[term] = main_data[80 + term];
      if (command_term_en[term]) begin
        command_live = command_live | command_mask[term];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy <= 2'b00;
      bank_order <= 2'b00;
      order_next <= 1'b0;
    end else begin
      if (batch_done) begin
        bank_busy[batch_done_bank] <= 1'b0;
      end
      if (command_take && is_batch) begin
        bank_busy[bank] <= 1'b1;
        bank_order[bank] <= order_next;
        order_next <= !order_next;
      end
    end
  end

  // Clock each bank's batch registers only at its batch commands and in
  // reset, so the gate's enable is the load's.
  for (genvar b = 0; b < 2; b++) begin : g_batch
    logic                    load;
    logic                    batch_clock;
    logic [INDEX_BITS-1:0]   count;
    logic [GROUP_BITS-1:0]   first;
    logic [3:0][COLUMNS-1:0] term_mask;
    logic [3:0]              term_en;
    logic [COLUMNS-1:0]      live;

    assign load = command_take && is_batch && (bank == b);

    sfe_clock_gate u_gate (
      .clk(clk),
      .enable(load || !rst_n),
      .test_enable(scan_en),
      .gated_clk(batch_clock)
    );

    always_ff @(posedge batch_clock) begin
      if (!rst_n) begin
        count <= '0;
        first <= '0;
        term_mask <= '0;
        term_en <= '0;
        live <= '0;
      end else begin
        count <= main_data[14:8];
        first <= main_data[47:24];
        term_mask <= command_mask;
        term_en <= command_term_en;
        live <= command_live;
      end
    end

    assign bank_count[b] = count;
    assign bank_first[b] = first;
    assign bank_term_mask[b] = term_mask;
    assign bank_term_en[b] = term_en;
    assign bank_live[b] = live;
  end

  // ---------------------------------------------------------------------
  // Fetch records of each partition

  logic [PARTS-1:0][TAG_BITS-1:0] head_tag;
  logic [PARTS-1:0][1:0]          head_column;
  logic [PARTS-1:0]               head_bank;
  logic [PARTS-1:0]               record_pop;

  for (genvar p = 0; p < PARTS; p++) begin : g_records
    logic                     push;
    logic [1:0]               count;
    logic                     slot;
    logic [1:0][TAG_BITS-1:0] tags;
    logic [1:0][1:0]          columns;
    logic [1:0]               banks;

    assign push = record_push && (record_dest == p);
    assign slot = record_pop[p] ? count[1] : count[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 2'd0;
        tags <= '0;
        columns <= '0;
        banks <= '0;
      end else begin
        count <= count + 2'(push) - 2'(record_pop[p]);
        if (record_pop[p]) begin
          tags[0] <= tags[1];
          columns[0] <= columns[1];
          banks[0] <= banks[1];
        end
        if (push) begin
          tags[slot] <= record_tag;
          columns[slot] <= record_column;
          banks[slot] <= record_bank;
        end
      end
    end

    assign head_tag[p] = tags[0];
    assign head_column[p] = columns[0];
    assign head_bank[p] = banks[0];
  end

  // ---------------------------------------------------------------------
  // Gearbox: low half now, high half next cycle

  logic         high_last;
  logic [255:0] high_data;
  logic         high_load;
  logic         high_clock;

  assign high_load = page_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      high_dest <= 2'd0;
      high_last <= 1'b0;
    end else begin
      high_pending <= page_take;
      if (page_take) begin
        high_dest <= main_dest;
        high_last <= main_last;
      end
    end
  end

  sfe_clock_gate u_high_gate (
    .clk(clk),
    .enable(high_load),
    .test_enable(scan_en),
    .gated_clk(high_clock)
  );

  always_ff @(posedge high_clock) begin
    high_data <= main_data[511:256];
  end

  // ---------------------------------------------------------------------
  // Page bus registers at the partition edges

  logic [PARTS-1:0] first_due;
  logic [PARTS-1:0] low_word;
  logic [PARTS-1:0] high_word;

  for (genvar p = 0; p < PARTS; p++) begin : g_edge
    logic         valid;
    logic         first;
    logic         last;
    logic         due;
    logic [255:0] data;
    logic         word_clock;

    assign low_word[p] = page_take && (main_dest == p);
    assign high_word[p] = high_pending && (high_dest == p);
    assign record_pop[p] = low_word[p] && main_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        first <= 1'b0;
        last <= 1'b0;
        due <= 1'b1;
      end else begin
        valid <= low_word[p] || high_word[p];
        first <= low_word[p] && due;
        last <= high_word[p] && high_last;
        if (low_word[p]) begin
          due <= main_last;
        end
      end
    end

    sfe_clock_gate u_gate (
      .clk(clk),
      .enable(low_word[p] || high_word[p]),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (high_word[p]) begin
        data <= high_data;
      end else begin
        data <= main_data[255:0];
      end
    end

    assign part_valid[p] = valid;
    assign part_first[p] = first;
    assign part_last[p] = last;
    assign part_data[p] = data;
    assign first_due[p] = due;
  end

  // ---------------------------------------------------------------------
  // Page configuration, valid with each partition's first word

  logic                config_load;
  logic                config_clock;
  logic [TAG_BITS-1:0] config_tag;
  predicate_t          config_predicate;

  assign config_load = page_take && first_due[main_dest];

  // Keep each partition's predicate choice as a one-hot register, a cycle
  // behind its record head. A page's first beat is taken at least two
  // cycles after the previous page's last beat of the same partition, so
  // the choice is always current when it is used.
  logic [PARTS-1:0][2*COLUMNS-1:0] head_pick;
  logic [2*COLUMNS-1:0]            pick;
  predicate_t                      picked;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      head_pick[p] <= (2*COLUMNS)'(1) << {head_bank[p], head_column[p]};
    end
  end

  always_comb begin
    pick = '0;
    for (int p = 0; p < PARTS; p++) begin
      if (main_dest == 2'(p)) begin
        pick = pick | head_pick[p];
      end
    end
    picked = '0;
    for (int record = 0; record < 2*COLUMNS; record++) begin
      if (pick[record]) begin
        picked = picked | predicate[record / COLUMNS][record % COLUMNS];
      end
    end
  end

  sfe_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    config_tag <= head_tag[main_dest];
    config_predicate <= picked;
  end

  // One register set serves all four partitions, because only the
  // partition that gets page_first samples it.
  for (genvar p = 0; p < PARTS; p++) begin : g_config
    assign part_tag[p] = config_tag;
    assign part_predicate[p] = config_predicate;
  end

endmodule
