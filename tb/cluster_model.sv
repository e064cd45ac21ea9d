// Cluster side of the testbench: the L2 with its writeback buffer, and the home's memory
module cluster_model
  import bayamo_tb_pkg::*;
(
  input  logic         clu_clk,
  input  logic         clu_rst_n,
  input  logic         ring_rst_n,

  output logic         clu_in_req_valid,
  input  logic         clu_in_req_ready,
  output logic [45:0]  clu_in_req_data,
  output logic         clu_in_rsp_valid,
  input  logic         clu_in_rsp_ready,
  output logic [23:0]  clu_in_rsp_data,
  output logic         clu_in_dat_valid,
  input  logic         clu_in_dat_ready,
  output logic [263:0] clu_in_dat_data,

  input  logic         clu_out_snp_valid,
  output logic         clu_out_snp_ready,
  input  logic [45:0]  clu_out_snp_data,
  input  logic         clu_out_cmp_valid,
  output logic         clu_out_cmp_ready,
  input  logic [23:0]  clu_out_cmp_data,
  input  logic         clu_out_dat_valid,
  output logic         clu_out_dat_ready,
  input  logic [263:0] clu_out_dat_data
);

  // L2 contents
  line_t l2_line [512][8];
  logic [1:0] l2_state [512][8];
  bit l2_dirty [512][8];
  value_t l2_value [512][8];
  bit l2_reserved [512][8];
  longint settle [line_t];

  // Outstanding requests by cluster tag
  typedef struct {
    bit valid = '0;
    logic [2:0] op = '0;
    line_t line = '0;
    int way = '0;
    bit granted = '0;
    logic [1:0] state = '0;
    int beats_expected = '0;
    int beats = '0;
    value_t value = '0;
  } pending_t;
  pending_t pending [32];
  value_t writeback_value [int];
  line_t writeback_line [int];

  // Requests waiting to be offered
  typedef struct {
    creq_t request = '0;
    value_t value = '0;
  } request_item_t;
  request_item_t request_queue [$];

  // Commands received, answered in order
  typedef struct {
    creq_t command = '0;
    int serial = '0;
    longint ready = '0;
    int id = '0;
  } command_item_t;
  command_item_t commands [$];

  // Commands seen before the checker expected them, matched once it does
  typedef struct {
    int id = '0;
    creq_t command = '0;
    longint cycle = '0;
    bit answered = '0;
  } late_command_t;
  late_command_t late_commands [$];
  int command_id = 0;
  int late_serial [int];

  typedef struct {
    crsp_t response = '0;
    int serial = '0;
    int kind = '0;
    line_t line = '0;
    int id = '0;
  } response_item_t;
  response_item_t response_queue [$];

  typedef struct {
    cdat_t beat = '0;
    int serial = '0;
    int id = '0;
    bit writeback = '0;
    int writeback_tag = '0;
  } data_item_t;
  data_item_t data_queue [$];

  // Directed requests of the test sequences
  typedef struct {
    logic [2:0] op = '0;
    line_t line = '0;
    int way = '0;
  } directed_t;
  directed_t directed [$];

  value_t memory_write_value [int];
  int memory_write_beats [int];

  localparam int ANSWER_NONE = 0;
  localparam int ANSWER_SNOOP = 1;
  localparam int ANSWER_MEMORY_WRITE = 2;
  localparam int ANSWER_FILL = 3;

  longint clu_cycle = 0;
  bit link_down_check = 0;
  bit no_take_check = 0;
  bit flush_mode = 0;
  int flush_left = 0;
  bit first_cycle_access = 0;
  longint fills_done = 0;
  longint grants_seen = 0;
  longint commands_seen = 0;
  longint wbbufs_seen = 0;
  longint requests_sent = 0;
  longint evicted_after_fill = 0;
  longint grant_wait_max = 0;
  bit split_waiting = 0;

  // Port registers
  logic req_valid;
  logic rsp_valid;
  logic dat_valid;
  request_item_t req_current;
  response_item_t rsp_current;
  data_item_t dat_current;
  logic snp_ready;
  logic cmp_ready;
  logic out_dat_ready;

  assign clu_in_req_valid = req_valid;
  assign clu_in_req_data = req_current.request;
  assign clu_in_rsp_valid = rsp_valid;
  assign clu_in_rsp_data = rsp_current.response;
  assign clu_in_dat_valid = dat_valid;
  assign clu_in_dat_data = dat_current.beat;
  assign clu_out_snp_ready = snp_ready;
  assign clu_out_cmp_ready = cmp_ready;
  assign clu_out_dat_ready = out_dat_ready;

  function automatic void clear_all();
    for (int set = 0; set < 512; set++)
      for (int way = 0; way < 8; way++) begin
        if (l2_state[set][way] != ST_I && l2_dirty[set][way]) lost[l2_line[set][way]] = 1;
        l2_state[set][way] = ST_I;
        l2_dirty[set][way] = 0;
        l2_reserved[set][way] = 0;
      end
    foreach (writeback_line[t]) lost[writeback_line[t]] = 1;
    for (int t = 0; t < 32; t++) pending[t].valid = 0;
    writeback_value.delete();
    writeback_line.delete();
    settle.delete();
    foreach (request_queue[k]) guard_release(request_queue[k].request.line);
    if (req_valid) guard_release(req_current.request.line);
    request_queue.delete();
    commands.delete();
    late_commands.delete();
    late_serial.delete();
    response_queue.delete();
    data_queue.delete();
    memory_write_value.delete();
    memory_write_beats.delete();
    directed.delete();
    split_waiting = 0;
  endfunction

  initial begin
    req_valid = 0;
    rsp_valid = 0;
    dat_valid = 0;
    snp_ready = 0;
    cmp_ready = 0;
    out_dat_ready = 0;
    req_current = '{default: '0};
    rsp_current = '{default: '0};
    dat_current = '{default: '0};
    for (int set = 0; set < 512; set++)
      for (int way = 0; way < 8; way++) begin
        l2_state[set][way] = ST_I;
        l2_dirty[set][way] = 0;
        l2_reserved[set][way] = 0;
      end
    for (int t = 0; t < 32; t++) pending[t].valid = 0;
  end

  function automatic void guard_release(line_t line);
    if (cluster_guard.exists(line)) begin
      cluster_guard[line]--;
      if (cluster_guard[line] <= 0) cluster_guard.delete(line);
    end
  endfunction

  function automatic void guard_take(line_t line);
    if (!cluster_guard.exists(line)) cluster_guard[line] = 0;
    cluster_guard[line]++;
  endfunction

  // L2 lookups
  function automatic int way_of(line_t line);
    int set;
    set = set_of(line);
    for (int way = 0; way < 8; way++)
      if (l2_state[set][way] != ST_I && l2_line[set][way] == line) return way;
    return -1;
  endfunction

  function automatic logic [1:0] state_of(line_t line);
    int way;
    way = way_of(line);
    return way < 0 ? ST_I : l2_state[set_of(line)][way];
  endfunction

  function automatic bit line_busy(line_t line);
    for (int t = 0; t < 32; t++)
      if (pending[t].valid && pending[t].line == line) return 1;
    foreach (writeback_line[t]) if (writeback_line[t] == line) return 1;
    foreach (request_queue[k]) if (request_queue[k].request.line == line) return 1;
    if (settle.exists(line) && settle[line] > clu_cycle) return 1;
    return 0;
  endfunction

  function automatic int free_tag(int skip);
    for (int t = 0; t < 32; t++)
      if (t != skip && !pending[t].valid && !writeback_line.exists(t)) return t;
    return -1;
  endfunction

  function automatic void send_request(logic [2:0] op, line_t line, int tag, value_t value);
    request_item_t item;
    note_line(line, $sformatf("cluster requests op %0d tag %0d", op, tag));
    item.request.op = op;
    item.request.line = line;
    item.request.tag = tag[4:0];
    item.value = value;
    request_queue.push_back(item);
    guard_take(line);
  endfunction

  // Give up a line in place. Only S is evicted, because an E line may hold a dirty supplier's data.
  function automatic bit release_line(line_t line);
    int set;
    int way;
    int tag;
    set = set_of(line);
    way = way_of(line);
    if (way < 0) return 1;
    if (guarded_by_ring(line) || line_busy(line)) return 0;
    if (l2_dirty[set][way] || l2_state[set][way] != ST_S) begin
      tag = free_tag(-1);
      if (tag < 0) return 0;
      writeback_value[tag] = l2_value[set][way];
      writeback_line[tag] = line;
      send_request(CQ_WB, line, tag, l2_value[set][way]);
    end else send_request(CQ_EVICT, line, 0, '0);
    l2_state[set][way] = ST_I;
    l2_dirty[set][way] = 0;
    return 1;
  endfunction

  // Read a line into a way, making room first
  function automatic bit plan_read(line_t line, logic [2:0] op, int way_hint);
    int set;
    int way;
    int tag;
    set = set_of(line);
    if (guarded_by_ring(line) || line_busy(line) || way_of(line) >= 0) return 0;
    way = -1;
    if (way_hint >= 0) way = l2_reserved[set][way_hint] ? -1 : way_hint;
    else begin
      for (int w = 0; w < 8; w++)
        if (way < 0 && !l2_reserved[set][w] && l2_state[set][w] == ST_I) way = w;
      if (way < 0) begin
        int start;
        start = random_range(0, 7);
        for (int k = 0; k < 8; k++)
          if (way < 0 && !l2_reserved[set][(start + k) % 8]) way = (start + k) % 8;
      end
    end
    if (way < 0) return 0;
    if (l2_state[set][way] != ST_I) begin
      if (free_tag(-1) < 0 || free_tag(free_tag(-1)) < 0) return 0;
      if (!release_line(l2_line[set][way])) return 0;
    end
    tag = free_tag(-1);
    if (tag < 0) return 0;
    pending[tag] = '{valid: 1, op: op, line: line, way: way, granted: 0, state: ST_I, beats_expected: 0, beats: 0, value: '0};
    l2_reserved[set][way] = 1;
    send_request(op, line, tag, '0);
    return 1;
  endfunction

  function automatic bit plan_upgrade(line_t line);
    int set;
    int way;
    int tag;
    set = set_of(line);
    way = way_of(line);
    if (way < 0 || guarded_by_ring(line) || line_busy(line)) return 0;
    tag = free_tag(-1);
    if (tag < 0) return 0;
    pending[tag] = '{valid: 1, op: CQ_UPG, line: line, way: way, granted: 0, state: ST_I, beats_expected: 0, beats: 0, value: '0};
    l2_reserved[set][way] = 1;
    send_request(CQ_UPG, line, tag, '0);
    return 1;
  endfunction


  function automatic void issue(logic [2:0] op, line_t line, int way);
    directed_t item;
    item.op = op;
    item.line = line;
    item.way = way;
    directed.push_back(item);
  endfunction

  function automatic bit try_request(logic [2:0] op, line_t line, int way);
    int set;
    int w;
    set = set_of(line);
    case (op)
      CQ_RDS, CQ_RDX: return plan_read(line, op, way);
      CQ_UPG: return plan_upgrade(line);
      CQ_WB, CQ_EVICT: return release_line(line);
      default: begin
        w = way_of(line);
        if (w < 0 || l2_state[set][w] != ST_E || line_busy(line)) return 1;
        note_line(line, "cluster writes");
        golden[line] = fresh_value(line);
        l2_value[set][w] = golden[line];
        l2_dirty[set][w] = 1;
        return 1;
      end
    endcase
  endfunction

  function automatic void generate_requests();
    line_t line;
    logic [1:0] state;
    int set;
    int way;
    if (directed.size() > 0) begin
      if (try_request(directed[0].op, directed[0].line, directed[0].way)) void'(directed.pop_front());
      return;
    end
    if (knob_cluster_quiet || cluster_pool.size() == 0 || !random_chance(knob_cluster_request_rate)) return;
    if (request_queue.size() > 4) return;
    line = cluster_pool[random_range(0, cluster_pool.size() - 1)];
    if (is_lost(line) || line_busy(line) || guarded_by_ring(line)) return;
    state = state_of(line);
    set = set_of(line);
    way = way_of(line);
    case (state)
      ST_I: void'(plan_read(line, random_chance(50) ? CQ_RDS : CQ_RDX, -1));
      ST_S: if (random_chance(40)) void'(plan_upgrade(line));
            else void'(release_line(line));
      ST_E: if (random_chance(knob_cluster_write_percent)) void'(try_request(3'd7, line, -1));
            else void'(release_line(line));
      default: if (random_chance(30)) void'(plan_upgrade(line));
               else void'(release_line(line));
    endcase
  endfunction

  // Fills: install the line once the grant and its data are in
  function automatic void fill_progress(int tag);
    pending_t p;
    int set;
    response_item_t item;
    p = pending[tag];
    if (!p.valid || !p.granted || p.beats < p.beats_expected) return;
    set = set_of(p.line);
    if (p.beats_expected == 2) begin
      if (!is_lost(p.line) && p.value != golden_read(p.line))
        bench_error($sformatf("cluster filled line %h with stale data", p.line));
      if (is_lost(p.line)) begin
        golden[p.line] = p.value;
        lost.delete(p.line);
      end
      // An E fill may come from a dirty owner, and the grant does not say so, so it is kept as dirty
      l2_value[set][p.way] = p.value;
      l2_dirty[set][p.way] = (p.state == ST_E);
    end else begin
      if (!(l2_state[set][p.way] != ST_I && l2_line[set][p.way] == p.line))
        bench_error($sformatf("upgrade of line %h granted without data after its copy was invalidated", p.line));
      l2_value[set][p.way] = golden_read(p.line);
      l2_dirty[set][p.way] = 1;
    end
    note_line(p.line, $sformatf("cluster fills state %0d way %0d", p.state, p.way));
    l2_line[set][p.way] = p.line;
    l2_state[set][p.way] = p.state;
    l2_reserved[set][p.way] = 0;
    if (p.state == ST_E && random_chance(knob_cluster_write_percent)) begin
      golden[p.line] = fresh_value(p.line);
      l2_value[set][p.way] = golden[p.line];
      l2_dirty[set][p.way] = 1;
    end
    item.response = '0;
    item.response.op = CR_FILL_DONE;
    item.response.tag = tag[4:0];
    item.response.way = p.way[2:0];
    item.response.state = p.state;
    item.serial = 0;
    item.id = 0;
    item.kind = ANSWER_FILL;
    item.line = p.line;
    response_queue.push_back(item);
    settle[p.line] = clu_cycle + 1000000;
    pending[tag].valid = 0;
    fills_done++;
  endfunction

  // Commands: snoops and memory commands from the stop
  function automatic int match_command(creq_t command);
    foreach (expected_commands[k])
      if (!expected_commands[k].sent && expected_commands[k].op == command.op && expected_commands[k].line == command.line) begin
        expected_commands[k].sent = 1;
        return expected_commands[k].serial;
      end
    return 0;
  endfunction

  function automatic void command_in(creq_t command);
    command_item_t item;
    late_command_t late;
    note_line(command.line, $sformatf("cluster gets command %0d", command.op));
    commands_seen++;
    if (command.op == SN_WBBUF) wbbufs_seen++;
    command_id++;
    item.command = command;
    item.id = command_id;
    item.serial = match_command(command);
    if (item.serial == 0) begin
      late.id = command_id;
      late.command = command;
      late.cycle = ring_cycle;
      late.answered = 0;
      late_commands.push_back(late);
    end
    item.ready = clu_cycle + knob_cluster_answer_delay + (command.op == SN_INV ? knob_cluster_inv_delay : 0);
    commands.push_back(item);
  endfunction

  function automatic void late_match();
    for (int k = late_commands.size() - 1; k >= 0; k--) begin
      int serial;
      serial = match_command(late_commands[k].command);
      if (serial != 0) begin
        late_serial[late_commands[k].id] = serial;
        if (late_commands[k].answered) command_answered_now(serial);
        late_commands.delete(k);
      end else if (ring_cycle - late_commands[k].cycle > 400) begin
        bench_error($sformatf("unexpected command op %0d line %h tag %0d to the cluster",
                              late_commands[k].command.op, late_commands[k].command.line, late_commands[k].command.tag));
        late_commands.delete(k);
      end
    end
  endfunction

  function automatic void answered_by_id(int id, int serial);
    if (serial != 0) begin
      command_answered_now(serial);
      return;
    end
    if (late_serial.exists(id)) begin
      command_answered_now(late_serial[id]);
      late_serial.delete(id);
      return;
    end
    foreach (late_commands[k]) if (late_commands[k].id == id) late_commands[k].answered = 1;
  endfunction

  function automatic value_t supply_value(line_t line, bit invalidate, bit share);
    int set;
    int way;
    set = set_of(line);
    way = way_of(line);
    if (way >= 0 && (l2_state[set][way] == ST_E || l2_state[set][way] == ST_O)) begin
      value_t value;
      value = l2_value[set][way];
      if (invalidate) begin
        l2_state[set][way] = ST_I;
        l2_dirty[set][way] = 0;
      end else if (share) begin
        l2_state[set][way] = ST_O;
        l2_dirty[set][way] = 1;
      end
      return value;
    end
    foreach (writeback_line[t]) if (writeback_line[t] == line) return writeback_value[t];
    bench_error($sformatf("snoop asks the cluster for line %h that it does not own", line));
    return golden_read(line);
  endfunction

  function automatic void answer_data(value_t value, int tag, logic [1:0] kind, int serial, int id);
    data_item_t item;
    for (int beat = 0; beat < 2; beat++) begin
      item.beat.data = value[beat*256 +: 256];
      item.beat.tag = tag[4:0];
      item.beat.beat = beat[0];
      item.beat.kind = kind;
      item.serial = (beat == 1) ? serial : 0;
      item.id = (beat == 1) ? id : 0;
      item.writeback = 0;
      item.writeback_tag = 0;
      data_queue.push_back(item);
    end
  endfunction

  function automatic void answer_response(logic [2:0] op, int tag, int beats, int serial, int kind, line_t line, int id);
    response_item_t item;
    item.id = id;
    item.response = '0;
    item.response.op = op;
    item.response.tag = tag[4:0];
    item.response.beats = beats[1:0];
    item.serial = serial;
    item.kind = kind;
    item.line = line;
    response_queue.push_back(item);
  endfunction

  function automatic void command_progress();
    command_item_t item;
    int set;
    int way;
    value_t value;
    while (commands.size() > 0 && commands[0].ready <= clu_cycle) begin
      item = commands[0];
      case (item.command.op)
        SN_INV: begin
          way = way_of(item.command.line);
          set = set_of(item.command.line);
          if (way >= 0) begin
            l2_state[set][way] = ST_I;
            l2_dirty[set][way] = 0;
          end
          answer_response(CR_SNOOP_ACK, item.command.tag, 0, item.serial, ANSWER_SNOOP, item.command.line, item.id);
        end
        SN_SHARE, SN_TAKE: begin
          value = supply_value(item.command.line, item.command.op == SN_TAKE, item.command.op == SN_SHARE);
          answer_response(CR_SNOOP_ACK, item.command.tag, 2, item.serial, ANSWER_SNOOP, item.command.line, item.id);
          answer_data(value, item.command.tag, KD_SUPPLY, 0, 0);
        end
        SN_WBBUF: begin
          bit found;
          int buffer_tag;
          found = 0;
          buffer_tag = 0;
          foreach (writeback_line[t])
            if (!found && writeback_line[t] == item.command.line) begin
              value = writeback_value[t];
              buffer_tag = t;
              found = 1;
            end
          if (!found) begin
            bench_error($sformatf("WBBUF for line %h that is in no writeback buffer entry", item.command.line));
            value = golden_read(item.command.line);
          end
          answer_response(CR_SNOOP_ACK, item.command.tag, 2, item.serial, ANSWER_SNOOP, item.command.line, item.id);
          answer_data(value, item.command.tag, KD_SUPPLY, 0, 0);
          if (found) begin
            data_queue[data_queue.size() - 1].writeback = 1;
            data_queue[data_queue.size() - 1].writeback_tag = buffer_tag;
          end
        end
        SN_MEM_RD: answer_data(memory_read(item.command.line), item.command.tag, KD_MEM_RD, item.serial, item.id);
        SN_MEM_WR: begin
          if (!memory_write_beats.exists(item.command.tag) || memory_write_beats[item.command.tag] < 2) return;
          value = memory_write_value[item.command.tag];
          if (!expected_memory_write.exists(item.command.line))
            bench_error($sformatf("memory write of line %h that no writeback owes", item.command.line));
          else begin
            if (expected_memory_write[item.command.line] != value)
              bench_error($sformatf("memory write of line %h carries wrong data", item.command.line));
            expected_memory_write.delete(item.command.line);
          end
          memory[item.command.line] = value;
          memory_write_beats.delete(item.command.tag);
          memory_write_value.delete(item.command.tag);
          answer_response(CR_MEM_ACK, item.command.tag, 0, item.serial, ANSWER_MEMORY_WRITE, item.command.line, item.id);
        end
        default: bench_error($sformatf("unknown command op %0d", item.command.op));
      endcase
      void'(commands.pop_front());
    end
  endfunction

  function automatic void command_answered_now(int serial);
    if (serial == 0) return;
    command_answered[serial] = 1;
    foreach (expected_commands[k])
      if (expected_commands[k].serial == serial) begin
        expected_commands.delete(k);
        return;
      end
  endfunction

  // Completions and data from the stop
  function automatic void completion_in(crsp_t completion);
    int tag;
    tag = completion.tag;
    case (completion.op)
      CC_GRANT: begin
        grants_seen++;
        if (grant_due_cycle.exists(tag) && ring_cycle - grant_due_cycle[tag] > grant_wait_max)
          grant_wait_max = ring_cycle - grant_due_cycle[tag];
        if (!expected_grant_state.exists(tag)) begin
          bench_error($sformatf("GRANT for cluster tag %0d that expects none", tag));
          return;
        end
        if (completion.state != expected_grant_state[tag] || completion.beats != expected_grant_beats[tag][1:0])
          bench_error($sformatf("GRANT tag %0d state %0d beats %0d, expected state %0d beats %0d", tag,
                                completion.state, completion.beats, expected_grant_state[tag], expected_grant_beats[tag]));
        // An INV that a lookup may have left out, and that is not here by now, never comes
        for (int k = expected_commands.size() - 1; k >= 0; k--)
          if (expected_commands[k].op <= SN_WBBUF && expected_commands[k].created <= grant_due_cycle[tag]) begin
            if (expected_commands[k].optional && !expected_commands[k].sent) begin
              command_answered[expected_commands[k].serial] = 1;
              expected_commands.delete(k);
            end else
              bench_error($sformatf("GRANT tag %0d delivered before the cluster answered snoop op %0d of line %h",
                                    tag, expected_commands[k].op, expected_commands[k].line));
          end
        expected_grant_state.delete(tag);
        expected_grant_beats.delete(tag);
        grant_due_cycle.delete(tag);
        if (!pending[tag].valid || pending[tag].granted) begin
          bench_error($sformatf("GRANT for cluster tag %0d with no request", tag));
          return;
        end
        pending[tag].granted = 1;
        pending[tag].state = completion.state;
        pending[tag].beats_expected = completion.beats;
        fill_progress(tag);
      end
      CC_WB_DONE: begin
        post_cluster_event(EV_WB_DONE, '0, completion, '0, 0);
        if (!writeback_line.exists(tag)) bench_error($sformatf("WB_DONE for cluster tag %0d with no writeback", tag));
        writeback_line.delete(tag);
        writeback_value.delete(tag);
      end
      default: bench_error($sformatf("unknown completion op %0d", completion.op));
    endcase
  endfunction

  function automatic void data_in(cdat_t beat);
    int tag;
    tag = beat.tag;
    case (beat.kind)
      KD_FILL: begin
        if (!expected_fill.exists({beat.tag, beat.beat})) begin
          bench_error($sformatf("fill beat %0d for cluster tag %0d that expects none", beat.beat, tag));
          return;
        end
        if (expected_fill[{beat.tag, beat.beat}] != beat.data)
          bench_error($sformatf("fill beat %0d for cluster tag %0d carries data of another line", beat.beat, tag));
        expected_fill.delete({beat.tag, beat.beat});
        post_cluster_event(EV_FILL_BEAT, '0, crsp_t'({CR_FILL_DONE, beat.tag, 16'd0}), '0, int'(beat.beat));
        if (!pending[tag].valid) begin
          bench_error($sformatf("fill for cluster tag %0d with no request", tag));
          return;
        end
        pending[tag].value[beat.beat*256 +: 256] = beat.data;
        pending[tag].beats++;
        fill_progress(tag);
      end
      KD_MEM_WR: begin
        if (!memory_write_beats.exists(tag)) memory_write_beats[tag] = 0;
        memory_write_value[tag][beat.beat*256 +: 256] = beat.data;
        memory_write_beats[tag]++;
      end
      default: bench_error($sformatf("data of kind %0d sent to the cluster", beat.kind));
    endcase
  endfunction

  // Flush the L2 ahead of a planned cluster reset
  function automatic int flush_step();
    int left;
    left = 0;
    for (int set = 0; set < 512; set++)
      for (int way = 0; way < 8; way++)
        if (l2_state[set][way] != ST_I) begin
          left++;
          if (request_queue.size() < 4) void'(release_line(l2_line[set][way]));
        end
    for (int t = 0; t < 32; t++) if (pending[t].valid) left++;
    return left + writeback_line.size() + request_queue.size() + (req_valid ? 1 : 0) + response_queue.size() + data_queue.size();
  endfunction

  function automatic bit idle();
    for (int t = 0; t < 32; t++) if (pending[t].valid) return 0;
    return writeback_line.size() == 0 && request_queue.size() == 0 && !req_valid && commands.size() == 0 && late_commands.size() == 0 &&
           response_queue.size() == 0 && data_queue.size() == 0 && !rsp_valid && !dat_valid && directed.size() == 0;
  endfunction

  function automatic bit granted_without_data(line_t line);
    for (int t = 0; t < 32; t++)
      if (pending[t].valid && pending[t].line == line && pending[t].granted && pending[t].beats < pending[t].beats_expected) return 1;
    return 0;
  endfunction

  function automatic bit fill_done_queued(line_t line);
    foreach (response_queue[k]) if (response_queue[k].kind == ANSWER_FILL && response_queue[k].line == line) return 1;
    return 0;
  endfunction

  function automatic int outstanding_requests();
    int count;
    count = 0;
    for (int t = 0; t < 32; t++) if (pending[t].valid) count++;
    return count;
  endfunction

  function automatic bit owns_dirty(line_t line);
    int way;
    way = way_of(line);
    if (way >= 0 && (l2_dirty[set_of(line)][way] || l2_state[set_of(line)][way] == ST_O)) return 1;
    foreach (writeback_line[t]) if (writeback_line[t] == line) return 1;
    return 0;
  endfunction

  // A request offered in the first cycle after the cluster reset ends
  always @(posedge clu_rst_n) begin
    if (first_cycle_access && directed.size() > 0 && ring_rst_n === 1'b1) begin
      if (try_request(directed[0].op, directed[0].line, directed[0].way)) void'(directed.pop_front());
      if (request_queue.size() > 0) begin
        req_current = request_queue.pop_front();
        req_valid = 1;
      end
    end
    first_cycle_access = 0;
  end

  // Cluster cycle
  bit was_in_reset = 1;
  bit was_ring_reset = 0;

  always @(posedge clu_clk) begin
    bit taken_req;
    bit taken_rsp;
    bit taken_dat;
    bit taken_snp;
    bit taken_cmp;
    bit taken_out_dat;
    bit next_req_valid;
    bit next_rsp_valid;
    bit next_dat_valid;
    clu_cycle++;

    // Reset of either side: no transfer, and everything behind the port is gone
    if (clu_rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
      if (clu_in_req_ready !== 1'b0 || clu_in_rsp_ready !== 1'b0 || clu_in_dat_ready !== 1'b0 ||
          clu_out_snp_valid !== 1'b0 || clu_out_cmp_valid !== 1'b0 || clu_out_dat_valid !== 1'b0)
        bench_error($sformatf("cluster port valid or ready not low while %s domain is in reset",
                              clu_rst_n !== 1'b1 ? "the cluster" : "the ring"));
    end
    if (clu_rst_n !== 1'b1) begin
      if (!was_in_reset) begin
        clear_all();
        post_cluster_event(EV_RESET, '0, '0, '0, 0);
      end
      was_in_reset = 1;
      req_valid <= 0;
      rsp_valid <= 0;
      dat_valid <= 0;
      snp_ready <= 0;
      cmp_ready <= 0;
      out_dat_ready <= 0;
    end else begin
      was_in_reset = 0;
      if (ring_rst_n !== 1'b1 && !was_ring_reset) begin
        clear_all();
        was_ring_reset = 1;
      end
      if (ring_rst_n === 1'b1) was_ring_reset = 0;

      taken_req = req_valid && clu_in_req_ready === 1'b1;
      taken_rsp = rsp_valid && clu_in_rsp_ready === 1'b1;
      taken_dat = dat_valid && clu_in_dat_ready === 1'b1;
      taken_snp = clu_out_snp_valid === 1'b1 && snp_ready;
      taken_cmp = clu_out_cmp_valid === 1'b1 && cmp_ready;
      taken_out_dat = clu_out_dat_valid === 1'b1 && out_dat_ready;
      if (link_down_check && (taken_req || taken_rsp || taken_dat || taken_snp || taken_cmp || taken_out_dat))
        bench_error("cluster port transfer while the link is down");
      if (no_take_check && taken_req) bench_error("cluster request taken while the stop is disabled");

      if (taken_req) begin
        trace_xfer("clu_in_req", $sformatf("%012h", req_current.request));
        requests_sent++;
        post_cluster_event(EV_REQUEST, req_current.request, '0, req_current.value, 0);
      end
      if (taken_rsp) begin
        trace_xfer("clu_in_rsp", $sformatf("%06h", rsp_current.response));
        if (rsp_current.kind == ANSWER_SNOOP) answered_by_id(rsp_current.id, rsp_current.serial);
        if (rsp_current.kind == ANSWER_MEMORY_WRITE) begin
          creq_t request;
          request = '0;
          request.line = rsp_current.line;
          answered_by_id(rsp_current.id, rsp_current.serial);
          post_cluster_event(EV_MEM_ACK, request, rsp_current.response, '0, 0);
        end
        if (rsp_current.kind == ANSWER_FILL) begin
          post_cluster_event(EV_FILL_DONE, '0, rsp_current.response, '0, 0);
          settle[rsp_current.line] = clu_cycle + 48;
          if (knob_cluster_evict_after_fill) begin
            settle.delete(rsp_current.line);
            if (release_line(rsp_current.line)) evicted_after_fill++;
          end
        end
      end
      if (taken_dat) begin
        trace_xfer("clu_in_dat", $sformatf("%066h", dat_current.beat));
        cluster_beats_taken++;
        if (dat_current.id != 0) answered_by_id(dat_current.id, dat_current.serial);
        if (dat_current.writeback) writeback_handed[dat_current.writeback_tag] = ring_cycle;
        if (knob_cluster_split_beats && dat_current.beat.beat == 1'b0) split_waiting = 1;
      end
      if (!knob_cluster_split_beats) split_waiting = 0;
      if (taken_snp) begin
        trace_xfer("clu_out_snp", $sformatf("%012h", clu_out_snp_data));
        command_in(creq_t'(clu_out_snp_data));
      end
      if (taken_cmp) begin
        trace_xfer("clu_out_cmp", $sformatf("%06h", clu_out_cmp_data));
        completion_in(crsp_t'(clu_out_cmp_data));
      end
      if (taken_out_dat) begin
        trace_xfer("clu_out_dat", $sformatf("%066h", clu_out_dat_data));
        data_in(cdat_t'(clu_out_dat_data));
      end

      late_match();
      command_progress();
      if (flush_mode) flush_left = flush_step();
      else if (ring_rst_n === 1'b1 && !link_down_check) generate_requests();

      // Next offers
      next_req_valid = req_valid && !taken_req;
      if (!next_req_valid && request_queue.size() > 0) begin
        req_current <= request_queue.pop_front();
        next_req_valid = 1;
      end
      next_rsp_valid = rsp_valid && !taken_rsp;
      if (!next_rsp_valid && response_queue.size() > 0 && !knob_cluster_response_hold) begin
        rsp_current <= response_queue.pop_front();
        next_rsp_valid = 1;
      end
      next_dat_valid = dat_valid && !taken_dat;
      if (!next_dat_valid && data_queue.size() > 0 && !split_waiting) begin
        dat_current <= data_queue.pop_front();
        next_dat_valid = 1;
      end
      req_valid <= next_req_valid;
      rsp_valid <= next_rsp_valid;
      dat_valid <= next_dat_valid;
      snp_ready <= !random_chance(knob_cluster_ready_stall);
      cmp_ready <= !random_chance(knob_cluster_ready_stall) && !knob_cluster_completion_hold;
      out_dat_ready <= !random_chance(knob_cluster_ready_stall) && !knob_cluster_fill_hold;
    end
  end

endmodule
