// Ring side of the testbench: the other 23 stops and the checker of the stop under test
module ring_env
  import bayamo_tb_pkg::*;
  import ring_state_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  output logic         ring_in_req_valid,
  input  logic         ring_in_req_ready,
  output logic [63:0]  ring_in_req_data,
  output logic         ring_in_rsp_valid,
  input  logic         ring_in_rsp_ready,
  output logic [31:0]  ring_in_rsp_data,
  output logic         ring_in_dat_valid,
  input  logic         ring_in_dat_ready,
  output logic [271:0] ring_in_dat_data,

  input  logic         ring_out_req_valid,
  output logic         ring_out_req_ready,
  input  logic [63:0]  ring_out_req_data,
  input  logic         ring_out_rsp_valid,
  output logic         ring_out_rsp_ready,
  input  logic [31:0]  ring_out_rsp_data,
  input  logic         ring_out_dat_valid,
  output logic         ring_out_dat_ready,
  input  logic [271:0] ring_out_dat_data
);

  // Settings written by the test sequences
  bit dut_enabled = 0;
  int predictor_mode = 0;
  int hold_state = 0;
  int link_state = 1;
  bit check_latency = 1;
  bit dut_cluster_reset_pending = 0;

  int nodata_allowed = 0;
  int env_write_delay = 0;

  // Statistics
  longint first_req_take = -1;
  longint reset_release_cycle = 0;
  longint request_gap_due [$];
  int request_gap_credit = 0;
  longint egress_count [3] = '{0, 0, 0};
  longint refused_count [3] = '{0, 0, 0};
  longint own_egress [3] = '{0, 0, 0};
  longint through_egress [3] = '{0, 0, 0};
  longint idle_count [3] = '{0, 0, 0};
  longint ingress_count [3] = '{0, 0, 0};
  longint latency_checked = 0;
  longint held_count = 0;
  longint forwarded_count = 0;
  longint home_retries = 0;
  longint home_ordered = 0;
  longint commands_expected = 0;
  longint max_local_wait = 0;
  longint lookups = 0;
  longint through_requests = 0;
  bit train_measure = 0;
  longint train_count = 0;
  longint train_first = 0;
  longint train_last = 0;
  bit lost_write_expected = 0;
  bit hold_lookups = 0;
  int env_retry_next_dut = 0;

  localparam int AMBIGUITY_WINDOW = 24;
  localparam string CHANNEL_IN [3] = '{"ring_in_req", "ring_in_rsp", "ring_in_dat"};
  localparam string CHANNEL_OUT [3] = '{"ring_out_req", "ring_out_rsp", "ring_out_dat"};

  // Ring port registers
  logic in_valid [3];
  logic [271:0] in_bits [3];
  in_entry_t in_current [3];
  logic out_ready [3];

  assign ring_in_req_valid = in_valid[CH_REQ];
  assign ring_in_req_data = in_bits[CH_REQ][63:0];
  assign ring_in_rsp_valid = in_valid[CH_RSP];
  assign ring_in_rsp_data = in_bits[CH_RSP][31:0];
  assign ring_in_dat_valid = in_valid[CH_DAT];
  assign ring_in_dat_data = in_bits[CH_DAT];
  assign ring_out_req_ready = out_ready[CH_REQ];
  assign ring_out_rsp_ready = out_ready[CH_RSP];
  assign ring_out_dat_ready = out_ready[CH_DAT];

  initial begin
    for (int ch = 0; ch < 3; ch++) begin
      in_valid[ch] = 0;
      in_bits[ch] = '0;
      out_ready[ch] = 0;
    end
  end

  // Queues and tables
  in_entry_t in_queue [$];
  int queued_count [3];
  expect_t expected [$];
  walk_item_t walk_items [$];
  bit request_accepted [int];
  int trailing_peak = 0;
  longint request_left [int];
  line_t transaction_line [int];

  env_request_t env_requests [int];
  env_home_t env_homes [line_t];
  bit [63:0] env_index_used [24];
  logic [1:0] env_state [bit [42:0]];
  bit env_dirty [bit [42:0]];
  value_t env_writeback [bit [42:0]];
  bit env_writeback_stale [bit [42:0]];
  logic [7:0] env_merge [int];
  int env_retry_budget [int];
  int env_grant_hold [line_t];

  line_t mirror_line [512][8];
  logic [1:0] mirror_state [512][8];
  int predictor_low [256];
  int predictor_high [256];

  // Counter updates still inside the pipeline: the counter is read in D and written in L2, so a
  // lookup may decide on a counter that earlier lookups have not trained yet
  typedef struct {
    int index = '0;
    bit supplied = '0;
    int key = '0;
    longint left = '0;
  } training_t;
  training_t trainings [$];
  logic [7:0] record_own [int];
  int record_decision [int];

  home_entry_t home_lines [line_t];
  arrival_t home_arrivals [$];
  int wr_done_owed [$];
  int inferred_retries [$];
  decision_t home_decisions [$];
  bit index_used [64];
  line_t index_line [64];
  bit index_predictable = 1;

  local_entry_t local_table [16];
  longint tag_free_cycle [16];
  cluster_request_t cluster_requests [$];
  data_expect_t data_expected [$];

  typedef struct {
    line_t line = '0;
    int key = '0;
    int serial = '0;
    bit left = '0;
  } guard_hold_t;
  guard_hold_t guard_holds [$];

  // Finished entries whose ACK is still inside the stop. The table frees an entry once its ACK
  // is queued, so a new request with the same ring tag can leave ahead of that ACK.
  typedef struct {
    int tag = '0;
    local_entry_t entry = '0;
  } parked_t;
  parked_t acks_owed [$];


  // Keys and printing
  function automatic int key_of(int stop, int tag);
    return stop * 16 + tag;
  endfunction

  function automatic bit [42:0] stop_line(int stop, line_t line);
    return {stop[4:0], line};
  endfunction

  function automatic string hex_of(int channel, logic [271:0] bits);
    if (channel == CH_REQ) return $sformatf("%016h", bits[63:0]);
    if (channel == CH_RSP) return $sformatf("%08h", bits[31:0]);
    return $sformatf("%068h", bits);
  endfunction

  function automatic string request_text(req_t r);
    return $sformatf("op %0d line %h stop %0d tag %0d retry %0d leg %0d att %0d rec %h stale %0d",
                     r.op, r.line, r.stop, r.tag, r.retry, r.leg, r.attached, r.rec, r.stale);
  endfunction

  function automatic string response_text(rsp_t p);
    return $sformatf("op %0d stop %0d tag %0d index %0d rec %h src %0d", p.op, p.stop, p.tag, p.index, p.rec, p.src);
  endfunction

  // Walk scheduling
  function automatic void launch(int channel, logic [271:0] bits, int from, longint due, bit filler);
    walk_item_t item;
    item.channel = channel;
    item.bits = bits;
    item.position = (from + 1) % STOPS;
    item.due = due;
    item.filler = filler;
    walk_items.push_back(item);
  endfunction

  function automatic void enqueue_in(int channel, logic [271:0] bits, longint ready, bit filler);
    in_entry_t entry;
    req_t r;
    rsp_t p;
    entry.bits = bits;
    entry.ready_cycle = ready;
    entry.filler = filler;
    entry.wait_key = -1;
    entry.lookup = 0;
    entry.probe = 0;
    entry.line = '0;
    if (channel == CH_REQ) begin
      r = req_t'(bits[63:0]);
      entry.line = r.line;
      entry.lookup = !filler && r.leg == 1 && r.stop != dut_stop;
    end
    if (channel == CH_RSP) begin
      p = rsp_t'(bits[31:0]);
      if (p.op == RS_REC) entry.wait_key = key_of(p.stop, p.tag);
    end
    entry.channel = channel;
    queued_count[channel]++;
    in_queue.push_back(entry);
  endfunction

  // Ring flit builders
  function automatic logic [271:0] response_bits(logic [3:0] op, int stop, int tag, int index, logic [7:0] rec, int src);
    rsp_t p;
    p.op = op;
    p.stop = stop[4:0];
    p.tag = tag[3:0];
    p.index = index[5:0];
    p.rec = rec;
    p.src = src[4:0];
    return {240'd0, p};
  endfunction

  function automatic logic [271:0] data_bits(beat_t data, int dest, int tag, int beat, int src, bit write);
    dat_t d;
    d.data = data;
    d.dest = dest[4:0];
    d.tag = tag[3:0];
    d.beat = beat[0];
    d.src = src[4:0];
    d.write = write;
    return d;
  endfunction

  function automatic void send_line(value_t value, int dest, int tag, int src, bit write, longint due);
    launch(CH_DAT, data_bits(value[255:0], dest, tag, 0, src, write), src - 1, due, 0);
    launch(CH_DAT, data_bits(value[511:256], dest, tag, 1, src, write), src - 1, due + 1, 0);
  endfunction

  function automatic void send_response(logic [3:0] op, int stop, int tag, int index, logic [7:0] rec, int src, longint due);
    launch(CH_RSP, response_bits(op, stop, tag, index, rec, src), src, due, 0);
  endfunction

  // Through expectations
  function automatic void expect_out(int channel, logic [271:0] bits, int match, int latency, bit filler, int decision, logic [7:0] merged);
    expect_t item;
    item.channel = channel;
    item.bits = bits;
    item.match = match;
    item.taken = ring_cycle;
    item.latency = latency;
    item.filler = filler;
    item.decision = decision;
    item.merged = merged;
    expected.push_back(item);
  endfunction

  function automatic int find_expected(int channel, logic [271:0] bits);
    req_t r;
    req_t e;
    rsp_t p;
    rsp_t q;
    for (int k = 0; k < expected.size(); k++) begin
      if (expected[k].channel != channel) continue;
      case (expected[k].match)
        MATCH_EXACT: if (expected[k].bits == bits) return k;
        MATCH_REQUEST: begin
          r = req_t'(bits[63:0]);
          e = req_t'(expected[k].bits[63:0]);
          if (r.stop == e.stop && r.tag == e.tag && r.leg == e.leg && r.line == e.line) return k;
        end
        MATCH_RECORD: begin
          p = rsp_t'(bits[31:0]);
          q = rsp_t'(expected[k].bits[31:0]);
          if (p.op == RS_REC && p.stop == q.stop && p.tag == q.tag) return k;
        end
        default: ;
      endcase
    end
    return -1;
  endfunction

  // Tag mirror of the stop under test
  function automatic logic [1:0] mirror_of(line_t line);
    int set;
    set = set_of(line);
    for (int way = 0; way < 8; way++)
      if (mirror_state[set][way] != ST_I && mirror_line[set][way] == line) return mirror_state[set][way];
    return ST_I;
  endfunction

  function automatic void mirror_write(line_t line, logic [1:0] state);
    int set;
    set = set_of(line);
    for (int way = 0; way < 8; way++)
      if (mirror_state[set][way] != ST_I && mirror_line[set][way] == line) begin
        if (mirror_state[set][way] != state) tag_update_at.push_back(ring_cycle);
        mirror_state[set][way] = state;
      end
  endfunction

  function automatic void mirror_fill(line_t line, int way, logic [1:0] state);
    int set;
    set = set_of(line);
    tag_update_at.push_back(ring_cycle);
    for (int other = 0; other < 8; other++)
      if (other != way && mirror_state[set][other] != ST_I && mirror_line[set][other] == line) begin
        bench_error($sformatf("fill of line %h into way %0d while way %0d still holds it", line, way, other));
        mirror_state[set][other] = ST_I;
      end
    mirror_line[set][way] = line;
    mirror_state[set][way] = state;
  endfunction

  function automatic void mirror_clear();
    for (int set = 0; set < 512; set++)
      for (int way = 0; way < 8; way++) mirror_state[set][way] = ST_I;
    evicts_pending.delete();
  endfunction

  // EVICTs not yet known to be applied. The stop writes an EVICT's tag in stage D, which it
  // reaches behind the cluster requests ahead of it and then only in an empty request slot, so
  // the mirror keeps S and a lookup of the line may find S or I.
  typedef struct {
    line_t line = '0;
    int order = '0;
  } evict_pending_t;
  evict_pending_t evicts_pending [$];
  int request_order = 0;

  // Lookups that met a pending EVICT, by transaction key, until their record shows which state the stop found
  typedef struct {
    line_t line = '0;
    logic [7:0] own_kept = '0;
    int serial = '0;
  } evict_lookup_t;
  evict_lookup_t evict_lookups [int];
  longint evict_lookup_count = 0;

  localparam int SETTLE_UNKNOWN = 0;
  localparam int SETTLE_KEPT = 1;
  localparam int SETTLE_EVICTED = 2;

  function automatic bit evict_pending(line_t line);
    foreach (evicts_pending[k]) if (evicts_pending[k].line == line) return 1;
    return 0;
  endfunction

  // Cluster requests pass stage D in order, so every EVICT sent before request number order has been applied
  function automatic void evicts_applied(int order);
    while (evicts_pending.size() > 0 && evicts_pending[0].order < order) begin
      note_line(evicts_pending[0].line, "EVICT applied");
      mirror_write(evicts_pending[0].line, ST_I);
      void'(evicts_pending.pop_front());
    end
  endfunction

  function automatic void evict_lookup_settle(int key, int outcome);
    evict_lookup_t x;
    if (!evict_lookups.exists(key)) return;
    x = evict_lookups[key];
    evict_lookups.delete(key);
    if (outcome == SETTLE_UNKNOWN) begin
      note_line(x.line, $sformatf("lookup for key %0d found S or I", key));
      return;
    end
    note_line(x.line, $sformatf("lookup for key %0d found %s", key, outcome == SETTLE_KEPT ? "S" : "I"));
    foreach (expected_commands[k])
      if (expected_commands[k].serial == x.serial) begin
        if (outcome == SETTLE_KEPT) expected_commands[k].optional = 0;
        else begin
          if (expected_commands[k].sent) bench_error($sformatf("INV of line %h sent although the record shows a miss", x.line));
          expected_commands.delete(k);
          command_answered[x.serial] = 1;
        end
        break;
      end
    if (outcome == SETTLE_EVICTED)
      foreach (evicts_pending[k])
        if (evicts_pending[k].line == x.line) begin
          evicts_applied(evicts_pending[k].order + 1);
          break;
        end
  endfunction

  // A record that met a pending EVICT may show the outcome of S or that of I
  function automatic bit evict_record_ok(int key, logic [7:0] seen, logic [7:0] base);
    logic [7:0] kept;
    if (!evict_lookups.exists(key)) return seen == base;
    kept = base | evict_lookups[key].own_kept;
    if (seen == kept && seen == base) evict_lookup_settle(key, SETTLE_UNKNOWN);
    else if (seen == kept) evict_lookup_settle(key, SETTLE_KEPT);
    else if (seen == base) evict_lookup_settle(key, SETTLE_EVICTED);
    else begin
      evict_lookup_settle(key, SETTLE_UNKNOWN);
      return 0;
    end
    return 1;
  endfunction

  // Whether the counters move while a fixed mode is selected is not specified, so they are unknown after a mode change
  function automatic void predictor_unknown();
    for (int k = 0; k < 256; k++) begin
      predictor_low[k] = 0;
      predictor_high[k] = 3;
    end
  endfunction

  // A request taken before a predictor mode change may reach stage D after it
  function automatic void decisions_unknown();
    foreach (expected[k])
      if (expected[k].channel == CH_REQ && expected[k].decision != DECIDE_NONE) expected[k].decision = DECIDE_ANY;
  endfunction

  function automatic void predictor_clear();
    for (int k = 0; k < 256; k++) begin
      predictor_low[k] = 0;
      predictor_high[k] = 0;
    end
  endfunction

  initial begin
    mirror_clear();
    predictor_clear();
    for (int k = 0; k < 64; k++) index_used[k] = 0;
    for (int k = 0; k < 16; k++) begin
      local_table[k].valid = 0;
      tag_free_cycle[k] = 0;
    end
    for (int k = 0; k < 24; k++) env_index_used[k] = '0;
  end

  function automatic void predictor_update(int index, bit supplied, bit certain);
    int low;
    int high;
    low = supplied ? (predictor_low[index] < 3 ? predictor_low[index] + 1 : 3) : (predictor_low[index] > 0 ? predictor_low[index] - 1 : 0);
    high = supplied ? (predictor_high[index] < 3 ? predictor_high[index] + 1 : 3) : (predictor_high[index] > 0 ? predictor_high[index] - 1 : 0);
    if (certain) begin
      predictor_low[index] = low;
      predictor_high[index] = high;
    end else begin
      if (low < predictor_low[index]) predictor_low[index] = low;
      if (high > predictor_high[index]) predictor_high[index] = high;
    end
  endfunction

  // Snoop outcome table
  function automatic void snoop_outcome(input logic [3:0] op, input logic [1:0] own, input bit writeback, input int stop,
                                        output logic [1:0] next, output logic [2:0] command, output logic [7:0] rec,
                                        output bit supplies, output bit mark_stale);
    next = own;
    command = SN_NONE;
    rec = 8'd0;
    supplies = 0;
    mark_stale = 0;
    case (op)
      OP_RDS: begin
        if (own == ST_S) rec = record_of(0, 0, 1, 0);
        if (own == ST_E || own == ST_O) begin
          next = ST_O;
          command = SN_SHARE;
          rec = record_of(1, stop, 1, 0);
          supplies = 1;
        end
      end
      OP_RDX: begin
        if (own == ST_S) begin
          next = ST_I;
          command = SN_INV;
        end
        if (own == ST_E || own == ST_O) begin
          next = ST_I;
          command = SN_TAKE;
          rec = record_of(1, stop, 0, 0);
          supplies = 1;
        end
      end
      OP_UPG: begin
        if (own == ST_S) begin
          next = ST_I;
          command = SN_INV;
        end
        if (own == ST_E || own == ST_O) begin
          next = ST_I;
          command = SN_TAKE;
          rec = record_of(1, stop, 0, 0);
          supplies = 1;
        end
      end
      default: ;
    endcase
    if (own == ST_I && writeback) begin
      rec = record_of(1, stop, 0, 1);
      command = SN_WBBUF;
      supplies = 1;
      mark_stale = (op == OP_RDX || op == OP_UPG);
    end
  endfunction

  function automatic int local_writeback_of(line_t line);
    // A writeback already taken by an exclusive snoop owns nothing any more
    for (int t = 0; t < 16; t++)
      if (local_table[t].valid && local_table[t].op == OP_WB && !local_table[t].wb_go && !local_table[t].stale &&
          local_table[t].line == line) return t;
    return -1;
  endfunction

  function automatic void guard_hold(line_t line, int key, int serial);
    guard_hold_t hold;
    hold.line = line;
    hold.key = key;
    hold.serial = serial;
    hold.left = 0;
    guard_holds.push_back(hold);
  endfunction

  function automatic void guard_left(int key);
    foreach (guard_holds[k])
      if (guard_holds[k].key == key && !guard_holds[k].left) begin
        guard_holds[k].left = 1;
        if (guard_holds[k].serial != 0) command_due(guard_holds[k].serial, ring_cycle);
        return;
      end
  endfunction

  function automatic void guard_release();
    for (int k = guard_holds.size() - 1; k >= 0; k--)
      if (guard_holds[k].left && (guard_holds[k].serial == 0 || command_answered.exists(guard_holds[k].serial))) begin
        if (ring_guard.exists(guard_holds[k].line)) begin
          ring_guard[guard_holds[k].line]--;
          if (ring_guard[guard_holds[k].line] <= 0) ring_guard.delete(guard_holds[k].line);
        end
        guard_holds.delete(k);
      end
  endfunction

  // Lookup by the stop under test of a snoop-leg request
  function automatic logic [7:0] own_lookup(req_t r, int key, output int serial);
    logic [1:0] own;
    logic [1:0] next;
    logic [2:0] command;
    logic [7:0] rec;
    bit supplies;
    bit mark_stale;
    bit unsure;
    int writeback;
    data_expect_t item;
    own = mirror_of(r.line);
    writeback = local_writeback_of(r.line);
    if (dut_cluster_reset_pending) own = ST_I;
    snoop_outcome(r.op, own, writeback >= 0, dut_stop, next, command, rec, supplies, mark_stale);
    note_line(r.line, $sformatf("stop under test looks up op %0d from %0d: own %0d wb %0d -> %0d command %0d", r.op, r.stop, own, writeback, next, command));
    if (own != ST_I) mirror_write(r.line, next);
    if (mark_stale) begin
      local_table[writeback].stale = 1;
      local_table[writeback].stale_cycle = ring_cycle;
    end
    unsure = own == ST_S && writeback < 0 && evict_pending(r.line);
    serial = 0;
    if (command != SN_NONE) begin
      serial = expect_command(command, r.line);
      // The stop may hold the request at its input for admission, so the snoop is owed
      // once the request has left the ring output, or at the home once its grant has
      command_due(serial, NOT_DUE);
      commands_expected++;
    end
    if (unsure) begin
      evict_lookups[key] = '{line: r.line, own_kept: rec, serial: serial};
      evict_lookup_count++;
      note_line(r.line, $sformatf("lookup for key %0d meets a pending EVICT", key));
      foreach (expected_commands[k]) if (expected_commands[k].serial == serial) expected_commands[k].optional = 1;
      rec = 8'd0;
    end
    if (supplies) begin
      item.dest = r.stop;
      item.tag = r.tag;
      item.write = 0;
      item.line = r.line;
      item.kind = DATA_SUPPLY;
      item.seen = 0;
      item.value = '0;
      item.check_golden = 1;
      item.created = ring_cycle;
      data_expected.push_back(item);
    end
    if (r.op == OP_RDX || r.op == OP_UPG)
      for (int t = 0; t < 16; t++)
        if (local_table[t].valid && local_table[t].op == OP_UPG && !local_table[t].ordered && local_table[t].line == r.line) begin
          local_table[t].upgrade_lost = 1;
          local_table[t].lost_snoop_key = key_of(r.stop, r.tag);
          local_table[t].lost_snoop_inside = 1;
        end
    lookups++;
    return rec;
  endfunction

  function automatic void snoop_lookup(req_t r, logic [271:0] bits);
    logic [7:0] own;
    req_t out;
    int decision;
    int index;
    int key;
    int serial;
    key = key_of(r.stop, r.tag);
    own = own_lookup(r, key, serial);
    index = predictor_index(r.line);
    if (!r.attached) decision = DECIDE_FORWARD;
    else if (predictor_mode == 1) decision = DECIDE_FORWARD;
    else if (predictor_mode == 2) decision = DECIDE_HOLD;
    else if (predictor_mode > 3) decision = DECIDE_ANY;
    else decision = predictor_decision(index);
    begin
      training_t item;
      item.index = index;
      item.supplied = own[7];
      item.key = key;
      item.left = -1;
      trainings.push_back(item);
    end
    out = r;
    if (r.attached) out.rec = r.rec | own;
    else record_own[key] = own;
    expect_out(CH_REQ, {208'd0, out}, MATCH_REQUEST, 0, 0, decision, r.rec | own);
    guard_hold(r.line, key, serial);
  endfunction

  // Input side of the checker
  function automatic void accept_input(int channel, in_entry_t entry);
    req_t r;
    rsp_t p;
    dat_t d;
    int key;
    ingress_count[channel]++;
    if (consumed_here(channel, entry)) consumed_count[channel]++;
    if (channel == CH_REQ && first_req_take < 0) first_req_take = ring_cycle;
    if (channel == CH_REQ) begin
      if (req_ahead_home >= 0 && home_unanswered.exists(req_ahead_home)) req_behind_home[ring_cycle] = 1;
      req_ahead_home = -1;
    end
    if (entry.probe) return;
    if (!dut_enabled || entry.filler) begin
      // A trailing record waits for its request at this input whether or not the stop is enabled
      if (!entry.filler && channel == CH_REQ) begin
        r = req_t'(entry.bits[63:0]);
        if (r.leg && !r.attached) request_accepted[key_of(r.stop, r.tag)] = 1;
      end
      if (!entry.filler && channel == CH_RSP) begin
        p = rsp_t'(entry.bits[31:0]);
        if (p.op == RS_REC) request_accepted.delete(key_of(p.stop, p.tag));
      end
      if (channel == CH_REQ) through_requests++;
      expect_out(channel, entry.bits, MATCH_EXACT, channel == CH_REQ ? 4 : 0, entry.filler, DECIDE_NONE, 8'd0);
      return;
    end
    case (channel)
      CH_REQ: begin
        r = req_t'(entry.bits[63:0]);
        key = key_of(r.stop, r.tag);
        if (r.leg == 0) begin
          if (home_of(r.line) == dut_stop) home_arrival(r);
          else begin
            through_requests++;
            expect_out(CH_REQ, entry.bits, MATCH_EXACT, 4, 0, DECIDE_NONE, 8'd0);
          end
        end else begin
          if (!r.attached) begin
            request_accepted[key] = 1;
            if (request_accepted.size() > trailing_peak) trailing_peak = request_accepted.size();
          end
          if (home_of(r.line) == dut_stop) home_return(r);
          else if (r.stop == dut_stop) begin
            req_t passed;
            passed = r;
            if (r.op == OP_UPG && local_table[r.tag].valid && local_table[r.tag].op == OP_UPG && local_table[r.tag].upgrade_lost)
              passed.op = OP_RDX;
            through_requests++;
            expect_out(CH_REQ, {208'd0, passed}, MATCH_EXACT, 4, 0, DECIDE_NONE, 8'd0);
            record_own[key] = 8'd0;
          end else begin
            if (train_measure) begin
              if (train_count == 0) train_first = ring_cycle;
              train_last = ring_cycle;
              train_count++;
            end
            snoop_lookup(r, entry.bits);
          end
        end
      end
      CH_RSP: begin
        p = rsp_t'(entry.bits[31:0]);
        key = key_of(p.stop, p.tag);
        if (p.op == RS_REC) begin
          request_accepted.delete(key);
          if (!transaction_line.exists(key)) bench_error($sformatf("record for unknown transaction %s", response_text(p)));
          else if (home_of(transaction_line[key]) == dut_stop) home_record_in(p);
          else begin
            if (!record_own.exists(key)) begin
              bench_error($sformatf("record arrived before its request: %s", response_text(p)));
              record_own[key] = 8'd0;
            end
            p.rec = p.rec | record_own[key];
            record_own.delete(key);
            expect_out(CH_RSP, {240'd0, p}, MATCH_RECORD, 0, 0, DECIDE_NONE, p.rec);
          end
        end else if (p.stop == dut_stop) begin
          if (p.op == RS_ACK || p.op == RS_ACK_W || p.op == RS_NODATA_HOME) home_response_in(p);
          else requester_response_in(p);
        end else expect_out(CH_RSP, entry.bits, MATCH_EXACT, 0, 0, DECIDE_NONE, 8'd0);
      end
      default: begin
        d = dat_t'(entry.bits);
        if (d.dest == dut_stop) begin
          if (d.write) home_write_in(d);
          else requester_fill_in(d);
        end else expect_out(CH_DAT, entry.bits, MATCH_EXACT, 0, 0, DECIDE_NONE, 8'd0);
      end
    endcase
  endfunction

  // Latency of through requests: never early, and late only behind contention
  longint tag_update_at [$];
  longint latency_excused_by_updates = 0;
  longint latency_excused_by_local = 0;
  longint req_owed_since = -1;
  bit req_out_at [longint];
  bit req_ready_low_at [longint];
  bit req_refused_at [longint];
  longint req_stall_last = -1000;

  // Requests taken behind a request for this home whose answer had not left yet
  int req_ahead_home = -1;
  bit home_unanswered [int];
  bit req_behind_home [longint];

  function automatic void latency_check(longint taken, int latency, req_t r);
    longint slot;
    bit contended;
    slot = taken + latency;
    latency_checked++;
    if (ring_cycle < slot) begin
      bench_error($sformatf("request left %0d cycles after it was taken, before its %0d: %s",
                            ring_cycle - taken, latency, request_text(r)));
      return;
    end
    if (ring_cycle == slot) return;
    // Contention is a busy slot, a stalled output, the stop holding its input around the request,
    // or a request for this home ahead of it in the input buffer. That request leaves the buffer only
    // once its answer can be queued, so a busy response output delays everything behind it.
    contended = req_out_at.exists(slot) || req_stall_last >= taken - 8 || req_behind_home.exists(taken);
    req_behind_home.delete(taken);
    for (longint cycle = taken - 8; cycle <= slot; cycle++)
      if (req_ready_low_at.exists(cycle) || req_refused_at.exists(cycle)) contended = 1;
    // The tag update queue holds the request input for a cycle when it holds three rows,
    // which delays every request behind the held lookup. Its bank timing is internal, and a
    // fill's tag write waits for an empty request slot, so a request is taken as contended
    // when at least two tag rows changed in the mirror within the 32 cycles before it.
    if (!contended) begin
      int updates;
      updates = 0;
      while (tag_update_at.size() > 0 && tag_update_at[0] < taken - 64) void'(tag_update_at.pop_front());
      foreach (tag_update_at[k])
        if (tag_update_at[k] >= taken - 32 && tag_update_at[k] < taken) updates++;
      if (updates >= 2) begin
        contended = 1;
        latency_excused_by_updates++;
      end
    end
    // A local operation that 32 requests have passed goes ahead of the next one, one cycle. The
    // stop's count is internal, so a request is excused one cycle when the stop has owed a local
    // request, resend, tag write or ACK for the 30 cycles before it was taken.
    if (!contended && ring_cycle == slot + 1 && req_owed_since >= 0 && taken - req_owed_since >= 30) begin
      contended = 1;
      latency_excused_by_local++;
    end
    if (!contended)
      bench_error($sformatf("request left %0d cycles after it was taken with its slot %0d free, expected %0d: %s",
                            ring_cycle - taken, slot, latency, request_text(r)));
  endfunction

  // Output side of the checker
  function automatic void observe_output(int channel, logic [271:0] bits);
    int k;
    expect_t item;
    req_t r;
    req_t e;
    rsp_t p;
    dat_t d;
    bit filler;
    bit own_flit;
    int latency;
    egress_count[channel]++;
    filler = 0;
    own_flit = 1;
    if (channel == CH_REQ) begin
      r = req_t'(bits[63:0]);
      if (r.leg == 1) lost_snoop_left(key_of(r.stop, r.tag));
      if (dut_enabled && r.leg == 0 && r.stop == dut_stop) requester_request_out(r);
      else if (dut_enabled && r.leg == 1 && home_of(r.line) == dut_stop) home_snoop_out(r);
      else begin
        k = find_expected(CH_REQ, bits);
        if (k < 0) bench_error($sformatf("unexpected request at ring output: %s", request_text(r)));
        else begin
          item = expected[k];
          expected.delete(k);
          own_flit = 0;
          filler = item.filler;
          e = req_t'(item.bits[63:0]);
          latency = item.latency;
          if (item.match == MATCH_EXACT) begin
            if (item.bits[63:0] != bits[63:0]) bench_error($sformatf("through request changed: %s", request_text(r)));
          end else begin
            if (r.op != e.op || r.retry != e.retry || r.stale != e.stale)
              bench_error($sformatf("snoop-leg request changed: %s, expected %s", request_text(r), request_text(e)));
            case (item.decision)
              DECIDE_HOLD: if (!r.attached) bench_error($sformatf("request forwarded, expected held: %s", request_text(r)));
              DECIDE_FORWARD: if (r.attached) bench_error($sformatf("request held, expected forwarded: %s", request_text(r)));
              default: ;
            endcase
            if (r.attached) begin
              held_count++;
              latency = 6;
              if (!evict_record_ok(key_of(r.stop, r.tag), r.rec, item.merged))
                bench_error($sformatf("held request record %h, expected %h: %s", r.rec, item.merged, request_text(r)));

            end else begin
              forwarded_count++;
              latency = 4;
              if (e.attached) record_own[key_of(r.stop, r.tag)] = item.merged;

              if (e.attached) record_decision[key_of(r.stop, r.tag)] = 1;
            end
            training_left(key_of(r.stop, r.tag));
            guard_left(key_of(r.stop, r.tag));
          end
          if (r.leg) request_left[key_of(r.stop, r.tag)] = ring_cycle;
          if (check_latency && latency > 0) latency_check(item.taken, latency, r);
        end
      end
      req_out_at[ring_cycle] = 1;
    end else if (channel == CH_RSP) begin
      p = rsp_t'(bits[31:0]);
      if (dut_enabled && p.op == RS_REC) record_out(p);
      else if (dut_enabled && p.src == dut_stop) begin
        if ((p.op == RS_RETRY || p.op == RS_WB_DROP) && (p.index != 0 || p.rec != 0))
          bench_error($sformatf("unused fields not 0 in %s", response_text(p)));
        if ((p.op == RS_WB_GO || p.op == RS_ACK || p.op == RS_ACK_W || p.op == RS_WR_DONE) && p.rec != 0)
          bench_error($sformatf("unused record not 0 in %s", response_text(p)));
        case (p.op)
          RS_RETRY, RS_GNT_S, RS_GNT_E, RS_GNT_U, RS_WB_GO, RS_WB_DROP: home_response_out(p);
          RS_WR_DONE: home_wr_done_out(p);
          RS_ACK, RS_ACK_W: requester_ack_out(p);
          RS_NODATA_HOME: requester_nodata_home_out(p);
          RS_NODATA: nodata_out(p);
          default: bench_error($sformatf("unexpected response at ring output: %s", response_text(p)));
        endcase
      end else begin
        k = find_expected(CH_RSP, bits);
        if (k < 0) bench_error($sformatf("unexpected response at ring output: %s", response_text(p)));
        else begin
          filler = expected[k].filler;
          own_flit = 0;
          expected.delete(k);
        end
      end
    end else begin
      d = dat_t'(bits);
      if (dut_enabled && d.src == dut_stop) data_out(d);
      else begin
        k = find_expected(CH_DAT, bits);
        if (k < 0) bench_error($sformatf("unexpected data at ring output: dest %0d tag %0d beat %0d src %0d write %0d",
                                         d.dest, d.tag, d.beat, d.src, d.write));
        else begin
          filler = expected[k].filler;
          own_flit = 0;
          expected.delete(k);
        end
      end
    end
    if (own_flit) own_egress[channel]++;
    else through_egress[channel]++;
    launch(channel, bits, dut_stop, ring_cycle + 1, filler);
  endfunction

  // The decision may use the settled counter or the counter after any prefix of the trainings still
  // in flight for its entry; only a decision that no such counter allows is an error
  function automatic int predictor_decision(int index);
    int low;
    int high;
    int saved_low;
    int saved_high;
    int lowest;
    int highest;
    saved_low = predictor_low[index];
    saved_high = predictor_high[index];
    lowest = saved_low;
    highest = saved_high;
    foreach (trainings[k])
      if (trainings[k].index == index) begin
        predictor_update(index, trainings[k].supplied, 1);
        if (predictor_low[index] < lowest) lowest = predictor_low[index];
        if (predictor_high[index] > highest) highest = predictor_high[index];
      end
    predictor_low[index] = saved_low;
    predictor_high[index] = saved_high;
    if (lowest >= 2) return DECIDE_HOLD;
    if (highest <= 1) return DECIDE_FORWARD;
    return DECIDE_EITHER;
  endfunction

  function automatic void training_left(int key);
    foreach (trainings[k])
      if (trainings[k].key == key && trainings[k].left < 0) begin
        trainings[k].left = ring_cycle;
        return;
      end
  endfunction

  // A request has passed L2 once it is seen at the output, since both paths reach O after L2 at the
  // earliest in the same cycle; two cycles of margin cover the read in D of the next request
  function automatic void training_settle();
    for (int k = 0; k < trainings.size(); k++) begin
      bit earlier;
      if (trainings[k].left < 0 || trainings[k].left + 2 > ring_cycle) continue;
      earlier = 0;
      for (int j = 0; j < k; j++)
        if (trainings[j].index == trainings[k].index) earlier = 1;
      if (earlier) continue;
      predictor_update(trainings[k].index, trainings[k].supplied, 1);
      trainings.delete(k);
      k--;
    end
  endfunction


  // Trailing records from the stop under test
  function automatic void record_out(rsp_t p);
    int key;
    int k;
    rsp_t q;
    key = key_of(p.stop, p.tag);
    if (p.index != 0 || p.src != dut_stop) bench_error($sformatf("REC with index or source wrong: %s", response_text(p)));
    if (!request_left.exists(key) || request_left[key] >= ring_cycle)
      bench_error($sformatf("record sent before its request left: %s", response_text(p)));
    k = find_expected(CH_RSP, {240'd0, p});
    if (k >= 0) begin
      q = rsp_t'(expected[k].bits[31:0]);
      expected.delete(k);
      if (!evict_record_ok(key, p.rec, q.rec)) bench_error($sformatf("merged record %h, expected %h: %s", p.rec, q.rec, response_text(p)));
      return;
    end
    if (record_decision.exists(key)) begin
      record_decision.delete(key);
      if (!evict_record_ok(key, p.rec, record_own[key])) bench_error($sformatf("record %h, expected %h: %s", p.rec, record_own[key], response_text(p)));
      record_own.delete(key);
      return;
    end
    bench_error($sformatf("unexpected record at ring output: %s", response_text(p)));
  endfunction

  // Data sent by the stop under test
  function automatic void data_out(dat_t d);
    value_t want;
    for (int k = 0; k < data_expected.size(); k++) begin
      if (data_expected[k].dest == d.dest && data_expected[k].tag == d.tag && data_expected[k].write == d.write) begin
        if (data_expected[k].seen[d.beat]) continue;
        if (data_expected[k].check_golden) want = golden_read(data_expected[k].line);
        else if (data_expected[k].kind == DATA_RETURN) begin
          want = local_table[d.tag].fill_value;
          if (!local_table[d.tag].beat_mask[d.beat])
            bench_error($sformatf("orphan returned beat %0d of line %h before it arrived", d.beat, data_expected[k].line));
          local_table[d.tag].return_optional = 0;
        end else want = data_expected[k].value;
        if (!(data_expected[k].check_golden && is_lost(data_expected[k].line)) && d.data != want[d.beat*256 +: 256])
          bench_error($sformatf("data beat %0d of line %h to stop %0d tag %0d holds wrong data",
                                d.beat, data_expected[k].line, d.dest, d.tag));
        data_expected[k].seen[d.beat] = 1;
        if (data_expected[k].seen == 2'b11) begin
          if (data_expected[k].kind == DATA_WRITEBACK || data_expected[k].kind == DATA_RETURN) writeback_left(d.tag);
          data_expected.delete(k);
        end
        return;
      end
    end
    bench_error($sformatf("unexpected data at ring output: dest %0d tag %0d beat %0d write %0d", d.dest, d.tag, d.beat, d.write));
  endfunction

  // Home: arrivals and decisions
  longint last_arrival_cycle = -10;
  line_t last_arrival_line = '0;
  longint adjacent_arrivals = 0;

  function automatic void home_arrival(req_t r);
    arrival_t a;
    if (last_arrival_cycle == ring_cycle - 1 && last_arrival_line != r.line) adjacent_arrivals++;
    last_arrival_cycle = ring_cycle;
    last_arrival_line = r.line;
    a.request = r;
    a.taken = ring_cycle;
    a.hold = hold_state;
    a.link = link_state;
    a.relaxed = 0;
    home_arrivals.push_back(a);
    req_ahead_home = key_of(r.stop, r.tag);
    home_unanswered[req_ahead_home] = 1;
    transaction_line[key_of(r.stop, r.tag)] = r.line;
  endfunction

  function automatic void home_decision(int kind, int stop, int tag, line_t line, req_t r);
    decision_t item;
    item.kind = kind;
    item.stop = stop;
    item.tag = tag;
    item.line = line;
    item.cycle = ring_cycle;
    item.request = r;
    home_decisions.push_back(item);
    home_unanswered.delete(key_of(stop, tag));
  endfunction

  function automatic void home_snoop_out(req_t r);
    home_decision(SEEN_ORDER, r.stop, r.tag, r.line, r);
  endfunction

  function automatic int occupied_count();
    int count;
    count = 0;
    foreach (home_lines[line]) count++;
    return count;
  endfunction

  // Hand-over window. A retried request reaches stage D at the earliest in the cycle after it was
  // taken, and at the latest in the cycle before its RETRY leaves. A completion acts in the tracker
  // 1 to 8 cycles after its ACK was taken at the ring input, or up to 16 cycles after a MEM_ACK,
  // which crosses from the cluster clock. Only a retry whose stage D range overlaps the completion
  // range may have joined on either side of the hand-over. It is kept in pending_joiners, and the
  // stops the entry may then be reserved for are kept in reserve_options until one of them is
  // ordered or retried.
  //
  // A retry in that window that a full tracker or hold would also explain after the completion may
  // not have joined at all. Its stop is kept in optional_joiners until its next answer.
  // An entry whose only joiners are optional is either free or reserved for one of them. It is kept
  // with maybe_free set until an answer for its line, or its index given to another line, tells.
  localparam int COMPLETE_RING_MAX = 8;
  localparam int COMPLETE_CROSSING_MAX = 16;
  int pending_joiners [line_t][$];
  logic [23:0] reserve_options [line_t];
  logic [23:0] optional_joiners [line_t];

  function automatic int next_waiting(logic [23:0] waiting, int last_winner);
    for (int step = 1; step <= STOPS; step++) begin
      int stop;
      stop = (last_winner + step) % STOPS;
      if (waiting[stop]) return stop;
    end
    return -1;
  endfunction

  // One candidate for each place the completion can take among the open joiners
  function automatic logic [23:0] handover_options(home_entry_t e);
    logic [23:0] joined;
    logic [23:0] options;
    int queue [$];
    joined = e.waiting;
    options = '0;
    if (pending_joiners.exists(e.line)) queue = pending_joiners[e.line];
    for (int k = 0; k <= queue.size(); k++) begin
      if (joined != 0) options[next_waiting(joined, e.last_winner)] = 1;
      if (k < queue.size()) joined[queue[k]] = 1;
    end
    return options;
  endfunction

  // 0 compared before the completion, 1 after it, 2 either
  function automatic int handover_side(home_entry_t e, longint taken, longint answered);
    longint complete_last;
    complete_last = e.done_cycle + (e.done_crossing ? COMPLETE_CROSSING_MAX : COMPLETE_RING_MAX);
    if (e.done_last > complete_last) complete_last = e.done_last;
    if (answered - 1 < e.done_cycle + 1) return 0;
    if (taken + 1 > complete_last) return 1;
    return 2;
  endfunction

  // An open hand-over is settled by a candidate's next answer
  function automatic void settle_handover(line_t line, int stop, bit ordered);
    home_entry_t e;
    logic [23:0] options;
    if (!reserve_options.exists(line) || !home_lines.exists(line)) return;
    e = home_lines[line];
    options = reserve_options[line];
    if (e.active || !options[stop]) return;
    if (ordered) begin
      options = '0;
      options[stop] = 1;
    end else options[stop] = 0;
    e.waiting[e.reserved_for] = 1;
    e.reserved_for = next_waiting(options, e.last_winner);
    e.waiting[e.reserved_for] = 0;
    if ($countones(options) > 1) reserve_options[line] = options;
    else reserve_options.delete(line);
    note_line(line, $sformatf("home hand-over settled by stop %0d (ordered %0d): reserved %0d", stop, ordered, e.reserved_for));
    home_lines[line] = e;
  endfunction

  function automatic void home_free(line_t line);
    home_entry_t e;
    logic [23:0] options;
    logic [23:0] joined;
    logic [23:0] optional;
    // A line without an entry frees as an empty one, whatever the start values
    e = '{default: 0};
    if (home_lines.exists(line)) e = home_lines[line];
    options = handover_options(e);
    joined = e.waiting;
    if (pending_joiners.exists(line)) begin
      foreach (pending_joiners[line][k]) joined[pending_joiners[line][k]] = 1;
      pending_joiners.delete(line);
    end
    optional = optional_joiners.exists(line) ? optional_joiners[line] & ~joined : '0;
    reserve_options.delete(line);
    note_line(line, $sformatf("home frees entry (waiting %h, open joiners %h, optional joiners %h, last winner %0d, candidates %h)",
                              e.waiting, joined & ~e.waiting, optional, e.last_winner, options));
    e.maybe_free = 0;
    if (joined == 0 && optional != 0) begin
      joined = optional;
      options = optional;
      e.maybe_free = 1;
    end else
      for (int stop = 0; stop < STOPS; stop++)
        if (optional[stop]) options[next_waiting(joined | (24'd1 << stop), e.last_winner)] = 1;
    if (joined != 0) begin
      e.reserved_for = next_waiting(joined, e.last_winner);
      e.waiting = e.maybe_free ? '0 : joined;
      e.waiting[e.reserved_for] = 0;
      if ($countones(options) > 1) reserve_options[line] = options;
      e.active = 0;
      e.done_cycle = -1;
      e.done_last = 0;
      e.returned = 0;
      e.record_complete = 0;
      e.grant_expected = 0;
      e.granted = 0;
      e.write_wait = 0;
      e.write_beats = 0;
      e.write_sent = 0;
      e.write_command = 0;
      e.ack_w = 0;
      home_lines[line] = e;
    end else begin
      if (e.index >= 0 && index_used[e.index] && index_line[e.index] == line) index_used[e.index] = 0;
      home_lines.delete(line);
    end
  endfunction

  function automatic void mark_optional(line_t line, int stop, bit value);
    logic [23:0] stops;
    stops = optional_joiners.exists(line) ? optional_joiners[line] : '0;
    stops[stop] = value;
    if (stops != 0) optional_joiners[line] = stops;
    else optional_joiners.delete(line);
  endfunction

  // An entry that was free after all: its optional joiners never joined
  function automatic void home_forget(line_t line);
    home_entry_t e;
    e = home_lines[line];
    note_line(line, "home entry was free");
    if (e.index >= 0 && index_used[e.index] && index_line[e.index] == line) index_used[e.index] = 0;
    home_lines.delete(line);
    reserve_options.delete(line);
    optional_joiners.delete(line);
  endfunction

  // Answer for a line whose entry may be free or reserved for an optional joiner. Returns 1 when
  // the answer has been taken up here, 0 when the line is settled and the answer is still to apply.
  function automatic bit home_maybe_free(arrival_t a, decision_t seen, bit held, bit hold_uncertain, int occupied,
                                         bit room_uncertain, int pending);
    home_entry_t e;
    logic [23:0] candidates;
    bit reserved_retry;
    bit reserved_order;
    bit free_retry;
    bit free_order;
    int free_view;
    line_t line;
    int stop;
    line = a.request.line;
    stop = a.request.stop;
    e = home_lines[line];
    candidates = reserve_options.exists(line) ? reserve_options[line] : 24'd1 << e.reserved_for;
    if (seen.kind == SEEN_WB_DROP) begin
      candidates[stop] = 0;
      mark_optional(line, stop, 0);
      if (candidates == 0) home_forget(line);
      else begin
        e.reserved_for = next_waiting(candidates, e.last_winner);
        home_lines[line] = e;
        if ($countones(candidates) > 1) reserve_options[line] = candidates;
        else reserve_options.delete(line);
      end
      return 0;
    end
    reserved_retry = held || hold_uncertain || !candidates[stop] || $countones(candidates) > 1;
    reserved_order = !(held && !hold_uncertain) && candidates[stop];
    free_view = home_outcome(a.request, 0, e, occupied - 1, room_uncertain, pending);
    free_retry = held || hold_uncertain || free_view == 2 || free_view == 6;
    free_order = !(held && !hold_uncertain) && (free_view == 4 || free_view == 6);
    if (seen.kind == SEEN_RETRY) begin
      if (!reserved_retry && !free_retry) begin
        bench_error($sformatf("home retried %s; its line's entry, free or reserved for %h, would order it",
                              request_text(a.request), candidates));
        return 1;
      end
      if (!free_retry) begin
        e.maybe_free = 0;
        if (!held && !hold_uncertain) candidates[stop] = 0;
        e.reserved_for = next_waiting(candidates, e.last_winner);
        home_lines[line] = e;
        if ($countones(candidates) > 1) reserve_options[line] = candidates;
        else reserve_options.delete(line);
        return 0;
      end
      if (!reserved_retry) begin
        home_forget(line);
        return 0;
      end
      home_retries++;
      mark_optional(line, stop, 1);
      if (!held && !hold_uncertain) candidates[stop] = 0;
      if (candidates == 0) home_forget(line);
      else begin
        e.reserved_for = next_waiting(candidates, e.last_winner);
        home_lines[line] = e;
        if ($countones(candidates) > 1) reserve_options[line] = candidates;
        else reserve_options.delete(line);
      end
      note_line(line, $sformatf("home resolves %s as a retry that may have joined (candidates %h)",
                                request_text(a.request), candidates));
      return 1;
    end
    if (!reserved_order && !free_order) begin
      bench_error($sformatf("home ordered %s; its line's entry, free or reserved for %h, would retry it",
                            request_text(a.request), candidates));
      return 1;
    end
    if (!free_order) begin
      e.maybe_free = 0;
      e.reserved_for = stop;
      home_lines[line] = e;
      reserve_options.delete(line);
    end else if (!reserved_order) home_forget(line);
    else begin
      // Ordered in the reserved entry or in a free one, so the index is not known
      if (e.index >= 0 && index_used[e.index] && index_line[e.index] == line) index_used[e.index] = 0;
      e.index = -1;
      e.index_known = 0;
      index_predictable = 0;
      e.maybe_free = 0;
      e.reserved_for = stop;
      home_lines[line] = e;
      reserve_options.delete(line);
    end
    return 0;
  endfunction

  function automatic void home_apply_frees(longint limit_cycle);
    line_t lines [$];
    foreach (home_lines[line])
      if (home_lines[line].done_cycle >= 0 && home_lines[line].done_cycle <= limit_cycle) lines.push_back(line);
    foreach (lines[k]) home_free(lines[k]);
  endfunction

  function automatic bit hold_applies(arrival_t a, output bit uncertain);
    uncertain = (a.hold == 2) || (a.link == 2);
    return a.hold == 1 || a.link == 0;
  endfunction

  // Outcome under one view of the line's entry: 1 retry and join, 2 retry alone, 3 order in the entry, 4 order new,
  // 5 drop, 6 order new or retry alone, 7 order in the entry or retry and join. Earlier arrivals still unanswered
  // (pending) may have taken entries before this request was compared.
  function automatic int home_outcome(req_t r, bit exists, home_entry_t e, int occupied, bit room_uncertain, int pending);
    if (r.op == OP_WB && r.stale) return 5;
    if (exists && e.active) return 1;
    if (exists && e.reserved_for != r.stop) return 1;
    if (exists) return 3;
    if (occupied + pending < tracker_depth) return 4;
    return (room_uncertain || occupied < tracker_depth) ? 6 : 2;
  endfunction

  function automatic bit decision_seen(req_t r);
    foreach (home_decisions[k])
      if (home_decisions[k].stop == r.stop && home_decisions[k].tag == r.tag) return 1;
    return 0;
  endfunction

  function automatic void home_resolve();
    arrival_t a;
    int found;
    decision_t seen;
    bit exists;
    bit ambiguous;
    home_entry_t e;
    int outcome_kept;
    int outcome_freed;
    int occupied;
    int chosen;
    bit hold_uncertain;
    bit held;
    bit room_uncertain;
    bit freed_empty;
    bit settles;
    int side;
    longint limit_cycle;
    int restarts;
    int pending;
    restarts = 0;
    limit_cycle = ring_cycle - AMBIGUITY_WINDOW;
    if (home_arrivals.size() > 0 && home_arrivals[0].taken - AMBIGUITY_WINDOW < limit_cycle)
      limit_cycle = home_arrivals[0].taken - AMBIGUITY_WINDOW;
    home_apply_frees(limit_cycle);
    for (int position = 0; position < home_arrivals.size(); position++) begin
      bit blocked;
      a = home_arrivals[position];
      found = -1;
      foreach (home_decisions[k])
        if (found < 0 && home_decisions[k].stop == a.request.stop && home_decisions[k].tag == a.request.tag) found = k;
      if (found < 0) begin
        if (ring_cycle - a.taken > 3000) begin
          bench_error($sformatf("home never answered %s", request_text(a.request)));
          home_arrivals.delete(position);
          position--;
        end
        continue;
      end

      // A later arrival may be settled first only if no earlier one waits on the same line, unless the
      // later one was ordered, which means every earlier one for the line was retried. A stale WB is
      // the exception, since it is always dropped and its WB_DROP can leave after the later order.
      blocked = 0;
      for (int earlier = 0; earlier < position; earlier++) begin
        if (key_of(home_arrivals[earlier].request.stop, home_arrivals[earlier].request.tag) ==
            key_of(a.request.stop, a.request.tag)) blocked = 1;
        if (home_arrivals[earlier].request.line == a.request.line) blocked = 1;
      end
      if (blocked && restarts < 4 && (home_decisions[found].kind == SEEN_ORDER || home_decisions[found].kind == SEEN_WB_GO)) begin
        bit inferred_any;
        inferred_any = 0;
        for (int earlier = 0; earlier < position; earlier++)
          if (home_arrivals[earlier].request.line == a.request.line && !decision_seen(home_arrivals[earlier].request) &&
              !(home_arrivals[earlier].request.op == OP_WB && home_arrivals[earlier].request.stale)) begin
            req_t none;
            none = '0;
            home_decision(SEEN_RETRY, home_arrivals[earlier].request.stop, home_arrivals[earlier].request.tag,
                          a.request.line, none);
            inferred_retries.push_back(key_of(home_arrivals[earlier].request.stop, home_arrivals[earlier].request.tag));
            inferred_any = 1;
          end
        if (inferred_any) begin
          restarts++;
          position = -1;
          continue;
        end
      end
      if (blocked) continue;
      pending = 0;
      for (int earlier = 0; earlier < position; earlier++) begin
        home_arrivals[earlier].relaxed = 1;
        if (!(home_arrivals[earlier].request.op == OP_WB && home_arrivals[earlier].request.stale)) pending++;
      end
      if (position > 0) a.relaxed = 1;
      seen = home_decisions[found];
      home_decisions.delete(found);
      home_arrivals.delete(position);
      position--;
      if (seen.line != a.request.line)
        bench_error($sformatf("home answer for line %h to request %s", seen.line, request_text(a.request)));

      begin
        longint oldest;
        oldest = a.taken;
        foreach (home_arrivals[k]) if (home_arrivals[k].taken < oldest) oldest = home_arrivals[k].taken;
        home_apply_frees(oldest - AMBIGUITY_WINDOW);
      end
      exists = home_lines.exists(a.request.line);
      ambiguous = 0;
      room_uncertain = a.relaxed;
      foreach (home_lines[line]) begin
        if (home_lines[line].done_cycle >= 0 && home_lines[line].done_cycle <= seen.cycle) begin
          if (line == a.request.line) ambiguous = 1;
          else room_uncertain = 1;
        end
        if (home_lines[line].maybe_free) room_uncertain = 1;
      end
      occupied = occupied_count();
      held = hold_applies(a, hold_uncertain);
      if (exists && home_lines[a.request.line].maybe_free) begin
        if (home_maybe_free(a, seen, held, hold_uncertain, occupied, room_uncertain, pending)) continue;
        exists = home_lines.exists(a.request.line);
        occupied = occupied_count();
      end
      if (exists) e = home_lines[a.request.line];
      outcome_kept = home_outcome(a.request, exists, e, occupied, room_uncertain, pending);
      outcome_freed = outcome_kept;
      // An order shows the reservation even while hold or the link was uncertain, and a retry
      // shows nothing then
      settles = !held && (!hold_uncertain || seen.kind != SEEN_RETRY);
      if (exists && !e.active && reserve_options.exists(a.request.line) && settles) begin
        settle_handover(a.request.line, a.request.stop, seen.kind != SEEN_RETRY);
        e = home_lines[a.request.line];
        outcome_kept = home_outcome(a.request, exists, e, occupied, room_uncertain, pending);
        outcome_freed = outcome_kept;
      end
      side = 0;
      freed_empty = 0;
      if (ambiguous) begin
        logic [23:0] options;
        options = handover_options(e);
        side = handover_side(e, a.taken, seen.cycle);
        if (options != 0) begin
          home_entry_t probe;
          probe = e;
          probe.active = 0;
          probe.reserved_for = options[a.request.stop] ? a.request.stop : next_waiting(options, e.last_winner);
          outcome_freed = home_outcome(a.request, 1, probe, occupied, room_uncertain, pending);
          if (outcome_freed == 3 && $countones(options) > 1) outcome_freed = 7;
        end else if (optional_joiners.exists(a.request.line) && optional_joiners[a.request.line] != 0) outcome_freed = 8;
        else begin
          outcome_freed = home_outcome(a.request, 0, e, occupied - 1, room_uncertain, pending);
          freed_empty = 1;
        end
      end

      // Map the visible answer onto the allowed outcomes. Outcome 8 is a freed entry that may be
      // free or reserved for an optional joiner, which home_maybe_free settles after the free.
      chosen = -1;
      case (seen.kind)
        SEEN_RETRY: begin
          if (ambiguous && side == 2 && outcome_kept == 1 &&
              (outcome_freed == 1 || (outcome_freed == 7 && !held && !hold_uncertain))) chosen = 3;
          else if (ambiguous && side == 2 && outcome_kept == 1 &&
                   (outcome_freed == 8 || (freed_empty && (outcome_freed == 2 || outcome_freed == 6 || held || hold_uncertain))))
            chosen = 4;
          else if ((outcome_kept == 1 || outcome_kept == 2 || outcome_kept == 6) && !(ambiguous && side == 1)) chosen = 0;
          else if (ambiguous && side != 0 && (outcome_freed == 1 || outcome_freed == 2 || outcome_freed == 6 ||
                                              outcome_freed == 7 || outcome_freed == 8)) chosen = 1;
          else if (held || hold_uncertain) chosen = 2;
        end
        SEEN_WB_DROP: begin
          if (outcome_kept == 5) chosen = 0;
        end
        default: begin
          if (held && !hold_uncertain) chosen = -1;
          else if ((outcome_kept == 3 || outcome_kept == 4 || outcome_kept == 6) && !(ambiguous && side == 1)) chosen = 0;
          else if (ambiguous && side != 0 && (outcome_freed == 3 || outcome_freed == 4 || outcome_freed == 6 ||
                                              outcome_freed == 7 || outcome_freed == 8)) chosen = 1;
          if ((seen.kind == SEEN_WB_GO) != (a.request.op == OP_WB)) chosen = -1;
        end
      endcase
      if (chosen < 0) begin
        bench_error($sformatf("home answered %0d (1 retry, 2 ordered, 3 WB_GO, 4 WB_DROP) to %s; allowed %0d/%0d, held %0d, side of completion %0d",
                              seen.kind, request_text(a.request), outcome_kept, ambiguous ? outcome_freed : outcome_kept, held, side));
        continue;
      end
      if (chosen == 1) begin
        home_free(a.request.line);
        if (home_lines.exists(a.request.line) && home_lines[a.request.line].maybe_free) begin
          occupied = occupied_count();
          if (home_maybe_free(a, seen, held, hold_uncertain, occupied, 1, pending)) continue;
        end else if (settles) settle_handover(a.request.line, a.request.stop, seen.kind != SEEN_RETRY);
        exists = home_lines.exists(a.request.line);
        if (exists) e = home_lines[a.request.line];
      end
      mark_optional(a.request.line, a.request.stop, 0);

      note_line(a.request.line, $sformatf("home resolves %s as %0d (choice %0d, outcomes %0d/%0d, exists %0d active %0d reserved %0d waiting %h)",
                                          request_text(a.request), seen.kind, chosen, outcome_kept, outcome_freed, exists,
                                          exists ? e.active : 0, exists ? e.reserved_for : -1, exists ? e.waiting : 24'd0));
      // Apply it
      if (seen.kind == SEEN_RETRY) begin
        home_retries++;
        if (chosen == 3) pending_joiners[a.request.line].push_back(a.request.stop);
        else if (chosen == 4) mark_optional(a.request.line, a.request.stop, 1);
        else if (chosen != 2 && exists && (outcome_kept == 1 || (chosen == 1 && (outcome_freed == 1 || outcome_freed == 7)))) begin
          // A joiner surely ahead of the completion puts every open joiner ahead of it too
          if (ambiguous && side == 0 && pending_joiners.exists(a.request.line)) begin
            foreach (pending_joiners[a.request.line][k]) e.waiting[pending_joiners[a.request.line][k]] = 1;
            pending_joiners.delete(a.request.line);
          end
          e.waiting[a.request.stop] = 1;
          home_lines[a.request.line] = e;
        end
      end else if (seen.kind == SEEN_WB_DROP) begin
        // A stale writeback from the reserved stop uses up its reservation. The entry passes it on
        // a few cycles after the drop was decided, at the latest 4 cycles after the WB_DROP left,
        // counting from the last stop that was ordered, since a dropped writeback wins nothing.
        if (exists) begin
          e.waiting[a.request.stop] = 0;
          home_lines[a.request.line] = e;
          if (!e.active && e.reserved_for == a.request.stop) begin
            home_lines[a.request.line].done_cycle = a.taken;
            home_lines[a.request.line].done_crossing = 0;
            home_lines[a.request.line].done_last = seen.cycle + 4;
          end
        end
      end else begin
        home_ordered++;
        reserve_options.delete(a.request.line);
        if (!exists) begin
          e = '{default: 0};
          e.line = a.request.line;
          e.waiting = '0;
          e.reserved_for = -1;
          e.index = -1;
          e.index_known = 0;
          if (!room_uncertain && !ambiguous && index_predictable) begin
            for (int index = 0; index < tracker_depth; index++)
              if (!index_used[index]) begin
                e.index = index;
                index_used[index] = 1;
                index_line[index] = a.request.line;
                break;
              end
          end else index_predictable = 0;
        end
        e.active = 1;
        e.requester = a.request.stop;
        e.tag = a.request.tag;
        e.op = own_upgrade_lost(a.request) ? OP_RDX : a.request.op;
        e.last_winner = a.request.stop;
        e.reserved_for = -1;
        e.done_cycle = -1;
        e.done_last = 0;
        e.returned = 0;
        e.record_complete = 0;
        e.grant_expected = 0;
        e.granted = 0;
        e.write_wait = 0;
        e.write_beats = 0;
        e.write_sent = 0;
        e.write_command = 0;
        e.ack_w = 0;
        e.ordered_cycle = seen.cycle;
        home_lines[a.request.line] = e;
        if (seen.kind == SEEN_ORDER) begin
          req_t want;
          want = a.request;
          want.op = e.op;
          want.leg = 1;
          want.attached = 1;
          want.rec = 8'd0;
          if (seen.request != want)
            bench_error($sformatf("snoop leg %s, expected %s", request_text(seen.request), request_text(want)));
        end else begin
          home_lines[a.request.line].write_wait = 1;
          home_write_command(a.request.line);
        end
      end
    end
  endfunction

  function automatic int home_find(int stop, int tag, output line_t line);
    foreach (home_lines[l])
      if (home_lines[l].active && home_lines[l].done_cycle < 0 && !home_lines[l].granted &&
          home_lines[l].requester == stop && home_lines[l].tag == tag) begin
        line = l;
        return 1;
      end
    foreach (home_lines[l])
      if (home_lines[l].active && home_lines[l].done_cycle < 0 && home_lines[l].requester == stop && home_lines[l].tag == tag) begin
        line = l;
        return 1;
      end
    return 0;
  endfunction

  function automatic void home_check_index(line_t line, int index);
    home_entry_t e;
    e = home_lines[line];
    if (index >= tracker_depth) bench_error($sformatf("tracker index %0d beyond depth %0d", index, tracker_depth));
    if (e.index >= 0 && !e.index_known && e.index != index)
      bench_error($sformatf("line %h ordered in entry %0d, the lowest free entry was %0d", line, index, e.index));
    if (e.index >= 0 && e.index_known && e.index != index)
      bench_error($sformatf("line %h moved from tracker entry %0d to %0d", line, e.index, index));
    if (e.index < 0) begin
      if (index_used[index] && index_line[index] != line && home_lines.exists(index_line[index]) &&
          home_lines[index_line[index]].maybe_free)
        home_forget(index_line[index]);
      if (index_used[index] && index_line[index] != line && home_lines.exists(index_line[index]) &&
          home_lines[index_line[index]].done_cycle < 0)
        bench_error($sformatf("tracker entry %0d given to line %h while line %h holds it", index, line, index_line[index]));
      index_used[index] = 1;
      index_line[index] = line;
    end
    e.index = index;
    e.index_known = 1;
    home_lines[line] = e;
    index_predictable = 1;
    foreach (home_lines[l]) if (home_lines[l].index < 0) index_predictable = 0;
  endfunction

  function automatic void home_wr_done_out(rsp_t p);
    foreach (wr_done_owed[k])
      if (wr_done_owed[k] == key_of(p.stop, p.tag)) begin
        wr_done_owed.delete(k);
        return;
      end
    bench_error($sformatf("WR_DONE with no memory write finished: %s", response_text(p)));
  endfunction

  function automatic void home_response_out(rsp_t p);
    line_t line;
    home_entry_t e;
    req_t none;
    none = '0;
    line = '0;
    if (transaction_line.exists(key_of(p.stop, p.tag))) line = transaction_line[key_of(p.stop, p.tag)];
    case (p.op)
      RS_RETRY: begin
        int inferred;
        inferred = -1;
        foreach (inferred_retries[k]) if (inferred < 0 && inferred_retries[k] == key_of(p.stop, p.tag)) inferred = k;
        home_unanswered.delete(key_of(p.stop, p.tag));
        if (inferred >= 0) inferred_retries.delete(inferred);
        else home_decision(SEEN_RETRY, p.stop, p.tag, line, none);
      end
      RS_WB_DROP: home_decision(SEEN_WB_DROP, p.stop, p.tag, line, none);
      RS_WB_GO: begin
        home_decision(SEEN_WB_GO, p.stop, p.tag, line, none);
        home_resolve();
        if (home_find(p.stop, p.tag, line)) home_check_index(line, p.index);
      end
      default: begin
        bit found;
        home_resolve();
        // A requester may reuse its tag before its last ACK arrives, so only entries owed a grant match
        found = 0;
        foreach (home_lines[l])
          if (!found && home_lines[l].active && home_lines[l].grant_expected && !home_lines[l].granted &&
              home_lines[l].requester == p.stop && home_lines[l].tag == p.tag) begin
            line = l;
            found = 1;
          end
        if (!found && !home_find(p.stop, p.tag, line)) begin
          bench_error($sformatf("grant without ordered request: %s", response_text(p)));
          return;
        end
        e = home_lines[line];
        if (!e.grant_expected) begin
          bench_error($sformatf("grant before the record was complete: %s", response_text(p)));
          return;
        end
        if (e.grant_unsure) begin
          e.grant_unsure = 0;
          if (p.op == grant_of(e.op, e.record_kept) && p.rec == e.record_kept) begin
            evict_lookup_settle(key_of(p.stop, p.tag), SETTLE_KEPT);
            e.record = e.record_kept;
            e.grant_op = p.op;
          end else evict_lookup_settle(key_of(p.stop, p.tag), SETTLE_EVICTED);
        end
        if (p.op != e.grant_op || p.rec != e.record)
          bench_error($sformatf("grant %s, expected op %0d record %h", response_text(p), e.grant_op, e.record));
        e.grant_expected = 0;
        e.granted = 1;
        home_lines[line] = e;
        home_check_index(line, p.index);
        guard_left(key_of(p.stop, p.tag));
      end
    endcase
  endfunction

  // Snoop leg back at the stop under test as home
  function automatic void home_return(req_t r);
    line_t line;
    home_entry_t e;
    logic [7:0] own;
    int serial;
    home_resolve();
    line = r.line;
    if (!home_lines.exists(line) || !home_lines[line].active || home_lines[line].requester != r.stop ||
        home_lines[line].tag != r.tag || home_lines[line].returned) begin
      bench_error($sformatf("snoop leg returned without an ordered entry: %s (oldest unresolved arrival %s)", request_text(r),
                            home_arrivals.size() > 0 ? request_text(home_arrivals[0].request) : "none"));
      return;
    end
    e = home_lines[line];
    own = 8'd0;
    serial = 0;
    if (r.stop != dut_stop) begin
      own = own_lookup(r, key_of(r.stop, r.tag), serial);
      predictor_update(predictor_index(r.line), own[7], 0);
    end
    guard_hold(r.line, key_of(r.stop, r.tag), serial);
    if (e.op == OP_UPG && r.op == OP_RDX) e.op = OP_RDX;
    e.returned = 1;
    e.own_record = own;
    home_lines[line] = e;
    if (r.attached) home_record_complete(line, r.rec | own);
  endfunction

  function automatic void home_record_in(rsp_t p);
    line_t line;
    if (!home_find(p.stop, p.tag, line)) begin
      bench_error($sformatf("record for no active home entry: %s", response_text(p)));
      return;
    end
    if (!home_lines[line].returned) begin
      bench_error($sformatf("record reached the home before its request: %s", response_text(p)));
      return;
    end
    home_record_complete(line, p.rec | home_lines[line].own_record);
  endfunction

  function automatic logic [3:0] grant_of(logic [3:0] op, logic [7:0] record);
    case (op)
      OP_RDS: return (record[7] || record[1]) ? RS_GNT_S : RS_GNT_E;
      OP_RDX: return RS_GNT_E;
      default: return record[7] ? RS_GNT_E : RS_GNT_U;
    endcase
  endfunction

  function automatic void home_record_complete(line_t line, logic [7:0] record);
    home_entry_t e;
    int key;
    e = home_lines[line];
    key = key_of(e.requester, e.tag);
    e.record = record;
    e.record_complete = 1;
    e.grant_expected = 1;
    e.grant_op = grant_of(e.op, record);
    e.grant_unsure = 0;
    // The home's own lookup found S or I, which only the shared bit of an RDS grant tells apart
    if (evict_lookups.exists(key)) begin
      e.record_kept = record | evict_lookups[key].own_kept;
      if (e.record_kept == record) evict_lookup_settle(key, SETTLE_UNKNOWN);
      else e.grant_unsure = 1;
    end
    e.data_from_memory = (e.op != OP_UPG) && !record[7];
    home_lines[line] = e;
    if (e.data_from_memory) home_memory_read(line);
  endfunction

  function automatic void home_memory_read(line_t line);
    data_expect_t item;
    home_entry_t e;
    e = home_lines[line];
    void'(expect_command(SN_MEM_RD, line));
    commands_expected++;
    item.dest = e.requester;
    item.tag = e.tag;
    item.write = 0;
    item.line = line;
    item.kind = DATA_MEMORY;
    item.seen = 0;
    item.value = '0;
    item.check_golden = 1;
    item.created = ring_cycle;
    data_expected.push_back(item);
  endfunction

  function automatic void home_response_in(rsp_t p);
    bit found;
    line_t line;
    found = 0;
    foreach (home_lines[l])
      if (!found && home_lines[l].active && home_lines[l].granted && home_lines[l].done_cycle < 0 && !home_lines[l].ack_w &&
          p.op != RS_NODATA_HOME && home_lines[l].requester == p.src &&
          (home_lines[l].index >= 0 ? home_lines[l].index == p.index : home_lines[l].tag == p.tag)) begin
        line = l;
        found = 1;
      end
    if (p.op == RS_NODATA_HOME)
      foreach (home_lines[l])
        if (!found && home_lines[l].active && home_lines[l].done_cycle < 0 && home_lines[l].index == p.index) begin
          line = l;
          found = 1;
        end
    if (!found) begin
      bench_error($sformatf("home got %s for no granted entry", response_text(p)));
      return;
    end
    if (p.op == RS_ACK) begin
      if (home_lines[line].index >= 0 && p.index != home_lines[line].index)
        bench_error($sformatf("ACK names entry %0d, line %h is in %0d", p.index, line, home_lines[line].index));
      home_lines[line].done_cycle = ring_cycle;
      home_lines[line].done_crossing = 0;
    end else if (p.op == RS_ACK_W) begin
      home_lines[line].ack_w = 1;
      home_lines[line].write_wait = 1;
      home_write_command(line);
    end else if (p.rec[0]) begin
      // A writeback that cannot send its data: the home gives up the write
      foreach (expected_commands[k])
        if (expected_commands[k].op == SN_MEM_WR && expected_commands[k].line == line && !expected_commands[k].sent) begin
          expected_commands.delete(k);
          break;
        end
      home_lines[line].done_cycle = ring_cycle;
      home_lines[line].done_crossing = 0;
      wr_done_owed.push_back(key_of(home_lines[line].requester, home_lines[line].tag));
    end else begin
      home_lines[line].data_from_memory = 1;
      home_memory_read(line);
    end
  endfunction

  function automatic void home_write_in(dat_t d);
    bit found;
    line_t line;
    found = 0;
    // A writeback takes the data ahead of a read whose tag was reused before its ACK arrived
    foreach (home_lines[l])
      if (!found && home_lines[l].active && home_lines[l].requester == d.src && home_lines[l].tag == d.tag &&
          home_lines[l].op == OP_WB) begin
        line = l;
        found = 1;
      end
    foreach (home_lines[l])
      if (!found && home_lines[l].active && home_lines[l].requester == d.src && home_lines[l].tag == d.tag &&
          home_lines[l].granted) begin
        line = l;
        found = 1;
      end
    if (!found) begin
      bench_error($sformatf("write data from stop %0d tag %0d for no entry", d.src, d.tag));
      return;
    end
    home_lines[line].write_value[d.beat*256 +: 256] = d.data;
    home_lines[line].write_beats++;
    home_write_command(line);
    if (home_lines[line].write_beats == 2) begin
      expected_memory_write[line] = home_lines[line].write_value;
      home_lines[line].write_sent = 1;
    end
  endfunction

  // The memory write command may go to the cluster before its beats arrive
  function automatic void home_write_command(line_t line);
    if (home_lines[line].write_command) return;
    home_lines[line].write_command = 1;
    void'(expect_command(SN_MEM_WR, line));
    commands_expected++;
  endfunction

  // Requester: the local request table
  function automatic void requester_request_out(req_t r);
    int t;
    local_entry_t e;
    t = r.tag;
    if (local_table[t].valid && ack_only_left(local_table[t])) begin
      parked_t parked;
      parked.tag = t;
      parked.entry = local_table[t];
      acks_owed.push_back(parked);
      local_table[t].valid = 0;
    end
    if (local_table[t].valid) begin
      e = local_table[t];
      if (!e.retry_pending) begin
        bench_error($sformatf("request sent again without a retry: %s", request_text(r)));
        return;
      end
      if (r.retry != ((e.retry < 3) ? e.retry + 1 : 3))
        bench_error($sformatf("retry count %0d after %0d: %s", r.retry, e.retry, request_text(r)));
      if (r.line != e.line) bench_error($sformatf("resent request changed its line: %s", request_text(r)));
      if (e.op == OP_UPG && e.upgrade_lost) begin
        if (r.op == OP_RDX) e.op = OP_RDX;
        else if (!e.lost_snoop_inside && e.home != dut_stop)
          bench_error($sformatf("upgrade that lost its copy not sent as RDX: %s", request_text(r)));
      end else if (e.op == OP_UPG && r.op == OP_RDX) begin
        if (mirror_of(e.line) != ST_I) bench_error($sformatf("upgrade resent as RDX while the copy is kept: %s", request_text(r)));
        e.op = OP_RDX;
      end else if (r.op != e.op) bench_error($sformatf("resent request changed its opcode: %s", request_text(r)));
      // A resend already in the pipeline when the snoop was looked up may still go out unmarked
      if (e.op == OP_WB && r.stale != e.stale && !(e.stale && ring_cycle - e.stale_cycle <= 6))
        bench_error($sformatf("stale bit %0d on resent WB, expected %0d", r.stale, e.stale));
      e.retry = r.retry;
      e.retry_pending = 0;
      local_table[t] = e;
      return;
    end
    if (r.retry != 0) bench_error($sformatf("first send with retry count: %s", request_text(r)));
    if (!local_match(r)) return;
    e = local_table[t];
    e.sent_cycle = ring_cycle;
    local_table[t] = e;
    transaction_line[key_of(dut_stop, t)] = r.line;
  endfunction

  // The snoop that took a pending upgrade's copy passes stage D before it leaves the stop. A resend
  // that leaves ahead of it entered stage D first and may still be an UPG. When this stop is the line's
  // home, an UPG may leave at any time, and the home orders it as RDX.
  function automatic void lost_snoop_left(int key);
    for (int t = 0; t < 16; t++)
      if (local_table[t].valid && local_table[t].lost_snoop_inside && local_table[t].lost_snoop_key == key)
        local_table[t].lost_snoop_inside = 0;
  endfunction

  function automatic bit own_upgrade_lost(req_t r);
    return r.stop == dut_stop && r.op == OP_UPG && local_table[r.tag].valid && local_table[r.tag].op == OP_UPG &&
           local_table[r.tag].upgrade_lost;
  endfunction

  // Resolve cluster requests in order up to the one that produced this ring request
  function automatic bit local_match(req_t r);
    cluster_request_t c;
    local_entry_t e;
    logic [1:0] own;
    for (int k = 0; k < cluster_requests.size(); k++) begin
      if (cluster_requests[k].resolved) continue;
      c = cluster_requests[k];
      if (c.request.op != CQ_EVICT) evicts_applied(c.order);
      own = mirror_of(c.request.line);
      case (c.request.op)
        CQ_EVICT: begin
          cluster_requests[k].resolved = 1;
          cluster_requests[k].resolved_cycle = ring_cycle;
          continue;
        end
        CQ_WB: begin
          if (!(own == ST_E || own == ST_O)) begin
            if (r.op == OP_WB && r.line == c.request.line)
              bench_error($sformatf("WB of line %h sent while its tag is not E or O", c.request.line));
            else begin
              cluster_requests[k].resolved = 1;
              cluster_requests[k].immediate_done = 1;
              cluster_requests[k].resolved_cycle = ring_cycle;
              guard_add_cluster(c.request.line, -1);
              continue;
            end
          end
          if (r.op != OP_WB || r.line != c.request.line) begin
            bench_error($sformatf("expected WB of line %h, got %s", c.request.line, request_text(r)));
            return 0;
          end
          mirror_write(c.request.line, ST_I);
        end
        CQ_UPG: begin
          if ((own == ST_S || own == ST_O) && r.op != OP_UPG)
            bench_error($sformatf("upgrade of a line in S or O not sent as UPG: %s", request_text(r)));
          if (!(own == ST_S || own == ST_O) && r.op != OP_RDX)
            bench_error($sformatf("upgrade without a copy not sent as RDX: %s", request_text(r)));
          if (r.line != c.request.line) bench_error($sformatf("expected upgrade of line %h, got %s", c.request.line, request_text(r)));
        end
        default: begin
          if (r.line != c.request.line || r.op != {1'b0, c.request.op})
            bench_error($sformatf("expected cluster request op %0d line %h, got %s", c.request.op, c.request.line, request_text(r)));
        end
      endcase
      // The table takes its lowest free entry: more entries free below this one, since before the
      // request was handed over, than earlier requests still unsent means one was skipped
      begin
        int free_below;
        int earlier;
        free_below = 0;
        earlier = 0;
        for (int j = 0; j < r.tag; j++)
          if (!local_table[j].valid && tag_free_cycle[j] + AMBIGUITY_WINDOW < c.cycle) free_below++;
        for (int j = 0; j < cluster_requests.size(); j++)
          if (j != k && !cluster_requests[j].resolved && cluster_requests[j].request.op != CQ_EVICT) earlier++;
        if (free_below > earlier) begin
          string detail;
          detail = "";
          for (int j = 0; j < r.tag; j++)
            if (!local_table[j].valid && tag_free_cycle[j] + AMBIGUITY_WINDOW < c.cycle)
              detail = {detail, $sformatf(" %0d (free since %0d)", j, tag_free_cycle[j])};
          bench_error($sformatf("table entry %0d taken while %0d lower entries were free:%s; request handed over at %0d: %s",
                                r.tag, free_below, detail, c.cycle, request_text(r)));
        end
      end
      cluster_requests[k].resolved = 1;
      cluster_requests[k].resolved_cycle = ring_cycle;
      guard_add_cluster(c.request.line, -1);
      begin
        longint start;
        start = c.cycle > tag_free_cycle[r.tag] ? c.cycle : tag_free_cycle[r.tag];
        if (ring_cycle - start > max_local_wait) max_local_wait = ring_cycle - start;
      end
      e = '{default: 0};
      e.valid = 1;
      e.line = r.line;
      e.op = r.op;
      e.cluster_tag = c.request.tag;
      e.cluster_op = c.request.op;
      e.home = home_of(r.line);
      e.index = -1;
      e.wb_value = c.value;
      local_table[r.tag] = e;
      return 1;
    end
    bench_error($sformatf("ring request with no cluster request behind it: %s", request_text(r)));
    return 0;
  endfunction

  function automatic void guard_add_cluster(line_t line, int amount);
    if (!cluster_guard.exists(line)) cluster_guard[line] = 0;
    cluster_guard[line] += amount;
    if (cluster_guard[line] <= 0) cluster_guard.delete(line);
  endfunction

  function automatic void requester_response_in(rsp_t p);
    local_entry_t e;
    e = local_table[p.tag];
    if (!e.valid) begin
      bench_error($sformatf("response for a free table entry: %s", response_text(p)));
      return;
    end
    case (p.op)
      RS_RETRY: begin
        if (e.ordered) bench_error($sformatf("retry after the request was ordered: %s", response_text(p)));
        e.retry_pending = 1;
        if (knob_filler_polite) request_gap_due.push_back(ring_cycle + 4);
      end
      RS_GNT_S, RS_GNT_E, RS_GNT_U: begin
        e.ordered = 1;
        e.grant = p.op;
        e.grant_record = p.rec;
        e.index = p.index;
        e.home = p.src;
        if (!e.orphan) begin
          expected_grant_state[e.cluster_tag] = (p.op == RS_GNT_S) ? ST_S : ST_E;
          expected_grant_beats[e.cluster_tag] = (p.op == RS_GNT_U) ? 0 : 2;
          grant_due_cycle[e.cluster_tag] = ring_cycle - 8;
        end
        local_table[p.tag] = e;
        requester_progress(p.tag);
        return;
      end
      RS_WB_GO: begin
        data_expect_t item;
        e.ordered = 1;
        e.wb_go = 1;
        e.wb_go_cycle = ring_cycle;
        e.index = p.index;
        e.home = p.src;
        e.wr_done_expected = 1;
        if (e.stale || e.orphan) begin
          // A writeback that cannot send its data answers with NODATA_HOME
          e.nodata_home_expected = 1;
          if (!e.orphan) expected_wb_done[e.cluster_tag] = 1;
          local_table[p.tag] = e;
          return;
        end
        void'(expect_command(SN_WBBUF, e.line));
        commands_expected++;
        item.dest = home_of(e.line);
        item.tag = p.tag;
        item.write = 1;
        item.line = e.line;
        item.kind = DATA_WRITEBACK;
        item.seen = 0;
        item.value = e.wb_value;
        item.check_golden = 0;
        item.created = ring_cycle;
        data_expected.push_back(item);
      end
      RS_WB_DROP: begin
        e.valid = 0;
        tag_free_cycle[p.tag] = ring_cycle;
        if (!e.orphan) expected_wb_done[e.cluster_tag] = 1;
      end
      RS_NODATA: begin
        // Passed on to the home under the grant's index once the grant is in; the home then reads memory
        if (e.nodata_in || e.orphan) bench_error($sformatf("NODATA the bench did not send: %s", response_text(p)));
        e.nodata_in = 1;
        e.nodata_pass_expected = 1;
        lost[e.line] = 1;
      end
      RS_WR_DONE: begin
        if (!e.wr_done_expected || e.nodata_home_expected || (e.wb_go && e.wb_beats_out < 2 && !e.stale && !e.orphan))
          bench_error($sformatf("WR_DONE before the write could finish: %s", response_text(p)));
        e.valid = 0;
        tag_free_cycle[p.tag] = ring_cycle;
      end
      default: bench_error($sformatf("unexpected response to the requester: %s", response_text(p)));
    endcase
    local_table[p.tag] = e;
  endfunction

  function automatic void requester_fill_in(dat_t d);
    local_entry_t e;
    e = local_table[d.tag];
    if (!e.valid) begin
      bench_error($sformatf("fill beat for a free table entry %0d", d.tag));
      return;
    end
    e.fill_value[d.beat*256 +: 256] = d.data;
    e.beats_in++;
    e.beat_mask[d.beat] = 1;
    e.fill_src = d.src;
    if (!e.orphan) e.early_beat = 1;
    local_table[d.tag] = e;
    if (!e.orphan) expected_fill[{e.cluster_tag[4:0], d.beat}] = d.data;
    requester_progress(d.tag);
  endfunction

  // Orphans acknowledge once the grant and its data are in
  function automatic void requester_progress(int t);
    local_entry_t e;
    data_expect_t item;
    bit supplied;
    e = local_table[t];
    if (!e.orphan || e.ack_expected || e.return_expected) return;

    // Supplied data goes back to the home as a memory write only while both beats are still in the stop.
    // A beat that reached the cluster before the reset is lost with it, and a beat that was taken before
    // the reset but not yet seen at the cluster may have been flushed with the crossing FIFO, so both
    // answers are accepted then. The return may start with the first beat, before the grant.
    supplied = e.beats_in > 0 && (e.fill_src != home_of(e.line) || (e.ordered && e.grant != RS_GNT_U && e.grant_record[7]));
    if (supplied && e.delivered == 0) begin
      e.return_expected = 1;
      e.return_optional = e.early_beat;
      item.dest = home_of(e.line);
      item.tag = t;
      item.write = 1;
      item.line = e.line;
      item.kind = DATA_RETURN;
      item.seen = 0;
      item.value = '0;
      item.check_golden = 0;
      item.created = ring_cycle;
      data_expected.push_back(item);
      local_table[t] = e;
      return;
    end
    if (!e.ordered) return;
    if (e.grant != RS_GNT_U && e.beats_in < 2) return;
    e.ack_expected = 1;
    local_table[t] = e;
  endfunction

  function automatic void writeback_left(int t);
    local_entry_t e;
    e = local_table[t];
    e.wb_beats_out = 2;
    if (e.return_expected) e.ack_expected = 1;
    else if (!e.wb_done_seen) expected_wb_done[e.cluster_tag] = 1;
    local_table[t] = e;
  endfunction

  // Supplied data that an orphan does not return was the only current copy when its supplier gave it up
  function automatic void orphan_data_lost(local_entry_t e);
    if (e.beats_in == 0 || e.grant == RS_GNT_U) return;
    if (e.fill_src == home_of(e.line) && !e.grant_record[7]) return;
    if (env_owns_dirty(e.line)) return;
    lost[e.line] = 1;
  endfunction

  // An entry that owes nothing but its ACK: an orphan that may drop its supplied data, or a
  // finished request whose NODATA, if any, goes out ahead of the ACK
  function automatic bit ack_only_left(local_entry_t e);
    if (e.return_optional && !e.ack_expected && e.ordered && (e.grant == RS_GNT_U || e.beats_in >= 2)) return 1;
    return e.ack_expected && !e.return_expected;
  endfunction

  function automatic void requester_ack_out(rsp_t p);
    foreach (acks_owed[k]) begin
      local_entry_t e;
      e = acks_owed[k].entry;
      if (e.home != p.stop || e.index != p.index || p.tag != acks_owed[k].tag) continue;
      if (p.op != RS_ACK) bench_error($sformatf("acknowledge %s, expected ACK", response_text(p)));
      if (e.nodata_pass_expected)
        bench_error($sformatf("acknowledged before the NODATA was passed to the home: %s", response_text(p)));
      if (e.return_optional)
        foreach (data_expected[j])
          if (data_expected[j].kind == DATA_RETURN && data_expected[j].tag == acks_owed[k].tag && data_expected[j].seen == 0) begin
            data_expected.delete(j);
            break;
          end
      if (e.orphan) orphan_data_lost(e);
      acks_owed.delete(k);
      return;
    end
    for (int t = 0; t < 16; t++) begin
      if (local_table[t].valid && local_table[t].return_optional && !local_table[t].ack_expected && p.op == RS_ACK &&
          local_table[t].ordered && local_table[t].home == p.stop && local_table[t].index == p.index &&
          (local_table[t].grant == RS_GNT_U || local_table[t].beats_in >= 2)) begin
        foreach (data_expected[k])
          if (data_expected[k].kind == DATA_RETURN && data_expected[k].tag == t && data_expected[k].seen == 0) begin
            data_expected.delete(k);
            break;
          end
        orphan_data_lost(local_table[t]);
        local_table[t].valid = 0;
        tag_free_cycle[t] = ring_cycle;
        return;
      end
      if (local_table[t].valid && local_table[t].ack_expected && local_table[t].ordered && local_table[t].home == p.stop &&
          local_table[t].index == p.index) begin
        if (local_table[t].nodata_pass_expected)
          bench_error($sformatf("acknowledged before the NODATA was passed to the home: %s", response_text(p)));
        if (local_table[t].return_expected && p.op != RS_ACK_W)
          bench_error($sformatf("orphan returned supplied data but acknowledged with %s", response_text(p)));
        if (!local_table[t].return_expected && p.op != RS_ACK)
          bench_error($sformatf("acknowledge %s, expected ACK", response_text(p)));
        local_table[t].ack_expected = 0;
        if (p.op == RS_ACK_W) local_table[t].wr_done_expected = 1;
        else begin
          if (local_table[t].orphan) orphan_data_lost(local_table[t]);
          local_table[t].valid = 0;
          tag_free_cycle[t] = ring_cycle;
        end
        return;
      end
    end
    bench_error($sformatf("acknowledge without a completed request: %s", response_text(p)));
  endfunction

  function automatic void requester_nodata_home_out(rsp_t p);
    foreach (acks_owed[k])
      if (acks_owed[k].entry.nodata_pass_expected && acks_owed[k].entry.index == p.index && acks_owed[k].entry.home == p.stop) begin
        if (p.rec[0]) bench_error($sformatf("NODATA passed on with record bit 0 set: %s", response_text(p)));
        if (p.tag != acks_owed[k].tag) bench_error($sformatf("NODATA_HOME with another tag: %s", response_text(p)));
        acks_owed[k].entry.nodata_pass_expected = 0;
        return;
      end
    for (int t = 0; t < 16; t++)
      if (local_table[t].valid && local_table[t].nodata_pass_expected && local_table[t].ordered &&
          local_table[t].index == p.index && local_table[t].home == p.stop) begin
        if (p.rec[0]) bench_error($sformatf("NODATA passed on with record bit 0 set: %s", response_text(p)));
        if (p.tag != t) bench_error($sformatf("NODATA_HOME with another tag: %s", response_text(p)));
        local_table[t].nodata_pass_expected = 0;
        return;
      end
    for (int t = 0; t < 16; t++)
      if (local_table[t].valid && local_table[t].nodata_home_expected && local_table[t].index == p.index &&
          local_table[t].home == p.stop) begin
        if (!p.rec[0]) bench_error($sformatf("NODATA_HOME of a writeback without record bit 0: %s", response_text(p)));
        local_table[t].nodata_home_expected = 0;
        return;
      end
    bench_error($sformatf("NODATA_HOME with nothing owed: %s", response_text(p)));
  endfunction

  function automatic void nodata_out(rsp_t p);
    for (int k = 0; k < data_expected.size(); k++)
      if (data_expected[k].kind == DATA_SUPPLY && data_expected[k].tag == p.tag && data_expected[k].seen == 0 &&
          data_expected[k].dest == p.stop) begin
        if (!dut_cluster_reset_pending && nodata_allowed == 0)
          bench_error($sformatf("NODATA without a cluster reset: %s", response_text(p)));
        data_expected.delete(k);
        return;
      end
    bench_error($sformatf("NODATA for no supply owed: %s", response_text(p)));
  endfunction


  // Events of the cluster model
  function automatic void cluster_event(cluster_event_t ev);
    cluster_request_t c;
    case (ev.kind)
      EV_REQUEST: begin
        c.request = ev.request;
        c.cycle = ev.cycle;
        c.value = ev.value;
        c.resolved = 0;
        c.immediate_done = 0;
        c.resolved_cycle = 0;
        c.order = ++request_order;
        if (ev.request.op == CQ_EVICT) begin
          if (mirror_of(ev.request.line) == ST_E || mirror_of(ev.request.line) == ST_O)
            bench_error($sformatf("EVICT of line %h, which the tags hold in %0d", ev.request.line, mirror_of(ev.request.line)));
          if (mirror_of(ev.request.line) == ST_S) evicts_pending.push_back('{line: ev.request.line, order: c.order});
        end else if (knob_filler_polite) request_gap_due.push_back(ring_cycle + 10);
        cluster_requests.push_back(c);
      end
      EV_FILL_DONE: begin
        for (int t = 0; t < 16; t++)
          if (local_table[t].valid && !local_table[t].orphan && local_table[t].ordered && local_table[t].op != OP_WB &&
              local_table[t].cluster_tag == ev.response.tag && !local_table[t].ack_expected) begin
            mirror_fill(local_table[t].line, ev.response.way, ev.response.state);
            local_table[t].ack_expected = 1;
            return;
          end
        bench_error($sformatf("FILL_DONE for cluster tag %0d with no granted request", ev.response.tag));
      end
      EV_WB_DONE: begin
        if (expected_wb_done.exists(ev.response.tag)) begin
          expected_wb_done.delete(ev.response.tag);
          return;
        end
        for (int k = 0; k < cluster_requests.size(); k++)
          if (cluster_requests[k].request.op == CQ_WB && cluster_requests[k].request.tag == ev.response.tag &&
              !(cluster_requests[k].resolved && !cluster_requests[k].immediate_done)) begin
            if (!cluster_requests[k].resolved) begin
              logic [1:0] own;
              evicts_applied(cluster_requests[k].order);
              own = mirror_of(cluster_requests[k].request.line);
              if (own == ST_E || own == ST_O)
                bench_error($sformatf("WB of line %h finished at once although its tag is %0d", cluster_requests[k].request.line, own));
              for (int j = 0; j < k; j++)
                if (!cluster_requests[j].resolved && cluster_requests[j].request.op != CQ_EVICT)
                  bench_error($sformatf("WB of line %h finished ahead of an earlier cluster request", cluster_requests[k].request.line));
                else cluster_requests[j].resolved = 1;
              cluster_requests[k].resolved = 1;
              guard_add_cluster(cluster_requests[k].request.line, -1);
            end
            cluster_requests.delete(k);
            return;
          end
        // The stop may finish an ordered writeback once it holds both beats, before they reach the ring
        for (int t = 0; t < 16; t++)
          if (local_table[t].valid && local_table[t].op == OP_WB && local_table[t].wb_go && !local_table[t].orphan &&
              !local_table[t].stale && !local_table[t].wb_done_seen && local_table[t].wb_beats_out < 2 &&
              local_table[t].cluster_tag == ev.response.tag && writeback_handed.exists(ev.response.tag) &&
              writeback_handed[ev.response.tag] > local_table[t].wb_go_cycle) begin
            local_table[t].wb_done_seen = 1;
            writeback_handed.delete(ev.response.tag);
            return;
          end
        bench_error($sformatf("WB_DONE for cluster tag %0d that owes none", ev.response.tag));
      end
      EV_MEM_ACK: begin
        if (home_lines.exists(ev.request.line) && home_lines[ev.request.line].write_sent) begin
          home_lines[ev.request.line].done_cycle = ring_cycle;
          home_lines[ev.request.line].done_crossing = 1;
          wr_done_owed.push_back(key_of(home_lines[ev.request.line].requester, home_lines[ev.request.line].tag));
        end else bench_error($sformatf("MEM_ACK for line %h with no write owed", ev.request.line));
      end
      EV_FILL_BEAT: begin
        for (int t = 0; t < 16; t++)
          if (local_table[t].valid && !local_table[t].orphan && local_table[t].op != OP_WB &&
              local_table[t].cluster_tag == ev.response.tag)
            local_table[t].delivered[ev.command] = 1;
      end
      EV_RESET: cluster_reset_seen();
      default: ;
    endcase
  endfunction

  // An EVICT's guard ends once all ahead of it took effect and the table has had room for a while.
  // The EVICT may still wait for stage D then, which the mirror follows on its own.
  longint table_full_last = 0;

  function automatic void cluster_requests_tidy();
    longint settled;
    if (local_count() >= 16) table_full_last = ring_cycle;
    settled = table_full_last;
    for (int k = 0; k < cluster_requests.size(); k++) begin
      if (!cluster_requests[k].resolved) begin
        if (cluster_requests[k].request.op != CQ_EVICT) break;
        if (cluster_requests[k].cycle > settled) settled = cluster_requests[k].cycle;
        if (ring_cycle - settled <= 64) break;
        cluster_requests[k].resolved = 1;
        cluster_requests[k].resolved_cycle = ring_cycle;
      end
      if (cluster_requests[k].resolved_cycle > settled) settled = cluster_requests[k].resolved_cycle;
    end
    while (cluster_requests.size() > 0 && cluster_requests[0].resolved && !cluster_requests[0].immediate_done) begin
      if (cluster_requests[0].request.op == CQ_EVICT) begin
        if (ring_cycle - cluster_requests[0].resolved_cycle < 64) break;
        guard_add_cluster(cluster_requests[0].request.line, -1);
      end
      void'(cluster_requests.pop_front());
    end
  endfunction

  // The other stops: snoop, order, grant, supply
  function automatic logic [1:0] env_state_of(int stop, line_t line);
    bit [42:0] key;
    key = stop_line(stop, line);
    if (env_state.exists(key)) return env_state[key];
    return ST_I;
  endfunction

  function automatic void env_set_state(int stop, line_t line, logic [1:0] state);
    bit [42:0] key;
    key = stop_line(stop, line);
    if (state == ST_I) begin
      env_state.delete(key);
      env_dirty.delete(key);
    end else env_state[key] = state;
  endfunction

  // Lines whose next supplier among the other stops answers NODATA
  bit env_nodata_lines [line_t];

  // Lookup by one of the other stops; returns its part of the record
  function automatic logic [7:0] env_lookup(int stop, req_t r);
    bit [42:0] key;
    logic [1:0] own;
    logic [1:0] next;
    logic [2:0] command;
    logic [7:0] rec;
    bit supplies;
    bit mark_stale;
    bit writeback;
    value_t value;
    key = stop_line(stop, r.line);
    own = env_state_of(stop, r.line);
    writeback = env_writeback.exists(key) && !env_writeback_stale.exists(key);
    snoop_outcome(r.op, own, writeback, stop, next, command, rec, supplies, mark_stale);
    note_line(r.line, $sformatf("stop %0d snoops op %0d from %0d: own %0d wb %0d -> %0d supplies %0d", stop, r.op, r.stop, own, writeback, next, supplies));
    if (own != ST_I) begin
      env_set_state(stop, r.line, next);
      if (next == ST_O) env_dirty[key] = 1;
    end
    if (mark_stale) env_writeback_stale[key] = 1;
    if (supplies) begin
      if (writeback) value = env_writeback[key];
      else value = golden_read(r.line);
      if (env_nodata_lines.exists(r.line)) begin
        // The supplier's cluster is taken to be reset without a drain: its copy is gone
        env_nodata_lines.delete(r.line);
        env_set_state(stop, r.line, ST_I);
        env_writeback.delete(key);
        send_response(RS_NODATA, r.stop, r.tag, 0, 8'd0, stop, ring_cycle + random_range(2, 8));
      end else send_line(value, r.stop, r.tag, stop, 0, ring_cycle + random_range(2, 8));
    end
    return rec;
  endfunction

  function automatic void env_snoop(int stop, ref req_t r);
    logic [7:0] rec;
    rec = env_lookup(stop, r);
    if (r.attached) begin
      r.rec = r.rec | rec;
      if (random_chance(knob_forward_percent)) begin
        r.attached = 0;
        send_response(RS_REC, r.stop, r.tag, 0, r.rec, stop, ring_cycle + 1 + knob_rec_delay);
        r.rec = 8'd0;
      end
    end else if (rec != 0) env_merge[stop * 4096 + key_of(r.stop, r.tag)] = rec;
  endfunction

  function automatic int env_free_index(int home);
    for (int index = 0; index < 64; index++)
      if (!env_index_used[home][index]) begin
        env_index_used[home][index] = 1;
        return index;
      end
    return 63;
  endfunction

  function automatic void env_home_order(int home, req_t r);
    env_home_t e;
    bit exists;
    int key;
    note_line(r.line, $sformatf("home %0d gets %s", home, request_text(r)));
    key = key_of(r.stop, r.tag);
    exists = env_homes.exists(r.line);
    if (exists) e = env_homes[r.line];
    if (r.op == OP_WB && r.stale) begin
      send_response(RS_WB_DROP, r.stop, r.tag, 0, 8'd0, home, ring_cycle + 2);
      if (exists) begin
        e.waiting[r.stop] = 0;
        env_homes[r.line] = e;
        if (!e.active && e.reserved_for == r.stop) begin
          env_homes[r.line].last_winner = r.stop;
          env_home_free(r.line);
        end
      end
      return;
    end
    if (exists && (e.active || e.reserved_for != r.stop)) begin
      e.waiting[r.stop] = 1;
      env_homes[r.line] = e;
      send_response(RS_RETRY, r.stop, r.tag, 0, 8'd0, home, ring_cycle + 2);
      return;
    end
    if (r.stop == dut_stop && r.retry == 0 && env_retry_next_dut > 0) begin
      env_retry_budget[key] = env_retry_next_dut;
      env_retry_next_dut = 0;
    end
    if (r.stop == dut_stop && env_retry_budget.exists(key) && env_retry_budget[key] > 0) begin
      env_retry_budget[key]--;
      send_response(RS_RETRY, r.stop, r.tag, 0, 8'd0, home, ring_cycle + 2);
      return;
    end
    if (r.stop == dut_stop && random_chance(knob_env_retry_dut)) begin
      send_response(RS_RETRY, r.stop, r.tag, 0, 8'd0, home, ring_cycle + 2);
      return;
    end
    if (!exists) begin
      e = '{default: 0};
      e.waiting = '0;
      e.index = env_free_index(home);
    end
    e.occupied = 1;
    e.active = 1;
    e.requester = r.stop;
    e.tag = r.tag;
    e.op = r.op;
    e.last_winner = r.stop;
    e.reserved_for = -1;
    e.returned = 0;
    e.have_record = 0;
    e.pending_record = 0;
    e.write_wait = 0;
    e.write_beats = 0;
    e.granted = 0;
    env_homes[r.line] = e;
    transaction_line[key] = r.line;
    if (r.op == OP_WB) begin
      env_homes[r.line].write_wait = 1;
      send_response(RS_WB_GO, r.stop, r.tag, e.index, 8'd0, home, ring_cycle + 2);
    end else begin
      req_t leg;
      leg = r;
      leg.leg = 1;
      leg.attached = 1;
      leg.rec = 8'd0;
      launch(CH_REQ, {208'd0, leg}, home, ring_cycle + 1, 0);
    end
  endfunction

  function automatic void env_home_free(line_t line);
    env_home_t e;
    e = env_homes[line];
    if (e.waiting != 0) begin
      for (int step = 1; step <= STOPS; step++) begin
        int stop;
        stop = (e.last_winner + step) % STOPS;
        if (e.waiting[stop]) begin
          e.reserved_for = stop;
          e.waiting[stop] = 0;
          break;
        end
      end
      e.active = 0;
      env_homes[line] = e;
    end else begin
      env_index_used[home_of(line)][e.index] = 0;
      env_homes.delete(line);
    end
  endfunction

  function automatic void env_home_grant(line_t line);
    env_home_t e;
    logic [3:0] op;
    value_t value;
    int home;
    longint due;
    e = env_homes[line];
    home = home_of(line);
    case (e.op)
      OP_RDS: op = (e.record[7] || e.record[1]) ? RS_GNT_S : RS_GNT_E;
      OP_RDX: op = RS_GNT_E;
      default: op = e.record[7] ? RS_GNT_E : RS_GNT_U;
    endcase
    due = ring_cycle + 2;
    if (env_grant_hold.exists(line)) due = ring_cycle + env_grant_hold[line];
    else if (knob_grant_delay > 0) due = ring_cycle + random_range(1, knob_grant_delay);
    note_line(line, $sformatf("home %0d grants op %0d to %0d record %h", home, op, e.requester, e.record));
    if (e.op != OP_UPG && !e.record[7]) begin
      value = memory_read(line);
      if (!is_lost(line) && value != golden_read(line))
        bench_error($sformatf("home %0d reads stale memory for line %h", home, line));
      send_line(value, e.requester, e.tag, home, 0, due + 1);
    end
    send_response(op, e.requester, e.tag, e.index, e.record, home, due);
    e.granted = 1;
    env_homes[line] = e;
  endfunction

  function automatic void env_home_return(int home, req_t r);
    if (!env_homes.exists(r.line) || !env_homes[r.line].active || env_homes[r.line].requester != r.stop) begin
      bench_error($sformatf("snoop leg back at home %0d without an entry: %s", home, request_text(r)));
      return;
    end
    env_homes[r.line].returned = 1;
    if (env_homes[r.line].op == OP_UPG && r.op == OP_RDX) env_homes[r.line].op = OP_RDX;
    env_homes[r.line].own_record = (r.stop == home) ? 8'd0 : env_lookup(home, r);
    if (r.attached) begin
      env_homes[r.line].record = r.rec | env_homes[r.line].own_record;
      env_home_grant(r.line);
    end else if (env_homes[r.line].pending_record) begin
      env_homes[r.line].record = env_homes[r.line].early_record | env_homes[r.line].own_record;
      env_home_grant(r.line);
    end
  endfunction

  function automatic void env_home_record(int home, rsp_t p);
    line_t line;
    line = transaction_line[key_of(p.stop, p.tag)];
    if (!env_homes.exists(line) || !env_homes[line].active) begin
      bench_error($sformatf("record at home %0d without an entry: %s", home, response_text(p)));
      return;
    end
    if (env_homes[line].returned) begin
      env_homes[line].record = p.rec | env_homes[line].own_record;
      env_home_grant(line);
    end else begin
      env_homes[line].pending_record = 1;
      env_homes[line].early_record = p.rec;
    end
  endfunction

  function automatic void env_home_response(int home, rsp_t p);
    bit found;
    line_t line;
    found = 0;
    foreach (env_homes[l])
      if (!found && home_of(l) == home && env_homes[l].active && env_homes[l].index == p.index) begin
        line = l;
        found = 1;
      end
    if (!found) begin
      bench_error($sformatf("home %0d got %s for no entry", home, response_text(p)));
      return;
    end
    case (p.op)
      RS_ACK: begin
        note_line(line, $sformatf("home %0d frees after ACK from %0d", home, p.src));
        // Write data reaches a read's entry only as an orphan's line, which ends with ACK_W
        if (env_homes[line].write_beats != 0)
          bench_error($sformatf("home %0d frees line %h after ACK from %0d with %0d write beats taken",
                                home, line, p.src, env_homes[line].write_beats));
        env_home_free(line);
      end
      RS_ACK_W: begin
        env_homes[line].write_wait = 1;
        if (env_homes[line].write_beats == 2) env_home_written(home, line);
      end
      default: begin
        if (p.rec[0]) begin
          send_response(RS_WR_DONE, env_homes[line].requester, env_homes[line].tag, env_homes[line].index, 8'd0, home, ring_cycle + 2);
          env_home_free(line);
        end else begin
          if (!dut_cluster_reset_pending && nodata_allowed == 0)
            bench_error($sformatf("NODATA_HOME without a cluster reset: %s", response_text(p)));
          golden[line] = memory_read(line);
          lost[line] = 1;
          send_line(memory_read(line), env_homes[line].requester, env_homes[line].tag, home, 0, ring_cycle + 2);
        end
      end
    endcase
  endfunction

  // A memory write is done: free the entry and tell the writer
  function automatic void env_home_written(int home, line_t line);
    memory[line] = env_homes[line].write_value;
    note_line(line, $sformatf("home %0d writes memory from %0d", home, env_homes[line].requester));
    send_response(RS_WR_DONE, env_homes[line].requester, env_homes[line].tag, env_homes[line].index, 8'd0, home, ring_cycle + 2);
    env_home_free(line);
  endfunction

  function automatic void env_home_data(int home, dat_t d);
    bit found;
    line_t line;
    found = 0;
    // A writeback takes the data ahead of a read whose tag was reused before its ACK arrived
    foreach (env_homes[l])
      if (!found && home_of(l) == home && env_homes[l].active && env_homes[l].requester == d.src && env_homes[l].tag == d.tag &&
          env_homes[l].op == OP_WB) begin
        line = l;
        found = 1;
      end
    foreach (env_homes[l])
      if (!found && home_of(l) == home && env_homes[l].active && env_homes[l].requester == d.src && env_homes[l].tag == d.tag) begin
        line = l;
        found = 1;
      end
    if (!found) begin
      bench_error($sformatf("write data at home %0d from stop %0d tag %0d for no entry", home, d.src, d.tag));
      return;
    end
    env_homes[line].write_value[d.beat*256 +: 256] = d.data;
    env_homes[line].write_beats++;
    if (env_homes[line].write_beats == 2 && (env_homes[line].op == OP_WB || env_homes[line].write_wait))
      env_home_written(home, line);
  endfunction

  // The other stops as requesters
  function automatic void env_issue(int stop, line_t line, logic [3:0] op, bit stale, longint due, int want_tag = -1);
    int tag;
    int key;
    req_t r;
    tag = -1;
    if (want_tag >= 0 && !env_requests.exists(key_of(stop, want_tag))) tag = want_tag;
    for (int t = 0; t < 16; t++)
      if (tag < 0 && !env_requests.exists(key_of(stop, t))) tag = t;
    if (tag < 0) return;
    key = key_of(stop, tag);
    env_requests[key] = '{valid: 1, line: line, op: op, retry: 0, home: home_of(line), granted: 0, grant: 0,
                          grant_record: 0, index: 0, beats: 0, value: '0, issued: ring_cycle, nodata: 0, wb_sent: 0};
    transaction_line[key] = line;
    r = '0;
    r.op = op;
    r.line = line;
    r.stop = stop[4:0];
    r.tag = tag[3:0];
    r.stale = stale;
    launch(CH_REQ, {208'd0, r}, stop - 1, due, 0);
  endfunction

  function automatic bit env_line_busy(int stop, line_t line);
    foreach (env_requests[key])
      if (env_requests[key].line == line && key / 16 == stop) return 1;
    return env_writeback.exists(stop_line(stop, line));
  endfunction

  function automatic void env_resend(int key);
    env_request_t e;
    req_t r;
    bit [42:0] sl;
    e = env_requests[key];
    sl = stop_line(key / 16, e.line);
    e.retry = e.retry < 3 ? e.retry + 1 : 3;
    if (e.op == OP_UPG && env_state_of(key / 16, e.line) == ST_I) e.op = OP_RDX;
    env_requests[key] = e;
    r = '0;
    r.op = e.op;
    r.line = e.line;
    r.stop = key / 16;
    r.tag = key % 16;
    r.retry = e.retry[1:0];
    r.stale = (e.op == OP_WB) && env_writeback_stale.exists(sl);
    launch(CH_REQ, {208'd0, r}, key / 16 - 1, ring_cycle + random_range(16, 48) + 32 * e.retry, 0);
  endfunction

  function automatic void env_requester_finish(int stop, int key);
    env_request_t e;
    bit [42:0] sl;
    logic [1:0] state;
    e = env_requests[key];
    sl = stop_line(stop, e.line);
    state = (e.grant == RS_GNT_S) ? ST_S : ST_E;
    note_line(e.line, $sformatf("stop %0d finishes grant %0d", stop, e.grant));
    if (e.grant != RS_GNT_U) begin
      if (!is_lost(e.line) && e.value != golden_read(e.line))
        bench_error($sformatf("stop %0d read stale data for line %h", stop, e.line));
      if (is_lost(e.line)) golden[e.line] = e.value;
    end
    env_set_state(stop, e.line, state);
    // E from a supplier or from an upgrade may be the only copy of dirty data
    if (state == ST_E && (e.grant_record[7] || e.grant == RS_GNT_U)) env_dirty[sl] = 1;
    if (state == ST_E && random_chance(knob_env_write_percent)) begin
      note_line(e.line, $sformatf("stop %0d writes", stop));
      golden[e.line] = fresh_value(e.line);
      env_dirty[sl] = 1;
    end
    send_response(RS_ACK, e.home, key % 16, e.index, 8'd0, stop,
                  ring_cycle + 1 + (knob_ack_delay > 0 ? random_range(0, knob_ack_delay) : 0));
    env_requests.delete(key);
  endfunction

  function automatic void env_requester_response(int stop, rsp_t p);
    int key;
    env_request_t e;
    bit [42:0] sl;
    key = key_of(stop, p.tag);
    if (!env_requests.exists(key)) begin
      bench_error($sformatf("stop %0d got %s for no request", stop, response_text(p)));
      return;
    end
    e = env_requests[key];
    sl = stop_line(stop, e.line);
    case (p.op)
      RS_RETRY: env_resend(key);
      RS_WB_GO: begin
        if (env_writeback_stale.exists(sl))
          send_response(RS_NODATA_HOME, p.src, p.tag, p.index, 8'h01, stop, ring_cycle + 2);
        else send_line(env_writeback[sl], p.src, p.tag, stop, 1, ring_cycle + 2 + env_write_delay);
        env_writeback.delete(sl);
        env_writeback_stale.delete(sl);
        e.wb_sent = 1;
        env_requests[key] = e;
      end
      RS_WB_DROP: begin
        env_writeback.delete(sl);
        env_writeback_stale.delete(sl);
        env_requests.delete(key);
      end
      RS_WR_DONE: begin
        if (!e.wb_sent) bench_error($sformatf("stop %0d got WR_DONE before its write: %s", stop, response_text(p)));
        env_requests.delete(key);
      end
      RS_NODATA: begin
        // The supplier lost the data; the home reads memory instead
        lost[e.line] = 1;
        e.nodata = 1;
        env_requests[key] = e;
        if (e.granted) send_response(RS_NODATA_HOME, e.home, p.tag, e.index, 8'd0, stop, ring_cycle + 2);
      end
      default: begin
        e.granted = 1;
        e.grant = p.op;
        e.grant_record = p.rec;
        e.index = p.index;
        e.home = p.src;
        env_requests[key] = e;
        if (e.nodata) send_response(RS_NODATA_HOME, e.home, p.tag, e.index, 8'd0, stop, ring_cycle + 2);
        if (p.op == RS_GNT_U || e.beats == 2) env_requester_finish(stop, key);
      end
    endcase
  endfunction


  function automatic void env_requester_data(int stop, dat_t d);
    int key;
    env_request_t e;
    key = key_of(stop, d.tag);
    if (!env_requests.exists(key)) begin
      bench_error($sformatf("stop %0d got data for tag %0d with no request", stop, d.tag));
      return;
    end
    e = env_requests[key];
    e.value[d.beat*256 +: 256] = d.data;
    e.beats++;
    env_requests[key] = e;
    if (e.granted && e.beats == 2) env_requester_finish(stop, key);
  endfunction

  // One flit through the other stops until it is consumed or reaches the stop under test
  function automatic void walk(walk_item_t item);
    int position;
    req_t r;
    rsp_t p;
    dat_t d;
    longint cycle;
    position = item.position;
    cycle = item.due;
    while (1) begin
      if (position == dut_stop) begin
        enqueue_in(item.channel, item.bits, cycle + random_range(0, knob_loop_jitter), item.filler);
        return;
      end
      if (item.channel == CH_REQ) begin
        r = req_t'(item.bits[63:0]);
        if (r.leg == 0) begin
          if (position == home_of(r.line)) begin
            if (!item.filler) env_home_order(position, r);
            return;
          end
        end else begin
          if (position == home_of(r.line)) begin
            if (!item.filler) env_home_return(position, r);
            return;
          end
          if (position != r.stop && !item.filler) begin
            env_snoop(position, r);
            item.bits[63:0] = r;
          end
          if (position == r.stop && !item.filler && r.op == OP_UPG && env_state_of(position, r.line) == ST_I) begin
            r.op = OP_RDX;
            item.bits[63:0] = r;
          end
        end
      end else if (item.channel == CH_RSP) begin
        p = rsp_t'(item.bits[31:0]);
        if (item.filler) begin
          if (position == p.stop) return;
        end else if (p.op == RS_REC) begin
          int key;
          key = key_of(p.stop, p.tag);
          if (transaction_line.exists(key) && position == home_of(transaction_line[key])) begin
            env_home_record(position, p);
            return;
          end
          if (env_merge.exists(position * 4096 + key)) begin
            p.rec = p.rec | env_merge[position * 4096 + key];
            env_merge.delete(position * 4096 + key);
            item.bits[31:0] = p;
          end
        end else if (position == p.stop) begin
          if (p.op == RS_ACK || p.op == RS_ACK_W || p.op == RS_NODATA_HOME) env_home_response(position, p);
          else env_requester_response(position, p);
          return;
        end
      end else begin
        d = dat_t'(item.bits);
        if (position == d.dest) begin
          if (!item.filler) begin
            if (d.write) env_home_data(position, d);
            else env_requester_data(position, d);
          end
          return;
        end
      end
      position = (position + 1) % STOPS;
      cycle++;
    end
  endfunction

  function automatic void walk_due();
    walk_item_t ready [$];
    for (int k = walk_items.size() - 1; k >= 0; k--)
      if (walk_items[k].due <= ring_cycle) begin
        ready.push_front(walk_items[k]);
        walk_items.delete(k);
      end
    foreach (ready[k]) walk(ready[k]);
  endfunction

  // Balanced load, data side. While the stop under test has sent fewer data beats than ended
  // there, the other stops ask it for a line that its cluster holds in E or O, which it supplies.
  // Each ask still open counts as the two beats it will draw, so that asks are not repeated while
  // the first supply is on its way. An ask stops counting after BALANCE_ASK_CYCLES, because a
  // request retried at its home can stay open for hundreds of cycles without drawing any beat.
  localparam int BALANCE_ASK_CYCLES = 80;

  typedef struct {
    int stop;
    line_t line;
    longint cycle;
  } balance_ask_t;
  balance_ask_t balance_asks [$];

  function automatic bit balance_line(ref line_t line);
    line_t held [$];
    for (int k = balance_asks.size() - 1; k >= 0; k--)
      if (!env_line_busy(balance_asks[k].stop, balance_asks[k].line) ||
          ring_cycle - balance_asks[k].cycle > BALANCE_ASK_CYCLES) balance_asks.delete(k);
    if (consumed_count[CH_DAT] <= own_egress[CH_DAT] + own_pending[CH_DAT] + 2 * balance_asks.size()) return 0;

    // Any line of the cluster will do, its own pool included
    for (int set = 0; set < 512; set++)
      for (int way = 0; way < 8; way++)
        if (mirror_state[set][way] == ST_E || mirror_state[set][way] == ST_O) held.push_back(mirror_line[set][way]);
    if (held.size() == 0) return 0;
    line = held[random_range(0, held.size() - 1)];
    return 1;
  endfunction

  // Traffic of the other stops
  function automatic void env_generate();
    int stop;
    line_t line;
    logic [1:0] state;
    bit [42:0] sl;
    bit asked;
    if (knob_env_quiet || env_pool.size() == 0) return;
    if (!random_chance(knob_env_request_rate)) return;
    stop = random_range(0, STOPS - 2);
    if (stop >= dut_stop) stop++;
    line = env_pool[random_range(0, env_pool.size() - 1)];
    asked = knob_balance && balance_line(line);
    if (is_lost(line) || env_line_busy(stop, line)) return;
    sl = stop_line(stop, line);
    state = env_state_of(stop, line);
    case (state)
      ST_I: begin
        env_issue(stop, line, random_chance(50) ? OP_RDS : OP_RDX, 0, ring_cycle + 1);
        if (asked && env_line_busy(stop, line)) balance_asks.push_back('{stop: stop, line: line, cycle: ring_cycle});
      end
      ST_S: if (random_chance(30)) env_issue(stop, line, OP_UPG, 0, ring_cycle + 1);
            else env_set_state(stop, line, ST_I);
      default: begin
        if (state == ST_E && random_chance(knob_env_write_percent)) begin
          note_line(line, $sformatf("stop %0d writes", stop));
          golden[line] = fresh_value(line);
          env_dirty[sl] = 1;
        end else if (state == ST_E && !env_dirty.exists(sl)) env_set_state(stop, line, ST_I);
        else if (random_chance(knob_env_wb_percent + 30)) begin
          env_writeback[sl] = golden_read(line);
          env_set_state(stop, line, ST_I);
          note_line(line, $sformatf("stop %0d writes back", stop));
          env_issue(stop, line, OP_WB, 0, ring_cycle + 1);
        end
      end
    endcase
  endfunction

  function automatic void filler_now(int ch);
    int saved;
    saved = knob_filler[ch];
    knob_filler[ch] = 1000000;
    env_filler_channel(ch);
    knob_filler[ch] = saved;
  endfunction

  function automatic void env_filler();
    for (int ch = 0; ch < 3; ch++) env_filler_channel(ch);
  endfunction

  // Filler traffic between the other stops
  function automatic void env_filler_channel(int ch);
    begin
      int from;
      int to;
      logic [271:0] bits;
      int ready_count;
      if (knob_filler[ch] == 0) return;
      ready_count = 0;
      foreach (in_queue[k]) if (in_queue[k].channel == ch && eligible(ch, in_queue[k])) ready_count++;
      if (ready_count >= knob_filler[ch] || polite_gap(ch)) return;
      from = random_range(0, STOPS - 2);
      if (from >= dut_stop) from++;
      to = random_range(0, STOPS - 2);
      if (to >= dut_stop) to++;
      case (ch)
        CH_REQ: begin
          req_t r;
          r = '0;
          r.op = OP_RDS;
          r.line = make_line(to, random_range(0, 511), 4000000 + random_range(0, 100000));
          r.stop = from[4:0];
          r.tag = random_range(0, 15);
          bits = {208'd0, r};
        end
        CH_RSP: bits = response_bits(random_chance(50) ? RS_ACK : RS_RETRY, to, random_range(0, 15), random_range(0, 31), 8'd0, from);
        default: bits = data_bits({8{random_next()[31:0]}}, to, random_range(0, 15), random_range(0, 1), from, random_chance(50));
      endcase
      enqueue_in(ch, bits, ring_cycle, 1);
    end
  endfunction

  // Directed requests of the test sequences
  typedef struct {
    int stop = '0;
    line_t line = '0;
    logic [3:0] op = '0;
    int delay = '0;
    int tag = '0;
  } directed_t;
  directed_t directed [$];

  function automatic void directed_issue();
    while (directed.size() > 0 && directed[0].delay <= 0) begin
      directed_t item;
      item = directed.pop_front();
      if (item.op == OP_WB) begin
        env_writeback[stop_line(item.stop, item.line)] = golden_read(item.line);
        env_set_state(item.stop, item.line, ST_I);
      end
      env_issue(item.stop, item.line, item.op, 0, ring_cycle + 1, item.tag);
    end
    if (directed.size() > 0) directed[0].delay--;
  endfunction

  function automatic void issue_request(int stop, line_t line, logic [3:0] op, int delay, int tag = -1);
    directed_t item;
    item.stop = stop;
    item.line = line;
    item.op = op;
    item.delay = delay;
    item.tag = tag;
    directed.push_back(item);
  endfunction

  // Ownership set up directly among the other stops
  function automatic void env_own(int stop, line_t line, logic [1:0] state, bit dirty);
    env_set_state(stop, line, state);
    if (dirty) begin
      golden[line] = fresh_value(line);
      env_dirty[stop_line(stop, line)] = 1;
    end
  endfunction

  function automatic bit env_owns_dirty(line_t line);
    for (int stop = 0; stop < STOPS; stop++) begin
      bit [42:0] key;
      key = stop_line(stop, line);
      if (env_writeback.exists(key)) return 1;
      if (env_state.exists(key) && (env_state[key] == ST_O || env_dirty.exists(key))) return 1;
    end
    return 0;
  endfunction

  function automatic bit line_quiet(line_t line);
    foreach (env_requests[key]) if (env_requests[key].line == line) return 0;
    if (env_homes.exists(line) || home_lines.exists(line)) return 0;
    foreach (local_table[t]) if (local_table[t].valid && local_table[t].line == line) return 0;
    return 1;
  endfunction

  function automatic int local_tag_of(line_t line);
    foreach (local_table[t]) if (local_table[t].valid && local_table[t].line == line) return t;
    return -1;
  endfunction

  function automatic int local_count();
    int count;
    count = 0;
    foreach (local_table[t]) if (local_table[t].valid) count++;
    return count;
  endfunction

  // A flit that the stop must take and drop without any answer at its ports
  function automatic void probe_in(int channel, logic [271:0] bits);
    in_entry_t entry;
    entry.bits = bits;
    entry.ready_cycle = ring_cycle;
    entry.filler = 0;
    entry.wait_key = -1;
    entry.lookup = 0;
    entry.probe = 1;
    entry.line = '0;
    entry.channel = channel;
    queued_count[channel]++;
    in_queue.push_front(entry);
  endfunction

  // Filler flits presented in the first cycle after the ring reset ends
  bit first_cycle_access = 0;

  always @(posedge ring_rst_n) begin
    reset_release_cycle = ring_cycle;
    first_req_take = -1;
    if (first_cycle_access) begin
      for (int ch = 0; ch < 3; ch++) begin
        int found;
        found = -1;
        for (int k = 0; k < in_queue.size(); k++)
          if (found < 0 && in_queue[k].channel == ch) found = k;
        if (found >= 0) begin
          in_current[ch] = in_queue[found];
          in_queue.delete(found);
          queued_count[ch]--;
          in_bits[ch] = in_current[ch].bits;
          in_valid[ch] = 1;
        end
      end
      first_cycle_access = 0;
    end
  end

  // Cluster reset: what the stop under test owes becomes orphan work
  function automatic void cluster_reset_seen();
    for (int t = 0; t < 16; t++)
      if (local_table[t].valid) begin
        if (local_table[t].op == OP_WB) begin
          lost_write_expected = 1;
          // A line leaves whole or not at all, so one beat out means that the other follows
          if (local_table[t].wb_go && local_table[t].wb_beats_out < 2 && !local_table[t].wb_done_seen) begin
            bit half_out;
            half_out = 0;
            foreach (data_expected[k])
              if (data_expected[k].kind == DATA_WRITEBACK && data_expected[k].tag == t && data_expected[k].seen != 2'b00) half_out = 1;
            if (!half_out) begin
              local_table[t].nodata_home_expected = 1;
              foreach (data_expected[k])
                if (data_expected[k].kind == DATA_WRITEBACK && data_expected[k].tag == t) begin
                  data_expected.delete(k);
                  break;
                end
            end
          end
        end
        local_table[t].orphan = 1;
        local_table[t].ack_expected = 0;
        expected_grant_state.delete(local_table[t].cluster_tag);
        requester_progress(t);
      end
    mirror_clear();
    foreach (cluster_requests[k])
      if (!cluster_requests[k].resolved || cluster_requests[k].request.op == CQ_EVICT)
        guard_add_cluster(cluster_requests[k].request.line, -1);
    cluster_requests.delete();
    expected_fill.delete();
    expected_wb_done.delete();
    expected_grant_state.delete();
    expected_grant_beats.delete();
    grant_due_cycle.delete();

    // Snoops are answered with NODATA, memory reads are sent again, memory writes are lost
    for (int k = expected_commands.size() - 1; k >= 0; k--) begin
      case (expected_commands[k].op)
        SN_MEM_RD: expected_commands[k].sent = 0;
        SN_MEM_WR: begin
          // A write whose beats have not reached the home was never given to the cluster, so the
          // reset loses nothing. The entry waits for the beats or for a NODATA_HOME instead.
          if (!expected_commands[k].sent && home_lines.exists(expected_commands[k].line) &&
              home_lines[expected_commands[k].line].write_beats < 2)
            continue;
          lost_write_expected = 1;
          if (memory_read(expected_commands[k].line) != golden_read(expected_commands[k].line)) lost[expected_commands[k].line] = 1;
          expected_memory_write.delete(expected_commands[k].line);
          if (home_lines.exists(expected_commands[k].line)) begin
            home_lines[expected_commands[k].line].done_cycle = ring_cycle;
            home_lines[expected_commands[k].line].done_crossing = 1;
            wr_done_owed.push_back(key_of(home_lines[expected_commands[k].line].requester, home_lines[expected_commands[k].line].tag));
          end
          command_answered[expected_commands[k].serial] = 1;
          expected_commands.delete(k);
        end
        default: begin
          command_answered[expected_commands[k].serial] = 1;
          expected_commands.delete(k);
        end
      endcase
    end
    nodata_allowed = 1;
  endfunction

  function automatic void ring_reset_seen();
    mirror_clear();
    predictor_clear();
    foreach (local_table[t]) local_table[t].valid = 0;
    acks_owed.delete();
    home_lines.delete();
    home_arrivals.delete();
    pending_joiners.delete();
    reserve_options.delete();
    optional_joiners.delete();
    home_decisions.delete();
    for (int k = 0; k < 64; k++) index_used[k] = 0;
    cluster_requests.delete();
    data_expected.delete();
    expected.delete();
    in_queue.delete();
    for (int ch = 0; ch < 3; ch++) begin
      queued_count[ch] = 0;
      in_valid[ch] <= 0;
    end
    record_own.delete();
    record_decision.delete();
    trainings.delete();
    request_accepted.delete();
    guard_holds.delete();
    ring_guard.delete();
    cluster_guard.delete();
    walk_items.delete();
    env_requests.delete();
    env_homes.delete();
    env_merge.delete();
    env_writeback.delete();
    env_writeback_stale.delete();
    for (int k = 0; k < 24; k++) env_index_used[k] = '0;
    expected_commands.delete();
    expected_fill.delete();
    expected_grant_state.delete();
    expected_wb_done.delete();
    expected_memory_write.delete();
    dut_enabled = 0;
    held_count = 0;
    forwarded_count = 0;
    home_retries = 0;
    home_ordered = 0;
    through_requests = 0;
    index_predictable = 1;
  endfunction

  // How much is still in flight
  function automatic int outstanding();
    int count;
    count = walk_items.size() + env_requests.size() + env_homes.size() + home_lines.size() + home_arrivals.size();
    count += in_queue.size() + expected.size();
    foreach (local_table[t]) if (local_table[t].valid) count++;
    count += acks_owed.size();
    count += data_expected.size() + expected_wb_done.size();
    foreach (expected_commands[k]) if (!expected_commands[k].optional || expected_commands[k].sent) count++;
    return count;
  endfunction

  function automatic void report_outstanding();
    $display("BENCH NOTE in flight: walk %0d env requests %0d env homes %0d home %0d arrivals %0d data %0d commands %0d wb_done %0d",
             walk_items.size(), env_requests.size(), env_homes.size(), home_lines.size(), home_arrivals.size(),
             data_expected.size(), expected_commands.size(), expected_wb_done.size());
    for (int ch = 0; ch < 3; ch++)
      $display("BENCH NOTE channel %0d: queued %0d", ch, queued_count[ch]);
    foreach (expected[k])
      $display("BENCH NOTE expected on channel %0d since cycle %0d: %h", expected[k].channel, expected[k].taken, expected[k].bits[63:0]);
    foreach (local_table[t])
      if (local_table[t].valid)
        $display("BENCH NOTE table %0d: line %h op %0d ordered %0d orphan %0d beats %0d ack %0d",
                 t, local_table[t].line, local_table[t].op, local_table[t].ordered, local_table[t].orphan,
                 local_table[t].beats_in, local_table[t].ack_expected);
    foreach (home_lines[line])
      $display("BENCH NOTE home line %h: active %0d requester %0d returned %0d granted %0d done %0d",
               line, home_lines[line].active, home_lines[line].requester, home_lines[line].returned,
               home_lines[line].granted, home_lines[line].done_cycle);
    foreach (env_homes[line])
      $display("BENCH NOTE env home %0d line %h active %0d requester %0d returned %0d record %0d granted %0d write wait %0d reserved %0d",
               home_of(line), line, env_homes[line].active, env_homes[line].requester, env_homes[line].returned,
               env_homes[line].have_record, env_homes[line].granted, env_homes[line].write_wait, env_homes[line].reserved_for);
    foreach (env_requests[key])
      $display("BENCH NOTE env request stop %0d tag %0d line %h op %0d granted %0d beats %0d",
               key / 16, key % 16, env_requests[key].line, env_requests[key].op, env_requests[key].granted, env_requests[key].beats);
    foreach (expected_commands[k])
      $display("BENCH NOTE command %0d op %0d line %h sent %0d", expected_commands[k].serial, expected_commands[k].op,
               expected_commands[k].line, expected_commands[k].sent);
    foreach (data_expected[k])
      $display("BENCH NOTE data to %0d tag %0d line %h kind %0d seen %b", data_expected[k].dest, data_expected[k].tag,
               data_expected[k].line, data_expected[k].kind, data_expected[k].seen);
  endfunction

  // Ring cycle
  logic [271:0] out_bits [3];
  logic out_valid [3];
  logic in_ready [3];
  assign out_bits[CH_REQ] = {208'd0, ring_out_req_data};
  assign out_bits[CH_RSP] = {240'd0, ring_out_rsp_data};
  assign out_bits[CH_DAT] = ring_out_dat_data;
  assign out_valid[CH_REQ] = ring_out_req_valid;
  assign out_valid[CH_RSP] = ring_out_rsp_valid;
  assign out_valid[CH_DAT] = ring_out_dat_valid;
  assign in_ready[CH_REQ] = ring_in_req_ready;
  assign in_ready[CH_RSP] = ring_in_rsp_ready;
  assign in_ready[CH_DAT] = ring_in_dat_ready;

  bit traffic_enabled = 1;

  // Lookups gathered into one burst, and data beats to this stop interleaved by source
  int gather_lookups = 0;
  int gather_gap = 0;
  bit gather_avoid = 0;
  bit gather_active = 0;
  int gather_left = 0;
  int gather_wait = 0;
  longint gather_since = 0;
  longint last_attached_take = -100;
  int gather_data = 0;
  longint gather_data_since = 0;

  // Flits the stop under test has of its own for each channel, known to the checker
  int own_pending [3];

  // Output slots left empty with the output ready, and those while the stop owed flits for 8 cycles
  longint empty_count [3] = '{0, 0, 0};
  longint empty_owed_count [3] = '{0, 0, 0};
  longint owed_since [3] = '{-1, -1, -1};
  bit report_empty = 0;

  function automatic void count_own_pending();
    own_pending = '{0, 0, 0};
    while (request_gap_due.size() > 0 && request_gap_due[0] <= ring_cycle) begin
      void'(request_gap_due.pop_front());
      request_gap_credit++;
    end
    own_pending[CH_REQ] = request_gap_credit;
    if (!knob_filler_polite) begin
      foreach (cluster_requests[k])
        if (!cluster_requests[k].resolved && cluster_requests[k].request.op != CQ_EVICT &&
            ring_cycle - cluster_requests[k].cycle > 10) own_pending[CH_REQ]++;
      foreach (local_table[t]) if (local_table[t].valid && local_table[t].retry_pending) own_pending[CH_REQ]++;
    end
    foreach (local_table[t])
      if (local_table[t].valid && local_table[t].ack_expected) own_pending[CH_RSP]++;
    foreach (record_decision[key]) if (request_left.exists(key) && request_left[key] < ring_cycle) own_pending[CH_RSP]++;
    foreach (expected[k]) if (expected[k].channel == CH_RSP && expected[k].match == MATCH_RECORD) own_pending[CH_RSP]++;
    foreach (home_lines[line]) if (home_lines[line].grant_expected) own_pending[CH_RSP]++;
    foreach (home_arrivals[k]) if (ring_cycle - home_arrivals[k].taken > 2) own_pending[CH_RSP]++;
    own_pending[CH_DAT] = cluster_beats_taken - own_egress[CH_DAT];
  endfunction

  // One gap is left for each flit the stop owes: a response counted against the gaps of the last
  // six cycles, a local request as a credit earned a few cycles after the cluster handed it over
  bit [7:0] gap_history [3];

  function automatic bit polite_gap(int ch);
    if (!knob_filler_polite) return 0;
    if (ch == CH_REQ) return request_gap_credit > 0;
    return own_pending[ch] > $countones(gap_history[ch][5:0]);
  endfunction

  // Flits that end at the stop under test. A REC is merged here and replaced by the stop's own.
  function automatic bit consumed_here(int ch, in_entry_t entry);
    req_t r;
    rsp_t p;
    if (entry.filler || entry.probe) return 0;
    case (ch)
      CH_REQ: begin
        r = req_t'(entry.bits[63:0]);
        return home_of(r.line) == dut_stop;
      end
      CH_RSP: begin
        p = rsp_t'(entry.bits[31:0]);
        return p.op == RS_REC || p.stop == dut_stop;
      end
      default: return entry.bits[15:11] == dut_stop;
    endcase
  endfunction

  // Balanced load. Every input stays offered, and a flit that ends here is held back behind the
  // filler until the stop owes a flit on that channel that no earlier such flit has made room for,
  // or until it has waited BALANCE_WAIT cycles, so that a stop with nothing to send still gets its
  // answers. A REC is never held, because the stop's own REC for the request waits for it.
  localparam int BALANCE_WAIT = 16;
  longint consumed_count [3] = '{0, 0, 0};

  function automatic bit balance_allows(int ch, in_entry_t entry);
    if (!knob_balance || !consumed_here(ch, entry)) return 1;
    if (ch == CH_RSP && entry.bits[31:28] == RS_REC) return 1;
    if (ring_cycle - entry.ready_cycle >= BALANCE_WAIT) return 1;
    return own_egress[ch] + own_pending[ch] > consumed_count[ch];
  endfunction

  function automatic bit eligible(int ch, in_entry_t entry);
    if (entry.ready_cycle > ring_cycle) return 0;
    if (!balance_allows(ch, entry)) return 0;
    if (entry.filler && polite_gap(ch)) return 0;
    if (entry.wait_key >= 0 && !request_accepted.exists(entry.wait_key)) return 0;
    if (entry.lookup && guarded_by_cluster(entry.line)) return 0;
    if (entry.lookup && hold_lookups) return 0;
    if (ch == CH_DAT && gather_data > 0 && entry.bits[15:11] == dut_stop) return 0;
    return 1;
  endfunction

  function automatic int pick_entry(int ch);
    int lookups_ready;
    int fallback;
    if (ch == CH_REQ && gather_lookups > 0 && !gather_active) begin
      lookups_ready = 0;
      foreach (in_queue[k]) if (in_queue[k].channel == ch && in_queue[k].lookup && eligible(ch, in_queue[k])) lookups_ready++;
      if (lookups_ready >= gather_lookups || (lookups_ready > 0 && ring_cycle - gather_since > 1500)) begin
        gather_active = 1;
        gather_left = lookups_ready < gather_lookups ? lookups_ready : gather_lookups;
      end
    end
    fallback = -1;
    for (int k = 0; k < in_queue.size(); k++) begin
      if (in_queue[k].channel != ch || !eligible(ch, in_queue[k])) continue;
      if (ch == CH_REQ && gather_lookups > 0) begin
        if (!gather_active && in_queue[k].lookup) continue;
        if (gather_active && !in_queue[k].lookup) continue;
        if (gather_active && gather_avoid && !in_queue[k].bits[9] &&
            last_attached_take == ring_cycle - 1) begin
          continue;
        end
      end
      return k;
    end
    return fallback;
  endfunction

  function automatic void gather_start(int count, int gap, bit avoid);
    gather_lookups = count;
    gather_gap = gap;
    gather_avoid = avoid;
    gather_active = 0;
    gather_since = ring_cycle;
  endfunction

  function automatic void data_gather_start(int count);
    gather_data = count;
    gather_data_since = ring_cycle;
  endfunction

  function automatic void data_gather_step();
    in_entry_t mine [$];
    in_entry_t others [$];
    int sources [$];
    bit progress;
    if (gather_data == 0) return;
    foreach (in_queue[k])
      if (in_queue[k].channel == CH_DAT && in_queue[k].bits[15:11] == dut_stop) mine.push_back(in_queue[k]);
      else others.push_back(in_queue[k]);
    if (mine.size() < gather_data && ring_cycle - gather_data_since < 1500) return;
    in_queue.delete();
    progress = 1;
    while (mine.size() > 0 && progress) begin
      sources.delete();
      progress = 0;
      for (int k = 0; k < mine.size(); k++) begin
        int source;
        bit seen_source;
        source = mine[k].bits[5:1];
        seen_source = 0;
        foreach (sources[j]) if (sources[j] == source) seen_source = 1;
        if (seen_source) continue;
        sources.push_back(source);
        mine[k].ready_cycle = ring_cycle;
        in_queue.push_back(mine[k]);
        mine.delete(k);
        k--;
        progress = 1;
      end
    end
    foreach (others[k]) in_queue.push_back(others[k]);
    gather_data = 0;
  endfunction

  always @(posedge ring_clk) begin
    bit taken_in [3];
    bit taken_out [3];
    logic next_valid [3];
    logic [271:0] next_bits [3];
    logic next_ready [3];
    ring_cycle++;

    // Nothing moves while the ring domain is in reset
    if (ring_rst_n !== 1'b1) begin
      for (int ch = 0; ch < 3; ch++)
        if (out_valid[ch] !== 1'b0 || in_ready[ch] !== 1'b0)
          bench_error($sformatf("ring channel %0d valid or ready not low during ring reset", ch));
    end

    for (int ch = 0; ch < 3; ch++) begin
      taken_in[ch] = in_valid[ch] && (in_ready[ch] === 1'b1);
      taken_out[ch] = (out_valid[ch] === 1'b1) && out_ready[ch];
      if (in_valid[ch] && !taken_in[ch]) refused_count[ch]++;
      if (ch == CH_REQ && in_valid[ch] && !taken_in[ch]) begin
        req_refused_at[ring_cycle] = 1;
        req_stall_last = ring_cycle;
      end
      if (!in_valid[ch]) idle_count[ch]++;
      if (out_ready[ch] && out_valid[ch] !== 1'b1) begin
        empty_count[ch]++;
        if (owed_since[ch] >= 0 && ring_cycle - owed_since[ch] >= 8) begin
          empty_owed_count[ch]++;
          if (report_empty && empty_owed_count[ch] <= 5)
            $display("BENCH NOTE empty slot on %s at cycle %0d while the stop owed %0d flits since cycle %0d",
                     CHANNEL_OUT[ch], ring_cycle, own_pending[ch], owed_since[ch]);
        end
      end
      if (ch == CH_REQ && !out_ready[ch]) begin
        req_ready_low_at[ring_cycle] = 1;
        req_stall_last = ring_cycle;
      end
    end
    for (int ch = 0; ch < 3; ch++)
      if (taken_in[ch]) begin
        trace_xfer(CHANNEL_IN[ch], hex_of(ch, in_bits[ch]));
        accept_input(ch, in_current[ch]);
      end
    while (cluster_events.size() > 0) cluster_event(cluster_events.pop_front());
    for (int ch = 0; ch < 3; ch++)
      if (taken_out[ch]) begin
        if ((^out_bits[ch]) === 1'bx) bench_error($sformatf("unknown bits in a flit on %s", CHANNEL_OUT[ch]));
        trace_xfer(CHANNEL_OUT[ch], hex_of(ch, out_bits[ch]));
        observe_output(ch, out_bits[ch]);
      end
    req_out_at.delete(ring_cycle - 300);
    req_ready_low_at.delete(ring_cycle - 300);
    req_refused_at.delete(ring_cycle - 300);
    home_resolve();
    training_settle();
    cluster_requests_tidy();
    guard_release();
    if (traffic_enabled) begin
      env_generate();
      env_filler();
      directed_issue();
    end
    walk_due();

    // Next offers and readies
    count_own_pending();
    begin
      bit owed;
      owed = own_pending[CH_REQ] > 0;
      foreach (local_table[t]) if (local_table[t].valid && local_table[t].ack_expected) owed = 1;
      if (!owed) req_owed_since = -1;
      else if (req_owed_since < 0) req_owed_since = ring_cycle;
    end
    for (int ch = 0; ch < 3; ch++)
      if (own_pending[ch] == 0) owed_since[ch] = -1;
      else if (owed_since[ch] < 0) owed_since[ch] = ring_cycle;
    data_gather_step();
    for (int ch = 0; ch < 3; ch++) begin
      next_valid[ch] = in_valid[ch] && !taken_in[ch];
      next_bits[ch] = in_bits[ch];
      if (ch == CH_REQ && taken_in[ch] && in_current[ch].lookup) begin
        if (in_current[ch].bits[9]) last_attached_take = ring_cycle;
      end
      if (ch == CH_REQ && gather_wait > 0 && !next_valid[ch]) gather_wait--;
      else if (!next_valid[ch] && ring_rst_n === 1'b1 && !random_chance(gather_active && ch == CH_REQ ? 0 : knob_in_gap[ch])) begin
        int pick;
        pick = pick_entry(ch);
        if (pick >= 0) begin
          in_entry_t entry;
          entry = in_queue[pick];
          in_queue.delete(pick);
          queued_count[ch]--;
          if (entry.lookup && dut_enabled) begin
            if (!ring_guard.exists(entry.line)) ring_guard[entry.line] = 0;
            ring_guard[entry.line]++;
          end
          if (ch == CH_REQ && gather_active && entry.lookup) begin
            gather_left--;
            gather_wait = gather_gap;
            if (gather_left <= 0) begin
              gather_active = 0;
              gather_lookups = 0;
            end
          end
          in_current[ch] = entry;
          next_valid[ch] = 1;
          next_bits[ch] = entry.bits;
        end
      end
      gap_history[ch] = {gap_history[ch][6:0], !next_valid[ch] && polite_gap(ch)};
      if (ch == CH_REQ && !next_valid[ch] && polite_gap(ch)) request_gap_credit--;
      next_ready[ch] = !knob_out_block[ch] && !random_chance(knob_out_stall[ch]);
      if (ring_rst_n !== 1'b1) next_valid[ch] = 0;
      in_valid[ch] <= next_valid[ch];
      in_bits[ch] <= next_bits[ch];
      out_ready[ch] <= next_ready[ch];
    end
  end

  // Expected command bookkeeping for the ring guard of a lookup without a command
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1)
      foreach (expected[k])
        if (ring_cycle - expected[k].taken == 4000)
          bench_error($sformatf("flit taken at cycle %0d on channel %0d never left", expected[k].taken, expected[k].channel));
  end

endmodule
