// Queue of whole tag rows waiting for a free bank cycle, written in order
//
// Each entry holds one row of eight ways, its bank and its row number. The
// probe port finds the newest entry of a row: a push marks every older entry
// of the same row as superseded, so at most one live entry matches and the
// probe needs no priority logic. The probe is given a cycle ahead and its
// match is registered against the entries as they will stand, so that the
// wide data select starts from flops.
module tag_update_queue (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,

  input  logic                  push,
  input  logic                  push_bank,
  input  logic [7:0]            push_row,
  input  logic [7:0][31:0]      push_data,

  input  logic                  pop,
  output logic [2:0]            count,
  output logic                  head_bank,
  output logic [7:0]            head_row,
  output logic [7:0][31:0]      head_data,

  input  logic                  probe_bank,
  input  logic [7:0]            probe_row,
  output logic                  probe_hit,
  output logic [7:0][31:0]      probe_data
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]             entry_live;
  logic [DEPTH-1:0]             entry_bank;
  logic [DEPTH-1:0][7:0]        entry_row;
  logic [DEPTH-1:0][7:0][31:0]  entry_data;
  logic [1:0]                   head;
  logic [1:0]                   tail;

  // Live entries after this cycle
  logic [DEPTH-1:0] push_match;
  logic [DEPTH-1:0] live_next;

  for (genvar i = 0; i < DEPTH; i++) begin : g_push_match
    assign push_match[i] = entry_live[i] && entry_bank[i] == push_bank && entry_row[i] == push_row;
  end

  // With four entries queued, a push and a pop share the head slot, so the
  // pop clears its entry before the push sets it.
  always_comb begin
    live_next = entry_live;
    if (push) begin
      live_next = live_next & ~push_match;
    end
    if (pop) begin
      live_next[head] = 1'b0;
    end
    if (push) begin
      live_next[tail] = 1'b1;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      entry_live <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      entry_live <= live_next;
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // Entry contents
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_bank <= '0;
      entry_row <= '0;
      entry_data <= '0;
    end else if (push) begin
      entry_bank[tail] <= push_bank;
      entry_row[tail] <= push_row;
      entry_data[tail] <= push_data;
    end
  end

  // Head of the queue
  assign head_bank = entry_bank[head];
  assign head_row = entry_row[head];
  assign head_data = entry_data[head];

  // Newest entry of the probed row, matched a cycle ahead
  logic [DEPTH-1:0] probe_match;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      probe_match <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && tail == 2'(i)) begin
          probe_match[i] <= push_bank == probe_bank && push_row == probe_row;
        end else begin
          probe_match[i] <= live_next[i] && entry_bank[i] == probe_bank && entry_row[i] == probe_row;
        end
      end
    end
  end

  always_comb begin
    probe_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      probe_data = probe_data | (entry_data[i] & {256{probe_match[i]}});
    end
  end

  assign probe_hit = |probe_match;

endmodule
