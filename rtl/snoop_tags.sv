// Snoop tags: 512 sets of eight ways in two banks chosen by line bit 0
//
// A lookup sends its row to the bank in stage D, captures it at the end of L1
// and compares it in L2. The memories have no write mask, so L3 builds the
// whole updated row and a 4-entry queue writes it in a cycle in which the
// lookup leaves that bank free. The L1 capture prefers a newer copy from L3
// or the queue to the memory data, and L2 overlays the update of the lookup
// just ahead, so every compare sees the newest row.
module snoop_tags
  import bayamo_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              lookup_valid,
  input  logic [LINE_W-1:0] lookup_line,

  output logic              result_valid,
  output logic [LINE_W-1:0] result_line,
  output logic              result_hit,
  output logic [2:0]        result_way,
  output logic [1:0]        result_state,
  output logic              result_parity_error,

  input  logic              update_valid,
  input  logic [2:0]        update_way,
  input  logic [1:0]        update_state,

  output logic              queue_high,
  input  logic              walk_start,
  output logic              walk_busy
);

  // Way entry: tag [31:3], state [2:1], even parity [0]
  typedef logic [TAG_WAYS-1:0][31:0] row_t;

  logic                lookup_bank;
  logic [7:0]          lookup_row;
  logic [7:0]          walk_row;
  logic [2:0]          queue_count;
  logic                queue_pop;
  logic                head_bank;
  logic [7:0]          head_row;
  row_t                head_data;
  logic [1:0]          bank_read;
  logic [1:0]          bank_write;
  logic [1:0]          bank_enable;
  logic [1:0][7:0]     bank_row;
  row_t                write_data;
  row_t                bank0_data;
  row_t                bank1_data;

  logic                l1_valid;
  logic [LINE_W-1:0]   l1_line;
  logic                l1_blind;
  logic                l1_behind;

  logic                l2_valid;
  logic [LINE_W-1:0]   l2_line;
  row_t                l2_row;
  logic [7:0]          l2_match;
  logic [7:0]          l2_parity_error;
  logic                l2_follow;
  logic                l2_follow_match;

  logic [7:0]          l3_replace;
  logic                l3_enqueue;
  logic [LINE_W-1:0]   l3_line;
  logic                l3_tag_parity;
  logic [1:0]          l3_state;
  logic [7:0]          l3_parity_error;
  row_t                l3_base;
  row_t                l3_row;

  // Stage D: memory port
  assign lookup_bank = lookup_line[0];
  assign lookup_row = lookup_line[8:1];

  // The queue head is written whenever the lookup leaves its bank free
  assign queue_pop = queue_count != 3'd0 && !walk_busy && !(lookup_valid && lookup_bank == head_bank);

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_read[b] = lookup_valid && !walk_busy && lookup_bank == b;
    assign bank_write[b] = walk_busy || (queue_pop && head_bank == b);
    assign bank_enable[b] = bank_read[b] || bank_write[b];
    assign bank_row[b] = walk_busy ? walk_row : bank_write[b] ? head_row : lookup_row;
  end

  assign write_data = walk_busy ? '0 : head_data;

  tag_ram u_bank0_ways0to3 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .row       (bank_row[0]),
    .write_data(write_data[3:0]),
    .read_data (bank0_data[3:0])
  );

  tag_ram u_bank0_ways4to7 (
    .clk       (clk),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .row       (bank_row[0]),
    .write_data(write_data[7:4]),
    .read_data (bank0_data[7:4])
  );

  tag_ram u_bank1_ways0to3 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .row       (bank_row[1]),
    .write_data(write_data[3:0]),
    .read_data (bank1_data[3:0])
  );

  tag_ram u_bank1_ways4to7 (
    .clk       (clk),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .row       (bank_row[1]),
    .write_data(write_data[7:4]),
    .read_data (bank1_data[7:4])
  );

  // An operation that was in stage D, L1 or L2 when a walk began queues no update. A tag
  // write of a fill would otherwise land after the walk and bring back a line that the
  // reset cluster no longer holds.
  logic [2:0] walk_recent;
  logic       walk_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_recent <= '0;
    end else begin
      walk_recent <= {walk_recent[1:0], walk_start};
    end
  end
  assign walk_started = |walk_recent;

  // Walk of 256 rows, writing zeros into both banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_row <= '0;
    end else if (walk_start) begin
      walk_busy <= 1'b1;
      walk_row <= '0;
    end else if (walk_busy) begin
      walk_busy <= walk_row != 8'hff;
      walk_row <= walk_row + 8'd1;
    end
  end

  // Stage L1 register. A lookup issued during the walk reads no memory, so
  // it is marked blind and takes a cleared row unless a newer one is queued.
  // l1_behind marks a lookup of the same row as the lookup two ahead of it,
  // which is in L3 while this one is in L1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_line <= '0;
      l1_blind <= 1'b0;
      l1_behind <= 1'b0;
    end else begin
      l1_valid <= lookup_valid;
      l1_line <= lookup_line;
      l1_blind <= walk_busy || walk_start;
      l1_behind <= lookup_line[8:0] == l2_line[8:0];
    end
  end

  // Stage L1: newest copy of the row
  logic  probe_hit;
  row_t  probe_data;
  logic  forward_hit;
  logic  take_memory;
  row_t  memory_row;
  row_t  bypass_row;
  row_t  capture_row;
  logic [7:0] memory_match;
  logic [7:0] bypass_match;
  logic [7:0] capture_match;
  logic [7:0] capture_parity_error;

  assign forward_hit = l3_enqueue && l1_behind;
  assign take_memory = !walk_start && !forward_hit && !probe_hit && !l1_blind;
  assign memory_row = l1_line[0] ? bank1_data : bank0_data;
  assign bypass_row = forward_hit ? l3_row : probe_data;
  assign capture_row = take_memory ? memory_row : walk_start ? '0 : bypass_row;

  // The tags are compared on both sources before the select, which keeps
  // the wide select off the compare path. Rows built here always have good
  // parity, so only memory data is checked.
  for (genvar i = 0; i < TAG_WAYS; i++) begin : g_capture
    assign memory_match[i] = memory_row[i][31:3] == l1_line[37:9];
    assign bypass_match[i] = bypass_row[i][31:3] == l1_line[37:9];
    assign capture_match[i] = take_memory ? memory_match[i] : bypass_match[i];
    assign capture_parity_error[i] = take_memory && ^memory_row[i];
  end

  // Stage L2 register. l2_follow marks a lookup whose row the lookup just
  // ahead of it may still change in L3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_line <= '0;
      l2_row <= '0;
      l2_match <= '0;
      l2_parity_error <= '0;
      l2_follow <= 1'b0;
      l2_follow_match <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
      l2_line <= l1_line;
      l2_row <= capture_row;
      l2_match <= capture_match;
      l2_parity_error <= capture_parity_error;
      l2_follow <= l1_valid && l2_valid && !walk_start && l1_line[8:0] == l2_line[8:0];
      l2_follow_match <= l1_line[37:9] == l2_line[37:9];
    end
  end

  // Stage L2: overlay of the update in L3, then the compare
  logic [7:0]      overlay_update;
  logic [7:0]      overlay_clear;
  logic [7:0][1:0] way_state;
  logic [7:0]      way_match;
  logic [7:0]      way_parity_error;
  logic [7:0]      way_hit;

  for (genvar i = 0; i < TAG_WAYS; i++) begin : g_compare
    assign overlay_update[i] = l2_follow && l3_replace[i];
    assign overlay_clear[i] = l2_follow && l3_enqueue && l3_parity_error[i];
    assign way_state[i] = overlay_update[i] ? l3_state : overlay_clear[i] ? ST_I : l2_row[i][2:1];
    assign way_match[i] = overlay_update[i] ? l2_follow_match : l2_match[i];
    assign way_parity_error[i] = l2_valid && l2_parity_error[i] && !overlay_update[i] && !overlay_clear[i];
    assign way_hit[i] = l2_valid && way_match[i] && way_state[i] != ST_I && !way_parity_error[i];
  end

  assign result_valid = l2_valid;
  assign result_line = l2_line;
  assign result_hit = |way_hit;
  assign result_parity_error = |way_parity_error;

  // One-hot hit to way number and state
  always_comb begin
    result_way = '0;
    result_state = ST_I;
    for (int i = 0; i < TAG_WAYS; i++) begin
      result_way = result_way | (3'(i) & {3{way_hit[i]}});
      result_state = result_state | (way_state[i] & {2{way_hit[i]}});
    end
  end

  // Stage L3 register. The base row is the row that this lookup compared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_replace <= '0;
      l3_enqueue <= 1'b0;
      l3_line <= '0;
      l3_tag_parity <= 1'b0;
      l3_state <= ST_I;
      l3_parity_error <= '0;
      l3_base <= '0;
    end else begin
      for (int i = 0; i < TAG_WAYS; i++) begin
        l3_replace[i] <= l2_valid && !walk_start && !walk_started && update_valid && update_way == 3'(i);
      end
      l3_enqueue <= l2_valid && !walk_start && !walk_started && (update_valid || result_parity_error);
      l3_line <= l2_line;
      l3_tag_parity <= ^l2_line[37:9];
      l3_state <= update_state;
      l3_parity_error <= way_parity_error;
      l3_base <= l2_follow && l3_enqueue ? l3_row : l2_row;
    end
  end

  // Stage L3: row with the update and the parity repairs applied
  for (genvar i = 0; i < TAG_WAYS; i++) begin : g_build
    assign l3_row[i] = l3_replace[i] ? {l3_line[37:9], l3_state, l3_tag_parity ^ (^l3_state)}
                     : l3_parity_error[i] ? '0 : l3_base[i];
  end

  tag_update_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (walk_start),
    .push      (l3_enqueue && !walk_start),
    .push_bank (l3_line[0]),
    .push_row  (l3_line[8:1]),
    .push_data (l3_row),
    .pop       (queue_pop),
    .count     (queue_count),
    .head_bank (head_bank),
    .head_row  (head_row),
    .head_data (head_data),
    .probe_bank(lookup_bank),
    .probe_row (lookup_row),
    .probe_hit (probe_hit),
    .probe_data(probe_data)
  );

  // The queue cannot drain during the walk, so there any queued update holds
  // the lookups until the walk ends.
  assign queue_high = queue_count >= 3'd3 || (walk_busy && (queue_count != 3'd0 || l3_enqueue));

endmodule
