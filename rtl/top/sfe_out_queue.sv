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
  logic                        stored;
  logic                        have_next;
  logic [WIDTH-1:0]            next_data;
  logic                        load;

  // The ready input must act in its own cycle and arrives late, so every
  // next state is computed from registers and the writer twice, once for
  // a cycle in which the head leaves and once for one in which it stays.
  // The ready input then selects between the two at the last gate.
  assign stored = (count != '0);
  assign have_next = stored || (BYPASS && push);
  assign next_data = stored ? body[read_pointer] : push_data;
  assign load = !out_valid || out_ready;

  // next states when the head leaves
  logic                    leave_into_body;
  logic [COUNT_BITS-1:0]   leave_count;
  logic [POINTER_BITS-1:0] leave_read_pointer;
  logic [POINTER_BITS-1:0] leave_write_pointer;

  assign leave_into_body = push && !(BYPASS && !stored);
  assign leave_count = count + COUNT_BITS'(leave_into_body) - COUNT_BITS'(stored);
  assign leave_read_pointer = !stored ? read_pointer
                              : (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign leave_write_pointer = !leave_into_body ? write_pointer
                               : (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;

  // next states when the head stays
  logic [COUNT_BITS-1:0]   stay_count;
  logic [POINTER_BITS-1:0] stay_write_pointer;

  assign stay_count = count + COUNT_BITS'(push);
  assign stay_write_pointer = !push ? write_pointer
                              : (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;

  // Clear both choices in reset or while disabled, so that the clear
  // doesn't stand between the select and the registers.
  localparam int STATE_BITS = 1 + COUNT_BITS + 2 * POINTER_BITS;

  logic                  clear;
  logic [STATE_BITS-1:0] leave_state;
  logic [STATE_BITS-1:0] stay_state;
  logic [STATE_BITS-1:0] next_state;

  assign clear = !rst_n || !enable;
  assign leave_state = clear ? '0 : {have_next, leave_count, leave_read_pointer, leave_write_pointer};
  assign stay_state = clear ? '0 : {1'b1, stay_count, read_pointer, stay_write_pointer};

  sfe_select #(
    .WIDTH(STATE_BITS)
  ) u_state_select (
    .select(load),
    .if_high(leave_state),
    .if_low(stay_state),
    .result(next_state)
  );

  always_ff @(posedge clk) begin
    {out_valid, count, read_pointer, write_pointer} <= next_state;
  end

  // Port register, cleared in reset so that the port fields are known. The
  // ready input chooses between the next entry and the held one at the
  // register's input.
  logic [WIDTH-1:0] head_leave;
  logic [WIDTH-1:0] head_stay;
  logic [WIDTH-1:0] head_next;

  assign head_leave = rst_n ? next_data : '0;
  assign head_stay = rst_n ? out_data : '0;

  sfe_select #(
    .WIDTH(WIDTH)
  ) u_head_select (
    .select(load),
    .if_high(head_leave),
    .if_low(head_stay),
    .result(head_next)
  );

  // The register's clock gate opens whenever an entry could load, from
  // registers and the writer alone.
  logic head_clock;

  sfe_clock_gate u_head_gate (
    .clk(clk),
    .enable(!rst_n || have_next),
    .test_enable(scan_en),
    .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= head_next;
  end

  // Body entries. Each push writes the entry at the write pointer, also
  // when it passes straight to the port register, so that no entry's clock
  // gate waits for the ready input. That entry is free, and the pointer
  // only moves when the entry is kept.
  for (genvar position = 0; position < DEPTH; position++) begin : g_body
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    sfe_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_pointer == POINTER_BITS'(position))),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_data;
    end

    assign body[position] = entry;
  end

endmodule
