// Memory BIST sequencer

module sfe_mbist #(
  parameter int LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_async,
  output logic        bist_run,
  output logic        bist_valid,
  output logic        bist_write,
  output logic        bist_invert,
  output logic [7:0]  bist_addr,
  output logic        bist_clear,
  input  logic [13:0] fail_in,
  output logic        done,
  output logic        pass,
  output logic        busy,
  output logic [13:0] fail_map
);

  // Start on a rising start level. Both the synchronizer and the previous
  // value reset to 1, so that a level already high at reset release is
  // taken as old and starts nothing.
  logic start_level;
  logic start_previous;
  logic start_pulse;

  sfe_sync #(
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_async),
    .q(start_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_level;
    end
  end

  assign start_pulse = start_level && !start_previous;

  // March C- cursor: element, address and first or second operation.
  // Elements 1 to 4 read then write each address, 3 and 4 going down.
  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN,
    FINISHED
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic       second;

  logic       two_ops;
  logic       descending;
  logic       at_end;

  assign two_ops = (element >= 3'd1) && (element <= 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign at_end = descending ? (bist_addr == 8'h00) : (bist_addr == 8'hFF);

  // next operation
  logic [2:0] next_element;
  logic       next_second;
  logic [7:0] next_address;
  logic       next_write;
  logic       next_invert;
  logic       last_op;

  always_comb begin
    next_element = element;
    next_second = 1'b0;
    next_address = bist_addr;
    last_op = 1'b0;
    if (two_ops && !second) begin
      next_second = 1'b1;
    end else if (at_end) begin
      next_element = element + 3'd1;
      last_op = (element == 3'd5);
      if (element == 3'd2 || element == 3'd3) begin
        next_address = 8'hFF;
      end else begin
        next_address = 8'h00;
      end
    end else if (descending) begin
      next_address = bist_addr - 8'd1;
    end else begin
      next_address = bist_addr + 8'd1;
    end
  end

  // Elements 2 and 4 read ones, and every write stores the opposite of
  // its element's read background.
  always_comb begin
    next_write = (next_element == 3'd0) || next_second;
    next_invert = (next_element == 3'd2) || (next_element == 3'd4);
    if (next_second) begin
      next_invert = !next_invert;
    end
  end

  // drain until the last compare is back
  localparam int COUNT_BITS = $clog2(LATENCY + 1);

  logic [COUNT_BITS-1:0] drain_count;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= 3'd0;
      second <= 1'b0;
      drain_count <= '0;
      bist_run <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_invert <= 1'b0;
      bist_addr <= 8'h00;
      bist_clear <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      case (phase)
        IDLE, FINISHED: begin
          if (start_pulse) begin
            phase <= CLEAR;
            bist_run <= 1'b1;
            bist_clear <= 1'b1;
            done <= 1'b0;
            busy <= 1'b1;
          end
        end
        CLEAR: begin
          phase <= MARCH;
          bist_clear <= 1'b0;
          bist_valid <= 1'b1;
          element <= 3'd0;
          second <= 1'b0;
          bist_addr <= 8'h00;
          bist_write <= 1'b1;
          bist_invert <= 1'b0;
        end
        MARCH: begin
          if (last_op) begin
            phase <= DRAIN;
            bist_valid <= 1'b0;
            drain_count <= COUNT_BITS'(LATENCY - 1);
          end else begin
            element <= next_element;
            second <= next_second;
            bist_addr <= next_address;
            bist_write <= next_write;
            bist_invert <= next_invert;
          end
        end
        DRAIN: begin
          if (drain_count == '0) begin
            phase <= FINISHED;
            done <= 1'b1;
            busy <= 1'b0;
          end else begin
            drain_count <= drain_count - 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Load pass and the map only in the cycle in which done rises, and keep
  // them through resets and later starts. The TAP samples them whenever
  // its copy of done is high, so they must never move while done may be
  // seen there. A reset clears done alone, which hides them.
  always_ff @(posedge clk) begin
    if (phase == DRAIN && drain_count == '0) begin
      pass <= ~|fail_in;
      fail_map <= fail_in;
    end
  end

endmodule
