// Block testbench of the request pipeline with its snoop tags and update queue
module tb_req_pipeline;

  import bayamo_pkg::*;

  localparam logic [STOP_W-1:0] STOP = 5'd10;
  localparam int CREDITS = 5;
  localparam int SETS = 512;
  localparam int FIRST_AFTER = 32;

  // Ring request kinds
  localparam int ORD_PASS = 0;
  localparam int ORD_HOME = 1;
  localparam int WB_PASS = 2;
  localparam int WB_HOME = 3;
  localparam int SNOOP_PASS = 4;
  localparam int SNOOP_OWN = 5;
  localparam int SNOOP_HOME = 6;
  localparam int SNOOP_HOME_OWN = 7;
  localparam int RING_KINDS = 8;

  // Any request taken while the stop is not enabled just passes
  localparam int DISABLED = 8;

  // Local operation kinds, coded as local_kind
  localparam logic [1:0] NEW = 2'd0;
  localparam logic [1:0] RESEND = 2'd1;
  localparam logic [1:0] TAG_WRITE = 2'd2;

  // Cluster requests behind a new local request
  localparam int AS_RDS = 0;
  localparam int AS_RDX = 1;
  localparam int AS_UPG = 2;
  localparam int AS_WB = 3;
  localparam int AS_EVICT = 4;

  typedef struct packed {
    int                   id;
    int                   kind;
    logic [REQ_W-1:0]     flit;
    logic [1:0]           residue_a;
    logic [1:0]           residue_b;
    logic [2:0]           fold;
    logic [REC_IDX_W-1:0] slot;
    logic                 ordered;
    logic                 home_found;
    logic [TRK_IDX_W-1:0] home_index;
    logic [1:0]           count;
    logic                 d_wbhit;
    logic                 upgrade_lost;
    logic                 l2_wbhit;
  } ring_op_t;

  typedef struct packed {
    int                id;
    logic [1:0]        kind;
    int                request;
    logic [REQ_W-1:0]  flit;
    logic [RTAG_W-1:0] index;
    logic [2:0]        way;
    logic [1:0]        state;
  } local_op_t;

  // DUT ports
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 enable = 1'b1;
  logic [1:0]           predictor_mode = 2'd0;
  logic                 i_req_valid = 1'b0;
  logic                 i_req_pop;
  logic [REQ_W-1:0]     i_req_flit = '0;
  logic                 i_req_has_slot = 1'b0;
  logic [REC_IDX_W-1:0] i_req_slot = '0;
  logic [1:0]           i_residue_a = '0;
  logic [1:0]           i_residue_b = '0;
  logic [2:0]           i_fold = '0;
  logic                 credit_available = 1'b1;
  logic                 response_space = 1'b1;
  logic                 command_space = 1'b1;
  logic                 queue_high;
  logic                 credit_want;
  logic                 credit_return;
  logic                 credit_return_late;
  logic                 forward_valid;
  logic [REQ_W-1:0]     forward_flit;
  logic                 forward_has_slot;
  logic [REC_IDX_W-1:0] forward_slot;
  logic                 held_valid;
  logic [REQ_W-1:0]     held_flit;
  logic [REQ_W-1:0]     d_load_flit;
  logic                 d_order_valid;
  logic                 d_home_snoop_valid;
  logic                 d_ordered = 1'b0;
  logic                 d_consumed = 1'b0;
  logic                 d_home_found = 1'b0;
  logic [TRK_IDX_W-1:0] d_home_index = '0;
  logic                 final_valid;
  logic [TRK_IDX_W-1:0] final_index;
  logic [REC_W-1:0]     final_record;
  logic                 table_final_valid = 1'b0;
  logic [TRK_IDX_W-1:0] table_final_index = '0;
  logic [REC_W-1:0]     table_final_record = '0;
  logic                 table_final_ready;
  logic                 local_valid = 1'b0;
  logic [1:0]           local_kind = '0;
  logic [REQ_W-1:0]     local_flit = '0;
  logic [RTAG_W-1:0]    local_index = '0;
  logic [2:0]           local_way = '0;
  logic [1:0]           local_state = '0;
  logic                 local_take;
  logic                 local_pending;
  logic                 local_passed;
  logic                 local_first = 1'b0;
  logic [RTAG_W-1:0]    prefetch_index;
  logic                 check_valid;
  logic [RTAG_W-1:0]    check_index;
  logic                 check_hit;
  logic [1:0]           check_state;
  logic                 check_send = 1'b0;
  logic                 check_as_rdx = 1'b0;
  logic                 check_invalidate = 1'b0;
  logic                 d_snoop_valid;
  logic [3:0]           d_snoop_opcode;
  logic                 d_snoop_mine;
  logic                 d_snoop_stray;
  logic                 d_writeback_hit = 1'b0;
  logic                 l2_writeback_hit = 1'b0;
  logic                 d_own_upgrade;
  logic [RTAG_W-1:0]    d_own_tag;
  logic                 d_own_upgrade_lost = 1'b0;
  logic                 d_lost_upgrade;
  logic                 resolve_valid;
  logic [REC_IDX_W-1:0] resolve_slot;
  logic                 resolve_release;
  logic                 resolve_attached;
  logic [REC_W-1:0]     resolve_record;
  logic                 resolve_home;
  logic [TRK_IDX_W-1:0] resolve_tracker_index;
  logic                 own_valid;
  logic [REC_IDX_W-1:0] own_slot;
  logic [REC_W-1:0]     own_record;
  logic                 lookup_valid;
  logic [LINE_W-1:0]    lookup_line;
  logic                 result_valid;
  logic [LINE_W-1:0]    result_line;
  logic                 result_hit;
  logic [2:0]           result_way;
  logic [1:0]           result_state;
  logic                 result_parity_error;
  logic                 update_valid;
  logic [2:0]           update_way;
  logic [1:0]           update_state;
  logic [1:0]           predictor_count = '0;
  logic                 train_valid;
  logic [7:0]           train_index;
  logic                 train_supplied;
  logic                 snoop_valid;
  logic [2:0]           snoop_opcode;
  logic [LINE_W-1:0]    snoop_line;
  logic [STOP_W-1:0]    snoop_requester;
  logic [RTAG_W-1:0]    snoop_tag;
  logic                 event_forwarded;
  logic                 event_held;
  logic                 event_parity;
  logic                 error_unexpected;
  logic                 walk_start = 1'b0;
  logic                 walk_busy;

  always #0.5 clk = ~clk;

  req_pipeline u_pipe (
    .clk                  (clk),
    .rst_n                (rst_n),
    .stop_id              (STOP),
    .enable               (enable),
    .predictor_mode       (predictor_mode),
    .i_req_valid          (i_req_valid),
    .i_req_pop            (i_req_pop),
    .i_req_flit           (i_req_flit),
    .i_req_has_slot       (i_req_has_slot),
    .i_req_slot           (i_req_slot),
    .i_residue_a          (i_residue_a),
    .i_residue_b          (i_residue_b),
    .i_fold               (i_fold),
    .credit_available     (credit_available),
    .response_space       (response_space),
    .command_space        (command_space),
    .queue_high           (queue_high),
    .credit_want          (credit_want),
    .credit_return        (credit_return),
    .credit_return_late   (credit_return_late),
    .forward_valid        (forward_valid),
    .forward_flit         (forward_flit),
    .forward_has_slot     (forward_has_slot),
    .forward_slot         (forward_slot),
    .held_valid           (held_valid),
    .held_flit            (held_flit),
    .d_load_flit          (d_load_flit),
    .d_order_valid        (d_order_valid),
    .d_home_snoop_valid   (d_home_snoop_valid),
    .d_ordered            (d_ordered),
    .d_consumed           (d_consumed),
    .d_home_found         (d_home_found),
    .d_home_index         (d_home_index),
    .final_valid          (final_valid),
    .final_index          (final_index),
    .final_record         (final_record),
    .table_final_valid    (table_final_valid),
    .table_final_index    (table_final_index),
    .table_final_record   (table_final_record),
    .table_final_ready    (table_final_ready),
    .local_valid          (local_valid),
    .local_kind           (local_kind),
    .local_flit           (local_flit),
    .local_index          (local_index),
    .local_way            (local_way),
    .local_state          (local_state),
    .local_take           (local_take),
    .local_pending        (local_pending),
    .local_passed         (local_passed),
    .local_first          (local_first),
    .prefetch_index       (prefetch_index),
    .check_valid          (check_valid),
    .check_index          (check_index),
    .check_hit            (check_hit),
    .check_state          (check_state),
    .check_send           (check_send),
    .check_as_rdx         (check_as_rdx),
    .check_invalidate     (check_invalidate),
    .d_snoop_valid        (d_snoop_valid),
    .d_snoop_opcode       (d_snoop_opcode),
    .d_snoop_mine         (d_snoop_mine),
    .d_snoop_stray        (d_snoop_stray),
    .d_writeback_hit      (d_writeback_hit),
    .l2_writeback_hit     (l2_writeback_hit),
    .d_own_upgrade        (d_own_upgrade),
    .d_own_tag            (d_own_tag),
    .d_own_upgrade_lost   (d_own_upgrade_lost),
    .d_lost_upgrade       (d_lost_upgrade),
    .resolve_valid        (resolve_valid),
    .resolve_slot         (resolve_slot),
    .resolve_release      (resolve_release),
    .resolve_attached     (resolve_attached),
    .resolve_record       (resolve_record),
    .resolve_home         (resolve_home),
    .resolve_tracker_index(resolve_tracker_index),
    .own_valid            (own_valid),
    .own_slot             (own_slot),
    .own_record           (own_record),
    .lookup_valid         (lookup_valid),
    .lookup_line          (lookup_line),
    .result_valid         (result_valid),
    .result_hit           (result_hit),
    .result_way           (result_way),
    .result_state         (result_state),
    .result_parity_error  (result_parity_error),
    .update_valid         (update_valid),
    .update_way           (update_way),
    .update_state         (update_state),
    .predictor_count      (predictor_count),
    .train_valid          (train_valid),
    .train_index          (train_index),
    .train_supplied       (train_supplied),
    .snoop_valid          (snoop_valid),
    .snoop_opcode         (snoop_opcode),
    .snoop_line           (snoop_line),
    .snoop_requester      (snoop_requester),
    .snoop_tag            (snoop_tag),
    .event_forwarded      (event_forwarded),
    .event_held           (event_held),
    .event_parity         (event_parity),
    .error_unexpected     (error_unexpected)
  );

  snoop_tags u_tags (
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

  // Reset and walk start for the next cycle, as the stop's control would drive them
  logic reset_next = 1'b1;
  logic walk_next = 1'b0;
  int   reset_cycles = 0;

  // Run state
  int cycle = 0;
  int errors = 0;
  int next_id = 1;
  string phase = "start";

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, phase, message);
    if (errors > 30) begin
      $display("tb_req_pipeline FAIL, stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endtask

  // Knobs of the neighbour models
  int drain_percent = 100;
  int response_percent = 100;
  int command_percent = 100;
  int table_final_percent = 0;
  int disable_percent = 0;
  logic ring_closed = 1'b0;

  // Stage I offers
  ring_op_t  ring_queue [$];
  local_op_t local_queue [$];
  logic      local_loaded = 1'b0;
  local_op_t local_reg;
  int        local_passes = 0;

  // Pipeline model, one slot per lane and stage
  logic      d_ring_v = 1'b0;
  logic      l1_ring_v = 1'b0;
  logic      l2_ring_v = 1'b0;
  ring_op_t  d_ring;
  ring_op_t  l1_ring;
  ring_op_t  l2_ring;
  logic      d_local_v = 1'b0;
  logic      l1_local_v = 1'b0;
  logic      l2_local_v = 1'b0;
  local_op_t d_local;
  local_op_t l1_local;
  local_op_t l2_local;

  // Cycle in which each operation entered stage D
  int taken_cycle [int];

  // Stage E model and credit counts
  int credits = CREDITS;
  int stage_e = 0;
  int tokens = 0;
  int returns_pending = 0;
  int credits_taken = 0;
  int credits_freed = 0;
  int max_stage_e = 0;
  int starved_cycles = 0;

  // Reference tags, the walk's drop window and coverage
  logic [31:0] reference [SETS][8];
  int drop_until = -1;
  int last_write_cycle [SETS];
  logic [28:0] last_write_tag [SETS];
  int gap_ring_seen [9];
  int gap_check_seen [9];
  int queued_seen [5];
  int join_seen [3][RING_KINDS + 1];
  int refused_seen [3][RING_KINDS + 1];
  int lookups = 0;
  int hits = 0;
  int updates = 0;
  int forwards = 0;
  int helds = 0;
  int overflow_tries = 0;

  // Line pools: a few tags and sets so that lookups hit and rows collide
  logic [28:0] tag_pool [8] = '{29'h0000123, 29'h1abcdef0, 29'h0fedcba, 29'h1555aaa, 29'h0000001,
                                29'h1ffffff, 29'h0a0a0a0, 29'h1234567};
  logic [8:0]  set_pool [8];

  // A line always lives in one way, so a set never holds two copies of it
  function automatic logic [2:0] way_of(logic [LINE_W-1:0] line);
    return line[11:9] ^ line[20:18] ^ line[29:27] ^ line[2:0];
  endfunction

  function automatic logic [31:0] make_entry(logic [28:0] tag, logic [1:0] state);
    return {tag, state, ^{tag, state}};
  endfunction

  function automatic logic [LINE_W-1:0] pool_line(int spread);
    logic [8:0] set;
    if ($urandom_range(99) < spread) begin
      set = 9'($urandom_range(SETS - 1));
    end else begin
      set = set_pool[$urandom_range(7)];
    end
    return {tag_pool[$urandom_range(7)], set};
  endfunction

  // Ring request classes, as the plan names them
  function automatic logic kind_leg(int kind);
    return kind == SNOOP_PASS || kind == SNOOP_OWN || kind == SNOOP_HOME || kind == SNOOP_HOME_OWN;
  endfunction

  function automatic logic kind_home(int kind);
    return kind == ORD_HOME || kind == WB_HOME || kind == SNOOP_HOME || kind == SNOOP_HOME_OWN;
  endfunction

  function automatic logic kind_mine(int kind);
    return kind == SNOOP_OWN || kind == SNOOP_HOME_OWN;
  endfunction

  // Reads the tags: a snoop leg anywhere but at its own requester
  function automatic logic kind_reads(int kind);
    return kind_leg(kind) && !kind_mine(kind);
  endfunction

  // Ends here: a snoop leg back at its home, or a writeback for this home
  function automatic logic kind_ends(int kind);
    return kind == WB_HOME || kind == SNOOP_HOME || kind == SNOOP_HOME_OWN;
  endfunction

  // A snoop leg back at its home that matched no tracker entry: its lookup has no outcome
  function automatic logic leg_unmatched(ring_op_t op);
    return (op.kind == SNOOP_HOME || op.kind == SNOOP_HOME_OWN) && !op.home_found;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      ORD_PASS: return "ordering leg passing";
      ORD_HOME: return "ordering leg at its home";
      WB_PASS: return "writeback passing";
      WB_HOME: return "writeback for this home";
      SNOOP_PASS: return "snoop leg passing";
      SNOOP_OWN: return "snoop leg at its requester";
      SNOOP_HOME: return "snoop leg back at its home";
      SNOOP_HOME_OWN: return "snoop leg at its home and requester";
      default: return "request with the stop disabled";
    endcase
  endfunction

  function automatic string local_name(logic [1:0] kind);
    case (kind)
      NEW: return "new request";
      RESEND: return "resend";
      default: return "tag write";
    endcase
  endfunction

  function automatic logic [REQ_W-1:0] make_flit(logic [3:0] opcode, logic [LINE_W-1:0] line,
                                                 logic [STOP_W-1:0] requester, logic [RTAG_W-1:0] tag,
                                                 logic leg, logic attached, logic [REC_W-1:0] record);
    logic [REQ_W-1:0] flit;
    flit = '0;
    flit[REQ_OP_HI:REQ_OP_LO] = opcode;
    flit[REQ_ADDR_HI:REQ_ADDR_LO] = line;
    flit[REQ_STOP_HI:REQ_STOP_LO] = requester;
    flit[REQ_TAG_HI:REQ_TAG_LO] = tag;
    flit[REQ_RETRY_HI:REQ_RETRY_LO] = 2'($urandom_range(3));
    flit[REQ_LEG] = leg;
    flit[REQ_ATTACHED] = attached;
    flit[REQ_REC_HI:REQ_REC_LO] = record;
    return flit;
  endfunction

  function automatic ring_op_t ring_of(int kind, logic [LINE_W-1:0] line);
    ring_op_t op;
    logic [3:0] opcode;
    logic [STOP_W-1:0] requester;
    logic attached;
    logic [REC_W-1:0] record;
    op.id = next_id;
    next_id++;
    op.kind = kind;
    if (kind == WB_PASS || kind == WB_HOME) begin
      opcode = ROP_WB;
    end else begin
      opcode = 4'($urandom_range(1, 3));
    end
    requester = 5'($urandom_range(STOPS - 1));
    if (kind_mine(kind) || (kind == ORD_HOME && $urandom_range(3) == 0)) begin
      requester = STOP;
    end else if (requester == STOP) begin
      requester = STOP + 5'd1;
    end
    attached = kind_leg(kind) && $urandom_range(1) == 1;
    record = '0;
    if (attached) begin
      record = 8'($urandom) & 8'b0000_0011;
    end
    op.flit = make_flit(opcode, line, requester, 4'($urandom), kind_leg(kind), attached, record);
    if (opcode == ROP_WB) begin
      op.flit[REQ_STALE] = $urandom_range(3) == 0;
    end
    if (kind_home(kind)) begin
      case ($urandom_range(2))
        0: {op.residue_a, op.residue_b} = {2'd1, 2'd0};
        1: {op.residue_a, op.residue_b} = {2'd0, 2'd1};
        default: {op.residue_a, op.residue_b} = {2'd2, 2'd2};
      endcase
      op.fold = STOP[2:0];
    end else begin
      op.residue_a = 2'($urandom_range(2));
      op.residue_b = 2'($urandom_range(2));
      op.fold = 3'($urandom);
      if ({add_mod3(op.residue_a, op.residue_b), op.fold} == STOP) begin
        op.fold = op.fold ^ 3'd1;
      end
    end
    op.slot = 4'($urandom);
    op.ordered = $urandom_range(9) < 7;
    op.home_found = 1'b1;
    op.home_index = 6'($urandom);
    op.count = 2'($urandom);
    op.d_wbhit = kind_leg(kind) && $urandom_range(3) == 0;
    op.upgrade_lost = own_upgrade(op) && $urandom_range(1) == 1;
    op.l2_wbhit = op.d_wbhit && $urandom_range(4) != 0;
    return op;
  endfunction

  function automatic local_op_t new_local(logic [1:0] kind, logic [LINE_W-1:0] line, int request,
                                          logic [1:0] state);
    local_op_t op;
    logic [3:0] opcode;
    op.id = next_id;
    next_id++;
    op.kind = kind;
    op.request = request;
    op.index = 4'($urandom);
    op.way = way_of(line);
    op.state = state;
    case (request)
      AS_RDS: opcode = ROP_RDS;
      AS_RDX: opcode = ROP_RDX;
      AS_UPG: opcode = ROP_UPG;
      AS_WB: opcode = ROP_WB;
      default: opcode = 4'd0;
    endcase
    if (kind == TAG_WRITE) begin
      opcode = 4'd0;
    end
    op.flit = make_flit(opcode, line, STOP, op.index, 1'b0, 1'b0, '0);
    if (kind == TAG_WRITE) begin
      op.flit[REQ_RETRY_HI:REQ_RETRY_LO] = '0;
    end
    return op;
  endfunction

  // A tag write and an entry check that depends on the line's state read the tags.
  // A new read or exclusive read is sent whatever its check finds.
  function automatic logic local_reads(local_op_t op);
    return op.kind == TAG_WRITE || (op.kind == NEW && op.request != AS_RDS && op.request != AS_RDX);
  endfunction

  function automatic logic [LINE_W-1:0] ring_line(ring_op_t op);
    return op.flit[REQ_ADDR_HI:REQ_ADDR_LO];
  endfunction

  function automatic logic [LINE_W-1:0] local_line(local_op_t op);
    return op.flit[REQ_ADDR_HI:REQ_ADDR_LO];
  endfunction

  // What the local request table does with a checked request (interface, local requests)
  task automatic table_answer(input int request, input logic hit, input logic [1:0] state,
                              output logic send, output logic as_rdx, output logic invalidate);
    logic owned;
    owned = hit && (state == ST_E || state == ST_O);
    send = 1'b0;
    as_rdx = 1'b0;
    invalidate = 1'b0;
    case (request)
      AS_RDS, AS_RDX: send = 1'b1;
      AS_UPG: begin
        send = 1'b1;
        as_rdx = !(hit && (state == ST_S || state == ST_O));
      end
      AS_WB: begin
        send = owned;
        invalidate = owned;
      end
      default: invalidate = hit;
    endcase
  endtask

  // Reference lookup of a line
  task automatic reference_lookup(input logic [LINE_W-1:0] line, output logic hit, output logic [2:0] way,
                                  output logic [1:0] state);
    hit = 1'b0;
    way = '0;
    state = ST_I;
    for (int w = 0; w < 8; w++) begin
      if (reference[line[8:0]][w][31:3] == line[37:9] && reference[line[8:0]][w][2:1] != ST_I) begin
        hit = 1'b1;
        way = 3'(w);
        state = reference[line[8:0]][w][2:1];
      end
    end
  endtask

  // Snoop outcome table of stage L2
  task automatic snoop_outcome(input logic [3:0] opcode, input logic hit, input logic [1:0] state,
                               input logic buffer_hit, output logic [2:0] command,
                               output logic [1:0] new_state, output logic supplied, output logic shared);
    logic owner;
    owner = hit && (state == ST_E || state == ST_O);
    command = '0;
    new_state = state;
    supplied = 1'b0;
    shared = 1'b0;
    if (opcode == ROP_RDS) begin
      if (owner) begin
        new_state = ST_O;
        command = SOP_SHARE;
        supplied = 1'b1;
        shared = 1'b1;
      end else if (hit) begin
        shared = 1'b1;
      end
    end else if (opcode == ROP_RDX || opcode == ROP_UPG) begin
      if (owner) begin
        new_state = ST_I;
        command = SOP_TAKE;
        supplied = 1'b1;
      end else if (hit) begin
        new_state = ST_I;
        command = SOP_INV;
      end
    end
    if (buffer_hit) begin
      supplied = 1'b1;
      command = SOP_WBBUF;
    end
  endtask

  // An upgrade of this stop's cluster, as its snoop leg passes here or as this home orders it
  function automatic logic own_upgrade(ring_op_t op);
    return (op.kind == SNOOP_OWN || (op.kind == ORD_HOME && op.flit[REQ_STOP_HI:REQ_STOP_LO] == STOP))
        && op.flit[REQ_OP_HI:REQ_OP_LO] == ROP_UPG;
  endfunction

  // Ring request as it leaves stage D or L2
  function automatic logic [REQ_W-1:0] ring_out_flit(ring_op_t op);
    logic [REQ_W-1:0] flit;
    flit = op.flit;
    if (own_upgrade(op) && op.upgrade_lost) begin
      flit[REQ_OP_HI:REQ_OP_LO] = ROP_RDX;
    end
    return flit;
  endfunction

  function automatic logic ring_held(ring_op_t op);
    if (op.kind == SNOOP_PASS) begin
      return op.flit[REQ_ATTACHED] && op.count[1];
    end
    if (op.kind == SNOOP_OWN) begin
      return op.flit[REQ_ATTACHED] && op.d_wbhit;
    end
    return 1'b0;
  endfunction

  function automatic logic ring_keeps_record(ring_op_t op);
    return op.kind == SNOOP_OWN && op.flit[REQ_ATTACHED] && !op.d_wbhit;
  endfunction

  // Stage D and L2 answers of the neighbour models
  task automatic drive_answers();
    logic send;
    logic as_rdx;
    logic invalidate;
    d_ordered = 1'b0;
    d_consumed = 1'b0;
    d_home_found = 1'b0;
    d_home_index = 6'($urandom);
    predictor_count = 2'($urandom);
    d_writeback_hit = 1'b0;
    d_own_upgrade_lost = 1'b0;
    l2_writeback_hit = 1'b0;
    if (d_ring_v) begin
      if (d_ring.kind == ORD_HOME || d_ring.kind == WB_HOME) begin
        d_ordered = d_ring.ordered;
        d_consumed = !(d_ring.ordered && d_ring.kind == ORD_HOME);
      end
      if (d_ring.kind == SNOOP_HOME || d_ring.kind == SNOOP_HOME_OWN) begin
        d_home_found = d_ring.home_found;
        d_home_index = d_ring.home_index;
      end
      predictor_count = d_ring.count;
      d_writeback_hit = d_ring.d_wbhit;
      d_own_upgrade_lost = d_ring.upgrade_lost;
    end
    if (l2_ring_v && kind_leg(l2_ring.kind)) begin
      l2_writeback_hit = l2_ring.l2_wbhit;
    end

    // The table answers from the compare that it sees
    check_send = 1'b0;
    check_as_rdx = 1'b0;
    check_invalidate = 1'b0;
    if (check_valid && l2_local_v) begin
      table_answer(l2_local.request, check_hit, check_state, send, as_rdx, invalidate);
      check_send = send;
      check_as_rdx = as_rdx;
      check_invalidate = invalidate;
    end

    table_final_valid = $urandom_range(99) < table_final_percent;
    table_final_index = 6'($urandom);
    table_final_record = 8'($urandom);
  endtask

  // Stage I: the ring input head, the operation register and the admission inputs
  task automatic drive_offers();
    ring_op_t head;
    enable = !($urandom_range(99) < disable_percent);
    response_space = $urandom_range(99) < response_percent;
    command_space = $urandom_range(99) < command_percent;
    credit_available = credits > 0;
    if (!local_loaded && local_queue.size() != 0 && rst_n) begin
      local_reg = local_queue.pop_front();
      local_loaded = 1'b1;
      local_passes = 0;
    end
    local_valid = local_loaded && rst_n;
    local_kind = local_reg.kind;
    local_flit = local_reg.flit;
    local_index = local_reg.index;
    local_way = local_reg.way;
    local_state = local_reg.state;
    local_first = local_passes >= FIRST_AFTER;
    i_req_valid = ring_queue.size() != 0 && !ring_closed && rst_n;
    if (ring_queue.size() != 0) begin
      head = ring_queue[0];
      i_req_flit = head.flit;
      i_req_has_slot = kind_leg(head.kind);
      i_req_slot = head.slot;
      i_residue_a = head.residue_a;
      i_residue_b = head.residue_b;
      i_fold = head.fold;
    end else begin
      i_req_flit = {$urandom, $urandom};
      i_req_has_slot = 1'b0;
      i_residue_a = 2'($urandom_range(2));
      i_residue_b = 2'($urandom_range(2));
      i_fold = 3'($urandom);
    end
  endtask

  // Admission as the plan states it
  task automatic expected_admission(output logic ring_take, output logic local_take_expected);
    ring_op_t head;
    logic ring_ready;
    logic local_room;
    logic local_credit_ok;
    logic local_lookup;
    logic local_ahead;
    logic joins;
    int kind;
    ring_take = 1'b0;
    local_take_expected = 1'b0;
    local_lookup = local_reads(local_reg);
    local_room = !(local_lookup && (queue_high || !command_space));
    local_credit_ok = local_reg.kind == TAG_WRITE || credit_available;
    local_ahead = local_valid && local_first && local_room;
    if (i_req_valid && !local_ahead) begin
      head = ring_queue[0];
      kind = enable ? head.kind : DISABLED;
      ring_ready = 1'b1;
      if ((kind == ORD_HOME || kind == WB_HOME) && !response_space) begin
        ring_ready = 1'b0;
      end
      if (kind_leg(kind) && (queue_high || !command_space)) begin
        ring_ready = 1'b0;
      end
      if (!kind_ends(kind) && !credit_available) begin
        ring_ready = 1'b0;
      end
      ring_take = ring_ready;
      case (local_reg.kind)
        TAG_WRITE: joins = !kind_reads(kind);
        RESEND: joins = kind_ends(kind);
        default: joins = kind_ends(kind) && !(local_lookup && kind_reads(kind));
      endcase
      local_take_expected = ring_take && local_valid && local_room && local_credit_ok && joins;
    end else if (local_valid) begin
      local_take_expected = local_room && local_credit_ok;
    end
  endtask

  // One cycle: the neighbours' answers and stage I offers, then every check
  // against what the plan predicts, and the model's next state. The tracker,
  // the local request table and stage E are simple models, and every L2
  // compare is checked against a reference copy of the tags.
  task automatic cycle_work();
    logic exp_ring_take;
    logic exp_local_take;
    logic exp_forward;
    logic [REQ_W-1:0] exp_forward_flit;
    logic exp_has_slot;
    logic exp_lookup;
    logic [LINE_W-1:0] exp_lookup_line;
    logic exp_return;
    logic exp_take_credit;
    logic exp_result;
    logic [LINE_W-1:0] exp_result_line;
    logic ref_hit;
    logic [2:0] ref_way;
    logic [1:0] ref_state;
    logic exp_held;
    logic [REQ_W-1:0] exp_held_flit;
    logic exp_update;
    logic [2:0] exp_update_way;
    logic [1:0] exp_update_state;
    logic exp_late;
    logic [2:0] command;
    logic [1:0] new_state;
    logic supplied;
    logic shared;
    logic [REC_W-1:0] own;
    logic exp_own;
    logic exp_final;
    logic [TRK_IDX_W-1:0] exp_final_index;
    logic [REC_W-1:0] exp_final_record;
    logic send;
    logic as_rdx;
    logic invalidate;
    logic ring_looked_up;
    logic local_hit;
    logic take;
    int pushes;
    logic drained;

    cycle++;
    rst_n = !reset_next;
    walk_start = walk_next;
    walk_next = 1'b0;
    if (rst_n) begin
      drive_answers();
    end
    drive_offers();
    #0.2;

    // Nothing leaves a pipeline that has been in reset for a clock edge
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > 1 && (forward_valid || held_valid || lookup_valid || update_valid || check_valid || credit_want
          || credit_return || credit_return_late || own_valid || resolve_valid || snoop_valid
          || train_valid || i_req_pop || local_take || d_order_valid || d_home_snoop_valid)) begin
        fail("an output is valid while the pipeline is in reset");
      end
      if (reset_cycles > 1 && (u_tags.u_queue.count != 3'd0 || u_tags.walk_busy)) begin
        fail("the tag update queue or the walk is busy in reset");
      end
      return;
    end
    reset_cycles = 0;

    // Admission and the credit
    expected_admission(exp_ring_take, exp_local_take);
    if (i_req_pop !== exp_ring_take) begin
      fail($sformatf("ring request (%s) taken %b, expected %b", i_req_valid ? kind_name(ring_queue[0].kind) : "none",
                     i_req_pop, exp_ring_take));
    end
    if (local_take !== exp_local_take) begin
      fail($sformatf("local %s taken %b, expected %b (ring %s taken %b)", local_name(local_reg.kind), local_take,
                     exp_local_take, i_req_valid ? kind_name(ring_queue[0].kind) : "none", i_req_pop));
    end
    if (local_pending !== (local_valid && !local_take)) begin
      fail("local_pending is not a pending operation");
    end
    if (local_passed !== (local_valid && i_req_pop && !local_take)) begin
      fail("local_passed is not a ring request passing the operation");
    end
    exp_take_credit = 1'b0;
    if (exp_ring_take && !kind_ends(enable ? ring_queue[0].kind : DISABLED)) begin
      exp_take_credit = 1'b1;
    end
    if (exp_local_take && local_reg.kind != TAG_WRITE) begin
      if (exp_take_credit) begin
        fail("two credits wanted in one cycle by the model");
      end
      exp_take_credit = 1'b1;
    end
    take = credit_want && credit_available;
    if (take !== exp_take_credit) begin
      fail($sformatf("credit taken %b, expected %b", take, exp_take_credit));
    end

    // Stage D
    exp_forward = 1'b0;
    exp_forward_flit = '0;
    exp_has_slot = 1'b0;
    exp_return = 1'b0;
    exp_lookup = 1'b0;
    exp_lookup_line = '0;
    if (d_ring_v) begin
      case (d_ring.kind)
        ORD_PASS, WB_PASS, DISABLED: begin
          exp_forward = 1'b1;
          exp_forward_flit = d_ring.flit;
        end
        ORD_HOME: begin
          exp_forward = d_ring.ordered;
          exp_return = !d_ring.ordered;
          exp_forward_flit = ring_out_flit(d_ring);
          exp_forward_flit[REQ_LEG] = 1'b1;
          exp_forward_flit[REQ_ATTACHED] = 1'b1;
          exp_forward_flit[REQ_REC_HI:REQ_REC_LO] = '0;
          exp_forward_flit[REQ_STALE] = 1'b0;
        end
        SNOOP_PASS, SNOOP_OWN: begin
          exp_forward = !ring_held(d_ring);
          exp_forward_flit = ring_out_flit(d_ring);
          if (!ring_keeps_record(d_ring)) begin
            exp_forward_flit[REQ_ATTACHED] = 1'b0;
            exp_forward_flit[REQ_REC_HI:REQ_REC_LO] = '0;
            exp_has_slot = exp_forward;
          end
        end
        default: begin
        end
      endcase
      if (kind_reads(d_ring.kind)) begin
        exp_lookup = 1'b1;
        exp_lookup_line = ring_line(d_ring);
      end
      if (d_order_valid !== (d_ring.kind == ORD_HOME || d_ring.kind == WB_HOME)) begin
        fail("d_order_valid wrong");
      end
      if (d_home_snoop_valid !== (d_ring.kind == SNOOP_HOME || d_ring.kind == SNOOP_HOME_OWN)) begin
        fail("d_home_snoop_valid wrong");
      end
      if (d_snoop_valid !== kind_leg(d_ring.kind)) begin
        fail("d_snoop_valid wrong");
      end
      if (kind_leg(d_ring.kind) && (d_snoop_opcode !== d_ring.flit[REQ_OP_HI:REQ_OP_LO]
                                    || d_snoop_mine !== kind_mine(d_ring.kind))) begin
        fail("snoop compare of the local request table fed wrong");
      end
      if (d_own_upgrade !== own_upgrade(d_ring)
          || (d_own_upgrade && d_own_tag !== d_ring.flit[REQ_TAG_HI:REQ_TAG_LO])) begin
        fail("d_own_upgrade wrong");
      end
      if (d_lost_upgrade !== (own_upgrade(d_ring) && d_ring.upgrade_lost)) begin
        fail("d_lost_upgrade wrong");
      end
      if (event_forwarded !== (d_ring.kind == SNOOP_PASS && !ring_held(d_ring))
          || event_held !== (d_ring.kind == SNOOP_PASS && ring_held(d_ring))) begin
        fail("forward or hold event wrong");
      end
      if (error_unexpected !== ((d_ring.kind == SNOOP_HOME || d_ring.kind == SNOOP_HOME_OWN) && !d_ring.home_found)) begin
        fail("error_unexpected wrong");
      end
    end else if (d_order_valid || d_home_snoop_valid || d_snoop_valid || error_unexpected || event_forwarded
                 || event_held) begin
      fail("stage D shows a ring request that is not there");
    end
    if (d_local_v) begin
      if (d_local.kind == RESEND) begin
        if (exp_forward) begin
          fail("model: a resend and a ring request forward in one cycle");
        end
        exp_forward = 1'b1;
        exp_forward_flit = d_local.flit;
        exp_has_slot = 1'b0;
      end else if (local_reads(d_local)) begin
        if (exp_lookup) begin
          fail("model: both lanes look up in one cycle");
        end
        exp_lookup = 1'b1;
        exp_lookup_line = local_line(d_local);
      end
    end
    if (d_load_flit !== i_req_flit) begin
      fail("d_load_flit is not the stage I flit");
    end
    if (forward_valid !== exp_forward) begin
      fail($sformatf("forward_valid %b, expected %b (ring %s, local %s)", forward_valid, exp_forward,
                     d_ring_v ? kind_name(d_ring.kind) : "none", d_local_v ? local_name(d_local.kind) : "none"));
    end else if (exp_forward) begin
      if (forward_flit !== exp_forward_flit) begin
        fail($sformatf("forward_flit %h, expected %h", forward_flit, exp_forward_flit));
      end
      if (forward_has_slot !== exp_has_slot || (exp_has_slot && forward_slot !== d_ring.slot)) begin
        fail("forward slot wrong");
      end
    end
    if (credit_return !== exp_return) begin
      fail($sformatf("credit_return %b, expected %b", credit_return, exp_return));
    end
    if (lookup_valid !== exp_lookup || (exp_lookup && lookup_line !== exp_lookup_line)) begin
      fail($sformatf("lookup %b %h, expected %b %h", lookup_valid, lookup_line, exp_lookup, exp_lookup_line));
    end
    if (u_pipe.d_lookup && u_pipe.dl_lookup) begin
      fail("both lanes use the lookup port");
    end
    if (u_pipe.forward_resend && (u_pipe.d_pass || u_pipe.forward_snoop || u_pipe.forward_ordered)) begin
      fail("both lanes forward in one cycle");
    end

    // Coverage of a lookup that finds its row still queued, and of the gap after a tag write
    if (lookup_valid) begin
      for (int e = 0; e < 4; e++) begin
        if (u_tags.u_queue.entry_live[e] && u_tags.u_queue.entry_bank[e] == lookup_line[0]
            && u_tags.u_queue.entry_row[e] == lookup_line[8:1]) begin
          queued_seen[u_tags.u_queue.count]++;
        end
      end
      if (last_write_tag[lookup_line[8:0]] == lookup_line[37:9]
          && cycle - last_write_cycle[lookup_line[8:0]] <= 8) begin
        if (d_local_v && d_local.kind == NEW && local_reads(d_local)) begin
          gap_check_seen[cycle - last_write_cycle[lookup_line[8:0]]]++;
        end else if (d_ring_v && kind_reads(d_ring.kind)) begin
          gap_ring_seen[cycle - last_write_cycle[lookup_line[8:0]]]++;
        end
      end
      if (d_local_v && d_local.kind == TAG_WRITE) begin
        last_write_cycle[lookup_line[8:0]] = cycle;
        last_write_tag[lookup_line[8:0]] = lookup_line[37:9];
      end
    end

    // Stage L1: the record slot and the table's read ahead of the check
    if (l1_local_v && l1_local.kind == NEW && prefetch_index !== l1_local.index) begin
      fail("prefetch_index is not the entry of the request in L1");
    end
    if (l1_ring_v && kind_leg(l1_ring.kind)) begin
      if (!resolve_valid || resolve_slot !== l1_ring.slot
          || resolve_home !== (l1_ring.kind == SNOOP_HOME || l1_ring.kind == SNOOP_HOME_OWN)
          || resolve_release !== (ring_held(l1_ring) || ring_keeps_record(l1_ring)
                                  || ((l1_ring.kind == SNOOP_HOME || l1_ring.kind == SNOOP_HOME_OWN)
                                      && (l1_ring.flit[REQ_ATTACHED] || !l1_ring.home_found)))) begin
        fail("record slot resolve wrong");
      end
    end else if (resolve_valid) begin
      fail("resolve_valid without a snoop leg");
    end

    // Stage L2: the compare
    exp_result = 1'b0;
    exp_result_line = '0;
    ring_looked_up = l2_ring_v && kind_reads(l2_ring.kind);
    if (ring_looked_up) begin
      exp_result = 1'b1;
      exp_result_line = ring_line(l2_ring);
    end
    if (l2_local_v && local_reads(l2_local)) begin
      exp_result = 1'b1;
      exp_result_line = local_line(l2_local);
    end
    ref_hit = 1'b0;
    ref_way = '0;
    ref_state = ST_I;
    if (exp_result) begin
      reference_lookup(exp_result_line, ref_hit, ref_way, ref_state);
      lookups++;
      if (ref_hit) begin
        hits++;
      end
    end
    if (result_valid !== exp_result) begin
      fail($sformatf("result_valid %b, expected %b", result_valid, exp_result));
    end else if (exp_result) begin
      if (result_line !== exp_result_line || result_hit !== ref_hit || result_parity_error
          || (ref_hit && (result_way !== ref_way || result_state !== ref_state))) begin
        fail($sformatf("line %h: hit %b way %0d state %0d, expected %b %0d %0d", exp_result_line, result_hit,
                       result_way, result_state, ref_hit, ref_way, ref_state));
      end
    end

    // Stage L2: the ring lane's outcome
    exp_held = 1'b0;
    exp_held_flit = '0;
    exp_update = 1'b0;
    exp_update_way = '0;
    exp_update_state = '0;
    exp_own = 1'b0;
    exp_final = 1'b0;
    exp_final_index = '0;
    exp_final_record = '0;
    exp_late = 1'b0;
    command = '0;
    own = '0;
    if (l2_ring_v && kind_leg(l2_ring.kind) && !ring_keeps_record(l2_ring) && !leg_unmatched(l2_ring)) begin
      snoop_outcome(l2_ring.flit[REQ_OP_HI:REQ_OP_LO], ring_looked_up && ref_hit, ref_state,
                    !(ring_looked_up && ref_hit) && l2_ring.l2_wbhit, command, new_state, supplied, shared);
      own[REC_SUPPLIED] = supplied;
      own[REC_SUPPLIER_HI:REC_SUPPLIER_LO] = supplied ? STOP : '0;
      own[REC_SHARED] = shared;
      own[REC_WBHIT] = !(ring_looked_up && ref_hit) && l2_ring.l2_wbhit;
      if (ring_looked_up && ref_hit && new_state != ref_state) begin
        exp_update = 1'b1;
        exp_update_way = ref_way;
        exp_update_state = new_state;
      end
      if (ring_held(l2_ring)) begin
        exp_held = 1'b1;
        exp_held_flit = ring_out_flit(l2_ring);
        exp_held_flit[REQ_REC_HI:REQ_REC_LO] = exp_held_flit[REQ_REC_HI:REQ_REC_LO] | own;
      end
      if ((l2_ring.kind == SNOOP_PASS || l2_ring.kind == SNOOP_OWN) && !ring_held(l2_ring)
          && !ring_keeps_record(l2_ring)) begin
        exp_own = 1'b1;
      end
      if ((l2_ring.kind == SNOOP_HOME || l2_ring.kind == SNOOP_HOME_OWN) && l2_ring.home_found) begin
        if (l2_ring.flit[REQ_ATTACHED]) begin
          exp_final = 1'b1;
          exp_final_index = l2_ring.home_index;
          exp_final_record = l2_ring.flit[REQ_REC_HI:REQ_REC_LO] | own;
        end else begin
          exp_own = 1'b1;
        end
      end
      if (snoop_valid !== (command != 3'd0) || (command != 3'd0
          && (snoop_opcode !== command || snoop_line !== ring_line(l2_ring)
              || snoop_requester !== l2_ring.flit[REQ_STOP_HI:REQ_STOP_LO]
              || snoop_tag !== l2_ring.flit[REQ_TAG_HI:REQ_TAG_LO]))) begin
        fail($sformatf("snoop to the cluster %b %0d, expected %0d", snoop_valid, snoop_opcode, command));
      end
      if (train_valid !== ring_looked_up || (ring_looked_up && train_supplied !== supplied)) begin
        fail("predictor training wrong");
      end
    end else if (snoop_valid || train_valid) begin
      fail("snoop or training without a snoop job in L2");
    end
    if (own_valid !== exp_own || (exp_own && (own_slot !== l2_ring.slot || own_record !== own))) begin
      fail($sformatf("own record %b %h, expected %b %h", own_valid, own_record, exp_own, own));
    end
    if (exp_final) begin
      if (!final_valid || final_index !== exp_final_index || final_record !== exp_final_record || table_final_ready) begin
        fail("final record of a snoop leg at its home wrong");
      end
    end else if (final_valid !== table_final_valid
                 || (table_final_valid && (final_index !== table_final_index || final_record !== table_final_record
                                           || !table_final_ready))) begin
      fail($sformatf("final record %b %0d %h, expected the table's %b %0d %h", final_valid, final_index, final_record,
                     table_final_valid, table_final_index, table_final_record));
    end

    // Stage L2: the local lane's outcome
    if (l2_local_v && l2_local.kind == TAG_WRITE) begin
      if (exp_update) begin
        fail("model: both lanes update in one cycle");
      end
      exp_update = 1'b1;
      exp_update_way = l2_local.way;
      exp_update_state = l2_local.state;
    end
    if (l2_local_v && l2_local.kind == NEW) begin
      local_hit = local_reads(l2_local) && ref_hit;
      if (!check_valid || check_index !== l2_local.index || check_hit !== local_hit
          || (local_hit && check_state !== ref_state)) begin
        fail($sformatf("check of line %h: valid %b hit %b state %0d, expected hit %b state %0d",
                       local_line(l2_local), check_valid, check_hit, check_state, local_hit, ref_state));
      end
      table_answer(l2_local.request, local_hit, ref_state, send, as_rdx, invalidate);
      if (send) begin
        if (exp_held) begin
          fail("model: a held request and a checked request leave L2 together");
        end
        exp_held = 1'b1;
        exp_held_flit = l2_local.flit;
        if (as_rdx) begin
          exp_held_flit[REQ_OP_HI:REQ_OP_LO] = ROP_RDX;
        end
      end else begin
        exp_late = 1'b1;
      end
      if (invalidate) begin
        if (exp_update) begin
          fail("model: both lanes update in one cycle");
        end
        exp_update = 1'b1;
        exp_update_way = ref_way;
        exp_update_state = ST_I;
      end
    end else if (check_valid) begin
      fail("check_valid without a new request in L2");
    end
    if (held_valid !== exp_held || (exp_held && held_flit !== exp_held_flit)) begin
      fail($sformatf("held %b %h, expected %b %h", held_valid, held_flit, exp_held, exp_held_flit));
    end
    if (update_valid !== exp_update
        || (exp_update && (update_way !== exp_update_way || update_state !== exp_update_state))) begin
      fail($sformatf("update %b way %0d state %0d, expected %b %0d %0d", update_valid, update_way, update_state,
                     exp_update, exp_update_way, exp_update_state));
    end
    if (credit_return_late !== exp_late) begin
      fail($sformatf("credit_return_late %b, expected %b", credit_return_late, exp_late));
    end
    if (u_pipe.l2_job == 3'd1 && u_pipe.l2_local_job == 3'd5 && check_send) begin
      fail("both lanes hold a request for stage E in one cycle");
    end

    // Queue bounds
    if (u_tags.u_queue.count > 3'd4 || (u_tags.u_queue.count == 3'd4 && u_tags.u_queue.push && !u_tags.u_queue.pop)) begin
      fail("tag update queue overflow");
    end
    if (u_tags.u_queue.count >= 3'd3 && !queue_high) begin
      fail("queue_high low with three rows queued");
    end
    if (u_tags.u_queue.count == 3'd4) begin
      overflow_tries++;
    end

    // Reference update, except inside a walk's drop window
    if (exp_update) begin
      updates++;
      if (cycle > drop_until) begin
        reference[exp_result_line[8:0]][exp_update_way] = make_entry(exp_result_line[37:9], exp_update_state);
      end
    end
    if (walk_start) begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < 8; w++) begin
          reference[s][w] = '0;
        end
      end
      drop_until = cycle + 3;
    end

    // Stage E model and credits
    pushes = int'(forward_valid) + int'(held_valid);
    forwards += int'(forward_valid);
    helds += int'(held_valid);
    drained = stage_e > 0 && $urandom_range(99) < drain_percent;
    if (take) begin
      credits_taken++;
    end
    tokens = tokens + int'(take) - pushes - int'(credit_return) - int'(credit_return_late);
    if (tokens < 0) begin
      fail("a request reached stage E or gave a credit back without having taken one");
    end
    credits = credits - int'(take) + returns_pending + int'(drained);
    credits_freed += returns_pending + int'(drained);
    returns_pending = int'(credit_return) + int'(credit_return_late);
    stage_e = stage_e - int'(drained) + pushes;
    if (stage_e > max_stage_e) begin
      max_stage_e = stage_e;
    end
    if (credits < 0 || stage_e > CREDITS || credits + stage_e + tokens + returns_pending != CREDITS) begin
      fail($sformatf("credits %0d, stage E %0d, held %0d, returning %0d", credits, stage_e, tokens, returns_pending));
    end
    if (credits == 0) begin
      starved_cycles++;
    end

    // Joins and refusals
    if (i_req_valid && local_valid) begin
      if (i_req_pop && local_take) begin
        join_seen[local_reg.kind][enable ? ring_queue[0].kind : DISABLED]++;
      end else if (i_req_pop) begin
        refused_seen[local_reg.kind][enable ? ring_queue[0].kind : DISABLED]++;
      end
    end

    // Pipeline model moves on
    l2_ring_v = l1_ring_v;
    l2_ring = l1_ring;
    l1_ring_v = d_ring_v;
    l1_ring = d_ring;
    l2_local_v = l1_local_v;
    l2_local = l1_local;
    l1_local_v = d_local_v;
    l1_local = d_local;
    d_ring_v = i_req_pop;
    d_local_v = local_take;
    if (i_req_pop) begin
      d_ring = ring_queue.pop_front();
      taken_cycle[d_ring.id] = cycle + 1;
      if (!enable) begin
        d_ring.kind = DISABLED;
      end
    end
    if (local_take) begin
      d_local = local_reg;
      local_loaded = 1'b0;
      taken_cycle[d_local.id] = cycle + 1;
    end else if (local_passed) begin
      local_passes++;
    end
  endtask

  // The cycle's work runs once per clock, and the tests wait for it
  event cycle_done;

  always @(negedge clk) begin
    cycle_work();
    ->cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic idle(int cycles);
    for (int i = 0; i < cycles; i++) begin
      step();
    end
  endtask

  // Steps until the offered operations have all entered stage D
  task automatic drain_offers(int limit = 2000);
    int start;
    start = cycle;
    while ((ring_queue.size() != 0 || local_queue.size() != 0 || local_loaded) && cycle - start < limit) begin
      step();
    end
    if (cycle - start >= limit) begin
      fail("offers not taken");
    end
  endtask

  // Empties the pipeline and stage E
  task automatic settle();
    drain_offers();
    idle(10);
    while (stage_e != 0 || tokens != 0 || returns_pending != 0) begin
      step();
    end
    step();
  endtask

  // Offers a ring request and a local operation together and reports whether they joined
  task automatic pair(input ring_op_t ring, input local_op_t op, output logic joined);
    ring_queue.push_back(ring);
    local_queue.push_back(op);
    drain_offers();
    joined = taken_cycle[ring.id] == taken_cycle[op.id];
  endtask

  // Compares the tag memories with the reference
  task automatic compare_memory(string when);
    int mismatches;
    logic [31:0] stored;
    mismatches = 0;
    for (int row = 0; row < 256; row++) begin
      for (int way = 0; way < 4; way++) begin
        for (int bank = 0; bank < 2; bank++) begin
          for (int half = 0; half < 2; half++) begin
            if (bank == 0 && half == 0) stored = u_tags.u_bank0_ways0to3.u_macro.mem[row][32 * way +: 32];
            if (bank == 0 && half == 1) stored = u_tags.u_bank0_ways4to7.u_macro.mem[row][32 * way +: 32];
            if (bank == 1 && half == 0) stored = u_tags.u_bank1_ways0to3.u_macro.mem[row][32 * way +: 32];
            if (bank == 1 && half == 1) stored = u_tags.u_bank1_ways4to7.u_macro.mem[row][32 * way +: 32];
            if (stored !== reference[2 * row + bank][4 * half + way]) begin
              mismatches++;
              if (mismatches < 4) begin
                fail($sformatf("%s: set %0d way %0d holds %h, expected %h", when, 2 * row + bank, 4 * half + way,
                               stored, reference[2 * row + bank][4 * half + way]));
              end
            end
          end
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d tag entries differ from the reference", when, mismatches));
    end
  endtask

  // Tag write of a line in its way, joined to an ordering-leg request passing by
  task automatic write_line(logic [LINE_W-1:0] line, logic [1:0] state);
    logic joined;
    pair(ring_of(ORD_PASS, {tag_pool[0], set_pool[7]}), new_local(TAG_WRITE, line, AS_RDS, state), joined);
    if (!joined) begin
      fail("a tag write did not join an ordering-leg request");
    end
  endtask

  // Other lookups between a write and the lookup under test
  task automatic filler(int filler_kind, logic [LINE_W-1:0] line);
    logic [LINE_W-1:0] other;
    if (filler_kind == 0) begin
      step();
      return;
    end
    other = {tag_pool[6], 8'($urandom), filler_kind == 1 ? !line[0] : line[0]};
    if (other[8:0] == line[8:0]) begin
      other[1] = !other[1];
    end
    ring_queue.push_back(ring_of(SNOOP_PASS, other));
    step();
  endtask

  // Lookup of a line by a passing snoop (RDS) or by the entry check of a new UPG
  task automatic look(logic by_ring, logic [LINE_W-1:0] line);
    ring_op_t op;
    if (by_ring) begin
      op = ring_of(SNOOP_PASS, line);
      op.flit[REQ_OP_HI:REQ_OP_LO] = ROP_RDS;
      op.l2_wbhit = 1'b0;
      ring_queue.push_back(op);
    end else begin
      local_queue.push_back(new_local(NEW, line, AS_UPG, ST_I));
    end
  endtask

  // Directed: a tag write joins an ordering-leg request, and its row is seen 1 to 8 cycles later
  task automatic test_tag_write_join();
    logic joined;
    logic [LINE_W-1:0] p_line;
    logic [LINE_W-1:0] q_line;
    int order [4] = '{ORD_PASS, ORD_HOME, WB_PASS, WB_HOME};
    phase = "tag write joins";
    foreach (order[i]) begin
      for (int trial = 0; trial < 4; trial++) begin
        ring_op_t ring;
        ring = ring_of(order[i], pool_line(50));
        ring.ordered = trial[0];
        pair(ring, new_local(TAG_WRITE, pool_line(50), AS_RDS, 2'($urandom_range(1, 3))), joined);
        if (!joined) begin
          fail($sformatf("a tag write did not join an %s", kind_name(order[i])));
        end
        settle();
      end
    end
    for (int trial = 0; trial < 4; trial++) begin
      settle();
      pair(ring_of(trial[0] ? SNOOP_OWN : SNOOP_HOME_OWN, pool_line(50)),
           new_local(TAG_WRITE, pool_line(50), AS_RDS, ST_E), joined);
      if (!joined) begin
        fail("a tag write did not join a snoop leg at its own requester");
      end
    end
    settle();

    // P and Q share a set; Q's write or lookup follows P's write by 1 to 8 cycles
    phase = "tag write seen 1 to 8 cycles later";
    for (int gap = 1; gap <= 8; gap++) begin
      for (int filler_kind = 0; filler_kind < 3; filler_kind++) begin
        for (int by_ring = 0; by_ring < 2; by_ring++) begin
          p_line = {tag_pool[$urandom_range(7)], 9'($urandom_range(SETS - 1))};
          q_line = p_line;
          while (way_of(q_line) == way_of(p_line) || q_line == p_line) begin
            q_line[37:9] = tag_pool[$urandom_range(7)] ^ 29'($urandom_range(3) << 7);
          end
          write_line(p_line, ST_E);
          for (int i = 1; i < gap; i++) begin
            filler(filler_kind, p_line);
          end
          look(by_ring == 1, p_line);
          drain_offers();
          settle();
          write_line(p_line, ST_E);
          for (int i = 1; i < gap; i++) begin
            filler(filler_kind, p_line);
          end
          write_line(q_line, ST_S);
          settle();
          look(1'b1, p_line);
          look(1'b0, q_line);
          settle();
        end
      end
    end
    compare_memory("after the tag write gaps");
  endtask

  // Directed: a resend joins a snoop leg back at its home
  task automatic test_resend_join();
    logic joined;
    ring_op_t ring;
    local_op_t resend;
    int taken_before;
    phase = "resend joins";
    for (int trial = 0; trial < 8; trial++) begin
      ring = ring_of(trial < 4 ? SNOOP_HOME : SNOOP_HOME_OWN, pool_line(20));
      ring.flit[REQ_ATTACHED] = trial[0];
      resend = new_local(RESEND, pool_line(20), $urandom_range(AS_RDS, AS_WB), ST_I);
      taken_before = credits_taken;
      pair(ring, resend, joined);
      if (!joined) begin
        fail($sformatf("a resend did not join a %s", kind_name(ring.kind)));
      end
      if (credits_taken != taken_before + 1) begin
        fail($sformatf("%0d credits taken for a resend and a snoop leg at its home", credits_taken - taken_before));
      end
      settle();
    end
    ring = ring_of(WB_HOME, pool_line(20));
    pair(ring, new_local(RESEND, pool_line(20), AS_RDX, ST_I), joined);
    if (!joined) begin
      fail("a resend did not join a writeback for this home");
    end
    settle();

    // Without a credit the snoop leg at its home still goes, and the resend waits
    phase = "resend without a credit";
    drain_percent = 0;
    while (credits != 0) begin
      if (ring_queue.size() == 0) begin
        ring_queue.push_back(ring_of(ORD_PASS, pool_line(20)));
      end
      step();
    end
    ring = ring_of(SNOOP_HOME, pool_line(20));
    resend = new_local(RESEND, pool_line(20), AS_RDS, ST_I);
    ring_queue.push_back(ring);
    local_queue.push_back(resend);
    idle(6);
    if (!taken_cycle.exists(ring.id) || taken_cycle.exists(resend.id)) begin
      fail("without a credit the snoop leg at its home did not go alone");
    end
    drain_percent = 100;
    settle();

    // No join with a request that goes on or may be ordered
    phase = "resend refused";
    for (int kind = 0; kind < RING_KINDS; kind++) begin
      if (!kind_ends(kind)) begin
        pair(ring_of(kind, pool_line(20)), new_local(RESEND, pool_line(20), AS_RDS, ST_I), joined);
        if (joined) begin
          fail($sformatf("a resend joined a %s", kind_name(kind)));
        end
      end
    end
    settle();
  endtask

  // Directed: a new request joins a request that ends here, and a new UPG, WB or
  // EVICT only one that reads no tags
  task automatic test_new_join();
    logic joined;
    logic reads;
    ring_op_t ring;
    logic [LINE_W-1:0] line;
    int request;
    phase = "new request joins";
    for (int trial = 0; trial < 24; trial++) begin
      line = pool_line(0);
      if (trial % 3 == 0) begin
        write_line(line, trial % 2 == 0 ? ST_E : ST_S);
      end
      request = trial % 5;
      reads = request != AS_RDS && request != AS_RDX;
      ring = ring_of(trial % 2 == 0 ? WB_HOME : reads || trial % 4 == 1 ? SNOOP_HOME_OWN : SNOOP_HOME, pool_line(20));
      pair(ring, new_local(NEW, line, request, ST_I), joined);
      if (!joined) begin
        fail($sformatf("a new request did not join a %s", kind_name(ring.kind)));
      end
      settle();
    end
    phase = "new request refused";
    for (int kind = 0; kind < RING_KINDS; kind++) begin
      for (request = AS_RDS; request <= AS_EVICT; request++) begin
        reads = request != AS_RDS && request != AS_RDX;
        if (!kind_ends(kind) || (reads && kind_reads(kind))) begin
          ring = ring_of(kind, pool_line(20));
          ring.ordered = request[0];
          pair(ring, new_local(NEW, pool_line(20), request, ST_I), joined);
          if (joined) begin
            fail($sformatf("a new request joined a %s", kind_name(kind)));
          end
        end
      end
    end
    settle();
  endtask

  // Directed: no join when both need the lookup, in one bank and in both
  task automatic test_lookup_refused();
    logic joined;
    logic [LINE_W-1:0] line;
    ring_op_t ring;
    phase = "both need the lookup";
    for (int trial = 0; trial < 16; trial++) begin
      line = pool_line(20);
      ring = ring_of(trial % 2 == 0 ? SNOOP_PASS : SNOOP_HOME, {tag_pool[3], line[8:1], line[0] ^ trial[1]});
      pair(ring, new_local(trial[2] ? TAG_WRITE : NEW, line, $urandom_range(AS_UPG, AS_EVICT), ST_S), joined);
      if (joined) begin
        fail($sformatf("a local lookup joined a %s", kind_name(ring.kind)));
      end
    end
    settle();
  endtask

  // Directed: lookups of rows still queued, and a saturating train into one bank
  task automatic test_queue();
    logic [LINE_W-1:0] written [3];
    logic [LINE_W-1:0] miss;
    int first;
    int writes;
    phase = "lookups of queued rows";
    for (int depth = 1; depth <= 3; depth++) begin
      for (int trial = 0; trial < 6; trial++) begin
        // Tag writes into bank 0, each joined to a passing snoop of its own requester
        // that reads nothing, then lookups in bank 0 that keep the queue from draining
        for (int i = 0; i < depth; i++) begin
          written[i] = {tag_pool[$urandom_range(7)], 8'($urandom), 1'b0};
          ring_queue.push_back(ring_of(SNOOP_OWN, {tag_pool[5], 8'($urandom), 1'b1}));
          local_queue.push_back(new_local(TAG_WRITE, written[i], AS_RDS, 2'($urandom_range(1, 3))));
        end
        for (int i = 0; i < 6; i++) begin
          miss = {29'h0badbad ^ 29'(i), 8'($urandom), 1'b0};
          if (i == 2 + trial % 3) begin
            look(trial % 2 == 0, written[$urandom_range(depth - 1)]);
          end
          ring_queue.push_back(ring_of(SNOOP_PASS, miss));
        end
        settle();
      end
    end
    compare_memory("after the queued lookups");

    phase = "saturating train into one bank";
    first = cycle;
    writes = 0;
    for (int i = 0; i < 120; i++) begin
      logic [LINE_W-1:0] line;
      line = {tag_pool[$urandom_range(7)], 8'($urandom), 1'b0};
      ring_queue.push_back(ring_of(ORD_PASS, pool_line(20)));
      local_queue.push_back(new_local(TAG_WRITE, line, AS_RDS, ST_E));
      writes++;
      if (i % 2 == 0) begin
        ring_op_t snoop;
        snoop = ring_of(SNOOP_PASS, line);
        snoop.flit[REQ_OP_HI:REQ_OP_LO] = ROP_RDX;
        ring_queue.push_back(snoop);
      end
    end
    drain_offers();
    $display("saturating train: %0d tag writes and %0d invalidating snoops into one bank in %0d cycles",
             writes, writes / 2, cycle - first);
    if (cycle - first > 2 * (writes + writes / 2) + 8) begin
      fail("a one-bank train of updates ran slower than one every two cycles");
    end
    settle();
    compare_memory("after the one-bank train");
  endtask

  // Directed: a tag write and an EVICT or WB check of the same line, 1 to 8 cycles apart
  task automatic test_write_then_check();
    logic [LINE_W-1:0] line;
    phase = "tag write then check";
    for (int gap = 1; gap <= 8; gap++) begin
      for (int trial = 0; trial < 4; trial++) begin
        line = pool_line(100);
        write_line(line, trial % 2 == 0 ? ST_S : ST_E);
        for (int i = 1; i < gap; i++) begin
          filler(trial % 3, line);
        end
        local_queue.push_back(new_local(NEW, line, trial % 2 == 0 ? AS_EVICT : AS_WB, ST_I));
        settle();
        look(1'b1, line);
        settle();
      end
    end
    compare_memory("after the tag writes and checks");
  endtask

  // Directed: an operation passed over 32 times goes ahead of the ring request
  // when it has room, and lets ring requests pass while it has none
  task automatic test_starved();
    local_op_t op;
    ring_op_t ring;
    int ring_ids [$];
    int passes;
    phase = "operation passed over 32 times";
    op = new_local(NEW, pool_line(20), AS_UPG, ST_I);
    local_queue.push_back(op);
    for (int i = 0; i < 40; i++) begin
      ring = ring_of(SNOOP_PASS, pool_line(20));
      ring_ids.push_back(ring.id);
      ring_queue.push_back(ring);
    end
    drain_offers();
    passes = 0;
    foreach (ring_ids[i]) begin
      if (taken_cycle[ring_ids[i]] < taken_cycle[op.id]) begin
        passes++;
      end
    end
    if (passes != FIRST_AFTER) begin
      fail($sformatf("the operation went ahead after %0d passes", passes));
    end
    settle();

    phase = "operation passed over without room";
    command_percent = 0;
    op = new_local(NEW, pool_line(20), AS_EVICT, ST_I);
    local_queue.push_back(op);
    for (int i = 0; i < 40; i++) begin
      ring_queue.push_back(ring_of(i % 2 == 0 ? ORD_PASS : WB_HOME, pool_line(20)));
    end
    idle(50);
    if (ring_queue.size() != 0 || taken_cycle.exists(op.id)) begin
      fail("an operation without room held the ring requests or went ahead");
    end
    command_percent = 100;
    settle();
  endtask

  // Random traffic over all request kinds and local operations
  task automatic random_traffic(int cycles, int spread);
    int start;
    int ring_kind;
    local_op_t op;
    start = cycle;
    while (cycle - start < cycles) begin
      if (ring_queue.size() < 3 && $urandom_range(99) < 85) begin
        ring_kind = $urandom_range(RING_KINDS - 1);
        ring_queue.push_back(ring_of(ring_kind, pool_line(spread)));
      end
      if (local_queue.size() < 2 && $urandom_range(99) < 40) begin
        case ($urandom_range(2))
          0: op = new_local(TAG_WRITE, pool_line(spread), AS_RDS, 2'($urandom_range(1, 3)));
          1: op = new_local(RESEND, pool_line(spread), $urandom_range(AS_RDS, AS_WB), ST_I);
          default: op = new_local(NEW, pool_line(spread), $urandom_range(AS_RDS, AS_EVICT), ST_I);
        endcase
        local_queue.push_back(op);
      end
      step();
    end
  endtask

  task automatic test_random();
    phase = "random";
    drain_percent = 60;
    response_percent = 90;
    command_percent = 95;
    table_final_percent = 10;
    disable_percent = 3;
    random_traffic(2500, 20);
    disable_percent = 0;
    drain_percent = 30;
    random_traffic(1500, 5);
    drain_percent = 100;
    response_percent = 100;
    command_percent = 100;
    table_final_percent = 0;
    settle();
    compare_memory("after random traffic");
  endtask

  // Ring reset in mid-traffic with rows queued, then the walk that follows it.
  // The walk starts in the first cycle out of reset and the ring input stays
  // closed until it ends. The operation taken in that first cycle is still on
  // its way when the walk begins: its lookup misses and a tag write writes no
  // tag. A tag write taken later in the walk waits in the queue for its end,
  // and holds every lookup until then.
  task automatic test_reset(logic first_is_write);
    logic [LINE_W-1:0] old_line;
    logic [LINE_W-1:0] first_line;
    logic [LINE_W-1:0] later_line;
    local_op_t first_op;
    local_op_t later_write;
    local_op_t held_check;
    int walk_begin;
    int limit;
    phase = "reset in traffic";
    old_line = {tag_pool[2], 8'h5a, 1'b0};
    write_line(old_line, ST_E);
    settle();
    drain_percent = 70;
    limit = 0;
    while (u_tags.u_queue.count < 3'd2 && limit < 100) begin
      ring_queue.push_back(ring_of(SNOOP_OWN, pool_line(20)));
      local_queue.push_back(new_local(TAG_WRITE, {tag_pool[$urandom_range(7)], 8'($urandom), 1'b0}, AS_RDS, ST_E));
      ring_queue.push_back(ring_of(SNOOP_PASS, {29'h0badbad, 8'($urandom), 1'b0}));
      step();
      limit++;
    end
    $display("reset with %0d rows queued, %0d and %0d operations waiting", u_tags.u_queue.count, ring_queue.size(),
             local_queue.size());
    if (u_tags.u_queue.count == 3'd0) begin
      fail("no row queued at the reset");
    end

    // Every neighbour is reset with the pipeline
    reset_next = 1'b1;
    ring_queue.delete();
    local_queue.delete();
    local_loaded = 1'b0;
    d_ring_v = 1'b0;
    l1_ring_v = 1'b0;
    l2_ring_v = 1'b0;
    d_local_v = 1'b0;
    l1_local_v = 1'b0;
    l2_local_v = 1'b0;
    credits = CREDITS;
    stage_e = 0;
    tokens = 0;
    returns_pending = 0;
    credits_freed = credits_taken;
    drain_percent = 100;
    idle(4);

    phase = "first cycles after reset";
    first_line = {tag_pool[4], 8'h33, 1'b1};
    later_line = {tag_pool[5], 8'h34, 1'b0};
    if (first_is_write) begin
      first_op = new_local(TAG_WRITE, first_line, AS_RDS, ST_E);
    end else begin
      first_op = new_local(NEW, old_line, AS_WB, ST_I);
    end
    later_write = new_local(TAG_WRITE, later_line, AS_RDS, ST_O);
    held_check = new_local(NEW, later_line, AS_UPG, ST_I);
    ring_closed = 1'b1;
    ring_queue.push_back(ring_of(SNOOP_PASS, old_line));
    local_queue.push_back(first_op);
    reset_next = 1'b0;
    walk_next = 1'b1;
    step();
    walk_begin = cycle;
    if (!taken_cycle.exists(first_op.id) || taken_cycle[first_op.id] != cycle + 1) begin
      fail("the local operation was not taken in the first cycle after reset");
    end
    idle(8);
    local_queue.push_back(later_write);
    idle(8);
    local_queue.push_back(held_check);
    while (walk_busy) begin
      step();
    end
    if (cycle - walk_begin != 257) begin
      fail($sformatf("walk busy for %0d cycles", cycle - walk_begin - 1));
    end
    if (!taken_cycle.exists(later_write.id) || taken_cycle[later_write.id] > walk_begin + 20) begin
      fail("a tag write waited for the end of the walk with the queue empty");
    end
    if (taken_cycle.exists(held_check.id) && taken_cycle[held_check.id] <= walk_begin + 257) begin
      fail("a lookup entered stage D during the walk with a row queued");
    end

    phase = "first cycles after the walk";
    ring_closed = 1'b0;
    look(1'b0, first_line);
    look(1'b1, first_line);
    settle();
    compare_memory("after the reset and walk");
    if (reference[later_line[8:0]][way_of(later_line)] != make_entry(later_line[37:9], ST_O)) begin
      fail("the tag write taken during the walk is lost");
    end
    if (reference[first_line[8:0]][way_of(first_line)] != '0) begin
      fail("the tag write taken in the walk's first cycle was written");
    end
  endtask

  // A snoop leg back at its home that matches no tracker entry is dropped with
  // ERROR[2], while the record table's final record of the same cycle goes to
  // the tracker. The tracker answers index 0 for such a snoop leg. Its lookup
  // changes no tag and sends no snoop to the cluster, also for a line that the
  // cluster owns or that a pending writeback holds, and trains no counter.
  task automatic test_unexpected_home();
    ring_op_t ring;
    logic [LINE_W-1:0] line;
    phase = "snoop leg at its home matching no entry";
    table_final_percent = 100;
    for (int trial = 0; trial < 10; trial++) begin
      line = pool_line(20);
      if (trial >= 4 && trial < 8) begin
        write_line(line, trial[0] ? ST_E : ST_O);
        settle();
      end
      ring = ring_of(trial < 2 || trial >= 4 ? SNOOP_HOME : SNOOP_HOME_OWN, line);
      ring.flit[REQ_ATTACHED] = trial[0];
      ring.flit[REQ_REC_HI:REQ_REC_LO] = trial[0] ? 8'h02 : 8'h00;
      ring.flit[REQ_OP_HI:REQ_OP_LO] = trial[1] ? ROP_RDX : ROP_RDS;
      ring.home_found = 1'b0;
      ring.home_index = '0;
      ring.l2_wbhit = trial >= 8;
      ring_queue.push_back(ring);
      settle();
    end
    table_final_percent = 0;
    settle();
    compare_memory("after the snoop legs that matched no entry");
  endtask

  initial begin
    int seed;
    string test;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_req_pipeline seed %0d", seed);
    for (int i = 0; i < 8; i++) begin
      set_pool[i] = 9'($urandom_range(SETS - 1));
    end
    set_pool[1] = set_pool[0] ^ 9'h001;
    set_pool[2] = set_pool[0] ^ 9'h002;
    for (int s = 0; s < SETS; s++) begin
      last_write_cycle[s] = -100;
      last_write_tag[s] = '1;
    end

    // Reset and the first walk
    phase = "first walk";
    idle(3);
    reset_next = 1'b0;
    walk_next = 1'b1;
    idle(2);
    while (walk_busy) begin
      step();
    end
    idle(4);
    compare_memory("after the first walk");

    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (test == "unexpected_home") begin
      test_unexpected_home();
    end else begin
      test_tag_write_join();
      test_resend_join();
      test_new_join();
      test_lookup_refused();
      test_queue();
      test_write_then_check();
      test_starved();
      test_random();
      test_reset(1'b1);
      test_reset(1'b0);
    end

    $display("%0d cycles, %0d lookups, %0d hits, %0d updates, %0d forwarded, %0d held", cycle, lookups, hits,
             updates, forwards, helds);
    $display("credits: %0d taken, %0d freed, stage E at most %0d, %0d cycles without a credit", credits_taken,
             credits_freed, max_stage_e, starved_cycles);
    $display("tag write seen by a ring lookup after 1 to 8 cycles: %s", counts(gap_ring_seen, 1, 8));
    $display("tag write seen by a check after 1 to 8 cycles: %s", counts(gap_check_seen, 1, 8));
    $display("lookups of a queued row with 1 to 4 rows queued: %s", counts(queued_seen, 1, 4));
    $display("cycles with the queue full: %0d", overflow_tries);
    for (int kind = 0; kind < 3; kind++) begin
      $display("%s joins by ring kind: %s, refused: %s", local_name(2'(kind)), counts(join_seen[kind], 0, 7),
               counts(refused_seen[kind], 0, 7));
    end

    if (credits != CREDITS || tokens != 0 || credits_taken != credits_freed) begin
      fail($sformatf("credits not all returned: %0d of %0d, %0d taken, %0d freed", credits, CREDITS, credits_taken,
                     credits_freed));
    end
    for (int gap = 1; gap <= 8 && test == "all"; gap++) begin
      if (gap_ring_seen[gap] == 0 || gap_check_seen[gap] == 0) begin
        fail($sformatf("no lookup of a freshly written line %0d cycles after its tag write", gap));
      end
    end
    for (int depth = 1; depth <= 3 && test == "all"; depth++) begin
      if (queued_seen[depth] == 0) begin
        fail($sformatf("no lookup of a queued row with %0d rows queued", depth));
      end
    end
    if (errors == 0) begin
      $display("tb_req_pipeline PASS");
    end else begin
      $display("tb_req_pipeline FAIL, %0d errors", errors);
      $fatal(1, "errors");
    end
    $finish;
  end

  function automatic string counts(int values [], int first, int last);
    string text;
    text = $sformatf("%0d", values[first]);
    for (int i = first + 1; i <= last; i++) begin
      text = {text, " ", $sformatf("%0d", values[i])};
    end
    return text;
  endfunction

  // Watchdog
  initial begin
    #2000000;
    $display("tb_req_pipeline FAIL, watchdog");
    $fatal(1, "watchdog");
  end

endmodule
