// Zone summary SRAM model

module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];
  integer     word;

  // planted stuck-at fault for the BIST negative test
  reg [8*256-1:0] instance_path;
  reg [8*256-1:0] fault_target;
  reg             fault_on;
  integer         fault_word;
  reg [7:0]       fault_address;
  integer         fault_bit;
  integer         fault_value;

  // Find the target among the path's characters. Both strings are right
  // aligned in their vectors, so character 0 is the last one.
  function contains;
    input [8*256-1:0] path;
    input [8*256-1:0] target;
    integer length;
    integer offset;
    integer index;
    reg     same;
    begin
      contains = 1'b0;
      length = 0;
      while (length < 256 && target[8*length +: 8] != 8'd0) begin
        length = length + 1;
      end
      for (offset = 0; offset + length <= 256; offset = offset + 1) begin
        same = (length > 0);
        for (index = 0; index < length; index = index + 1) begin
          if (path[8*(offset+index) +: 8] != target[8*index +: 8]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          contains = 1'b1;
        end
      end
    end
  endfunction

  // Read the fault plusargs. An instance takes the fault when its path
  // contains the text of +fault_macro.
  initial begin
    fault_on = 1'b0;
    instance_path = 0;
    fault_target = 0;
    if ($value$plusargs("fault_macro=%s", fault_target)) begin
      $sformat(instance_path, "%m");
      fault_on = contains(instance_path, fault_target);
    end
    if (!$value$plusargs("fault_word=%d", fault_word)) begin
      fault_word = 0;
    end
    if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
      fault_bit = 0;
    end
    if (!$value$plusargs("fault_value=%d", fault_value)) begin
      fault_value = 1;
    end
    if (fault_word < 0 || fault_word >= 256) begin
      fault_on = 1'b0;
    end
    fault_address = fault_word[7:0];
    if (fault_on) begin
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_word, fault_value);
    end
  end

  // Write replaces the word. An unknown write enable or address spoils
  // every word, and ce_in low keeps the output.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
        mem[addr_in] <= wd_in;
      end else if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= {128{1'bx}};
        end
      end
      rd_out <= mem[addr_in];
      if (fault_on && addr_in == fault_address) begin
        rd_out[fault_bit] <= fault_value[0];
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
