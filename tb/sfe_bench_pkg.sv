// Caliper-SFE bench state and checks

package sfe_bench_pkg;

  import sfe_ref_pkg::*;

  // clock count and verdict
  longint cycle = 0;
  int errors = 0;
  longint last_progress = 0;

  // traffic knobs, rates in parts per thousand
  int fetch_ready_rate = 1000;
  int bitmap_ready_rate = 1000;
  bit bitmap_hold = 1'b0;
  int gap_rate = 0;
  int junk_rate = 0;
  bit config_first = 1'b1;
  bit bist_owns = 1'b0;

  // The fabric shows no stray command once a start bit has been written
  // 1, until the next core reset, because page_tready may fall five clk
  // edges after the bit rises, well before bist_owns is set.
  bit start_raised = 1'b0;

  // page first beats, for the throughput figure, in cycles and in
  // simulated time (the latter bounds the steady window of the power figure)
  longint page_starts [$];
  realtime page_start_times [$];

  // Every failed check prints one line. After many failures the run ends
  // early, since later lines add nothing.
  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void info(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Run state of one launched batch. A group is complete in the checks'
  // sense when its upper bound with the fetched columns is zero or every
  // live column has been fetched.
  class track_c;
    batch_c batch;
    int ordinal;
    bit [3:0] live;
    bit pruned [BATCH_GROUPS];
    bit [3:0] fetched [BATCH_GROUPS];
    bit [3:0] delivered [BATCH_GROUPS];
    bit finished [BATCH_GROUPS];
    longint config_cycle;
    longint first_config_cycle;
    int first_config_kind;
    longint done_cycle;
    bit done;
    int selected;
    int pages;
    bit order_quiet;
    bit [12:0] order_average [COLUMNS];
    bit [3:0] order_known;
    longint order_page_ends;
    bit order_checked [BATCH_GROUPS];

    function new(batch_c batch, int ordinal);
      this.batch = batch;
      this.ordinal = ordinal;
      live = batch.live();
      config_cycle = -1;
      first_config_cycle = -1;
      first_config_kind = 0;
      done_cycle = -1;
      done = 1'b0;
      selected = 0;
      pages = 0;
      order_quiet = 1'b0;
      order_known = 4'b0000;
      order_page_ends = -1;
      for (int column = 0; column < COLUMNS; column++) begin
        order_average[column] = '0;
      end
      for (int index = 0; index < BATCH_GROUPS; index++) begin
        pruned[index] = (index < batch.groups) ? batch.pruned(index) : 1'b1;
        fetched[index] = 4'b0000;
        delivered[index] = 4'b0000;
        finished[index] = 1'b0;
        order_checked[index] = 1'b0;
      end
    endfunction

    function bit holds(bit [23:0] group, output int index);
      bit [23:0] offset;
      offset = group - batch.first;
      index = int'(offset);
      return !done && offset < 24'(batch.groups);
    endfunction

    function int groups_fetched();
      int count;
      count = 0;
      for (int index = 0; index < batch.groups; index++) begin
        count += int'(fetched[index] != 4'b0000);
      end
      return count;
    endfunction

    function int groups_fetched_all();
      int count;
      count = 0;
      for (int index = 0; index < batch.groups; index++) begin
        count += int'(!pruned[index] && fetched[index] == live);
      end
      return count;
    endfunction

    function bit pages_owed();
      for (int index = 0; index < batch.groups; index++) begin
        if (fetched[index] != delivered[index]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit all_settled();
      for (int index = 0; index < batch.groups; index++) begin
        if (!settled(index)) begin
          return 1'b0;
        end
      end
      return !pages_owed();
    endfunction

    // no more fetches are due for the group
    function bit settled(int index);
      if (pruned[index] || fetched[index] == live) begin
        return 1'b1;
      end
      return batch.bound(index, fetched[index]) == '0;
    endfunction
  endclass

  track_c active [$];
  int next_ordinal = 0;
  int bitmap_index = 0;
  int bitmap_word = 0;
  rows_t bitmap_rows;
  int bitmap_words = 0;
  int launched = 0;

  // configuration beats on their way to the stream
  typedef struct {
    beat_t data;
    track_c track;
    bit last;
  } config_entry_t;

  config_entry_t config_queue [$];

  function automatic void push_config(beat_t data, track_c track, bit last);
    config_entry_t entry;
    entry.data = data;
    entry.track = track;
    entry.last = last;
    config_queue.push_back(entry);
  endfunction

  // A batch whose batch command has been taken holds its bank. The bank
  // counts as held for a few cycles after its last bitmap word, which the
  // interface leaves open.
  longint bank_freed [2] = '{-100, -100};

  function automatic bit bank_in_use(bit bank);
    foreach (active[position]) begin
      if (active[position].batch.bank == bank && active[position].config_cycle >= 0) begin
        return 1'b1;
      end
    end
    return cycle <= bank_freed[bank] + 4;
  endfunction

  function automatic bit bank_free(bit bank);
    foreach (active[position]) begin
      if (active[position].batch.bank == bank) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic track_c launch(batch_c batch);
    track_c track;
    track = new(batch, next_ordinal);
    next_ordinal += batch.groups;
    active.push_back(track);
    launched++;
    return track;
  endfunction

  // Pass-rate model of the scheduler. Each column keeps eight times a
  // running average of its pages' match counts, which the bench applies at
  // each fetch. A column's average is known while its pages have never been
  // in flight two at a time, because two of them can end together and one
  // update is then lost. A page is in flight from its fetch until its
  // group's last bitmap word.
  bit [12:0] rate_average [COLUMNS] = '{default: '0};
  bit [3:0] rate_known = 4'b1111;
  int rate_in_flight [COLUMNS] = '{default: 0};
  longint rate_settled = -1000;
  longint page_ends = 0;
  int order_groups = 0;
  int order_fetches = 0;

  function automatic void rate_reset();
    for (int column = 0; column < COLUMNS; column++) begin
      rate_average[column] = '0;
      rate_in_flight[column] = 0;
    end
    rate_known = 4'b1111;
    rate_settled = -1000;
  endfunction

  function automatic bit [12:0] rate_step(bit [12:0] average, int match_count);
    return average + 13'(match_count) - (average >> 3);
  endfunction

  function automatic void rate_page(int column, int match_count);
    if (rate_in_flight[column] > 0) begin
      rate_known[column] = 1'b0;
    end
    rate_in_flight[column]++;
    rate_average[column] = rate_step(rate_average[column], match_count);
  endfunction

  // columns by increasing average, ties to the lower column
  function automatic void rate_order(bit [12:0] average [COLUMNS], output int order [COLUMNS]);
    int swap;
    for (int place = 0; place < COLUMNS; place++) begin
      order[place] = place;
    end
    for (int place = 1; place < COLUMNS; place++) begin
      for (int back = place; back > 0 && average[order[back]] < average[order[back - 1]]; back--) begin
        swap = order[back];
        order[back] = order[back - 1];
        order[back - 1] = swap;
      end
    end
  endfunction

  function automatic string order_text(bit [12:0] average [COLUMNS], bit [3:0] live);
    int order [COLUMNS];
    string text;
    rate_order(average, order);
    text = "";
    foreach (order[place]) begin
      if (live[order[place]]) begin
        text = {text, $sformatf("%0d", order[place])};
      end
    end
    return text;
  endfunction

  // A batch command taken at least 16 cycles after every earlier group
  // sent its last bitmap word finds no count on its way, so the averages
  // that the batch's groups are opened with are the model's.
  function automatic void on_batch_command(track_c track);
    int in_flight;
    in_flight = 0;
    foreach (rate_in_flight[column]) begin
      in_flight += rate_in_flight[column];
    end
    track.order_quiet = (in_flight == 0) && (cycle - rate_settled >= 16);
    foreach (active[position]) begin
      if (active[position] != track && active[position].config_cycle >= 0) begin
        track.order_quiet = 1'b0;
      end
    end
    track.order_average = rate_average;
    track.order_known = rate_known;
    track.order_page_ends = page_ends;
  endfunction

  // A group of such a batch whose first fetch comes before the last beat
  // of any later page was opened with those averages. Each of its fetches
  // of a known column must name the first live column of that order that
  // it has not fetched yet.
  function automatic void check_order(track_c track, int index, int column);
    int order [COLUMNS];
    int expected;
    bit [3:0] due;
    if (track.fetched[index] == 4'b0000 && track.order_quiet && page_ends == track.order_page_ends) begin
      track.order_checked[index] = 1'b1;
      order_groups++;
    end
    if (!track.order_checked[index] || !track.order_known[column]) begin
      return;
    end
    rate_order(track.order_average, order);
    due = track.live & ~track.fetched[index] & track.order_known;
    expected = -1;
    foreach (order[place]) begin
      if (expected < 0 && due[order[place]]) begin
        expected = order[place];
      end
    end
    order_fetches++;
    if (column != expected) begin
      fail($sformatf("fetch of group 0x%06x names column %0d, expected column %0d of the pass-rate order %s (averages %0d %0d %0d %0d, fetched %04b)",
                     track.batch.group_number(index), column, expected, order_text(track.order_average, track.live),
                     track.order_average[0], track.order_average[1], track.order_average[2], track.order_average[3], track.fetched[index]));
    end
  endfunction

  // Forget everything in flight, as the engine does on rst_n or at the
  // start of a BIST run.
  function automatic void abort_all();
    foreach (active[position]) begin
      active[position].done = 1'b1;
    end
    active.delete();
    config_queue.delete();
    bitmap_index = 0;
    bitmap_word = 0;
    rate_reset();
  endfunction

  // every group at least eight places before ordinal must be settled
  function automatic void check_window(int ordinal, bit [23:0] group);
    foreach (active[position]) begin
      for (int index = 0; index < active[position].batch.groups; index++) begin
        if (active[position].ordinal + index <= ordinal - 8 && !active[position].finished[index] && !active[position].settled(index)) begin
          fail($sformatf("group 0x%06x opened while group 0x%06x, eight or more places before it, still has fetches due", group, active[position].batch.group_number(index)));
          return;
        end
      end
    end
  endfunction

  // one fetch handshake; returns the batch and index that it names
  function automatic track_c on_fetch(int column, bit [23:0] group, bit [1:0] dest, int beats, output int index);
    track_c track;
    rows_t bound;
    index = 0;
    last_progress = cycle;
    track = null;
    foreach (active[position]) begin
      if (track == null && active[position].holds(group, index)) begin
        track = active[position];
      end
    end
    if (track == null) begin
      fail($sformatf("fetch of group 0x%06x column %0d belongs to no running batch", group, column));
      return null;
    end
    if (dest != group[1:0]) begin
      fail($sformatf("fetch of group 0x%06x has fetch_dest %0d", group, dest));
    end
    if (!track.live[column]) begin
      fail($sformatf("fetch of group 0x%06x names column %0d, which is not live", group, column));
      return track;
    end
    if (beats != track.batch.beats(column)) begin
      fail($sformatf("fetch of group 0x%06x column %0d has fetch_beats %0d, expected %0d", group, column, beats, track.batch.beats(column)));
    end
    if (track.pruned[index]) begin
      fail($sformatf("fetch of group 0x%06x column %0d, but its summaries prune it", group, column));
    end
    if (track.fetched[index][column]) begin
      fail($sformatf("second fetch of group 0x%06x column %0d", group, column));
    end
    if ((track.delivered[index] & track.fetched[index]) != track.fetched[index]) begin
      fail($sformatf("fetch of group 0x%06x column %0d before its previous page arrived", group, column));
    end
    if (track.fetched[index] != 4'b0000) begin
      bound = track.batch.bound(index, track.fetched[index]);
      if (bound == '0) begin
        fail($sformatf("fetch of group 0x%06x column %0d after its upper bound became zero (fetched %04b)", group, column, track.fetched[index]));
      end
    end else begin
      check_window(track.ordinal + index, group);
    end
    check_order(track, index, column);
    rate_page(column, $countones(track.batch.column_rows(index, column)));
    track.fetched[index][column] = 1'b1;
    track.pages++;
    return track;
  endfunction

  function automatic void on_page_end(track_c track, int index, int column);
    last_progress = cycle;
    page_ends++;
    if (track != null && !track.done) begin
      track.delivered[index][column] = 1'b1;
    end
  endfunction

  // one bitmap handshake, checked against the oldest running batch
  function automatic void on_bitmap(bit [63:0] data, bit last, bit [23:0] user);
    track_c track;
    bit [63:0] word;
    bit [23:0] group;
    last_progress = cycle;
    bitmap_words++;
    if (active.size() == 0) begin
      fail($sformatf("bitmap word for group 0x%06x while no batch runs", user));
      return;
    end
    track = active[0];
    group = track.batch.group_number(bitmap_index);
    if (bitmap_word == 0) begin
      if (track.pruned[bitmap_index] && track.fetched[bitmap_index] != 4'b0000) begin
        fail($sformatf("pruned group 0x%06x was fetched", group));
      end
      if (!track.settled(bitmap_index)) begin
        fail($sformatf("bitmap of group 0x%06x with live columns %04b fetched %04b and a nonzero upper bound", group, track.live, track.fetched[bitmap_index]));
      end
      if (track.delivered[bitmap_index] != track.fetched[bitmap_index]) begin
        fail($sformatf("bitmap of group 0x%06x before its pages arrived", group));
      end
      track.finished[bitmap_index] = 1'b1;
      bitmap_rows = track.batch.expected(bitmap_index);
      track.selected += $countones(bitmap_rows);
    end
    word = bitmap_rows[64 * bitmap_word +: 64];
    if (user != group) begin
      fail($sformatf("bitmap word %0d has bitmap_tuser 0x%06x, expected group 0x%06x", bitmap_word, user, group));
    end
    if (last != (bitmap_word == 7)) begin
      fail($sformatf("bitmap word %0d of group 0x%06x has bitmap_tlast %0d", bitmap_word, group, last));
    end
    if (data !== word) begin
      fail($sformatf("bitmap word %0d of group 0x%06x is 0x%016x, expected 0x%016x", bitmap_word, group, data, word));
    end
    bitmap_word++;
    if (bitmap_word == 8) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (track.fetched[bitmap_index][column]) begin
          rate_in_flight[column]--;
        end
      end
      rate_settled = cycle;
      bitmap_word = 0;
      bitmap_index++;
      if (bitmap_index == track.batch.groups) begin
        bitmap_index = 0;
        track.done = 1'b1;
        track.done_cycle = cycle;
        bank_freed[track.batch.bank] = cycle;
        info($sformatf("batch %0d checked: %0d pages, %0d of %0d rows selected", track.batch.number, track.pages, track.selected, track.batch.groups * GROUP_ROWS));
        void'(active.pop_front());
      end
    end
  endfunction

  function automatic bit idle();
    return active.size() == 0 && config_queue.size() == 0;
  endfunction

endpackage
