// Page buffer pair

module sfe_page_buffer
  import sfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              load_valid,
  input  logic              load_first,
  input  logic              load_last,
  input  logic [255:0]      load_data,
  input  logic [3:0]        load_tag,
  input  predicate_t        load_predicate,

  output logic [1:0][3:0]   page_tag,
  output logic [1:0][5:0]   page_container,
  output predicate_t [1:0]  page_predicate,

  input  logic              credit_ok,
  output logic              credit_claim,

  output logic [1:0][255:0] read_data,
  output logic              read_valid,
  output logic              read_buffer,
  output logic              read_fresh,
  output logic              read_same,
  output logic [7:0]        read_shift,
  output logic [8:0]        read_row,
  output logic [3:0]        read_count,

  input  logic              bist_run,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic              bist_invert,
  input  logic [7:0]        bist_addr,
  input  logic              bist_clear,
  output logic [1:0]        bist_fail
);

  localparam int ROWS = GROUP_ROWS;
  localparam int LAST_START = ROWS - LANES;
  localparam int STRADDLE_START = WORD_BITS - LANES;

  // container and scan step of the arriving page
  logic [5:0] load_container;
  logic [8:0] load_step;
  logic [7:0] load_first_end;
  logic [5:0] load_last_word;

  always_comb begin
    if (load_predicate.packed_layout) begin
      load_container = load_predicate.width;
    end else if (load_predicate.width <= 6'd8) begin
      load_container = 6'd8;
    end else if (load_predicate.width <= 6'd16) begin
      load_container = 6'd16;
    end else begin
      load_container = 6'd32;
    end
  end

  assign load_step = 9'(LANES) * 9'(load_container);
  assign load_first_end = 8'(load_step - 9'd1);
  assign load_last_word = {load_container[4:0] - 5'd1, 1'b1};

  // write the page into the buffer after the last one loaded
  logic       load_pointer;
  logic [5:0] load_word;
  logic [5:0] write_addr;

  assign write_addr = load_first ? 6'd0 : load_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pointer <= 1'b0;
      load_word <= 6'd0;
    end else if (load_valid) begin
      load_word <= write_addr + 6'd1;
      if (load_last) begin
        load_pointer <= !load_pointer;
      end
    end
  end

  // capture the descriptor at the first word
  logic [1:0][8:0] page_step;
  logic [1:0][7:0] page_first_end;
  logic [1:0][5:0] page_last_word;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_descriptor
    logic       descriptor_clk;
    logic [3:0] tag;
    predicate_t predicate;
    logic [5:0] container;
    logic [8:0] step;
    logic [7:0] first_end;
    logic [5:0] last_word;

    sfe_clock_gate u_descriptor_gate (
      .clk(clk),
      .enable(load_valid && load_first && load_pointer == buffer),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      tag <= load_tag;
      predicate <= load_predicate;
      container <= load_container;
      step <= load_step;
      first_end <= load_first_end;
      last_word <= load_last_word;
    end

    assign page_tag[buffer] = tag;
    assign page_predicate[buffer] = predicate;
    assign page_container[buffer] = container;
    assign page_step[buffer] = step;
    assign page_first_end[buffer] = first_end;
    assign page_last_word[buffer] = last_word;
  end

  // scan position within the page
  logic        scan_pointer;
  logic [8:0]  scan_row;
  logic [13:0] scan_bit;
  logic [13:0] scan_end;
  logic [6:0]  scan_word;
  logic [8:0]  scan_step;
  logic [5:0]  scan_last_word;
  logic [1:0]  full;

  logic        scan_last;
  logic [3:0]  scan_count;
  logic        scan_claim;
  logic        scan_issue;
  logic [5:0]  want_word;
  logic        scan_fresh;
  logic        scan_same;

  assign scan_last = scan_row >= 9'(LAST_START);
  assign scan_count = scan_last ? 4'(10'(ROWS) - 10'(scan_row)) : 4'(LANES);

  // take a credit for each selection word that starts in this cycle
  assign scan_claim = scan_row[5:0] == 6'd0 || (scan_row[5:0] > 6'(STRADDLE_START) && scan_row[8:6] != 3'd7);
  assign scan_issue = full[scan_pointer] && (!scan_claim || credit_ok);
  assign credit_claim = scan_issue && scan_claim;

  // Read a word when the cycle's last value reaches it. A cycle never
  // spans more than two words, so at most one word is new.
  assign want_word = scan_last ? scan_last_word : scan_end[13:8];
  assign scan_fresh = scan_issue && {1'b0, want_word} == scan_word;
  assign scan_same = scan_bit[13:8] == want_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= 1'b0;
      scan_row <= 9'd0;
      scan_bit <= 14'd0;
      scan_word <= 7'd0;
    end else if (scan_issue) begin
      if (scan_last) begin
        scan_pointer <= !scan_pointer;
        scan_row <= 9'd0;
        scan_bit <= 14'd0;
        scan_word <= 7'd0;
      end else begin
        scan_row <= scan_row + 9'(LANES);
        scan_bit <= scan_bit + 14'(scan_step);
        scan_word <= scan_word + 7'(scan_fresh);
      end
    end
  end

  // Load the step and the first cycle's end from the descriptor while the
  // scan waits at row 0, and from the other buffer as a page ends. A page's
  // descriptor lands at least a cycle before its last word, so it is in
  // place when the page is first issued.
  logic next_pointer;

  assign next_pointer = scan_issue ? !scan_pointer : scan_pointer;

  always_ff @(posedge clk) begin
    if (scan_issue && !scan_last) begin
      scan_end <= scan_end + 14'(scan_step);
    end else if (scan_row == 9'd0 || scan_issue) begin
      scan_end <= 14'(page_first_end[next_pointer]);
      scan_step <= page_step[next_pointer];
      scan_last_word <= page_last_word[next_pointer];
    end
  end

  // mark buffers loaded and scanned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
    end else begin
      if (scan_issue && scan_last) begin
        full[scan_pointer] <= 1'b0;
      end
      if (load_valid && load_last) begin
        full[load_pointer] <= 1'b1;
      end
    end
  end

  // register the macro access
  logic [1:0] access_enable;
  logic [5:0] access_addr;
  logic       access_valid;
  logic       access_buffer;
  logic       access_fresh;
  logic       access_same;
  logic [7:0] access_shift;
  logic [8:0] access_row;
  logic [3:0] access_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_enable <= 2'b00;
      access_valid <= 1'b0;
      access_fresh <= 1'b0;
    end else begin
      access_enable[0] <= scan_fresh && !scan_pointer;
      access_enable[1] <= scan_fresh && scan_pointer;
      access_valid <= scan_issue;
      access_fresh <= scan_fresh;
    end
  end

  always_ff @(posedge clk) begin
    access_addr <= want_word;
    access_buffer <= scan_pointer;
    access_same <= scan_same;
    access_shift <= scan_bit[7:0];
    access_row <= scan_row;
    access_count <= scan_count;
  end

  // follow the word out of the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      read_valid <= access_valid;
      read_fresh <= access_fresh;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= access_buffer;
    read_same <= access_same;
    read_shift <= access_shift;
    read_row <= access_row;
    read_count <= access_count;
  end

  // Loads and scans never meet in one buffer, because the next page is sent
  // only after a buffer's last selection word has left.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_memory
    logic       write_enable;
    logic       memory_enable;
    logic [5:0] memory_addr;

    assign write_enable = load_valid && load_pointer == buffer;
    assign memory_enable = write_enable || access_enable[buffer];
    assign memory_addr = write_enable ? write_addr : access_addr;

    sfe_sram_64x256 u_memory (
      .clk(clk),
      .rst_n(rst_n),
      .clock_enable(memory_enable),
      .ce(memory_enable),
      .we(write_enable),
      .addr(memory_addr),
      .wdata(load_data),
      .rdata(read_data[buffer]),
      .bist_run(bist_run),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_invert(bist_invert),
      .bist_addr(bist_addr),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[buffer]),
      .scan_en(scan_en)
    );
  end

endmodule
