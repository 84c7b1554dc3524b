// Scan shift bench

`timescale 1ns / 1ps

module scan_tb;

  localparam int MAX_CHAINS = 24;
  localparam realtime PERIOD = 10ns;

  logic                  clk;
  logic                  scan_en;
  logic                  scan_mode;
  logic [MAX_CHAINS-1:0] scan_in;
  logic [MAX_CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the shift clock at 100 MHz
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = ~clk;
    end
  end

  int chains;
  int file_length [MAX_CHAINS];
  int file_parity [MAX_CHAINS];
  int longest;
  logic [MAX_CHAINS-1:0] sent [$];
  logic [MAX_CHAINS-1:0] seen [$];
  logic [MAX_CHAINS-1:0] rest;
  logic [63:0] random_state;

  // Read each chain's length and parity from the chain file
  task automatic read_expected();
    string path;
    int handle;
    int chain;
    int length;
    int parity;
    if (!$value$plusargs("expect=%s", path)) begin
      $display("scan: ERROR no +expect file");
      $display("SCAN FAIL");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan: ERROR can't open %s", path);
      $display("SCAN FAIL");
      $finish;
    end
    chains = 0;
    longest = 0;
    while ($fscanf(handle, "%d %d %d", chain, length, parity) == 3) begin
      if (chain != chains || chain >= MAX_CHAINS) begin
        $display("scan: ERROR chain %0d out of order in %s", chain, path);
        $display("SCAN FAIL");
        $finish;
      end
      file_length[chain] = length;
      file_parity[chain] = parity;
      if (length > longest) begin
        longest = length;
      end
      chains++;
    end
    $fclose(handle);
    if (chains == 0) begin
      $display("scan: ERROR no chain in %s", path);
      $display("SCAN FAIL");
      $finish;
    end
  endtask

  // Shift one word in and sample the outputs after the edge
  task automatic shift(input logic [MAX_CHAINS-1:0] word);
    scan_in = word;
    @(posedge clk);
    @(negedge clk);
    seen.push_back(scan_out);
  endtask

  function automatic logic [MAX_CHAINS-1:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[MAX_CHAINS-1:0];
  endfunction

  initial begin
    int fill;
    int pattern;
    int failures;
    int length;
    int wrong;
    int compared;
    int unknown;
    logic fill_value;
    logic expected;

    read_expected();
    random_state = 64'h5ca9_1f3e_77d2_0b41;
    if ($value$plusargs("seed=%d", fill)) begin
      random_state ^= 64'(fill) * 64'h9e37_79b9_7f4a_7c15;
    end

    // Enter shift mode from an unknown state
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    @(negedge clk);

    // Fill every chain with zeros
    fill = 2 * longest + 64;
    $display("scan: %0d chains, longest %0d flops in the chain file, filling with %0d zeros", chains, longest, fill);
    repeat (fill) begin
      shift('0);
    end
    rest = seen[$];
    seen.delete();

    // Shift a marker and then random bits
    pattern = 2 * longest + 64;
    $display("scan: shifting a marker and %0d random bits", pattern - 1);
    sent.push_back('1);
    shift('1);
    for (int t = 1; t < pattern; t++) begin
      sent.push_back(next_random());
      shift(sent[t]);
    end

    // Judge each chain
    failures = 0;
    for (int k = 0; k < chains; k++) begin
      fill_value = rest[k];
      length = 0;
      unknown = 0;
      for (int t = 0; t < pattern; t++) begin
        if ($isunknown(seen[t][k])) begin
          unknown++;
        end else if (length == 0 && seen[t][k] !== fill_value) begin
          length = t + 1;
        end
      end
      wrong = 0;
      compared = 0;
      if (length > 0) begin
        for (int t = length - 1; t < pattern; t++) begin
          expected = sent[t - length + 1][k] ^ fill_value;
          compared++;
          if (seen[t][k] !== expected) begin
            wrong++;
          end
        end
      end
      if ($isunknown(fill_value) || unknown > 0 || length == 0) begin
        failures++;
        $display("FAIL  chain %2d  scan_out unknown after the fill or in %0d of %0d cycles, marker %s",
          k, unknown, pattern, length > 0 ? "seen" : "never seen");
      end else if (length != file_length[k] || fill_value != file_parity[k] || wrong > 0) begin
        failures++;
        $display("FAIL  chain %2d  %0d flops (file %0d), inverted %0d (file %0d), %0d of %0d bits wrong",
          k, length, file_length[k], fill_value, file_parity[k], wrong, compared);
      end else begin
        $display("PASS  chain %2d  %0d flops (file %0d), inverted %0d (file %0d), %0d of %0d bits wrong",
          k, length, file_length[k], fill_value, file_parity[k], wrong, compared);
      end
    end

    $display("scan: %0d chains, %0d failed", chains, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
