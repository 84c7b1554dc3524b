// Value unpacker

module sfe_unpack
  import sfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [1:0][255:0]       read_data,
  input  logic                    read_valid,
  input  logic                    read_buffer,
  input  logic                    read_fresh,
  input  logic                    read_same,
  input  logic [7:0]              read_shift,
  input  logic [8:0]              read_row,
  input  logic [3:0]              read_count,

  input  logic [1:0][5:0]         page_container,
  input  predicate_t [1:0]        page_predicate,

  output logic [LANES-1:0][31:0]  value,
  output logic                    value_valid,
  output logic                    value_buffer,
  output logic [8:0]              value_row,
  output logic [3:0]              value_count
);

  localparam int ALIGNED_BITS = 32 * LANES;

  // capture both macro outputs
  logic [1:0][255:0] word_q;

  always_ff @(posedge clk) begin
    word_q <= read_data;
  end

  // follow the buffer of the newest word
  logic newest_buffer;
  logic align_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_buffer <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      align_valid <= read_valid;
      if (read_fresh) begin
        newest_buffer <= read_buffer;
      end
    end
  end

  // carry the scan control
  logic       align_buffer;
  logic       align_same;
  logic [7:0] align_shift;
  logic [8:0] align_row;
  logic [3:0] align_count;

  always_ff @(posedge clk) begin
    align_buffer <= read_buffer;
    align_same <= read_same;
    align_shift <= read_shift;
    align_row <= read_row;
    align_count <= read_count;
  end

  logic [255:0] newest;

  assign newest = newest_buffer ? word_q[1] : word_q[0];

  // Copy the newest word in the cycle that a fresh word enters the
  // registers, so that previous holds the word before it.
  logic         previous_clk;
  logic [255:0] previous;

  sfe_clock_gate u_previous_gate (
    .clk(clk),
    .enable(read_fresh),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= newest;
  end

  // align the first value of the cycle to bit 0
  logic [255:0]            low_word;
  logic [511:0]            window;
  logic [ALIGNED_BITS-1:0] shifted;

  assign low_word = align_same ? newest : previous;
  assign window = {newest, low_word};
  assign shifted = ALIGNED_BITS'(window >> align_shift);

  logic [ALIGNED_BITS-1:0] aligned;
  logic                    field_valid;
  logic                    field_buffer;
  logic [8:0]              field_row;
  logic [3:0]              field_count;

  always_ff @(posedge clk) begin
    aligned <= shifted;
    field_buffer <= align_buffer;
    field_row <= align_row;
    field_count <= align_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= align_valid;
    end
  end

  // Shift lane i by i times the container, one container bit a level, so
  // that each level is a fixed shift and a 2:1 mux. Each lane has its own
  // copy of the container to keep the select fanout low.
  logic [LANES-1:0][31:0] field;

  always_ff @(posedge clk) begin
    field[0] <= aligned[31:0];
  end

  for (genvar lane = 1; lane < LANES; lane++) begin : g_field
    logic [5:0]              field_container;
    logic [ALIGNED_BITS-1:0] by32;
    logic [ALIGNED_BITS-1:0] by16;
    logic [ALIGNED_BITS-1:0] by8;
    logic [ALIGNED_BITS-1:0] by4;
    logic [ALIGNED_BITS-1:0] by2;
    logic [31:0]             by1;

    always_ff @(posedge clk) begin
      field_container <= page_container[align_buffer];
    end

    assign by32 = field_container[5] ? aligned >> (32 * lane) : aligned;
    assign by16 = field_container[4] ? by32 >> (16 * lane) : by32;
    assign by8 = field_container[3] ? by16 >> (8 * lane) : by16;
    assign by4 = field_container[2] ? by8 >> (4 * lane) : by8;
    assign by2 = field_container[1] ? by4 >> (2 * lane) : by4;
    assign by1 = 32'(field_container[0] ? by2 >> lane : by2);

    always_ff @(posedge clk) begin
      field[lane] <= by1;
    end
  end

  // decode the width for extension
  logic [5:0]  field_width;
  logic [31:0] keep;
  logic [31:0] sign_position;
  logic        extend_signed;

  assign field_width = page_predicate[field_buffer].width;

  always_ff @(posedge clk) begin
    for (int position = 0; position < 32; position++) begin
      keep[position] <= position < field_width;
      sign_position[position] <= 6'(position + 1) == field_width;
    end
    extend_signed <= page_predicate[field_buffer].is_signed;
    value_buffer <= field_buffer;
    value_row <= field_row;
    value_count <= field_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= field_valid;
    end
  end

  // Extend each value, then invert bit 31 of a signed value so that the
  // lanes compare every column as unsigned.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_extend
    logic        sign;
    logic [31:0] extended;

    assign sign = extend_signed && |(field[lane] & sign_position);

    for (genvar position = 0; position < 32; position++) begin : g_bit
      assign extended[position] = keep[position] ? field[lane][position] : sign;
    end

    assign value[lane] = {extended[31] ^ extend_signed, extended[30:0]};
  end

endmodule
