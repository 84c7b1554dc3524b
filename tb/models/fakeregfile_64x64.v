// Alignment store register file model

module fakeregfile_64x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input      [5:0]  waddr_in,
  input      [5:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];
  integer    word;

  // planted stuck-at fault for the BIST negative test
  reg [8*256-1:0] instance_path;
  reg [8*256-1:0] fault_target;
  reg             fault_on;
  integer         fault_word;
  reg [5:0]       fault_address;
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
    if (fault_word < 0 || fault_word >= 64) begin
      fault_on = 1'b0;
    end
    fault_address = fault_word[5:0];
    if (fault_on) begin
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_word, fault_value);
    end
  end

  // Write the masked bits. An unknown write enable or address spoils
  // every word.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 64; word = word + 1) begin
        mem[word] <= {64{1'bx}};
      end
    end
  end

  // Read on the other port. A read of the word written at the same edge
  // returns the old word, and ren_in low keeps the output.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
      if (fault_on && raddr_in == fault_address) begin
        rdata_out[fault_bit] <= fault_value[0];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
