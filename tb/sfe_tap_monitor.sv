// TAP output monitor

module sfe_tap_monitor #(
  parameter bit ENABLE_PORT = 1'b1
) (
  input logic tck,
  input logic trst_n,
  input logic tms,
  input logic tdo,
  input logic tdo_en
);

  import sfe_bench_pkg::*;

  // Outputs are judged this long after each edge. A change must come within
  // the same time of a falling TCK edge or of trst_n falling.
  localparam realtime SETTLE = 1ns;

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

  tap_state_t state;
  bit         known;
  bit         enable;
  realtime    last_fall;
  realtime    last_reset;
  realtime    changes [$];
  int         edges;
  int         mismatches;

  initial begin
    state = TEST_LOGIC_RESET;
    known = 1'b0;
    enable = 1'b0;
    last_fall = 0;
    last_reset = 0;
    edges = 0;
    mismatches = 0;
  end

  function automatic tap_state_t next_state(tap_state_t from, logic mode);
    case (from)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: return mode ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  endfunction

  function automatic void mismatch(string message);
    mismatches++;
    fail($sformatf("tap monitor: %s", message));
  endfunction

  // Compare the outputs with the model, and every change since the last
  // check with the edges that may cause one
  function automatic void judge(string moment, bit counted);
    foreach (changes[index]) begin
      if (!(changes[index] >= last_fall && changes[index] - last_fall < SETTLE)
          && !(changes[index] >= last_reset && changes[index] - last_reset < SETTLE)) begin
        mismatch($sformatf("tdo or tdo_en changed at %0.3f ns, away from a falling TCK edge and from trst_n", changes[index] / 1ns));
      end
    end
    changes.delete();
    if (!known) begin
      return;
    end
    edges += counted;
    if (ENABLE_PORT && tdo_en !== enable) begin
      mismatch($sformatf("tdo_en is %b %s in %s, expected %b", tdo_en, moment, state.name(), enable));
    end
    if (!enable && tdo !== 1'b0) begin
      mismatch($sformatf("tdo is %b %s in %s, outside Shift-IR and Shift-DR", tdo, moment, state.name()));
    end
    if (enable && $isunknown(tdo)) begin
      mismatch($sformatf("tdo is %b %s in %s", tdo, moment, state.name()));
    end
  endfunction

  // controller model, reset by trst_n alone
  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      state = TEST_LOGIC_RESET;
      known = 1'b1;
      enable = 1'b0;
      last_reset = $realtime;
    end else if (known) begin
      state = next_state(state, tms);
    end
  end

  // enable, loaded on the falling edge
  always @(negedge tck) begin
    last_fall = $realtime;
    if (known && trst_n === 1'b1) begin
      enable = (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  always @(tdo or tdo_en) begin
    changes.push_back($realtime);
  end

  always @(posedge tck) begin
    #(SETTLE);
    judge("after a rising TCK edge", 1'b1);
  end

  always @(negedge tck) begin
    #(SETTLE);
    judge("after a falling TCK edge", 1'b1);
  end

  always @(negedge trst_n) begin
    #(SETTLE);
    judge("under trst_n", 1'b0);
  end

  function automatic void summary();
    if (ENABLE_PORT) begin
      info($sformatf("tap monitor: tdo_en and tdo checked at %0d TCK edges, %0d mismatches", edges, mismatches));
    end else begin
      info($sformatf("tap monitor: tdo checked at %0d TCK edges, %0d mismatches; no tdo_en port in this build", edges, mismatches));
    end
  endfunction

endmodule
