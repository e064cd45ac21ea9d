// Unit testbench of the supplier predictor against a model of its counters
module tb_predictor;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_enable = 1'b0;
  logic [7:0] read_index = '0;
  logic [1:0] read_count;
  logic       train_valid = 1'b0;
  logic [7:0] train_index = '0;
  logic       train_supplied = 1'b0;

  always #0.5 clk = ~clk;

  predictor dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .read_index    (read_index),
    .read_count    (read_count),
    .train_valid   (train_valid),
    .train_index   (train_index),
    .train_supplied(train_supplied)
  );

  // Model: a training is written at the second edge after it is presented
  logic [1:0] model [256];
  logic       pending_valid = 1'b0;
  logic [7:0] pending_index = '0;
  logic       pending_up = 1'b0;
  logic [1:0] expect_count = '0;
  logic       expect_known = 1'b0;

  int errors = 0;
  int reads = 0;
  int trains = 0;
  int gated_edges = 0;
  int free_edges = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  task automatic clear_model();
    for (int i = 0; i < 256; i++) begin
      model[i] = 2'd0;
    end
    pending_valid = 1'b0;
  endtask

  // One cycle: check the read of the last cycle, then drive this one
  task automatic step(input logic train, input logic [7:0] index, input logic up, input logic [7:0] read);
    @(negedge clk);
    if (expect_known) begin
      reads++;
      if (read_count !== expect_count) begin
        fail($sformatf("read count %0d, expected %0d", read_count, expect_count));
      end
    end
    read_index = read;
    train_valid = train;
    train_index = train ? index : 8'($urandom);
    train_supplied = train ? up : 1'($urandom);
    expect_count = model[read];
    expect_known = rst_n;
    if (pending_valid) begin
      if (pending_up && model[pending_index] != 2'd3) begin
        model[pending_index] = model[pending_index] + 2'd1;
      end else if (!pending_up && model[pending_index] != 2'd0) begin
        model[pending_index] = model[pending_index] - 2'd1;
      end
    end
    pending_valid = train && rst_n;
    pending_index = index;
    pending_up = up;
    if (train && rst_n) begin
      trains++;
    end
  endtask

  // Group clocks: with test_enable low, at most the trained group gets an edge
  int group_edges [32];

  for (genvar g = 0; g < 32; g++) begin : g_watch
    always @(posedge dut.group_clock[g]) begin
      group_edges[g]++;
    end
  end

  always @(posedge clk) begin
    #0.2;
    if (rst_n && !test_enable) begin
      int count;
      count = 0;
      for (int g = 0; g < 32; g++) begin
        count += group_edges[g];
        group_edges[g] = 0;
      end
      gated_edges += count;
      free_edges += 32 - count;
      if (count > 1) begin
        fail($sformatf("%0d counter groups clocked in one cycle", count));
      end
    end else begin
      for (int g = 0; g < 32; g++) begin
        group_edges[g] = 0;
      end
    end
  end

  initial begin
    #100000;
    $fatal(1, "watchdog");
  end

  initial begin
    logic [7:0] hot;

    clear_model();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every entry starts at 0
    for (int i = 0; i < 256; i++) begin
      step(1'b0, '0, 1'b0, 8'(i));
    end

    // Saturation at both ends, read back to back with the trains
    hot = 8'($urandom);
    for (int i = 0; i < 6; i++) begin
      step(1'b1, hot, 1'b1, hot);
    end
    for (int i = 0; i < 6; i++) begin
      step(1'b1, hot, 1'b0, hot);
    end

    // Random trains and reads, half of the reads on recently trained entries
    for (int i = 0; i < 4000; i++) begin
      hot = 8'($urandom_range(15)) * 8'd17;
      step($urandom_range(3) != 0, $urandom_range(1) == 1 ? hot : 8'($urandom), $urandom_range(2) != 0,
           $urandom_range(1) == 1 ? hot : 8'($urandom));
    end

    // Scan enable opens every gate, and only the trained entry changes
    test_enable = 1'b1;
    for (int i = 0; i < 200; i++) begin
      step($urandom_range(1) == 1, 8'($urandom), $urandom_range(1) == 1, 8'($urandom));
    end
    test_enable = 1'b0;

    // Reset in mid-traffic, then a read and a train in the first cycle after
    for (int i = 0; i < 100; i++) begin
      step(1'b1, 8'($urandom), 1'b1, 8'($urandom));
    end
    @(negedge clk);
    rst_n = 1'b0;
    expect_known = 1'b0;
    train_valid = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    train_valid = 1'b0;
    clear_model();
    hot = 8'($urandom);
    step(1'b1, hot, 1'b1, hot);
    step(1'b1, hot, 1'b1, hot);
    step(1'b0, '0, 1'b0, hot);
    step(1'b0, '0, 1'b0, hot);
    for (int i = 0; i < 256; i++) begin
      step(1'b0, '0, 1'b0, 8'(i));
    end
    step(1'b0, '0, 1'b0, '0);

    $display("%0d reads, %0d trains, %0d group edges of %0d possible", reads, trains, gated_edges,
             gated_edges + free_edges);
    if (errors == 0 && model[hot] == 2'd2 && trains > 2500) begin
      $display("tb_predictor PASS");
    end else begin
      $fatal(1, "tb_predictor FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
