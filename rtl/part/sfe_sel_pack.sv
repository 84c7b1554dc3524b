// Selection word packer

module sfe_sel_pack
  import sfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             pack_valid,
  input  logic [8:0]       pack_row,
  input  logic [3:0]       pack_count,
  input  logic [3:0]       pack_tag,
  input  logic [LANES-1:0] pack_match,

  input  logic             credit_claim,
  output logic             credit_ok,

  output logic             sel_valid,
  input  logic             sel_ready,
  output logic [63:0]      sel_data,
  output logic [2:0]       sel_index,
  output logic             sel_last,
  output logic [3:0]       sel_tag
);

  localparam int ROWS = GROUP_ROWS;
  // Three queue entries and the port register cover every word that a
  // full-rate scan has in flight at 8 lanes, so the scan never waits for a
  // credit while sel_ready is high.
  localparam int DEPTH = 3;
  localparam int CREDITS = DEPTH + 1;

  // Give a decoder only to the positions at which a cycle can start. When
  // LANES divides 64 that leaves one lane for each bit of the word.
  function automatic bit start_reachable(int position);
    for (int row = 0; row < ROWS; row += LANES) begin
      if (row % WORD_BITS == position) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // decode the first row and the lanes in use
  logic [WORD_BITS-1:0] start_hit;
  logic [LANES-1:0]     lane_used;

  for (genvar position = 0; position < WORD_BITS; position++) begin : g_start
    if (start_reachable(position)) begin : g_decode
      assign start_hit[position] = pack_valid && pack_row[5:0] == 6'(position);
    end else begin : g_none
      assign start_hit[position] = 1'b0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_used
    assign lane_used[lane] = 4'(lane) < pack_count;
  end

  // place each lane's match bit at its row's position
  logic [WORD_BITS-1:0] placed;
  logic [WORD_BITS-1:0] placed_bit;

  for (genvar position = 0; position < WORD_BITS; position++) begin : g_place
    logic [LANES-1:0] lands;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int SOURCE = (position - lane + WORD_BITS) % WORD_BITS;

      assign lands[lane] = start_hit[SOURCE] && lane_used[lane];
    end

    assign placed[position] = |lands;
    assign placed_bit[position] = |(lands & pack_match);
  end

  // collect the bits of the open word
  logic [WORD_BITS-1:0] assembly;

  always_ff @(posedge clk) begin
    for (int position = 0; position < WORD_BITS; position++) begin
      if (placed[position]) begin
        assembly[position] <= placed_bit[position];
      end
    end
  end

  // Close the word when the cycle reaches row 63 of it. Rows past 63 went
  // into the assembly above and open the next word.
  logic                 word_done;
  logic [WORD_BITS-1:0] finished;

  assign word_done = pack_valid && 7'(pack_row[5:0]) + 7'(pack_count) >= 7'(WORD_BITS);

  for (genvar position = 0; position < WORD_BITS; position++) begin : g_finish
    assign finished[position] = 6'(position) >= pack_row[5:0] ? placed_bit[position] : assembly[position];
  end

  // queue the finished words
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] fill;
  logic       output_free;
  logic       pop;

  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0][2:0]  entry_index;
  logic [DEPTH-1:0][3:0]  entry_tag;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [2:0]  index;
    logic [3:0]  tag;

    sfe_clock_gate u_entry_gate (
      .clk(clk),
      .enable(word_done && write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= finished;
      index <= pack_row[8:6];
      tag <= pack_tag;
    end

    assign entry_data[entry] = data;
    assign entry_index[entry] = index;
    assign entry_tag[entry] = tag;
  end

  assign output_free = !sel_valid || sel_ready;
  assign pop = output_free && fill != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 2'd0;
    end else begin
      if (word_done) begin
        write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
      end
      fill <= fill + 2'(word_done) - 2'(pop);
    end
  end

  // Present the oldest word at the port. The port register loads through a
  // clock gate, so that sel_ready drives a few gates and no wide mux.
  logic output_clk;

  sfe_clock_gate u_output_gate (
    .clk(clk),
    .enable(pop || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      sel_index <= 3'd0;
      sel_last <= 1'b0;
      sel_tag <= 4'd0;
    end else begin
      sel_index <= entry_index[read_pointer];
      sel_last <= entry_index[read_pointer] == 3'd7;
      sel_tag <= entry_tag[read_pointer];
    end
  end

  always_ff @(posedge output_clk) begin
    sel_data <= entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid <= 1'b0;
    end else if (output_free) begin
      sel_valid <= fill != 2'd0;
    end
  end

  // Return a credit in the cycle after each transfer. Every word from the
  // scan to the port holds one, so the queue never overflows.
  logic       sent;
  logic [2:0] credit_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      credit_used <= 3'd0;
    end else begin
      sent <= sel_valid && sel_ready;
      credit_used <= credit_used + 3'(credit_claim) - 3'(sent);
    end
  end

  assign credit_ok = credit_used < 3'(CREDITS);

endmodule
