// JTAG test access port

module sfe_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        bist_busy,
  input  logic [13:0] bist_fail_map
);

  import sfe_pkg::*;

  // Identification code
  // The version field (bits 31 to 28) is the silicon revision: 1 up to
  // release 1.4, 2 for the metal-only revision of release 1.5 and 3 from
  // the base-layer spin of release 1.6.
  localparam logic [31:0] IDCODE = 32'h35FE_0001;

  // controller states in the customary encoding
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE = 4'hC,
    SELECT_DR_SCAN = 4'h7,
    CAPTURE_DR = 4'h6,
    SHIFT_DR = 4'h2,
    EXIT1_DR = 4'h1,
    PAUSE_DR = 4'h3,
    EXIT2_DR = 4'h0,
    UPDATE_DR = 4'h5,
    SELECT_IR_SCAN = 4'h4,
    CAPTURE_IR = 4'hE,
    SHIFT_IR = 4'hA,
    EXIT1_IR = 4'h9,
    PAUSE_IR = 4'hB,
    EXIT2_IR = 4'h8,
    UPDATE_IR = 4'hD
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // BIST status into the tck domain
  logic done_sync;
  logic busy_sync;

  sfe_sync u_done_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(bist_done),
    .q(done_sync)
  );

  sfe_sync u_busy_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(bist_busy),
    .q(busy_sync)
  );

  // Take pass and the map only while the synchronized done is high. The
  // sequencer changes them only in the cycle in which done rises.
  logic        done_held;
  logic        busy_held;
  logic        pass_held;
  logic [13:0] map_held;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_held <= 1'b0;
      busy_held <= 1'b0;
      pass_held <= 1'b0;
      map_held <= '0;
    end else begin
      done_held <= done_sync;
      busy_held <= busy_sync;
      pass_held <= done_sync && bist_pass;
      map_held <= done_sync ? bist_fail_map : '0;
    end
  end

  // instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0101;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // data registers share one shift register, entered at the selected length
  logic [31:0] data_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= IDCODE;
        IR_BIST_CTRL: data_shift <= {31'd0, bist_start};
        IR_BIST_STATUS: data_shift <= {29'd0, busy_held, pass_held, done_held};
        IR_BIST_FAIL: data_shift <= {18'd0, map_held};
        default: data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: data_shift <= {tdi, data_shift[31:1]};
        IR_BIST_STATUS: data_shift[2:0] <= {tdi, data_shift[2:1]};
        IR_BIST_FAIL: data_shift[13:0] <= {tdi, data_shift[13:1]};
        default: data_shift[0] <= tdi;
      endcase
    end
  end

  // BIST start bit
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL) begin
      bist_start <= data_shift[0];
    end
  end

  // test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // output enable, high through Shift-IR and Shift-DR
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
