// Flit layouts, shared state and common functions of the bayamo_rs testbench
package bayamo_tb_pkg;

  // Channels
  localparam int CH_REQ = 0;
  localparam int CH_RSP = 1;
  localparam int CH_DAT = 2;
  localparam int STOPS = 24;

  typedef logic [37:0]  line_t;
  typedef logic [255:0] beat_t;
  typedef logic [511:0] value_t;

  // Ring request opcodes
  localparam logic [3:0] OP_RDS = 4'd1;
  localparam logic [3:0] OP_RDX = 4'd2;
  localparam logic [3:0] OP_UPG = 4'd3;
  localparam logic [3:0] OP_WB  = 4'd4;

  // Ring response opcodes
  localparam logic [3:0] RS_REC     = 4'd1;
  localparam logic [3:0] RS_RETRY   = 4'd2;
  localparam logic [3:0] RS_GNT_S   = 4'd3;
  localparam logic [3:0] RS_GNT_E   = 4'd4;
  localparam logic [3:0] RS_GNT_U   = 4'd5;
  localparam logic [3:0] RS_WB_GO   = 4'd6;
  localparam logic [3:0] RS_WB_DROP = 4'd7;
  localparam logic [3:0] RS_ACK     = 4'd8;
  localparam logic [3:0] RS_ACK_W   = 4'd9;
  localparam logic [3:0] RS_NODATA  = 4'd10;
  localparam logic [3:0] RS_WR_DONE = 4'd11;
  localparam logic [3:0] RS_NODATA_HOME = 4'd12;

  // Cluster request and snoop opcodes
  localparam logic [2:0] CQ_RDS   = 3'd1;
  localparam logic [2:0] CQ_RDX   = 3'd2;
  localparam logic [2:0] CQ_UPG   = 3'd3;
  localparam logic [2:0] CQ_WB    = 3'd4;
  localparam logic [2:0] CQ_EVICT = 3'd5;
  localparam logic [2:0] SN_NONE   = 3'd0;
  localparam logic [2:0] SN_INV    = 3'd1;
  localparam logic [2:0] SN_SHARE  = 3'd2;
  localparam logic [2:0] SN_TAKE   = 3'd3;
  localparam logic [2:0] SN_WBBUF  = 3'd4;
  localparam logic [2:0] SN_MEM_RD = 3'd5;
  localparam logic [2:0] SN_MEM_WR = 3'd6;

  // Cluster response and completion opcodes
  localparam logic [2:0] CR_SNOOP_ACK = 3'd1;
  localparam logic [2:0] CR_FILL_DONE = 3'd2;
  localparam logic [2:0] CR_MEM_ACK   = 3'd3;
  localparam logic [2:0] CC_GRANT     = 3'd1;
  localparam logic [2:0] CC_WB_DONE   = 3'd2;

  // Cluster data kinds
  localparam logic [1:0] KD_FILL   = 2'd0;
  localparam logic [1:0] KD_SUPPLY = 2'd1;
  localparam logic [1:0] KD_MEM_RD = 2'd2;
  localparam logic [1:0] KD_MEM_WR = 2'd3;

  // Line states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_O = 2'd3;

  // Configuration words
  localparam logic [7:0] REG_PARAMS    = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_ERROR     = 8'h03;
  localparam logic [7:0] REG_FORWARDED = 8'h04;
  localparam logic [7:0] REG_HELD      = 8'h05;
  localparam logic [7:0] REG_RETRIES   = 8'h06;
  localparam logic [7:0] REG_ORDERED   = 8'h07;
  localparam logic [7:0] REG_PARITY    = 8'h08;
  localparam logic [7:0] REG_COMMANDS  = 8'h09;
  localparam logic [7:0] REG_MAX_WAIT  = 8'h0A;

  // Ring request flit
  typedef struct packed {
    logic [3:0]  op;
    logic [37:0] line;
    logic [4:0]  stop;
    logic [3:0]  tag;
    logic [1:0]  retry;
    logic        leg;
    logic        attached;
    logic [7:0]  rec;
    logic        stale;
  } req_t;

  // Ring response flit
  typedef struct packed {
    logic [3:0] op;
    logic [4:0] stop;
    logic [3:0] tag;
    logic [5:0] index;
    logic [7:0] rec;
    logic [4:0] src;
  } rsp_t;

  // Ring data flit
  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   dest;
    logic [3:0]   tag;
    logic         beat;
    logic [4:0]   src;
    logic         write;
  } dat_t;

  // Cluster request in, snoop out
  typedef struct packed {
    logic [2:0]  op;
    logic [37:0] line;
    logic [4:0]  tag;
  } creq_t;

  // Cluster response in, completion out
  typedef struct packed {
    logic [2:0] op;
    logic [4:0] tag;
    logic [2:0] way;
    logic [1:0] state;
    logic [1:0] beats;
    logic [8:0] zero;
  } crsp_t;

  // Cluster data in and out
  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   tag;
    logic         beat;
    logic [1:0]   kind;
  } cdat_t;

  // Outcome record fields
  function automatic logic [7:0] record_of(bit supplied, int supplier, bit shared, bit wbhit);
    return {supplied, supplied ? supplier[4:0] : 5'd0, shared, wbhit};
  endfunction

  function automatic bit rec_supplied(logic [7:0] rec);
    return rec[7];
  endfunction

  function automatic int rec_supplier(logic [7:0] rec);
    return int'(rec[6:2]);
  endfunction

  // Address maps
  function automatic int home_of(line_t line);
    logic [34:0] upper;
    int q;
    upper = line[37:3];
    q = int'(upper % 35'd3);
    return 8 * q + int'(line[2:0] ^ line[5:3]);
  endfunction

  function automatic int set_of(line_t line);
    return {line[0], line[8:1]};
  endfunction

  function automatic int predictor_index(line_t line);
    return int'(line[7:0] ^ line[15:8]);
  endfunction

  // A line with a given home, set bits and a free number in its tag
  function automatic line_t make_line(int home, int set_bits, int number);
    line_t line;
    logic [2:0] low;
    line = '0;
    line[8:3] = set_bits[8:3];
    low = home[2:0] ^ line[5:3];
    line[2:0] = low;
    line[37:9] = 29'(number * 4 + 1);
    for (int k = 0; k < 3; k++) begin
      if (home_of(line) == home) return line;
      line[37:9] = line[37:9] + 29'd1;
    end
    $display("BENCH ERROR make_line failed for home %0d", home);
    return line;
  endfunction

  function automatic int ring_distance(int from, int to);
    return (to - from + STOPS) % STOPS;
  endfunction

  // Random numbers, identical in every simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'hD1B54A32D192ED03);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_next() % longint'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Line values
  longint unsigned value_counter = 1;

  function automatic value_t make_value(line_t line, longint unsigned version);
    value_t value;
    longint unsigned mix;
    mix = {26'd0, line} * 64'h9E3779B97F4A7C15 ^ version * 64'hC2B2AE3D27D4EB4F;
    for (int k = 0; k < 8; k++) begin
      mix ^= mix << 13;
      mix ^= mix >> 7;
      mix ^= mix << 17;
      value[k*64 +: 64] = mix;
    end
    return value;
  endfunction

  function automatic value_t fresh_value(line_t line);
    value_counter++;
    return make_value(line, value_counter);
  endfunction

  // Run state
  longint ring_cycle = 0;
  int dut_stop = 5;
  int tracker_depth = 32;
  bit trace_on = 0;
  int error_count = 0;
  int check_count = 0;

  function automatic void bench_error(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR at ring cycle %0d: %s", ring_cycle, text);
  endfunction

  line_t debug_line = '1;

  function automatic void note_line(line_t line, string text);
    if (line == debug_line) $display("LINE %0d %h: %s", ring_cycle, line, text);
  endfunction

  function automatic void trace_xfer(string channel, string payload);
    if (trace_on) $display("XFER %0d %s %s", ring_cycle, channel, payload);
  endfunction

  // Memory and the value every reader must see
  value_t memory [line_t];
  value_t golden [line_t];
  bit lost [line_t];

  function automatic value_t memory_read(line_t line);
    if (!memory.exists(line)) memory[line] = make_value(line, 0);
    return memory[line];
  endfunction

  function automatic value_t golden_read(line_t line);
    if (!golden.exists(line)) golden[line] = memory_read(line);
    return golden[line];
  endfunction

  function automatic bit is_lost(line_t line);
    return lost.exists(line);
  endfunction

  // Guards that keep a cluster request and a snoop of one line apart
  int cluster_guard [line_t];
  int ring_guard [line_t];
  bit races_allowed = 0;

  function automatic bit guarded_by_cluster(line_t line);
    if (races_allowed) return 0;
    return cluster_guard.exists(line) && cluster_guard[line] > 0;
  endfunction

  function automatic bit guarded_by_ring(line_t line);
    if (races_allowed) return 0;
    return ring_guard.exists(line) && ring_guard[line] > 0;
  endfunction

  // Events from the cluster model to the ring checker
  typedef struct {
    int kind = '0;
    longint cycle = '0;
    creq_t request = '0;
    crsp_t response = '0;
    value_t value = '0;
    int command = '0;
  } cluster_event_t;

  localparam int EV_REQUEST   = 1;
  localparam int EV_FILL_DONE = 2;
  localparam int EV_SNOOP_ACK = 3;
  localparam int EV_MEM_ACK   = 4;
  localparam int EV_GRANT     = 5;
  localparam int EV_WB_DONE   = 6;
  localparam int EV_COMMAND   = 7;
  localparam int EV_RESET     = 8;
  localparam int EV_FILL_BEAT = 9;
  localparam int EV_DATA_OUT  = 10;

  cluster_event_t cluster_events [$];

  // Ring cycle at which the cluster handed over the last beat of a WBBUF answer, by writeback tag
  longint writeback_handed [int];

  function automatic void post_cluster_event(int kind, creq_t request, crsp_t response, value_t value, int command);
    cluster_event_t event_item;
    event_item.kind = kind;
    event_item.cycle = ring_cycle;
    event_item.request = request;
    event_item.response = response;
    event_item.value = value;
    event_item.command = command;
    cluster_events.push_back(event_item);
  endfunction

  // Commands the stop owes its cluster, checked by the cluster model
  typedef struct {
    int serial = '0;
    logic [2:0] op = '0;
    line_t line = '0;
    longint created = '0;
    bit sent = '0;
    bit answered = '0;
    longint answered_cycle = '0;
    bit optional = '0;
  } expected_command_t;

  expected_command_t expected_commands [$];
  int command_serial = 0;
  bit command_answered [int];

  function automatic int expect_command(logic [2:0] op, line_t line);
    expected_command_t item;
    command_serial++;
    item.serial = command_serial;
    item.op = op;
    item.line = line;
    item.created = ring_cycle;
    item.sent = 0;
    item.answered = 0;
    item.answered_cycle = 0;
    item.optional = 0;
    expected_commands.push_back(item);
    return command_serial;
  endfunction

  // A snoop from a lookup is owed to the grant ordering only from the cycle given here
  localparam longint NOT_DUE = 64'h7fff_ffff_ffff_ffff;

  function automatic void command_due(int serial, longint cycle);
    foreach (expected_commands[k])
      if (expected_commands[k].serial == serial) expected_commands[k].created = cycle;
  endfunction

  // What the cluster must receive
  value_t expected_memory_write [line_t];
  logic [1:0] expected_grant_state [int];
  int expected_grant_beats [int];
  beat_t expected_fill [bit [5:0]];
  bit expected_wb_done [int];

  // Grant ordering: snoops owed up to this cycle are answered first, by cluster tag
  longint grant_due_cycle [int];

  // Knobs shared by the environment, the cluster model and the test sequences
  int knob_in_gap [3] = '{0, 0, 0};
  int knob_out_stall [3] = '{0, 0, 0};
  bit knob_out_block [3] = '{0, 0, 0};
  int knob_env_request_rate = 0;
  int knob_env_home_share = 25;
  int knob_filler [3] = '{0, 0, 0};
  int knob_forward_percent = 30;
  int knob_rec_delay = 0;
  int knob_env_write_percent = 50;
  int knob_env_retry_dut = 0;
  int knob_ack_delay = 0;
  int knob_grant_delay = 0;
  int knob_env_wb_percent = 15;
  int knob_cluster_request_rate = 0;
  int knob_cluster_answer_delay = 2;
  int knob_cluster_inv_delay = 0;
  int knob_cluster_write_percent = 40;
  int knob_cluster_ready_stall = 0;
  bit knob_cluster_quiet = 0;
  bit knob_cluster_evict_after_fill = 0;
  bit knob_cluster_response_hold = 0;
  bit knob_cluster_completion_hold = 0;
  bit knob_cluster_fill_hold = 0;
  bit knob_cluster_split_beats = 0;
  bit knob_env_quiet = 0;
  int knob_loop_jitter = 4;
  bit knob_filler_polite = 0;
  bit knob_balance = 0;
  longint cluster_beats_taken = 0;

  // Line pools
  line_t env_pool [$];
  line_t cluster_pool [$];

endpackage
