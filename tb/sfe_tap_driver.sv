// TAP driver

module sfe_tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // Drive after the falling edge and sample tdo at the rising edge, since
  // the TAP changes tdo on the falling edge.
  task automatic step(input bit mode, input bit data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) begin
      step(1'b0, 1'b0, unused);
    end
  endtask

  // Five cycles with tms high reach Test-Logic-Reset from any state. The
  // last cycle, with tms low, enters Run-Test/Idle.
  task automatic reset_by_tms(input bit data = 1'b0);
    logic unused;
    repeat (5) begin
      step(1'b1, data, unused);
    end
    step(1'b0, 1'b0, unused);
  endtask

  // walk the controller, tms and tdi from bit 0 on
  task automatic walk(input logic [15:0] modes, input logic [15:0] data, input int steps);
    logic unused;
    for (int position = 0; position < steps; position++) begin
      step(modes[position], data[position], unused);
    end
  endtask

  // Shift bits through a register, from Shift-xR to Exit1-xR. After bit
  // pause_at the scan passes through Pause-xR and Exit2-xR.
  task automatic shift(input int bits, input logic [31:0] data, output logic [31:0] captured, input int pause_at);
    logic sampled;
    logic unused;
    captured = '0;
    for (int position = 0; position < bits; position++) begin
      step(position == bits - 1 || position == pause_at, data[position], sampled);
      captured[position] = sampled;
      if (position == pause_at && position < bits - 1) begin
        step(1'b0, 1'b0, unused);
        step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
      end
    end
  endtask

  // instruction scan from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured, input int pause_at = -1);
    logic unused;
    logic [31:0] bits;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    shift(4, {28'd0, code}, bits, pause_at);
    captured = bits[3:0];
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // data scan from Run-Test/Idle up to Update-DR
  task automatic scan_dr_to_update(input int bits, input logic [31:0] data, output logic [31:0] captured, input int pause_at = -1);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    shift(bits, data, captured, pause_at);
    step(1'b1, 1'b0, unused);
  endtask

  // data scan from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_dr(input int bits, input logic [31:0] data, output logic [31:0] captured, input int pause_at = -1);
    logic unused;
    scan_dr_to_update(bits, data, captured, pause_at);
    step(1'b0, 1'b0, unused);
  endtask

endmodule
