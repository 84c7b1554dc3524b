// Row-group window and fetch scheduler

module sfe_sched
  import sfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                enable,
  input  logic                                port_enable,
  input  logic                                scan_en,

  // decisions in row-group order
  input  logic                                decision_valid,
  output logic                                decision_ready,
  input  logic                                decision_bank,
  input  logic [INDEX_BITS-1:0]               decision_index,
  input  logic                                decision_prune,
  input  logic                                decision_last,

  // banks
  input  predicate_t [1:0][COLUMNS-1:0]       predicate,
  input  logic [1:0][GROUP_BITS-1:0]          bank_first,
  input  logic [1:0][COLUMNS-1:0]             bank_live,

  // short-circuit loop: last word taken, then the page's outcome
  input  logic                                early_valid,
  input  logic [TAG_BITS-1:0]                 early_tag,
  input  logic                                outcome_valid,
  input  logic [TAG_BITS-1:0]                 outcome_tag,
  input  logic                                outcome_alive,

  // match counts of finished pages
  input  logic                                rate_valid,
  input  logic [1:0]                          rate_column,
  input  logic [MATCH_BITS-1:0]               rate_count,

  // oldest group, for the bitmap stream
  output logic                                head_valid,
  output logic                                head_finished,
  output logic                                head_zero,
  output logic                                head_has_slot,
  output logic [SLOT_BITS-1:0]                head_slot,
  output logic                                head_bank,
  output logic [INDEX_BITS:0]                 head_low,
  output logic [1:0][GROUP_BITS-1:INDEX_BITS] bank_high_next,
  output logic                                head_last,
  input  logic                                retire,

  // fetch record of every request
  output logic                                record_push,
  output logic [1:0]                          record_dest,
  output logic [TAG_BITS-1:0]                 record_tag,
  output logic [1:0]                          record_column,
  output logic                                record_bank,
  output logic [SLOT_BITS-1:0]                record_slot,
  output logic                                record_generation,
  output logic                                record_first,
  output logic [COLUMNS-1:0]                  record_fetched,

  // fetch port
  output logic                                fetch_valid,
  output logic [1:0]                          fetch_column,
  output logic [GROUP_BITS-1:0]               fetch_group,
  output logic [1:0]                          fetch_dest,
  output logic [5:0]                          fetch_beats,
  input  logic                                fetch_ready
);

  // ---------------------------------------------------------------------
  // Window entries

  logic [WINDOW-1:0]                  entry_valid;
  logic [WINDOW-1:0]                  entry_bank;
  logic [WINDOW-1:0][INDEX_BITS:0]    entry_low;
  logic [WINDOW-1:0]                  entry_last;
  logic [WINDOW-1:0]                  entry_has_slot;
  logic [WINDOW-1:0][SLOT_BITS-1:0]   entry_slot;
  logic [WINDOW-1:0]                  entry_generation;
  logic [WINDOW-1:0][7:0]             entry_order;
  logic [WINDOW-1:0][COLUMNS-1:0]     entry_remaining;
  logic [WINDOW-1:0][COLUMNS-1:0]     entry_fetched;
  logic [WINDOW-1:0]                  entry_started;
  logic [WINDOW-1:0]                  entry_want_next;
  logic [WINDOW-1:0]                  entry_fetch_done;
  logic [WINDOW-1:0]                  entry_finished;
  logic [WINDOW-1:0]                  entry_empty;

  logic [WINDOW-1:0][1:0]             entry_next_column;
  logic [WINDOW-1:0]                  entry_last_fetch;

  logic [TAG_BITS-1:0]   head;
  logic [TAG_BITS-1:0]   tail;
  logic [TAG_BITS:0]     occupancy;
  logic [SLOT_BITS:0]    slot_counter;
  logic [PARTS-1:0][1:0] credit;

  // ---------------------------------------------------------------------
  // Column order by pass rate

  // Each column keeps eight times a running average of its pages' match
  // counts, which moves by an eighth of the difference at every finished
  // page.
  logic [COLUMNS-1:0][MATCH_BITS+2:0] average;
  logic [COLUMNS-1:0][COLUMNS-1:0]    precedes;
  logic [7:0]                         order;

  // The update is split over three cycles, with one adder in each. When two
  // pages of one column end within three cycles, the later update starts
  // from the value before the earlier one and the earlier one is lost,
  // which an average of this kind can afford.
  logic                     count_valid;
  logic [1:0]               count_column;
  logic [MATCH_BITS-1:0]    count_value;
  logic                     prior_valid;
  logic [1:0]               prior_column;
  logic [MATCH_BITS-1:0]    prior_count;
  logic [MATCH_BITS+2:0]    prior;
  logic                     step_valid;
  logic [1:0]               step_column;
  logic [MATCH_BITS+2:0]    step_prior;
  logic [MATCH_BITS+2:0]    step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_column <= 2'd0;
      count_value <= '0;
      prior_valid <= 1'b0;
      prior_column <= 2'd0;
      prior_count <= '0;
      prior <= '0;
      step_valid <= 1'b0;
      step_column <= 2'd0;
      step_prior <= '0;
      step <= '0;
    end else begin
      count_valid <= rate_valid;
      count_column <= rate_column;
      count_value <= rate_count;
      prior_valid <= count_valid;
      prior_column <= count_column;
      prior_count <= count_value;
      prior <= average[count_column];
      step_valid <= prior_valid;
      step_column <= prior_column;
      step_prior <= prior;
      step <= (MATCH_BITS+3)'(prior_count) - (prior >> 3);
    end
  end

  // Clock the averages only at the last step of an update and in reset
  logic average_clock;

  sfe_clock_gate u_average_gate (
    .clk(clk),
    .enable(step_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(average_clock)
  );

  always_ff @(posedge average_clock) begin
    if (!rst_n) begin
      average <= '0;
    end else begin
      average[step_column] <= step_prior + step;
    end
  end

  // rank the columns, ties to the lower number
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      precedes <= '0;
    end else begin
      for (int first = 0; first < COLUMNS; first++) begin
        for (int second = 0; second < COLUMNS; second++) begin
          if (first < second) begin
            precedes[first][second] <= (average[first] <= average[second]);
          end else if (first > second) begin
            precedes[first][second] <= (average[first] < average[second]);
          end else begin
            precedes[first][second] <= 1'b0;
          end
        end
      end
    end
  end

  // count the columns ahead of each column
  logic [COLUMNS-1:0][1:0] rank;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      rank[column] = 2'd0;
      for (int other = 0; other < COLUMNS; other++) begin
        rank[column] = rank[column] + 2'(precedes[other][column]);
      end
    end
  end

  // Each place of the order is filled by comparing ranks, not written at a
  // computed index. Synthesis turns a computed part-select index into a
  // shift by a negative amount, which a simulator can read as no shift.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= 8'b11_10_01_00;
    end else begin
      for (int place = 0; place < COLUMNS; place++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (rank[column] == 2'(place)) begin
            order[2*place +: 2] <= 2'(column);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Fetch request of one group

  typedef struct packed {
    logic                  has_next;
    logic                  last_fetch;
    logic                  first;
    logic [1:0]            column;
    logic [GROUP_BITS-1:0] group;
    logic [5:0]            beats;
    logic [1:0]            part;
    logic                  bank;
    logic [SLOT_BITS-1:0]  slot;
    logic                  generation;
    logic [COLUMNS-1:0]    fetched;
  } request_t;

  // Group numbers and beat counts are kept ready, so that a request is a
  // lookup and a few muxes. A group keeps the low bits of its number and
  // their carry, and each bank keeps its high bits plus one.
  logic [1:0][GROUP_BITS-1:INDEX_BITS] high_next;
  logic [1:0][COLUMNS-1:0][5:0]        beats_table;

  assign bank_high_next = high_next;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      high_next[b] <= bank_first[b][GROUP_BITS-1:INDEX_BITS] + 1'b1;
      for (int c = 0; c < COLUMNS; c++) begin
        if (predicate[b][c].packed_layout || (predicate[b][c].width > 6'd16)) begin
          beats_table[b][c] <= predicate[b][c].packed_layout ? predicate[b][c].width : 6'd32;
        end else if (predicate[b][c].width > 6'd8) begin
          beats_table[b][c] <= 6'd16;
        end else begin
          beats_table[b][c] <= 6'd8;
        end
      end
    end
  end

  // Each entry's next column is kept in a register. It is read only by
  // requests prepared at least a cycle after the entry last changed.
  always_ff @(posedge clk) begin
    for (int tag = 0; tag < WINDOW; tag++) begin
      logic [1:0] column;
      logic       found;
      column = entry_order[tag][1:0];
      found = 1'b0;
      for (int position = 0; position < COLUMNS; position++) begin
        if (!found && entry_remaining[tag][entry_order[tag][2*position +: 2]]) begin
          found = 1'b1;
          column = entry_order[tag][2*position +: 2];
        end
      end
      entry_next_column[tag] <= column;
      entry_last_fetch[tag] <= ((entry_remaining[tag] & ~(COLUMNS'(1) << column)) == '0);
    end
  end

  function automatic request_t prepare(input logic [TAG_BITS-1:0] tag);
    request_t            request;
    logic [INDEX_BITS:0] low;
    logic                bank;
    low = entry_low[tag];
    bank = entry_bank[tag];
    request.column = entry_next_column[tag];
    request.has_next = (entry_remaining[tag] != '0);
    request.last_fetch = entry_last_fetch[tag];
    request.first = !entry_started[tag];
    request.bank = bank;
    request.group = {low[INDEX_BITS] ? high_next[bank] : bank_first[bank][GROUP_BITS-1:INDEX_BITS], low[INDEX_BITS-1:0]};
    request.part = low[1:0];
    request.slot = entry_slot[tag];
    request.generation = entry_generation[tag];
    request.fetched = entry_fetched[tag];
    request.beats = beats_table[bank][request.column];
    return request;
  endfunction

  // oldest flagged entry, counting from the head: the lowest flag at or
  // above the head, else the lowest flag of all
  function automatic logic [TAG_BITS:0] oldest(input logic [WINDOW-1:0] flags, input logic [TAG_BITS-1:0] base);
    logic [WINDOW-1:0]   upper;
    logic [TAG_BITS-1:0] upper_tag;
    logic [TAG_BITS-1:0] any_tag;
    for (int tag = 0; tag < WINDOW; tag++) begin
      upper[tag] = flags[tag] && (TAG_BITS'(tag) >= base);
    end
    upper_tag = '0;
    any_tag = '0;
    for (int tag = WINDOW - 1; tag >= 0; tag--) begin
      if (upper[tag]) begin
        upper_tag = TAG_BITS'(tag);
      end
      if (flags[tag]) begin
        any_tag = TAG_BITS'(tag);
      end
    end
    return {|flags, (upper != '0) ? upper_tag : any_tag};
  endfunction

  // ---------------------------------------------------------------------
  // Short-circuit loop, cycle 2: prepare the group's next request

  // Cycle 0 is the one in which a partition presents its last word. The
  // word sits in the edge register in cycle 1, where alignment writes it
  // and reads the other columns. In cycle 2 alignment decides the alive
  // flag while this stage prepares the request, in cycle 3 the request
  // enters the fetch queue, and in cycle 4 it is on the port. That leaves
  // three cycles for four partitions that end together.
  logic                loop_valid;
  logic [TAG_BITS-1:0] loop_tag;
  request_t            loop_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
      loop_tag <= '0;
      loop_request <= '0;
    end else begin
      loop_valid <= early_valid;
      loop_tag <= early_tag;
      loop_request <= prepare(early_tag);
    end
  end

  // ---------------------------------------------------------------------
  // Queued requests: pick the oldest, then prepare it

  logic [WINDOW-1:0]     want_first;
  logic [TAG_BITS:0]     next_pick;
  logic [TAG_BITS:0]     first_pick;
  logic                  pick_valid;
  logic [TAG_BITS-1:0]   pick_tag;
  logic                  pick_next;
  logic                  queued_valid;
  logic [TAG_BITS-1:0]   queued_tag;
  logic                  queued_next;
  request_t              queued_request;
  logic                  queued_push;

  always_comb begin
    for (int tag = 0; tag < WINDOW; tag++) begin
      want_first[tag] = entry_valid[tag] && !entry_started[tag] && (entry_remaining[tag] != '0) && (credit[entry_low[tag][1:0]] != 2'd0);
    end
  end

  assign next_pick = oldest(entry_want_next, head);
  assign first_pick = oldest(want_first, head);

  // A request that has just gone changes the state it was picked from, so
  // both stages start again after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_tag <= '0;
      pick_next <= 1'b0;
      queued_valid <= 1'b0;
      queued_tag <= '0;
      queued_next <= 1'b0;
      queued_request <= '0;
    end else begin
      pick_valid <= (next_pick[TAG_BITS] || first_pick[TAG_BITS]) && !queued_push;
      pick_tag <= next_pick[TAG_BITS] ? next_pick[TAG_BITS-1:0] : first_pick[TAG_BITS-1:0];
      pick_next <= next_pick[TAG_BITS];
      queued_valid <= pick_valid && !queued_push;
      queued_tag <= pick_tag;
      queued_next <= pick_next;
      queued_request <= prepare(pick_tag);
    end
  end

  // ---------------------------------------------------------------------
  // Short-circuit loop, cycle 3: choose the request of this cycle

  logic [2:0]          queue_count;
  logic                space;
  logic                space_first;
  logic                loop_wants;
  logic                loop_ends;
  logic                loop_push;
  logic                loop_defer;
  logic                push;
  logic [TAG_BITS-1:0] push_tag;
  request_t            push_request;

  // The queue holds the next-column requests of four partitions that end
  // together, so that none waits for the prepared path. A first-column
  // request goes only into an empty queue, so that at most one of them
  // stands ahead of a next-column request.
  assign space = enable && (queue_count != 3'd4);
  assign space_first = enable && (queue_count == 3'd0);
  assign loop_wants = outcome_valid && outcome_alive && loop_request.has_next;
  assign loop_ends = outcome_valid && !(outcome_alive && loop_request.has_next);

  // Next-column requests go before first-column ones, older first. A fresh
  // loop request goes at once unless an older one waits.
  always_comb begin
    loop_push = 1'b0;
    queued_push = 1'b0;
    if (queued_valid && queued_next) begin
      queued_push = space;
    end else if (loop_wants && (entry_want_next == '0)) begin
      loop_push = space;
    end else if (queued_valid && !loop_wants && (entry_want_next == '0)) begin
      queued_push = space_first;
    end
  end

  assign loop_defer = loop_wants && !loop_push;
  assign push = loop_push || queued_push;
  assign push_tag = loop_push ? loop_tag : queued_tag;
  assign push_request = loop_push ? loop_request : queued_request;

  // ---------------------------------------------------------------------
  // Window state

  logic                open;
  logic                open_pruned;
  logic                open_columns;
  logic [TAG_BITS-1:0] eighth_back;
  logic [INDEX_BITS:0] open_low;

  // Group n opens only when every group up to n-8 has no fetch left.
  assign eighth_back = tail - TAG_BITS'(8);
  assign open = decision_valid && (occupancy != (TAG_BITS+1)'(WINDOW))
                && ((occupancy < (TAG_BITS+1)'(8)) || entry_fetch_done[eighth_back]);
  assign decision_ready = open;
  assign open_pruned = decision_prune;
  assign open_columns = (bank_live[decision_bank] != '0);
  assign open_low = {1'b0, bank_first[decision_bank][INDEX_BITS-1:0]} + {1'b0, decision_index};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
      slot_counter <= '0;
      credit <= {PARTS{2'd2}};
    end else begin
      // open the next group
      if (open) begin
        tail <= tail + 1'b1;
        if (!open_pruned && open_columns) begin
          slot_counter <= slot_counter + 1'b1;
        end
      end

      // credits: taken by a group's first request, returned when it ends
      for (int part = 0; part < PARTS; part++) begin
        credit[part] <= credit[part]
                        - 2'(push && push_request.first && (push_request.part == 2'(part)))
                        + 2'(loop_ends && (loop_request.part == 2'(part)));
      end

      // the bitmap stream retires the head group
      if (retire) begin
        head <= head + 1'b1;
      end
      occupancy <= occupancy + (TAG_BITS+1)'(open) - (TAG_BITS+1)'(retire);
    end
  end

  // Clock each entry only in cycles that can change it: at the tail or the
  // head, named by the loop's outcome or by the queued request, and in
  // reset. The gate's enable comes from registers alone.
  for (genvar tag = 0; tag < WINDOW; tag++) begin : g_entry
    logic touched;
    logic entry_clock;

    assign touched = !rst_n || (tail == TAG_BITS'(tag)) || (head == TAG_BITS'(tag))
                     || (outcome_valid && (loop_tag == TAG_BITS'(tag)))
                     || (queued_valid && (queued_tag == TAG_BITS'(tag)));

    sfe_clock_gate u_gate (
      .clk(clk),
      .enable(touched),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    logic                  valid;
    logic                  bank;
    logic [INDEX_BITS:0]   low;
    logic                  last;
    logic                  has_slot;
    logic [SLOT_BITS-1:0]  slot;
    logic                  generation;
    logic [7:0]            order_taken;
    logic [COLUMNS-1:0]    remaining;
    logic [COLUMNS-1:0]    fetched;
    logic                  started;
    logic                  want_next;
    logic                  fetch_done;
    logic                  finished;
    logic                  empty;

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        valid <= 1'b0;
        bank <= 1'b0;
        low <= '0;
        last <= 1'b0;
        has_slot <= 1'b0;
        slot <= '0;
        generation <= 1'b0;
        order_taken <= '0;
        remaining <= '0;
        fetched <= '0;
        started <= 1'b0;
        want_next <= 1'b0;
        fetch_done <= 1'b0;
        finished <= 1'b0;
        empty <= 1'b0;
      end else begin
        // open the next group
        if (open && (tail == TAG_BITS'(tag))) begin
          valid <= 1'b1;
          bank <= decision_bank;
          low <= open_low;
          last <= decision_last;
          has_slot <= !open_pruned && open_columns;
          slot <= slot_counter[SLOT_BITS-1:0];
          generation <= slot_counter[SLOT_BITS];
          order_taken <= order;
          remaining <= open_pruned ? '0 : bank_live[decision_bank];
          fetched <= '0;
          started <= 1'b0;
          want_next <= 1'b0;
          fetch_done <= open_pruned || !open_columns;
          finished <= open_pruned || !open_columns;
          empty <= open_pruned;
        end

        // issue a request
        if (push && (push_tag == TAG_BITS'(tag))) begin
          remaining[push_request.column] <= 1'b0;
          fetched[push_request.column] <= 1'b1;
          started <= 1'b1;
          want_next <= 1'b0;
          fetch_done <= push_request.last_fetch;
        end

        // page outcome
        if (loop_defer && (loop_tag == TAG_BITS'(tag))) begin
          want_next <= 1'b1;
        end
        if (loop_ends && (loop_tag == TAG_BITS'(tag))) begin
          finished <= 1'b1;
          empty <= !outcome_alive;
          fetch_done <= 1'b1;
        end

        // the bitmap stream retires the head group
        if (retire && (head == TAG_BITS'(tag))) begin
          valid <= 1'b0;
        end
      end
    end

    assign entry_valid[tag] = valid;
    assign entry_bank[tag] = bank;
    assign entry_low[tag] = low;
    assign entry_last[tag] = last;
    assign entry_has_slot[tag] = has_slot;
    assign entry_slot[tag] = slot;
    assign entry_generation[tag] = generation;
    assign entry_order[tag] = order_taken;
    assign entry_remaining[tag] = remaining;
    assign entry_fetched[tag] = fetched;
    assign entry_started[tag] = started;
    assign entry_want_next[tag] = want_next;
    assign entry_fetch_done[tag] = fetch_done;
    assign entry_finished[tag] = finished;
    assign entry_empty[tag] = empty;
  end

  // ---------------------------------------------------------------------
  // Fetch records and fetch port

  assign record_push = push;
  assign record_dest = push_request.part;
  assign record_tag = push_tag;
  assign record_column = push_request.column;
  assign record_bank = push_request.bank;
  assign record_slot = push_request.slot;
  assign record_generation = push_request.generation;
  assign record_first = push_request.first;
  assign record_fetched = push_request.fetched;

  logic [31:0] fetch_data;

  sfe_out_queue #(
    .WIDTH(32),
    .DEPTH(4),
    .BYPASS(1'b1)
  ) u_fetch_queue (
    .clk(clk),
    .rst_n(rst_n),
    .enable(port_enable),
    .scan_en(scan_en),
    .push(push),
    .push_data({push_request.column, push_request.group, push_request.beats}),
    .count(queue_count),
    .out_valid(fetch_valid),
    .out_data(fetch_data),
    .out_ready(fetch_ready)
  );

  assign fetch_column = fetch_data[31:30];
  assign fetch_group = fetch_data[29:6];
  assign fetch_dest = fetch_data[7:6];
  assign fetch_beats = fetch_data[5:0];

  // ---------------------------------------------------------------------
  // Head group for the bitmap stream

  always_ff @(posedge clk) begin
    if (!rst_n || retire) begin
      head_valid <= 1'b0;
      head_finished <= 1'b0;
      head_zero <= 1'b0;
      head_has_slot <= 1'b0;
      head_slot <= '0;
      head_bank <= 1'b0;
      head_low <= '0;
      head_last <= 1'b0;
    end else begin
      head_valid <= entry_valid[head];
      head_finished <= entry_finished[head];
      head_zero <= entry_empty[head];
      head_has_slot <= entry_has_slot[head];
      head_slot <= entry_slot[head];
      head_bank <= entry_bank[head];
      head_low <= entry_low[head];
      head_last <= entry_last[head];
    end
  end

  // ---------------------------------------------------------------------
  // Checks

  // the outcome of a page follows its early notice by one cycle
  assert property (@(posedge clk) disable iff (!rst_n)
    outcome_valid |-> (loop_valid && (loop_tag == outcome_tag)));

  // a credit never runs out while its group's request is pushed
  assert property (@(posedge clk) disable iff (!rst_n)
    (push && push_request.first) |-> (credit[push_request.part] != 2'd0));

endmodule
