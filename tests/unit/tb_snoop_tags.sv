// Unit testbench of the snoop tags against a reference copy of all 512 sets
module tb_snoop_tags;

  import bayamo_pkg::*;

  localparam int SETS = 512;

  // Lookup intents: what the bench does with the result in L2
  localparam int KEEP = 0;
  localparam int RANDOM = 1;
  localparam int INVALIDATE = 2;
  localparam int ALWAYS = 3;
  localparam int DIRECTED = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lookup_valid = 1'b0;
  logic [37:0] lookup_line = '0;
  logic        result_valid;
  logic [37:0] result_line;
  logic        result_hit;
  logic [2:0]  result_way;
  logic [1:0]  result_state;
  logic        result_parity_error;
  logic        update_valid = 1'b0;
  logic [2:0]  update_way = '0;
  logic [1:0]  update_state = '0;
  logic        queue_high;
  logic        walk_start = 1'b0;
  logic        walk_busy;

  always #0.5 clk = ~clk;

  snoop_tags dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .lookup_valid       (lookup_valid),
    .lookup_line        (lookup_line),
    .result_valid       (result_valid),
    .result_line        (result_line),
    .result_hit         (result_hit),
    .result_way         (result_way),
    .result_state       (result_state),
    .result_parity_error(result_parity_error),
    .update_valid       (update_valid),
    .update_way         (update_way),
    .update_state       (update_state),
    .queue_high         (queue_high),
    .walk_start         (walk_start),
    .walk_busy          (walk_busy)
  );

  // Reference tags and the lookups in flight
  logic [31:0] reference [SETS][8];
  logic [37:0] flight_line [$];
  int          flight_intent [$];

  int errors = 0;
  int lookups = 0;
  int hits = 0;
  int updates = 0;
  int parity_errors = 0;
  int cycle = 0;
  logic high_before = 1'b0;

  // Results whose updates the walk that has just begun drops
  int walk_drops = 0;

  // Tag pool kept small so that lookups hit often
  logic [28:0] tag_pool [6] = '{29'h0000123, 29'h1abcdef0, 29'h0fedcba, 29'h1555aaa, 29'h0000001, 29'h1ffffff};
  logic [8:0]  set_pool [8];

  function automatic logic [31:0] make_entry(logic [28:0] tag, logic [1:0] state);
    return {tag, state, ^{tag, state}};
  endfunction

  function automatic logic [37:0] random_line(int set_spread);
    logic [8:0] set;
    if ($urandom_range(99) < set_spread) begin
      set = 9'($urandom_range(SETS - 1));
    end else begin
      set = set_pool[$urandom_range(7)];
    end
    return {tag_pool[$urandom_range(5)], set};
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Check a result against the reference, then drive and apply its update
  task automatic handle_result();
    logic [37:0] line;
    int intent;
    logic [8:0] set;
    logic expect_hit;
    logic [2:0] expect_way;
    logic [1:0] expect_state;
    logic expect_parity_error;
    logic [1:0] new_state;
    logic [2:0] new_way;
    logic do_update;
    logic dropped;

    update_valid = 1'b0;
    dropped = walk_drops > 0;
    if (walk_drops > 0) begin
      walk_drops--;
    end
    if (!result_valid) begin
      return;
    end
    if (flight_line.size() == 0) begin
      fail("result without a lookup");
      return;
    end
    line = flight_line.pop_front();
    intent = flight_intent.pop_front();
    set = line[8:0];
    if (result_line !== line) begin
      fail($sformatf("result line %h, expected %h", result_line, line));
    end

    expect_hit = 1'b0;
    expect_way = '0;
    expect_state = ST_I;
    expect_parity_error = 1'b0;
    for (int way = 0; way < 8; way++) begin
      if (^reference[set][way]) begin
        expect_parity_error = 1'b1;
      end else if (reference[set][way][31:3] == line[37:9] && reference[set][way][2:1] != ST_I) begin
        expect_hit = 1'b1;
        expect_way = 3'(way);
        expect_state = reference[set][way][2:1];
      end
    end
    if (result_hit !== expect_hit || result_parity_error !== expect_parity_error
        || (expect_hit && (result_way !== expect_way || result_state !== expect_state))
        || (!expect_hit && result_state !== ST_I)) begin
      fail($sformatf("line %h: hit %b way %0d state %0d parity %b, expected %b %0d %0d %b", line,
                     result_hit, result_way, result_state, result_parity_error,
                     expect_hit, expect_way, expect_state, expect_parity_error));
    end
    lookups++;
    if (expect_hit) begin
      hits++;
    end
    if (expect_parity_error) begin
      parity_errors++;
    end

    // Bad ways are written back as I
    for (int way = 0; way < 8; way++) begin
      if (^reference[set][way]) begin
        reference[set][way] = '0;
      end
    end

    // Updates keep one valid copy of a tag per set
    do_update = 1'b0;
    new_way = expect_hit ? expect_way : 3'($urandom_range(7));
    new_state = 2'($urandom_range(3));
    case (intent)
      RANDOM: do_update = $urandom_range(1) == 1;
      INVALIDATE: begin
        do_update = expect_hit;
        new_state = ST_I;
      end
      ALWAYS: do_update = 1'b1;
      default: begin
        // DIRECTED + 4 * way + state
        if (intent >= DIRECTED) begin
          do_update = 1'b1;
          new_way = 3'((intent - DIRECTED) / 4);
          new_state = 2'(intent % 4);
        end
      end
    endcase
    if (do_update) begin
      update_valid = 1'b1;
      update_way = new_way;
      update_state = new_state;
      if (!dropped) begin
        reference[set][new_way] = make_entry(line[37:9], new_state);
      end
      updates++;
    end else begin
      update_way = 3'($urandom_range(7));
      update_state = 2'($urandom_range(3));
    end
  endtask

  // One cycle: results of L2, then the lookup for stage D
  task automatic step(input logic want, input logic [37:0] line, input int intent, output logic issued);
    @(negedge clk);
    handle_result();
    issued = want && !high_before;
    lookup_valid = issued;
    lookup_line = issued ? line : 38'($urandom) << 9 | 38'($urandom_range(SETS - 1));
    if (issued) begin
      flight_line.push_back(line);
      flight_intent.push_back(intent);
    end
    high_before = queue_high;
  endtask

  task automatic idle(int cycles);
    logic issued;
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, '0, KEEP, issued);
    end
  endtask

  // Issue one lookup, waiting while queue_high holds it
  task automatic issue(input logic [37:0] line, input int intent);
    logic issued;
    issued = 1'b0;
    while (!issued) begin
      step(1'b1, line, intent, issued);
    end
  endtask

  // Walk start, with or without a lookup in the same cycle. A lookup that
  // enters stage D from two cycles before walk_start to one cycle after it
  // queues no update. The result of walk_start's own cycle is handled before
  // the reference is cleared, so only the next three are left out of it.
  task automatic walk(input logic with_lookup, input logic [37:0] line);
    @(negedge clk);
    handle_result();
    lookup_valid = with_lookup;
    lookup_line = line;
    if (with_lookup) begin
      flight_line.push_back(line);
      flight_intent.push_back(RANDOM);
    end
    walk_start = 1'b1;
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < 8; way++) begin
        reference[set][way] = '0;
      end
    end
    high_before = queue_high;
    walk_drops = 3;
    @(negedge clk);
    walk_start = 1'b0;
    handle_result();
    lookup_valid = 1'b0;
    high_before = queue_high;
  endtask

  // Tag memory contents against the reference
  task automatic compare_memory(string when);
    int mismatches;
    logic [31:0] stored;
    mismatches = 0;
    for (int row = 0; row < 256; row++) begin
      for (int way = 0; way < 4; way++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int half = 0; half < 2; half++) begin
            if (bank == 0 && half == 0) stored = dut.u_bank0_ways0to3.u_macro.mem[row][32 * way +: 32];
            if (bank == 0 && half == 1) stored = dut.u_bank0_ways4to7.u_macro.mem[row][32 * way +: 32];
            if (bank == 1 && half == 0) stored = dut.u_bank1_ways0to3.u_macro.mem[row][32 * way +: 32];
            if (bank == 1 && half == 1) stored = dut.u_bank1_ways4to7.u_macro.mem[row][32 * way +: 32];
            if (stored !== reference[2 * row + bank][4 * half + way]) begin
              mismatches++;
              if (mismatches < 5) begin
                fail($sformatf("%s: set %0d way %0d holds %h, expected %h", when, 2 * row + bank,
                               4 * half + way, stored, reference[2 * row + bank][4 * half + way]));
              end
            end
          end
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d entries differ from the reference", when, mismatches));
    end
  endtask

  // Flip one bit of a stored way, in the memory and in the reference
  task automatic corrupt(logic [8:0] set, int way, int bit_index);
    logic [7:0] row;
    logic bank;
    row = set[8:1];
    bank = set[0];
    reference[set][way][bit_index] = ~reference[set][way][bit_index];
    if (bank == 0 && way < 4) dut.u_bank0_ways0to3.u_macro.mem[row][32 * way + bit_index] = reference[set][way][bit_index];
    if (bank == 0 && way >= 4) dut.u_bank0_ways4to7.u_macro.mem[row][32 * (way - 4) + bit_index] = reference[set][way][bit_index];
    if (bank == 1 && way < 4) dut.u_bank1_ways0to3.u_macro.mem[row][32 * way + bit_index] = reference[set][way][bit_index];
    if (bank == 1 && way >= 4) dut.u_bank1_ways4to7.u_macro.mem[row][32 * (way - 4) + bit_index] = reference[set][way][bit_index];
  endtask

  // Queue bound and queue_high honoured
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dut.u_queue.count == 3'd4 && dut.u_queue.push && !dut.u_queue.pop) begin
      fail("update queue overflow");
    end
    if (rst_n && dut.u_queue.count > 3'd4) begin
      fail("update queue count above 4");
    end
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

  // Lookup of a set in a chosen way and state (the bench keeps tags unique)
  function automatic int directed(int way, logic [1:0] state);
    return DIRECTED + 4 * way + int'(state);
  endfunction

  // Same-bank and alternating-bank trains of updating lookups
  task automatic train(int requests, logic alternate, output int cycles);
    int first;
    logic [37:0] line;
    idle(8);
    first = cycle;
    for (int i = 0; i < requests; i++) begin
      line = {tag_pool[$urandom_range(5)], 8'($urandom_range(255)), alternate ? 1'(i) : 1'b0};
      issue(line, ALWAYS);
    end
    cycles = cycle - first;
    idle(8);
  endtask

  initial begin
    logic [37:0] line;
    logic [37:0] p_line;
    logic [37:0] q_line;
    logic [37:0] other_line;
    logic [8:0] set;
    int cycles;
    int walk_cycles;
    logic issued;

    for (int i = 0; i < 8; i++) begin
      set_pool[i] = 9'($urandom_range(SETS - 1));
    end
    set_pool[1] = set_pool[0] ^ 9'h001;
    set_pool[2] = set_pool[0] ^ 9'h002;

    // Reset, then a walk with no traffic
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    walk(1'b0, '0);
    walk_cycles = 1;
    while (walk_busy) begin
      idle(1);
      walk_cycles++;
    end
    if (walk_cycles != 257) begin
      fail($sformatf("walk busy for %0d cycles", walk_cycles - 1));
    end
    idle(8);
    compare_memory("after the first walk");

    // Random traffic, mostly over a few sets
    for (int i = 0; i < 3000; i++) begin
      if ($urandom_range(9) < 2) begin
        idle(1);
      end else begin
        issue(random_line(20), RANDOM);
      end
    end
    idle(8);
    compare_memory("after random traffic");

    // Back-to-back updates of one set, some to its neighbours
    for (int i = 0; i < 600; i++) begin
      line = {tag_pool[$urandom_range(5)], set_pool[0]};
      if ($urandom_range(9) == 0) begin
        line[8:0] = set_pool[$urandom_range(2)];
      end
      issue(line, ALWAYS);
    end
    idle(8);
    compare_memory("after same-set updates");

    // P's invalidation queued while Q's lookup of the same set is between
    // read and compare, at each distance, with the bank idle, the other bank
    // busy (so P's row is written early) or the same bank busy
    for (int gap = 1; gap <= 8; gap++) begin
      for (int filler = 0; filler < 3; filler++) begin
        set = 9'($urandom_range(SETS - 1));
        p_line = {tag_pool[0], set};
        q_line = {tag_pool[1], set};
        issue(p_line, INVALIDATE);
        issue(q_line, INVALIDATE);
        issue(p_line, directed(0, ST_E));
        issue(q_line, directed(5, ST_S));
        idle(8);
        issue(p_line, INVALIDATE);
        for (int i = 1; i < gap + 4; i++) begin
          if (i == gap) begin
            issue(q_line, INVALIDATE);
          end else if (filler == 0) begin
            idle(1);
          end else begin
            other_line = {tag_pool[2], 8'($urandom_range(255)), set[0] ^ (filler == 1)};
            step(1'b1, other_line, KEEP, issued);
          end
        end
        idle(8);
        issue(p_line, KEEP);
        issue(q_line, KEEP);
        idle(4);
      end
    end
    compare_memory("after the P and Q sequences");

    // Rate of updating trains
    train(200, 1'b0, cycles);
    $display("same-bank train: 200 requests in %0d cycles, %.2f cycles per request", cycles, real'(cycles) / 200.0);
    if (cycles > 2 * 200 + 4) begin
      fail("same-bank train slower than one request every two cycles");
    end
    train(200, 1'b1, cycles);
    $display("alternating-bank train: 200 requests in %0d cycles", cycles);
    if (cycles > 200 + 4) begin
      fail("alternating-bank train slower than one request a cycle");
    end
    compare_memory("after the trains");

    // Parity: bad ways in both macros of both banks, looked up at distances
    // of one to four cycles so that the repair is seen through every bypass
    for (int gap = 1; gap <= 4; gap++) begin
      for (int trial = 0; trial < 4; trial++) begin
        set = 9'($urandom_range(SETS - 1));
        p_line = {tag_pool[0], set};
        q_line = {tag_pool[1], set};
        issue(p_line, INVALIDATE);
        issue(q_line, INVALIDATE);
        issue(p_line, directed(3, ST_O));
        issue(q_line, directed(6, ST_E));
        idle(8);
        corrupt(set, 3, $urandom_range(31));
        if (trial % 2 == 1) begin
          corrupt(set, 1 + 3 * (trial / 2), $urandom_range(31));
        end
        issue(p_line, trial == 3 ? directed(2, ST_S) : KEEP);
        for (int i = 1; i < gap; i++) begin
          idle(1);
        end
        issue(q_line, KEEP);
        issue(p_line, KEEP);
        idle(8);
      end
    end
    compare_memory("after parity errors");

    // Walk in mid-traffic with the queue full, and lookups and updates
    // during it
    for (int i = 0; i < 50; i++) begin
      line = random_line(20);
      line[0] = 1'b0;
      issue(line, ALWAYS);
    end
    while (dut.queue_count < 3'd3) begin
      line = random_line(100);
      line[0] = 1'b0;
      issue(line, ALWAYS);
    end
    walk(1'b0, '0);
    while (walk_busy) begin
      if ($urandom_range(3) == 0) begin
        idle(1);
      end else begin
        issue(random_line(20), RANDOM);
      end
    end
    for (int i = 0; i < 400; i++) begin
      issue(random_line(20), RANDOM);
    end
    idle(8);
    compare_memory("after a walk in traffic");

    // Reset in mid-traffic, a walk and a lookup in the first cycle after it
    for (int i = 0; i < 50; i++) begin
      issue(random_line(20), RANDOM);
    end
    @(negedge clk);
    rst_n = 1'b0;
    lookup_valid = 1'b0;
    update_valid = 1'b0;
    repeat (2) @(negedge clk);
    flight_line.delete();
    flight_intent.delete();
    rst_n = 1'b1;
    high_before = 1'b0;
    walk(1'b1, random_line(0));
    while (walk_busy) begin
      issue(random_line(20), RANDOM);
    end
    for (int i = 0; i < 400; i++) begin
      issue(random_line(20), RANDOM);
    end
    idle(8);
    compare_memory("after a reset and walk");

    $display("%0d lookups, %0d hits, %0d updates, %0d parity errors", lookups, hits, updates, parity_errors);
    if (errors == 0 && parity_errors >= 16 && hits > 1000) begin
      $display("tb_snoop_tags PASS");
    end else begin
      $fatal(1, "tb_snoop_tags FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
