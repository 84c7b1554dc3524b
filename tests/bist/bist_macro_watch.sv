// Unknown watch of a macro port

module bist_macro_watch #(
  parameter int ADDRESS_BITS = 6
) (
  input logic                    armed,
  input logic                    clock,
  input logic                    select,
  input logic                    write,
  input logic [ADDRESS_BITS-1:0] address
);

  string path;
  int    clock_unknowns;
  int    command_unknowns;

  initial begin
    path = $sformatf("%m");
    clock_unknowns = 0;
    command_unknowns = 0;
  end

  always @(clock) begin
    if (armed && $isunknown(clock)) begin
      clock_unknowns++;
      if (clock_unknowns == 1) begin
        $display("[%0.3f ns] bist watch: %s: clock is %b", $realtime / 1ns, path, clock);
      end
    end
  end

  // Command at each rising clock edge: the select, and with it the write
  // enable and address
  always @(posedge clock) begin
    if (armed && ($isunknown(select) || (select && ($isunknown(write) || $isunknown(address))))) begin
      command_unknowns++;
      if (command_unknowns == 1) begin
        $display("[%0.3f ns] bist watch: %s: command select %b, write %b, address %b", $realtime / 1ns, path, select, write, address);
      end
    end
  end

  final begin
    $display("bist watch: %s: clock unknown %0d times, command unknown at %0d edges", path, clock_unknowns, command_unknowns);
  end

endmodule
