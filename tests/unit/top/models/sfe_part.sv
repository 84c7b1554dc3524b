// Partition behavioural model

// Stands in for the partition in the top's unit benches. It keeps the
// partition's ports and cycle counts: one register at every port, two page
// buffers, pages scanned in the order their loads end at LANES values a
// cycle, and a buffer freed when its last selection word has gone.
module sfe_part
  import sfe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         page_valid,
  input  logic         page_first,
  input  logic         page_last,
  input  logic [255:0] page_data,
  input  logic [3:0]   cfg_tag,
  input  logic [5:0]   cfg_width,
  input  logic         cfg_packed,
  input  logic         cfg_signed,
  input  logic         cfg_negate,
  input  logic         cfg_null_en,
  input  logic         cfg_null_match,
  input  logic [1:0]   cfg_range_en,
  input  logic [31:0]  cfg_null_code,
  input  logic [31:0]  cfg_low0,
  input  logic [31:0]  cfg_high0,
  input  logic [31:0]  cfg_low1,
  input  logic [31:0]  cfg_high1,
  output logic         sel_valid,
  input  logic         sel_ready,
  output logic [63:0]  sel_data,
  output logic [2:0]   sel_index,
  output logic         sel_last,
  output logic [3:0]   sel_tag,
  input  logic         bist_run,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic         bist_invert,
  input  logic [7:0]   bist_addr,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int WORD_CYCLES = 64 / LANES;

  // boundary registers
  logic         reset_n;
  logic         load_valid;
  logic         load_first;
  logic         load_last;
  logic [255:0] load_data;
  logic [3:0]   load_tag;
  predicate_t   load_predicate;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    load_valid <= page_valid && reset_n;
    load_first <= page_first;
    load_last <= page_last;
    load_data <= page_data;
    load_tag <= cfg_tag;
    load_predicate.width <= cfg_width;
    load_predicate.packed_layout <= cfg_packed;
    load_predicate.is_signed <= cfg_signed;
    load_predicate.negate <= cfg_negate;
    load_predicate.null_en <= cfg_null_en;
    load_predicate.null_match <= cfg_null_match;
    load_predicate.range_en <= cfg_range_en;
    load_predicate.null_code <= cfg_null_code;
    load_predicate.low0 <= cfg_low0;
    load_predicate.high0 <= cfg_high0;
    load_predicate.low1 <= cfg_low1;
    load_predicate.high1 <= cfg_high1;
  end

  assign bist_fail = 2'b00;
  assign scan_out = 6'd0;

  // buffers
  logic [1:0][16383:0] buffer_data;
  predicate_t [1:0]    buffer_predicate;
  logic [1:0][3:0]     buffer_tag;
  logic [1:0]          buffer_busy;
  logic                load_buffer;
  logic [5:0]          load_word;
  logic [1:0]          ready_queue;
  logic [1:0]          ready_count;

  // With +sync_last, last words wait for the next multiple of 256 cycles, so
  // that the partitions present them together.
  bit          sync_last;
  logic [7:0]  phase;

  initial begin
    sync_last = $test$plusargs("sync_last");
  end

  always_ff @(posedge clk) begin
    phase <= reset_n ? phase + 8'd1 : 8'd0;
  end

  // scanner
  logic        scanning;
  logic        scan_buffer;
  logic [2:0]  scan_word;
  logic [7:0]  scan_timer;
  logic        sel_buffer;

  function automatic logic [63:0] evaluate(input logic [16383:0] data, input predicate_t rule, input int word);
    logic [63:0] bits;
    int          container;
    logic [31:0] raw;
    logic [31:0] value;
    logic [31:0] code;
    logic        is_null;
    logic        hit;
    if (rule.packed_layout) begin
      container = int'(rule.width);
    end else if (rule.width <= 6'd8) begin
      container = 8;
    end else if (rule.width <= 6'd16) begin
      container = 16;
    end else begin
      container = 32;
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      int row;
      row = 64 * word + bit_index;
      raw = data[row*container +: 32];
      value = extend(raw, rule.width, rule.is_signed);
      code = extend(rule.null_code, rule.width, rule.is_signed);
      is_null = rule.null_en && (value == code);
      hit = (rule.range_en[0] && in_range(value, rule.low0, rule.high0, rule.is_signed))
            || (rule.range_en[1] && in_range(value, rule.low1, rule.high1, rule.is_signed));
      bits[bit_index] = is_null ? rule.null_match : (hit ^ rule.negate);
    end
    return bits;
  endfunction

  function automatic logic [31:0] extend(input logic [31:0] raw, input logic [5:0] width, input logic is_signed);
    logic [31:0] value;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (bit_index < int'(width)) begin
        value[bit_index] = raw[bit_index];
      end else begin
        value[bit_index] = is_signed ? raw[int'(width) - 1] : 1'b0;
      end
    end
    return value;
  endfunction

  function automatic logic in_range(input logic [31:0] value, input logic [31:0] low, input logic [31:0] high, input logic is_signed);
    if (is_signed) begin
      return ($signed(low) <= $signed(value)) && ($signed(value) <= $signed(high));
    end
    return (low <= value) && (value <= high);
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_busy <= 2'b00;
      load_buffer <= 1'b0;
      load_word <= 6'd0;
      ready_queue <= 2'b00;
      ready_count <= 2'd0;
      scanning <= 1'b0;
      scan_buffer <= 1'b0;
      scan_word <= 3'd0;
      scan_timer <= 8'd0;
      sel_buffer <= 1'b0;
      sel_valid <= 1'b0;
      sel_data <= '0;
      sel_index <= '0;
      sel_last <= 1'b0;
      sel_tag <= '0;
    end else begin
      logic       chosen;
      logic [1:0] queue;
      logic [1:0] count;
      logic [1:0] busy;
      logic       output_free;
      queue = ready_queue;
      count = ready_count;
      busy = buffer_busy;
      output_free = !sel_valid || sel_ready;

      // a selection word leaves, and the last one frees its buffer
      if (sel_valid && sel_ready) begin
        sel_valid <= 1'b0;
        if (sel_last) begin
          busy[sel_buffer] = 1'b0;
        end
      end

      // load page words into the free buffer
      if (load_valid) begin
        chosen = load_first ? buffer_busy[0] : load_buffer;
        if (load_first) begin
          busy[chosen] = 1'b1;
          buffer_predicate[chosen] <= load_predicate;
          buffer_tag[chosen] <= load_tag;
          load_buffer <= chosen;
        end
        buffer_data[chosen][256*(load_first ? 0 : int'(load_word)) +: 256] <= load_data;
        load_word <= load_first ? 6'd1 : load_word + 6'd1;
        if (load_last) begin
          queue[count[0]] = chosen;
          count = count + 2'd1;
        end
      end

      // scan one page at a time, a word every 64/LANES cycles
      if (!scanning) begin
        if (ready_count != 2'd0) begin
          scanning <= 1'b1;
          scan_buffer <= queue[0];
          scan_word <= 3'd0;
          scan_timer <= 8'(WORD_CYCLES - 1);
          queue[0] = queue[1];
          count = count - 2'd1;
        end
      end else if (scan_timer != 8'd0) begin
        scan_timer <= scan_timer - 8'd1;
      end else if (output_free && !(sync_last && (scan_word == 3'd7) && (phase != 8'd255))) begin
        sel_valid <= 1'b1;
        sel_data <= evaluate(buffer_data[scan_buffer], buffer_predicate[scan_buffer], int'(scan_word));
        sel_index <= scan_word;
        sel_last <= (scan_word == 3'd7);
        sel_tag <= buffer_tag[scan_buffer];
        sel_buffer <= scan_buffer;
        scan_word <= scan_word + 3'd1;
        scan_timer <= 8'(WORD_CYCLES - 1);
        if (scan_word == 3'd7) begin
          scanning <= 1'b0;
        end
      end

      ready_queue <= queue;
      ready_count <= count;
      buffer_busy <= busy;
    end
  end

endmodule
