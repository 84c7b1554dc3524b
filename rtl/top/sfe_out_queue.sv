// Output port queue

module sfe_out_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,

  // writer side
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  output logic [$clog2(DEPTH+1)-1:0]   count,

  // port side, the head entry is the port register
  output logic                         out_valid,
  output logic [WIDTH-1:0]             out_data,
  input  logic                         out_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic                        pop;
  logic [COUNT_BITS-1:0]       remain;
  logic [COUNT_BITS-1:0]       count_next;

  assign pop = out_valid && out_ready;
  assign remain = count - COUNT_BITS'(pop);
  assign count_next = remain + COUNT_BITS'(push);

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      count <= '0;
      out_valid <= 1'b0;
      entry <= '0;
    end else begin
      count <= count_next;
      out_valid <= (count_next != '0);
      for (int position = 0; position < DEPTH; position++) begin
        if (push && (remain == COUNT_BITS'(position))) begin
          entry[position] <= push_data;
        end else if (pop && (position < DEPTH - 1)) begin
          entry[position] <= entry[(position + 1) % DEPTH];
        end
      end
    end
  end

  assign out_data = entry[0];

endmodule
