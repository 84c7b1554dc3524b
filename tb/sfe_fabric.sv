// Fabric model of the fetch and page ports

module sfe_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fetch_valid,
  input  logic [1:0]   fetch_column,
  input  logic [23:0]  fetch_group,
  input  logic [1:0]   fetch_dest,
  input  logic [5:0]   fetch_beats,
  output logic         fetch_ready,
  output logic [511:0] page_tdata,
  output logic         page_tvalid,
  output logic         page_tlast,
  output logic [1:0]   page_tdest,
  output logic         page_tuser,
  input  logic         page_tready
);

  import sfe_ref_pkg::*;
  import sfe_stim_pkg::*;
  import sfe_bench_pkg::*;

  localparam longint LATENCY = 32;

  // one fetched page
  class job_c;
    track_c track;
    int index;
    int column;
    int beats;
    bit [1:0] dest;
    longint accepted;
    page_t image;
  endclass

  job_c jobs0 [$];
  job_c jobs1 [$];
  int beat_index [2];
  longint ready_at [2];
  int last_channel;

  // what the stream presents: 0 nothing, 1 page beat, 2 configuration
  int shown;
  int shown_channel;
  config_entry_t shown_config;
  longint config_waiting;
  longint released;

  rng_c rng;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    rng = new(longint'(seed) * 3 + 1);
    fetch_ready = 1'b0;
    page_tvalid = 1'b0;
    page_tdata = '0;
    page_tlast = 1'b0;
    page_tdest = 2'd0;
    page_tuser = 1'b0;
    shown = 0;
    shown_channel = 0;
    last_channel = 1;
    beat_index[0] = 0;
    beat_index[1] = 0;
    ready_at[0] = 0;
    ready_at[1] = 0;
    config_waiting = 0;
    released = 0;
  end

  function automatic int pending(int channel);
    return (channel == 0) ? jobs0.size() : jobs1.size();
  endfunction

  function automatic job_c head(int channel);
    return (channel == 0) ? jobs0[0] : jobs1[0];
  endfunction

  // a channel's next beat may stand on the stream in cycle when
  function automatic bit beat_ready(int channel, longint when);
    return pending(channel) > 0 && ready_at[channel] <= when;
  endfunction

  // unknown command kinds, for a bank that no batch holds
  function automatic beat_t junk_beat();
    beat_t beat;
    bit [3:0] kind;
    beat = rng.beat();
    kind = 4'(rng.below(13));
    if (kind != 4'd0) begin
      kind = kind + 4'd3;
    end
    beat[3:0] = kind;
    beat[4] = bank_free(1'b0) ? 1'b0 : 1'b1;
    return beat;
  endfunction

  always @(posedge clk) begin
    job_c job;
    longint now;
    longint next;
    int channel;
    bit ready0;
    bit ready1;
    now = cycle;
    next = now + 1;
    if (rst_n !== 1'b1) begin
      released = now + 1;

      // drop everything owed
      jobs0.delete();
      jobs1.delete();
      beat_index[0] = 0;
      beat_index[1] = 0;
      shown = 0;
      page_tvalid <= 1'b0;
      page_tlast <= 1'b0;
      page_tuser <= 1'b0;
      fetch_ready <= 1'b0;
    end else begin
      // A page beat is always taken at once, and so is a command for a
      // free bank, once the reset's release has reached the partitions.
      if (shown != 0 && page_tready !== 1'b1 && now > released + 16 && !bist_owns) begin
        if (shown == 1) begin
          fail($sformatf("beat %0d of the page of group 0x%06x column %0d for partition %0d not taken at once", beat_index[shown_channel], head(shown_channel).track == null ? 24'd0 : head(shown_channel).track.batch.group_number(head(shown_channel).index), head(shown_channel).column, head(shown_channel).dest));
        end else if (!bank_in_use(shown_config.data[4])) begin
          fail($sformatf("command of kind %0d for free bank %0d not taken at once", shown_config.data[3:0], shown_config.data[4]));
        end
      end

      // beat taken in this cycle
      if (shown != 0 && page_tready === 1'b1) begin
        last_progress = now;
        if (shown == 2) begin
          if (shown_config.track != null) begin
            if (shown_config.track.first_config_cycle < 0) begin
              shown_config.track.first_config_cycle = now;
              shown_config.track.first_config_kind = int'(shown_config.data[3:0]);
            end
            if (shown_config.last) begin
              shown_config.track.config_cycle = now;
              on_batch_command(shown_config.track);
            end
          end
        end else begin
          channel = shown_channel;
          job = head(channel);
          if (beat_index[channel] == 0) begin
            page_starts.push_back(now);
            page_start_times.push_back($realtime);
          end
          beat_index[channel]++;
          if (beat_index[channel] == job.beats) begin
            on_page_end(job.track, job.index, job.column);
            if (channel == 0) begin
              void'(jobs0.pop_front());
            end else begin
              void'(jobs1.pop_front());
            end
            beat_index[channel] = 0;
            if (pending(channel) > 0) begin
              ready_at[channel] = head(channel).accepted + LATENCY;
              if (ready_at[channel] < now + 2) begin
                ready_at[channel] = now + 2;
              end
            end
          end else begin
            ready_at[channel] = now + 2;
          end
        end
        shown = 0;
      end

      // fetch taken in this cycle
      if (fetch_valid === 1'b1 && fetch_ready === 1'b1) begin
        job = new();
        job.track = on_fetch(int'(fetch_column), fetch_group, fetch_dest, int'(fetch_beats), job.index);
        job.column = int'(fetch_column);
        job.beats = (fetch_beats == 6'd0) ? 1 : int'(fetch_beats);
        if (job.beats > 32) begin
          job.beats = 32;
        end
        job.dest = fetch_dest;
        job.accepted = now;
        channel = int'(fetch_group[0]);
        if (pending(channel) == 0) begin
          ready_at[channel] = now + LATENCY;
        end
        if (channel == 0) begin
          jobs0.push_back(job);
        end else begin
          jobs1.push_back(job);
        end
      end

      // choose what the stream shows next
      if (shown == 0) begin
        ready0 = beat_ready(0, next);
        ready1 = beat_ready(1, next);
        if (config_queue.size() > 0) begin
          config_waiting++;
        end else begin
          config_waiting = 0;
        end
        if (gap_rate > 0 && rng.chance(gap_rate)) begin
          shown = 0;
        end else if (config_queue.size() > 0 && (config_first || (!ready0 && !ready1) || config_waiting > 64)) begin
          shown = 2;
          shown_config = config_queue.pop_front();
          config_waiting = 0;
        end else if (ready0 || ready1) begin
          shown = 1;
          if (ready0 && ready1) begin
            shown_channel = 1 - last_channel;
          end else begin
            shown_channel = ready0 ? 0 : 1;
          end
          last_channel = shown_channel;
        end else if (junk_rate > 0 && rng.chance(junk_rate) && !start_raised && (bank_free(1'b0) || bank_free(1'b1))) begin
          shown = 2;
          shown_config.data = junk_beat();
          shown_config.track = null;
          shown_config.last = 1'b0;
        end
        if (shown == 2) begin
          page_tdata <= shown_config.data;
          page_tuser <= 1'b1;
          page_tlast <= 1'b1;
          page_tdest <= 2'(rng.below(4));
        end else if (shown == 1) begin
          job = head(shown_channel);
          if (beat_index[shown_channel] == 0) begin
            job.image = (job.track != null) ? job.track.batch.page_image(job.index, job.column) : '0;
          end
          page_tdata <= job.image[512 * beat_index[shown_channel] +: 512];
          page_tuser <= 1'b0;
          page_tlast <= (beat_index[shown_channel] == job.beats - 1);
          page_tdest <= job.dest;
        end
        page_tvalid <= (shown != 0);
      end

      fetch_ready <= rng.chance(fetch_ready_rate);
    end
  end

endmodule
