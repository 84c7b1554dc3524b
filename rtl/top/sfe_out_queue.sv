// Output port queue

module sfe_out_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit BYPASS = 1'b1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,
  input  logic                         scan_en,

  // writer side, which may push while count is below DEPTH
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  output logic [$clog2(DEPTH+1)-1:0]   count,

  // port register
  output logic                         out_valid,
  output logic [WIDTH-1:0]             out_data,
  input  logic                         out_ready
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [DEPTH-1:0][WIDTH-1:0] body;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic                        load;
  logic                        have_next;
  logic [WIDTH-1:0]            next_data;
  logic                        from_body;
  logic                        bypass;
  logic                        into_body;

  // The next head entry is chosen from registers and the writer alone, and
  // the port register's clock gate takes the ready input, so that the
  // ready input drives a few gates and no data mux. With BYPASS clear a
  // pushed entry always passes through the body.
  assign have_next = (count != '0) || (BYPASS && push);
  assign next_data = (count != '0) ? body[read_pointer] : push_data;
  assign load = !out_valid || out_ready;
  assign from_body = load && (count != '0);
  assign bypass = BYPASS && load && (count == '0) && push;
  assign into_body = push && !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      out_valid <= 1'b0;
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (load) begin
        out_valid <= have_next;
      end
      if (from_body) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (into_body) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(into_body) - COUNT_BITS'(from_body);
    end
  end

  // port register, cleared in reset so that the port fields are known
  logic head_clock;

  sfe_clock_gate u_head_gate (
    .clk(clk),
    .enable(!rst_n || (load && have_next)),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= next_data;
    end
  end

  // body entries
  for (genvar position = 0; position < DEPTH; position++) begin : g_body
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    sfe_clock_gate u_gate (
      .clk(clk),
      .enable(into_body && (write_pointer == POINTER_BITS'(position))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign body[position] = entry;
  end

endmodule
