// Register pipeline

module sfe_pipe #(
  parameter int STAGES = 1,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (STAGES == 0) begin : g_wire
    assign q = d;
  end else begin : g_stages
    logic [STAGES-1:0][WIDTH-1:0] stage;
    logic                         active;
    logic                         stage_clock;

    // Stop the clock while every bit on the way is 0, since each stage
    // would load 0. The clock also runs during reset, so the stages clear
    // from an unknown power-up state.
    assign active = !rst_n || (d != '0) || (stage != '0);

    sfe_clock_gate u_gate (
      .clk(clk),
      .enable(active),
      .test_enable(scan_en),
      .gated_clk(stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage[0] <= d;
        for (int index = 1; index < STAGES; index++) begin
          stage[index] <= stage[index-1];
        end
      end
    end

    assign q = stage[STAGES-1];
  end

endmodule
