// Output queue unit bench

module tb_out_queue;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  int cycle = 0;
  int errors = 0;
  int seed = 1;
  int ready_percent = 60;
  int push_percent = 50;
  bit corrupt_reference = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic error(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // One queue of each kind that the top has, at its depth: the fetch queue,
  // which lets a push pass to an empty port register, and the bitmap queue,
  // which does not.
  localparam int FETCH_WIDTH = 32;
  localparam int FETCH_DEPTH = 4;
  localparam int BITMAP_WIDTH = 91;
  localparam int BITMAP_DEPTH = 3;

  logic                     enable = 1'b1;
  logic                     fetch_push = 1'b0;
  logic [FETCH_WIDTH-1:0]   fetch_push_data = '0;
  logic [2:0]               fetch_count;
  logic                     fetch_valid;
  logic [FETCH_WIDTH-1:0]   fetch_data;
  logic                     fetch_ready = 1'b0;

  logic                     bitmap_push = 1'b0;
  logic [BITMAP_WIDTH-1:0]  bitmap_push_data = '0;
  logic [1:0]               bitmap_count;
  logic                     bitmap_valid;
  logic [BITMAP_WIDTH-1:0]  bitmap_data;
  logic                     bitmap_ready = 1'b0;

  sfe_out_queue #(
    .WIDTH(FETCH_WIDTH),
    .DEPTH(FETCH_DEPTH),
    .BYPASS(1'b1)
  ) fetch_queue (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .scan_en(1'b0),
    .push(fetch_push),
    .push_data(fetch_push_data),
    .count(fetch_count),
    .out_valid(fetch_valid),
    .out_data(fetch_data),
    .out_ready(fetch_ready)
  );

  sfe_out_queue #(
    .WIDTH(BITMAP_WIDTH),
    .DEPTH(BITMAP_DEPTH),
    .BYPASS(1'b0)
  ) bitmap_queue (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .scan_en(1'b0),
    .push(bitmap_push),
    .push_data(bitmap_push_data),
    .count(bitmap_count),
    .out_valid(bitmap_valid),
    .out_data(bitmap_data),
    .out_ready(bitmap_ready)
  );

  // Reference of one queue: entries in order, the port register as the
  // head. A push into a queue whose body is empty reaches the port in the
  // next cycle where BYPASS is set and the port register is free or leaves.
  // Without BYPASS it spends a cycle in the body first.
  class reference #(int WIDTH = 8, int DEPTH = 2, bit BYPASS = 1'b1);
    logic [WIDTH-1:0] body[$];
    logic             valid;
    logic [WIDTH-1:0] head;

    function void clear();
      body.delete();
      valid = 1'b0;
    endfunction

    // state after a clock edge with these inputs
    function void step(input bit push, input logic [WIDTH-1:0] data, input bit ready);
      bit leave;
      leave = !valid || ready;
      if (leave) begin
        if (body.size() != 0) begin
          head = body.pop_front();
          valid = 1'b1;
          if (push) begin
            body.push_back(data);
          end
        end else if (push && BYPASS) begin
          head = data;
          valid = 1'b1;
        end else begin
          valid = 1'b0;
          if (push) begin
            body.push_back(data);
          end
        end
      end else if (push) begin
        body.push_back(data);
      end
    endfunction
  endclass

  reference #(FETCH_WIDTH, FETCH_DEPTH, 1'b1)    fetch_model = new();
  reference #(BITMAP_WIDTH, BITMAP_DEPTH, 1'b0)  bitmap_model = new();

  int fetch_taken = 0;
  int bitmap_taken = 0;
  int fetch_stalled = 0;
  int bitmap_stalled = 0;
  int fetch_bypassed = 0;
  int fetch_full = 0;
  int bitmap_full = 0;

  // Compare the ports and the counts after every edge.
  task automatic compare();
    if (fetch_valid !== fetch_model.valid) begin
      error($sformatf("fetch valid %b, expected %b", fetch_valid, fetch_model.valid));
    end else if (fetch_valid && fetch_data !== fetch_model.head) begin
      error($sformatf("fetch data %h, expected %h", fetch_data, fetch_model.head));
    end
    if (fetch_count !== 3'(fetch_model.body.size())) begin
      error($sformatf("fetch count %0d, expected %0d", fetch_count, fetch_model.body.size()));
    end
    if (bitmap_valid !== bitmap_model.valid) begin
      error($sformatf("bitmap valid %b, expected %b", bitmap_valid, bitmap_model.valid));
    end else if (bitmap_valid && bitmap_data !== bitmap_model.head) begin
      error($sformatf("bitmap data %h, expected %h", bitmap_data, bitmap_model.head));
    end
    if (bitmap_count !== 2'(bitmap_model.body.size())) begin
      error($sformatf("bitmap count %0d, expected %0d", bitmap_count, bitmap_model.body.size()));
    end
  endtask

  function automatic logic [BITMAP_WIDTH-1:0] random_bitmap();
    logic [BITMAP_WIDTH-1:0] value;
    for (int bit_index = 0; bit_index < BITMAP_WIDTH; bit_index += 32) begin
      value[bit_index +: 32] = $urandom();
    end
    return value;
  endfunction

  // Drive one cycle: the writer pushes only below the queue's depth.
  task automatic drive(input int push_chance, input int ready_chance);
    @(negedge clk);
    fetch_push = (fetch_count < 3'(FETCH_DEPTH)) && (($urandom() % 100) < push_chance);
    fetch_push_data = $urandom();
    fetch_ready = ($urandom() % 100) < ready_chance;
    bitmap_push = (bitmap_count < 2'(BITMAP_DEPTH)) && (($urandom() % 100) < push_chance);
    bitmap_push_data = random_bitmap();
    bitmap_ready = ($urandom() % 100) < ready_chance;
    @(posedge clk);
    if (fetch_valid && fetch_ready) begin
      fetch_taken++;
    end
    if (fetch_valid && !fetch_ready) begin
      fetch_stalled++;
    end
    if (fetch_push && fetch_count == 3'd0 && (!fetch_valid || fetch_ready)) begin
      fetch_bypassed++;
    end
    if (fetch_count == 3'(FETCH_DEPTH)) begin
      fetch_full++;
    end
    if (bitmap_valid && bitmap_ready) begin
      bitmap_taken++;
    end
    if (bitmap_valid && !bitmap_ready) begin
      bitmap_stalled++;
    end
    if (bitmap_count == 2'(BITMAP_DEPTH)) begin
      bitmap_full++;
    end
    fetch_model.step(fetch_push, fetch_push_data, fetch_ready);
    bitmap_model.step(bitmap_push, bitmap_push_data, bitmap_ready);
    if (corrupt_reference && fetch_taken == 100) begin
      fetch_model.head[3] = !fetch_model.head[3];
      corrupt_reference = 1'b0;
    end
    #0.1;
    compare();
  endtask

  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    fetch_push = 1'b0;
    bitmap_push = 1'b0;
    repeat (2) @(posedge clk);
    fetch_model.clear();
    bitmap_model.clear();
    #0.1;
    compare();
    if (fetch_data !== '0 || bitmap_data !== '0) begin
      error($sformatf("port data %h and %h in reset, expected zero", fetch_data, bitmap_data));
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    corrupt_reference = $test$plusargs("corrupt_reference");
    void'($urandom(seed));

    $display("out_queue: reset");
    reset_both();

    $display("out_queue: %0d%% pushes, %0d%% ready", push_percent, ready_percent);
    repeat (4000) begin
      drive(push_percent, ready_percent);
    end

    $display("out_queue: ready always high");
    repeat (1000) begin
      drive(push_percent, 100);
    end

    $display("out_queue: long stalls fill both queues");
    repeat (20) begin
      repeat (12) drive(90, 0);
      repeat (12) drive(10, 100);
    end

    $display("out_queue: enable low clears the queues");
    @(negedge clk);
    enable = 1'b0;
    fetch_push = 1'b0;
    bitmap_push = 1'b0;
    @(posedge clk);
    fetch_model.clear();
    bitmap_model.clear();
    #0.1;
    compare();
    @(negedge clk);
    enable = 1'b1;
    repeat (2000) begin
      drive(push_percent, ready_percent);
    end

    $display("out_queue: reset in mid-traffic");
    reset_both();
    repeat (1000) begin
      drive(push_percent, ready_percent);
    end

    $display("FIGURE fetch_taken %0d fetch_stalled %0d fetch_bypassed %0d fetch_full %0d",
             fetch_taken, fetch_stalled, fetch_bypassed, fetch_full);
    $display("FIGURE bitmap_taken %0d bitmap_stalled %0d bitmap_full %0d",
             bitmap_taken, bitmap_stalled, bitmap_full);
    if (fetch_bypassed == 0 || fetch_full == 0 || bitmap_full == 0 || fetch_stalled == 0 || bitmap_stalled == 0) begin
      error("a case was never reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
