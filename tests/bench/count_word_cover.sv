// Match count word cover

// Bound into sfe_align by tests/bench/run_count_cover.sh. It records which
// values of count_word each run reaches while count_valid is high, and
// judges nothing. Cycles before the first reset are skipped, because the
// bench starts the design from a random state.
module count_word_cover (
  input logic       clk,
  input logic       rst_n,
  input logic       count_valid,
  input logic [6:0] count_word
);

  bit [64:0] seen;
  bit        was_reset;
  longint    words;
  longint    above;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      was_reset = 1'b1;
    end else if (was_reset && count_valid === 1'b1 && !$isunknown(count_word)) begin
      words++;
      if (count_word <= 7'd64) begin
        seen[count_word] = 1'b1;
      end else begin
        above++;
      end
    end
  end

  // report the values reached
  final begin
    string missing;
    int    reached;
    missing = "";
    reached = 0;
    for (int value = 0; value <= 64; value++) begin
      if (seen[value]) begin
        reached++;
      end else begin
        missing = {missing, $sformatf(" %0d", value)};
      end
    end
    $display("COVER count_word %0d words, %0d of 65 values, %0d above 64%s%s", words, reached, above,
             (missing == "") ? "" : ", missing", missing);
  end

endmodule

bind sfe_align count_word_cover u_count_word_cover (
  .clk(clk),
  .rst_n(rst_n),
  .count_valid(count_valid),
  .count_word(count_word)
);
