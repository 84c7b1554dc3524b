// TAP monitor of the BIST run

module bist_tap_monitor (
  input logic clk,
  input logic tck,
  input logic trst_n,
  input logic tms,
  input logic tdi,
  input logic tdo,
  input logic tdo_en
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BIST_FAIL = 4'b1010;

  typedef enum {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_in;
  logic [31:0] data_out;
  int          bits;
  longint      cycle;

  // tdo_en model: loaded at each falling TCK edge, high in Shift-IR and
  // Shift-DR, cleared by trst_n
  logic        enable;
  bit          reset_seen;
  int          enable_edges;
  int          enable_mismatches;

  initial begin
    cycle = 0;
    enable = 1'b0;
    reset_seen = 1'b0;
    enable_edges = 0;
    enable_mismatches = 0;
  end

  always @(posedge clk) begin
    cycle++;
  end

  // Report what each data scan wrote or read at its Update-DR
  task automatic report();
    case (instruction)
      IR_IDCODE: $display("[%0d] bist monitor: IDCODE 0x%08x", cycle, data_out);
      IR_BIST_CTRL: $display("[%0d] bist monitor: BIST_CTRL start %0d", cycle, data_in[0]);
      IR_BIST_STATUS: $display("[%0d] bist monitor: BIST_STATUS %03b", cycle, data_out[2:0]);
      IR_BIST_FAIL: $display("[%0d] bist monitor: BIST_FAIL 0x%04x after %0d bits", cycle, data_out[13:0], bits);
      default: $display("[%0d] bist monitor: BYPASS as %04b, 0x%08x in, 0x%08x out, %0d bits", cycle, instruction, data_in, data_out, bits);
    endcase
  endtask

  // Follow the controller, sampling tdi and tdo at the rising edge
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IR_IDCODE;
          state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        end
        RUN_TEST_IDLE: state <= tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        SELECT_DR_SCAN: state <= tms ? SELECT_IR_SCAN : CAPTURE_DR;
        CAPTURE_DR: begin
          bits <= 0;
          data_in <= '0;
          data_out <= '0;
          state <= tms ? EXIT1_DR : SHIFT_DR;
        end
        SHIFT_DR: begin
          if (bits < 32) begin
            data_in[bits] <= tdi;
            data_out[bits] <= tdo;
          end
          bits <= bits + 1;
          state <= tms ? EXIT1_DR : SHIFT_DR;
        end
        EXIT1_DR: state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: begin
          report();
          state <= tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        end
        SELECT_IR_SCAN: state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR: state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: begin
          instruction_shift <= {tdi, instruction_shift[3:1]};
          state <= tms ? EXIT1_IR : SHIFT_IR;
        end
        EXIT1_IR: state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: state <= tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR: begin
          instruction <= instruction_shift;
          state <= tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        end
        default: state <= TEST_LOGIC_RESET;
      endcase
    end
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      enable <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      enable <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // Judge tdo_en at the netlist's pin 1 ns after every TCK edge
  task automatic judge_enable(string moment);
    if (!reset_seen) begin
      return;
    end
    enable_edges++;
    if (tdo_en !== enable) begin
      enable_mismatches++;
      if (enable_mismatches <= 10) begin
        $display("[%0d] bist monitor: tdo_en is %b after a %s TCK edge in %s, expected %b", cycle, tdo_en, moment, state.name(), enable);
      end
    end
  endtask

  always @(posedge tck) begin
    #(1ns);
    judge_enable("rising");
  end

  always @(negedge tck) begin
    #(1ns);
    judge_enable("falling");
  end

  final begin
    $display("bist monitor: tdo_en checked at %0d TCK edges, %0d mismatches", enable_edges, enable_mismatches);
  end

endmodule
