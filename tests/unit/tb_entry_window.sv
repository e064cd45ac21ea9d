// Block bench: snoops near a local operation's entry check, and enable changes between stages I and D
module tb_entry_window;

  import bayamo_pkg::*;

  localparam logic [STOP_W-1:0]    STOP = 5'd9;
  localparam logic [STOP_W-1:0]    REQUESTER = 5'd14;
  localparam logic [RTAG_W-1:0]    REQUESTER_TAG = 4'd11;
  localparam logic [CTAG_W-1:0]    CLUSTER_TAG = 5'd6;
  localparam logic [TRK_IDX_W-1:0] TRACKER_INDEX = 6'd5;
  localparam logic [2:0]           CREDITS = 3'd5;
  localparam int                   TIMEOUT = 200;

  // Snoop offsets from the entry check's stage D cycle c. A snoop that reads the tags
  // never shares stage D with an entry check, because admission gives the lookup port to
  // one lane, so c+0 cannot be reached. TOGETHER offers both at stage I in one cycle
  // instead, and the snoop goes first. NO_SNOOP sends none.
  localparam int TOGETHER = 0;
  localparam int NO_SNOOP = -100;

  // Ring requests of the enable cases: three that end here, a read that this home orders
  // and sends on as its snoop leg, and a snoop leg that passes
  localparam int WB_HOME = 0;
  localparam int LEG_HOME = 1;
  localparam int LEG_HOME_ATTACHED = 2;
  localparam int READ_HOME = 3;
  localparam int LEG_PASS = 4;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       enable = 1'b1;
  logic [1:0] predictor_mode = 2'd1;
  logic       ring_ready = 1'b1;
  int         cycle = 0;
  int         errors = 0;
  int         cases = 0;
  int         case_errors = 0;
  string      case_name;

  always #0.5 clk = ~clk;

  // Stage I
  logic                 i_req_valid = 1'b0;
  logic                 i_req_pop;
  logic [REQ_W-1:0]     i_req_flit = '0;
  logic [1:0]           i_residue_a;
  logic [1:0]           i_residue_b;
  logic [2:0]           i_fold;

  home_residue u_residue (
    .line     (i_req_flit[REQ_ADDR_HI:REQ_ADDR_LO]),
    .residue_a(i_residue_a),
    .residue_b(i_residue_b),
    .fold     (i_fold)
  );

  // Request pipeline
  logic                 credit_available;
  logic                 credit_want;
  logic                 credit_return;
  logic                 credit_return_late;
  logic                 queue_high;
  logic                 forward_valid;
  logic [REQ_W-1:0]     forward_flit;
  logic                 forward_has_slot;
  logic [REC_IDX_W-1:0] forward_slot;
  logic                 held_valid;
  logic [REQ_W-1:0]     held_flit;
  logic [REQ_W-1:0]     d_load_flit;
  logic                 d_order_valid;
  logic                 d_home_snoop_valid;
  logic                 d_ordered;
  logic                 d_consumed;
  logic                 d_home_found;
  logic [TRK_IDX_W-1:0] d_home_index;
  logic                 final_valid;
  logic [TRK_IDX_W-1:0] final_index;
  logic [REC_W-1:0]     final_record;
  logic                 table_final_ready;
  logic                 local_valid;
  logic [1:0]           local_kind;
  logic [REQ_W-1:0]     local_flit;
  logic [RTAG_W-1:0]    local_index;
  logic [2:0]           local_way;
  logic [1:0]           local_state;
  logic                 local_take;
  logic                 local_pending;
  logic                 local_passed;
  logic                 local_first;
  logic [RTAG_W-1:0]    prefetch_index;
  logic                 check_valid;
  logic [RTAG_W-1:0]    check_index;
  logic                 check_hit;
  logic [1:0]           check_state;
  logic                 check_send;
  logic                 check_as_rdx;
  logic                 check_invalidate;
  logic                 d_snoop_valid;
  logic [3:0]           d_snoop_opcode;
  logic                 d_snoop_mine;
  logic                 d_snoop_stray;
  logic                 d_writeback_hit;
  logic                 l2_writeback_hit;
  logic                 d_own_upgrade;
  logic [RTAG_W-1:0]    d_own_tag;
  logic                 d_own_upgrade_lost;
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
  logic                 walk_busy;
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
  logic                 pipeline_unexpected;

  req_pipeline u_pipeline (
    .clk                  (clk),
    .rst_n                (rst_n),
    .stop_id              (STOP),
    .enable               (enable),
    .predictor_mode       (predictor_mode),
    .i_req_valid          (i_req_valid),
    .i_req_pop            (i_req_pop),
    .i_req_flit           (i_req_flit),
    .i_req_has_slot       (1'b0),
    .i_req_slot           ('0),
    .i_residue_a          (i_residue_a),
    .i_residue_b          (i_residue_b),
    .i_fold               (i_fold),
    .credit_available     (credit_available),
    .response_space       (1'b1),
    .command_space        (1'b1),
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
    .table_final_valid    (1'b0),
    .table_final_index    ('0),
    .table_final_record   ('0),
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
    .predictor_count      (2'd0),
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
    .error_unexpected     (pipeline_unexpected)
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
    .walk_start         (1'b0),
    .walk_busy          (walk_busy)
  );

  // Local request table
  logic                 creq_valid = 1'b0;
  logic                 creq_ready;
  logic [CREQ_W-1:0]    creq_data = '0;
  logic                 response_valid = 1'b0;
  logic [RSP_W-1:0]     response_data = '0;
  logic                 response_unexpected;
  logic                 fill_expected;
  logic                 fill_orphan;
  logic                 fill_granted;
  logic                 fill_supplied;
  logic [CTAG_W-1:0]    fill_cluster_tag;
  logic [STOP_W-1:0]    fill_home;
  logic                 wbbuf_valid;
  logic [LINE_W-1:0]    wbbuf_line;
  logic [RTAG_W-1:0]    wbbuf_index;
  logic [STOP_W-1:0]    wbbuf_home;
  logic                 completion_valid;
  logic [CRSP_W-1:0]    completion_data;
  logic                 ack_valid;
  logic [RSP_W-1:0]     ack_data;
  logic                 table_idle;
  logic                 table_lost_write;

  local_req_table u_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .stop_id            (STOP),
    .enable             (enable),
    .link_reset         (1'b0),
    .creq_valid         (creq_valid),
    .creq_ready         (creq_ready),
    .creq_data          (creq_data),
    .local_valid        (local_valid),
    .local_kind         (local_kind),
    .local_flit         (local_flit),
    .local_index        (local_index),
    .local_way          (local_way),
    .local_state        (local_state),
    .local_take         (local_take),
    .prefetch_index     (prefetch_index),
    .check_valid        (check_valid),
    .check_index        (check_index),
    .check_hit          (check_hit),
    .check_state        (check_state),
    .check_send         (check_send),
    .check_as_rdx       (check_as_rdx),
    .check_invalidate   (check_invalidate),
    .i_line             (d_load_flit[REQ_ADDR_HI:REQ_ADDR_LO]),
    .d_snoop_valid      (d_snoop_valid),
    .d_snoop_opcode     (d_snoop_opcode),
    .d_snoop_mine       (d_snoop_mine),
    .d_snoop_stray      (d_snoop_stray),
    .d_writeback_hit    (d_writeback_hit),
    .l2_writeback_hit   (l2_writeback_hit),
    .d_own_upgrade      (d_own_upgrade),
    .d_own_tag          (d_own_tag),
    .d_own_upgrade_lost (d_own_upgrade_lost),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .response_unexpected(response_unexpected),
    .fill_index         ('0),
    .fill_expected      (fill_expected),
    .fill_orphan        (fill_orphan),
    .fill_granted       (fill_granted),
    .fill_supplied      (fill_supplied),
    .fill_cluster_tag   (fill_cluster_tag),
    .fill_home          (fill_home),
    .fill_beat_valid    (1'b0),
    .fill_beat_index    ('0),
    .fill_beat          (1'b0),
    .fill_redirected    (1'b0),
    .fill_done_valid    (1'b0),
    .fill_done_tag      ('0),
    .fill_done_way      ('0),
    .fill_done_state    ('0),
    .wbbuf_valid        (wbbuf_valid),
    .wbbuf_ready        (1'b0),
    .wbbuf_line         (wbbuf_line),
    .wbbuf_index        (wbbuf_index),
    .wbbuf_home         (wbbuf_home),
    .wbbuf_sent_valid   (1'b0),
    .wbbuf_sent_index   ('0),
    .wbbuf_held         (1'b0),
    .data_carried       (1'b0),
    .snoops_sent        (6'd0),
    .snoops_answered    (6'd0),
    .completion_valid   (completion_valid),
    .completion_ready   (1'b1),
    .completion_data    (completion_data),
    .ack_valid          (ack_valid),
    .ack_ready          (1'b1),
    .ack_data           (ack_data),
    .idle               (table_idle),
    .error_lost_write   (table_lost_write)
  );

  // Ring egress, with only the request channel in use
  logic                 accepted_valid;
  logic [REC_IDX_W-1:0] accepted_slot;
  logic                 rsp_through_ready;
  logic                 rsp_local_ready;
  logic                 dat_through_ready;
  logic                 dat_local_ready;
  logic                 rsp_slot_taken;
  logic [15:0]          injection_wait;
  logic                 ring_out_req_valid;
  logic [REQ_W-1:0]     ring_out_req_data;
  logic                 ring_out_rsp_valid;
  logic [RSP_W-1:0]     ring_out_rsp_data;
  logic                 ring_out_dat_valid;
  logic [DAT_W-1:0]     ring_out_dat_data;

  ring_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .forward_valid     (forward_valid),
    .forward_flit      (forward_flit),
    .forward_has_slot  (forward_has_slot),
    .forward_slot      (forward_slot),
    .held_valid        (held_valid),
    .held_flit         (held_flit),
    .credit_want       (credit_want),
    .credit_return     (credit_return),
    .credit_return_late(credit_return_late),
    .credit_available  (credit_available),
    .accepted_valid    (accepted_valid),
    .accepted_slot     (accepted_slot),
    .rsp_through_valid (1'b0),
    .rsp_through_ready (rsp_through_ready),
    .rsp_through_data  ('0),
    .rsp_local_valid   (1'b0),
    .rsp_local_ready   (rsp_local_ready),
    .rsp_local_data    ('0),
    .dat_through_valid (1'b0),
    .dat_through_ready (dat_through_ready),
    .dat_through_data  ('0),
    .dat_local_valid   (1'b0),
    .dat_local_ready   (dat_local_ready),
    .dat_local_data    ('0),
    .input_has_free    (3'b111),
    .req_local_pending (local_pending),
    .req_local_passed  (local_passed),
    .req_local_first   (local_first),
    .rsp_starving      (1'b0),
    .rsp_slot_taken    (rsp_slot_taken),
    .rsp_longest_wait  (16'd0),
    .injection_wait    (injection_wait),
    .ring_out_req_valid(ring_out_req_valid),
    .ring_out_req_ready(ring_ready),
    .ring_out_req_data (ring_out_req_data),
    .ring_out_rsp_valid(ring_out_rsp_valid),
    .ring_out_rsp_ready(1'b1),
    .ring_out_rsp_data (ring_out_rsp_data),
    .ring_out_dat_valid(ring_out_dat_valid),
    .ring_out_dat_ready(1'b1),
    .ring_out_dat_data (ring_out_dat_data)
  );

  // Home tracker model: every ordering-leg request is ordered at once, and every snoop
  // leg back here finds its entry
  logic [REQ_W-1:0] tracker_flit;

  always_ff @(posedge clk) begin
    tracker_flit <= d_load_flit;
  end

  assign d_ordered = d_order_valid;
  assign d_consumed = d_order_valid && tracker_flit[REQ_OP_HI:REQ_OP_LO] == ROP_WB;
  assign d_home_found = d_home_snoop_valid;
  assign d_home_index = TRACKER_INDEX;

  // Flit fields
  function automatic logic [REQ_W-1:0] request(input logic [3:0] opcode, input logic [LINE_W-1:0] line,
                                               input logic [STOP_W-1:0] requester, input logic [RTAG_W-1:0] tag,
                                               input logic [1:0] retry, input logic leg, input logic attached);
    return {opcode, line, requester, tag, retry, leg, attached, 8'd0, 1'b0};
  endfunction

  function automatic logic [REC_W-1:0] record(input logic supplied, input logic shared, input logic writeback_hit);
    return {supplied, supplied ? STOP : 5'd0, shared, writeback_hit};
  endfunction

  function automatic logic [3:0] opcode_of(input logic [REQ_W-1:0] flit);
    return flit[REQ_OP_HI:REQ_OP_LO];
  endfunction

  function automatic logic [LINE_W-1:0] line_of(input logic [REQ_W-1:0] flit);
    return flit[REQ_ADDR_HI:REQ_ADDR_LO];
  endfunction

  function automatic logic [STOP_W-1:0] requester_of(input logic [REQ_W-1:0] flit);
    return flit[REQ_STOP_HI:REQ_STOP_LO];
  endfunction

  // What an enabled stop does with a ring request: the tracker takes every request for
  // this home, and the model orders a read at once, so that it leaves as its snoop leg
  function automatic logic for_here(input logic [REQ_W-1:0] flit);
    return line_home(line_of(flit)) == STOP;
  endfunction

  function automatic logic leaves(input logic [REQ_W-1:0] flit);
    return !for_here(flit) || (!flit[REQ_LEG] && opcode_of(flit) != ROP_WB);
  endfunction

  function automatic logic [REQ_W-1:0] as_snoop_leg(input logic [REQ_W-1:0] flit);
    logic [REQ_W-1:0] leg;
    leg = flit;
    leg[REQ_LEG] = 1'b1;
    leg[REQ_ATTACHED] = 1'b1;
    leg[REQ_REC_HI:REQ_REC_LO] = '0;
    leg[REQ_STALE] = 1'b0;
    return leg;
  endfunction

  // Names for the log
  function automatic string opcode_name(input logic [3:0] opcode);
    case (opcode)
      ROP_RDS: return "RDS";
      ROP_RDX: return "RDX";
      ROP_UPG: return "UPG";
      ROP_WB: return "WB";
      default: return "?";
    endcase
  endfunction

  function automatic string state_name(input logic [1:0] state);
    case (state)
      ST_S: return "S";
      ST_E: return "E";
      ST_O: return "O";
      default: return "I";
    endcase
  endfunction

  function automatic string choose(input logic condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic string check_relative(input int offset);
    return $sformatf("c%s%0d", choose(offset < 0, "-", "+"), offset < 0 ? -offset : offset);
  endfunction

  function automatic string snoop_name(input logic [3:0] opcode, input int offset);
    if (offset == NO_SNOOP) begin
      return "no snoop";
    end
    if (offset == TOGETHER) begin
      return {opcode_name(opcode), " snoop offered with it at stage I"};
    end
    return {opcode_name(opcode), " snoop at ", check_relative(offset)};
  endfunction

  // What the monitor saw
  typedef struct packed {
    int               cycle;
    logic [REQ_W-1:0] flit;
    logic             enable;
    logic             joined;
  } pop_t;

  typedef struct packed {
    int               cycle;
    logic [1:0]       kind;
    logic [RTAG_W-1:0] index;
    logic [REQ_W-1:0] flit;
  } take_t;

  typedef struct packed {
    int                cycle;
    logic [2:0]        opcode;
    logic [LINE_W-1:0] line;
    logic [STOP_W-1:0] requester;
    logic [RTAG_W-1:0] tag;
  } command_t;

  typedef struct packed {
    logic             home_snoop;
    logic [REQ_W-1:0] flit;
  } here_t;

  logic [REQ_W-1:0]  ring_queue [$];
  logic [CREQ_W-1:0] creq_queue [$];
  logic [RSP_W-1:0]  response_queue [$];
  pop_t              pops [$];
  take_t             takes [$];
  command_t          commands [$];
  here_t             here [$];
  logic [REQ_W-1:0]  ring_out [$];
  logic [REC_W-1:0]  own_records [$];
  logic [CRSP_W-1:0] completions [$];
  logic [RSP_W-1:0]  acks [$];
  logic              wbbuf_seen;
  logic              credits_high;

  task automatic clear_seen();
    pops.delete();
    takes.delete();
    commands.delete();
    here.delete();
    ring_out.delete();
    own_records.delete();
    completions.delete();
    acks.delete();
    wbbuf_seen = 1'b0;
    credits_high = 1'b0;
  endtask

  function automatic void fail(input string message);
    $display("ERROR %s: %s", case_name, message);
    errors++;
    case_errors++;
  endfunction

  // Monitor, at the clock edge that ends each cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (i_req_pop) begin
        pops.push_back('{cycle, i_req_flit, enable, local_take});
        void'(ring_queue.pop_front());
      end
      if (local_take) begin
        takes.push_back('{cycle, local_kind, local_index, local_flit});
      end
      if (creq_valid && creq_ready) begin
        void'(creq_queue.pop_front());
      end
      if (snoop_valid) begin
        commands.push_back('{cycle, snoop_opcode, snoop_line, snoop_requester, snoop_tag});
      end
      if (d_order_valid) begin
        here.push_back('{1'b0, tracker_flit});
      end
      if (d_home_snoop_valid) begin
        here.push_back('{1'b1, tracker_flit});
      end
      if (ring_out_req_valid && ring_ready) begin
        ring_out.push_back(ring_out_req_data);
      end
      if (own_valid) begin
        own_records.push_back(own_record);
      end
      if (completion_valid) begin
        completions.push_back(completion_data);
      end
      if (ack_valid) begin
        acks.push_back(ack_data);
      end
      if (wbbuf_valid) begin
        wbbuf_seen = 1'b1;
      end
      if (response_unexpected) begin
        fail("the table did not expect a response");
      end
      if (pipeline_unexpected) begin
        fail("a snoop leg found no tracker entry");
      end
      if (u_egress.credits > CREDITS && !credits_high) begin
        fail($sformatf("stage E credits rose to %0d", u_egress.credits));
        credits_high = 1'b1;
      end
      if (4'(u_egress.req_count) + 4'(forward_valid) + 4'(held_valid)
          > 4'd4 + 4'(!ring_out_req_valid || ring_ready)) begin
        fail("request stage E overflow");
      end
    end
    cycle++;
  end

  // Inputs are driven half a cycle after the edge, from the queues as the monitor left them
  task automatic drive();
    i_req_valid = ring_queue.size() != 0;
    i_req_flit = ring_queue.size() != 0 ? ring_queue[0] : '0;
    creq_valid = creq_queue.size() != 0;
    creq_data = creq_queue.size() != 0 ? creq_queue[0] : '0;
    response_valid = response_queue.size() != 0;
    response_data = response_queue.size() != 0 ? response_queue.pop_front() : '0;
  endtask

  task automatic tick();
    drive();
    @(negedge clk);
  endtask

  task automatic run(input int count);
    repeat (count) begin
      tick();
    end
  endtask

  // Tag memories, written directly between lookups of other rows
  task automatic write_row(input logic bank, input logic [7:0] row, input logic [7:0][31:0] ways);
    if (bank) begin
      u_tags.u_bank1_ways0to3.u_macro.mem[row] = ways[3:0];
      u_tags.u_bank1_ways4to7.u_macro.mem[row] = ways[7:4];
    end else begin
      u_tags.u_bank0_ways0to3.u_macro.mem[row] = ways[3:0];
      u_tags.u_bank0_ways4to7.u_macro.mem[row] = ways[7:4];
    end
  endtask

  task automatic clear_tags();
    for (int row = 0; row < 256; row++) begin
      write_row(1'b0, 8'(row), '0);
      write_row(1'b1, 8'(row), '0);
    end
  endtask

  task automatic preload(input logic [LINE_W-1:0] line, input logic [1:0] state);
    logic [7:0][31:0] ways;
    logic [28:0]      tag;
    ways = '0;
    tag = line[37:9];
    if (state != ST_I) begin
      ways[cases % 8] = {tag, state, ^{tag, state}};
    end
    write_row(line[0], line[8:1], ways);
  endtask

  // A line per case, with its home here or elsewhere
  logic [LINE_W-1:0] line_seed = 38'h12_3456_7000;

  function automatic logic [LINE_W-1:0] next_line(input logic home_here);
    line_seed = line_seed + 38'h0_0201_3003;
    while ((line_home(line_seed) == STOP) != home_here) begin
      line_seed = line_seed + 38'd1;
    end
    return line_seed;
  endfunction

  task automatic start_case(input string name, input logic [1:0] mode);
    case_name = name;
    case_errors = 0;
    cases++;
    rst_n = 1'b0;
    enable = 1'b1;
    predictor_mode = mode;
    ring_ready = 1'b1;
    ring_queue.delete();
    creq_queue.delete();
    response_queue.delete();
    run(3);
    clear_seen();
    clear_tags();
    run(1);
    rst_n = 1'b1;
    run(1);
  endtask

  function automatic string window_detail(input logic [RTAG_W-1:0] index, input int offset, input int gap);
    return {$sformatf(", entry %0d", index),
            choose(offset == NO_SNOOP, "", {", snoop in stage D at ", check_relative(gap)})};
  endfunction

  task automatic end_case(input string detail);
    $display("- %s%s: %s", case_name, detail, choose(case_errors == 0, "ok", "FAILED"));
  endtask

  // Entry check of the local operation for a line, as an index into takes, or -1
  function automatic int check_of(input logic [LINE_W-1:0] line);
    foreach (takes[i]) begin
      if (takes[i].kind == 2'd0 && line_of(takes[i].flit) == line) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Reads of other lines that hold the lowest table entries, so that the operation under
  // test takes entry count. They are sent and then wait for their home.
  task automatic occupy(input int count);
    int waited;
    for (int i = 0; i < count; i++) begin
      creq_queue.push_back({COP_RDS, next_line(1'b0), 5'(i)});
    end
    waited = 0;
    while (takes.size() < count && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    run(6);
  endtask

  // Offers a ring request at stage I so that it enters stage D the given number of
  // cycles after the entry check of the local operation for its line, or together with
  // that operation at stage I
  task automatic place(input logic [REQ_W-1:0] flit, input int offset);
    int waited;
    waited = 0;
    if (offset == NO_SNOOP) begin
      return;
    end
    if (offset == TOGETHER) begin
      while (!local_valid && waited < TIMEOUT) begin
        tick();
        waited++;
      end
    end else begin
      while (check_of(line_of(flit)) < 0 && waited < TIMEOUT) begin
        tick();
        waited++;
      end
      run(offset - 1);
    end
    if (waited >= TIMEOUT) begin
      fail("the local operation never came");
    end
    ring_queue.push_back(flit);
  endtask

  function automatic int pop_cycle(input logic [REQ_W-1:0] flit);
    foreach (pops[i]) begin
      if (pops[i].flit == flit) begin
        return pops[i].cycle;
      end
    end
    return -1;
  endfunction

  // Stage D cycle of the snoop less that of the entry check
  function automatic int snoop_gap(input logic [REQ_W-1:0] snoop, input int offset);
    int popped;
    if (offset == NO_SNOOP) begin
      return NO_SNOOP;
    end
    popped = pop_cycle(snoop);
    if (popped < 0 || check_of(line_of(snoop)) < 0) begin
      fail("snoop or entry check never entered stage D");
      return NO_SNOOP;
    end
    return popped - takes[check_of(line_of(snoop))].cycle;
  endfunction

  // Ring output flits of one request, told apart by line, requester and leg
  function automatic int count_out(input logic [LINE_W-1:0] line, input logic [STOP_W-1:0] requester,
                                   input logic leg, output logic [REQ_W-1:0] last);
    int count;
    count = 0;
    last = '0;
    foreach (ring_out[i]) begin
      if (line_of(ring_out[i]) == line && requester_of(ring_out[i]) == requester
          && ring_out[i][REQ_LEG] == leg) begin
        count++;
        last = ring_out[i];
      end
    end
    return count;
  endfunction

  // The snoop's command to the cluster at its stage L2, or none
  task automatic check_command(input logic [2:0] expected, input logic [LINE_W-1:0] line, input int snoop_d);
    if (expected == 3'd0) begin
      if (commands.size() != 0) begin
        fail($sformatf("unexpected command %0d", commands[0].opcode));
      end
      return;
    end
    if (commands.size() != 1) begin
      fail($sformatf("%0d commands, expected one %0d", commands.size(), expected));
      return;
    end
    if (commands[0].opcode != expected) begin
      fail($sformatf("command %0d, expected %0d", commands[0].opcode, expected));
    end
    if (commands[0].line != line || commands[0].requester != REQUESTER || commands[0].tag != REQUESTER_TAG) begin
      fail("command names another request");
    end
    if (commands[0].cycle != snoop_d + 2) begin
      fail($sformatf("command in cycle %0d, stage L2 was %0d", commands[0].cycle, snoop_d + 2));
    end
  endtask

  // A held snoop carries its record on the ring, a forwarded one leaves it in the slot
  task automatic check_record(input logic held, input logic [REC_W-1:0] expected, input logic [LINE_W-1:0] line);
    logic [REQ_W-1:0] snoop_out;
    if (count_out(line, REQUESTER, 1'b1, snoop_out) != 1) begin
      fail("the snoop did not leave exactly once");
      return;
    end
    if (held) begin
      if (snoop_out[REQ_REC_HI:REQ_REC_LO] != expected) begin
        fail($sformatf("held record %02h, expected %02h", snoop_out[REQ_REC_HI:REQ_REC_LO], expected));
      end
      if (own_records.size() != 0) begin
        fail("a held snoop wrote its slot");
      end
    end else begin
      if (own_records.size() != 1) begin
        fail($sformatf("%0d slot records, expected one", own_records.size()));
      end else if (own_records[0] != expected) begin
        fail($sformatf("slot record %02h, expected %02h", own_records[0], expected));
      end
    end
  endtask

  // WB taken as a local operation with the line in the given tag state, and a snoop of
  // the same line from another stop
  task automatic writeback_case(input logic [1:0] state, input logic [3:0] opcode, input int offset,
                                input logic held);
    logic [LINE_W-1:0] line;
    logic [REQ_W-1:0]  snoop;
    logic [REQ_W-1:0]  writeback_out;
    logic [RTAG_W-1:0] index;
    int                entries;
    int                gap;
    int                snoop_d;
    logic              behind;
    logic              owned;
    logic              sent;
    logic              stale_expected;
    logic [2:0]        command_expected;
    logic [REC_W-1:0]  record_expected;

    start_case($sformatf("WB, line in %s, %s%s", state_name(state), snoop_name(opcode, offset),
                         choose(held, ", held", "")), held ? 2'd2 : 2'd1);
    line = next_line(1'b0);
    preload(line, state);
    entries = cases % LRT_DEPTH;
    occupy(entries);
    snoop = request(opcode, line, REQUESTER, REQUESTER_TAG, 2'd0, 1'b1, held);
    creq_queue.push_back({COP_WB, line, CLUSTER_TAG});
    place(snoop, offset);
    run(40);

    gap = snoop_gap(snoop, offset);
    snoop_d = pop_cycle(snoop) + 1;
    index = check_of(line) >= 0 ? takes[check_of(line)].index : '0;
    if (index != RTAG_W'(entries)) begin
      fail($sformatf("the operation took entry %0d, not %0d", index, entries));
    end
    if (offset > 0 && gap != offset) begin
      fail($sformatf("snoop entered stage D at %0d, not %0d", gap, offset));
    end
    if (offset == TOGETHER && gap != -1) begin
      fail($sformatf("snoop offered together entered stage D at %0d, not -1", gap));
    end

    // The outcome: a snoop after the check meets the writeback only if the check found
    // the line owned, and one ahead of it meets the tags as they were
    behind = gap > 0;
    owned = state == ST_E || state == ST_O;
    stale_expected = 1'b0;
    command_expected = 3'd0;
    record_expected = '0;
    if (offset == NO_SNOOP) begin
      sent = owned;
    end else if (behind) begin
      sent = owned;
      if (owned) begin
        command_expected = SOP_WBBUF;
        record_expected = record(1'b1, 1'b0, 1'b1);
        stale_expected = opcode == ROP_RDX;
      end else if (state == ST_S) begin
        command_expected = opcode == ROP_RDX ? SOP_INV : 3'd0;
        record_expected = record(1'b0, opcode == ROP_RDS, 1'b0);
      end
    end else if (owned) begin
      command_expected = opcode == ROP_RDX ? SOP_TAKE : SOP_SHARE;
      record_expected = record(1'b1, opcode == ROP_RDS, 1'b0);
      sent = opcode == ROP_RDS;
    end else begin
      sent = 1'b0;
      if (state == ST_S) begin
        command_expected = opcode == ROP_RDX ? SOP_INV : 3'd0;
        record_expected = record(1'b0, opcode == ROP_RDS, 1'b0);
      end
    end

    if (offset != NO_SNOOP) begin
      check_command(command_expected, line, snoop_d);
      check_record(held, record_expected, line);
    end
    if (count_out(line, STOP, 1'b0, writeback_out) != (sent ? 1 : 0)) begin
      fail(choose(sent, "the WB was not sent exactly once", "the WB was sent"));
    end

    // A WB not sent completes at once. A sent one is told WB_GO, and a stale one then
    // gives its data up with the writeback hit bit.
    if (!sent) begin
      if (completions.size() != 1 || completions[0][CRSP_OP_HI:CRSP_OP_LO] != CCP_WB_DONE
          || completions[0][CRSP_TAG_HI:CRSP_TAG_LO] != CLUSTER_TAG) begin
        fail("the WB that was not sent did not complete with WB_DONE");
      end
    end else begin
      if (completions.size() != 0) begin
        fail("the WB completed before its WB_GO");
      end
      if (u_table.stale[index] != stale_expected) begin
        fail($sformatf("stale bit %0d, expected %0d", u_table.stale[index], stale_expected));
      end
      response_queue.push_back(make_response(POP_WB_GO, STOP, index, TRACKER_INDEX, '0, line_home(line)));
      run(12);
      if (stale_expected) begin
        if (acks.size() != 1 || acks[0][RSP_OP_HI:RSP_OP_LO] != POP_NODATA_HOME
            || !acks[0][RSP_REC_LO + REC_WBHIT] || acks[0][RSP_IDX_HI:RSP_IDX_LO] != TRACKER_INDEX) begin
          fail("the stale WB did not give its data up");
        end
        if (wbbuf_seen) begin
          fail("the stale WB read its buffer");
        end
      end else begin
        if (!wbbuf_seen || acks.size() != 0) begin
          fail("the WB did not read its buffer after WB_GO");
        end
      end
    end
    end_case(window_detail(index, offset, gap));
  endtask

  // UPG taken as a local operation with the line shared, and a snoop of the line from
  // another stop. Whatever follows the UPG out of this stop must be an RDX once a taking
  // snoop has removed the copy.
  task automatic upgrade_case(input logic [3:0] opcode, input int offset, input logic resend);
    logic [LINE_W-1:0] line;
    logic [REQ_W-1:0]  snoop;
    logic [REQ_W-1:0]  sent_out;
    logic [REQ_W-1:0]  follow_out;
    logic [RTAG_W-1:0] index;
    int                entries;
    int                gap;
    logic              taking;
    logic              lost_expected;
    logic [3:0]        sent_expected;
    logic [3:0]        follow_expected;

    start_case($sformatf("UPG, line in S, %s, then %s", snoop_name(opcode, offset),
                         choose(resend, "a resend", "its own snoop leg")), 2'd1);
    line = next_line(1'b0);
    preload(line, ST_S);
    entries = cases % LRT_DEPTH;
    occupy(entries);
    snoop = request(opcode, line, REQUESTER, REQUESTER_TAG, 2'd0, 1'b1, 1'b0);
    creq_queue.push_back({COP_UPG, line, CLUSTER_TAG});
    place(snoop, offset);
    run(30);

    gap = snoop_gap(snoop, offset);
    index = check_of(line) >= 0 ? takes[check_of(line)].index : '0;
    if (index != RTAG_W'(entries)) begin
      fail($sformatf("the operation took entry %0d, not %0d", index, entries));
    end
    if (offset > 0 && gap != offset) begin
      fail($sformatf("snoop entered stage D at %0d, not %0d", gap, offset));
    end
    if (offset == TOGETHER && gap != -1) begin
      fail($sformatf("snoop offered together entered stage D at %0d, not -1", gap));
    end

    taking = offset != NO_SNOOP && opcode != ROP_RDS;
    lost_expected = taking && gap > 0;
    sent_expected = taking && gap < 0 ? ROP_RDX : ROP_UPG;
    follow_expected = taking ? ROP_RDX : ROP_UPG;

    if (offset != NO_SNOOP) begin
      check_command(taking ? SOP_INV : 3'd0, line, pop_cycle(snoop) + 1);
    end
    if (count_out(line, STOP, 1'b0, sent_out) != 1) begin
      fail("the UPG was not sent exactly once");
    end else if (opcode_of(sent_out) != sent_expected) begin
      fail($sformatf("the UPG was sent as opcode %0d", opcode_of(sent_out)));
    end
    if (u_table.upgrade_lost[index] != lost_expected) begin
      fail($sformatf("upgrade_lost %0d, expected %0d", u_table.upgrade_lost[index], lost_expected));
    end

    if (resend) begin
      response_queue.push_back(make_response(POP_RETRY, STOP, index, '0, '0, line_home(line)));
      run(20);
      if (count_out(line, STOP, 1'b0, follow_out) != 2) begin
        fail("the retried UPG was not sent again exactly once");
      end else if (opcode_of(follow_out) != follow_expected || follow_out[REQ_RETRY_HI:REQ_RETRY_LO] != 2'd1) begin
        fail($sformatf("the resend left as opcode %0d", opcode_of(follow_out)));
      end
    end else begin
      ring_queue.push_back(request(opcode_of(sent_out), line, STOP, index, 2'd0, 1'b1, 1'b1));
      run(20);
      if (count_out(line, STOP, 1'b1, follow_out) != 1) begin
        fail("the own snoop leg did not pass exactly once");
      end else if (opcode_of(follow_out) != follow_expected) begin
        fail($sformatf("the own snoop leg left as opcode %0d", opcode_of(follow_out)));
      end
    end
    end_case(window_detail(index, offset, gap));
  endtask

  // One copy of a flit taken off what ended here or what left, if there is one. A snoop
  // leg ends at the tracker's snoop leg port and any other request at its order port.
  function automatic logic remove_here(input logic [REQ_W-1:0] flit);
    foreach (here[i]) begin
      if (here[i].flit == flit && here[i].home_snoop == flit[REQ_LEG]) begin
        here.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic remove_out(input logic [REQ_W-1:0] flit);
    foreach (ring_out[i]) begin
      if (ring_out[i] == flit) begin
        ring_out.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A ring request taken at stage I with enable at one value and classified in stage D
  // with enable at the other, behind passing reads and with a resend waiting or not. A
  // resend joins only a request that ends here, so only with enable set at stage I.
  logic [RTAG_W-1:0] filler_tag;

  function automatic logic [REQ_W-1:0] filler();
    filler_tag = filler_tag + 4'd1;
    return request(ROP_RDS, next_line(1'b0), REQUESTER, filler_tag, 2'd0, 1'b0, 1'b0);
  endfunction

  task automatic enable_case(input int kind, input logic enable_at_i, input logic enable_at_d, input logic resend,
                             input logic stall);
    logic [REQ_W-1:0]  target;
    logic [REQ_W-1:0]  first_out;
    logic [LINE_W-1:0] local_line;
    logic [REQ_W-1:0]  expected_forward [$];
    logic [REQ_W-1:0]  expected_here [$];
    string             kind_name;
    int                waited;
    logic              joined;

    case (kind)
      WB_HOME: kind_name = "WB for this home";
      LEG_HOME: kind_name = "snoop leg back at its home";
      LEG_HOME_ATTACHED: kind_name = "attached snoop leg back at its home";
      READ_HOME: kind_name = "RDS for this home";
      default: kind_name = "passing snoop leg, line in S";
    endcase
    start_case($sformatf("%s, enable %0d at I and %0d at D%s%s", kind_name, enable_at_i, enable_at_d,
                         choose(resend, ", resend waiting", ""),
                         choose(stall, ", output stalled", "")), 2'd1);
    filler_tag = '0;
    target = request(kind == WB_HOME ? ROP_WB : kind == READ_HOME ? ROP_RDS : ROP_RDX,
                     next_line(kind != LEG_PASS), REQUESTER, REQUESTER_TAG, 2'd0,
                     kind != WB_HOME && kind != READ_HOME, kind == LEG_HOME_ATTACHED);
    if (kind == LEG_PASS) begin
      preload(line_of(target), ST_S);
    end

    // A read of this cluster retried by its home, so that its resend waits in the
    // local operation register
    if (resend) begin
      local_line = next_line(1'b0);
      creq_queue.push_back({COP_RDS, local_line, CLUSTER_TAG});
      waited = 0;
      while (count_out(local_line, STOP, 1'b0, first_out) == 0 && waited < TIMEOUT) begin
        tick();
        waited++;
      end
      ring_queue.push_back(filler());
      response_queue.push_back(make_response(POP_RETRY, STOP, takes[0].index, '0, '0, line_home(local_line)));
    end

    // Passing traffic keeps the resend from going alone
    waited = 0;
    while (waited < TIMEOUT) begin
      if (resend ? local_valid && local_kind == 2'd1 : pops.size() >= 2) begin
        break;
      end
      if (ring_queue.size() == 0) begin
        ring_queue.push_back(filler());
      end
      tick();
      waited++;
    end
    if (waited >= TIMEOUT) begin
      fail("the resend never waited");
    end
    enable = enable_at_i;
    ring_queue.push_back(target);

    // Enable changes in the cycle in which the target is in stage D
    waited = 0;
    tick();
    while (pop_cycle(target) < 0 && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    enable = enable_at_d;
    ring_queue.push_back(filler());
    if (stall) begin
      ring_ready = 1'b0;
    end
    run(4);
    ring_ready = 1'b1;
    enable = 1'b1;
    run(40);

    // Every ring request ends here, leaves, or both once, as stage I classified it, and
    // every local request that was sent leaves once
    joined = 1'b0;
    foreach (pops[i]) begin
      if (!pops[i].enable || !for_here(pops[i].flit)) begin
        expected_forward.push_back(pops[i].flit);
      end else begin
        expected_here.push_back(pops[i].flit);
        if (leaves(pops[i].flit)) begin
          expected_forward.push_back(as_snoop_leg(pops[i].flit));
        end
      end
      if (pops[i].flit == target) begin
        joined = pops[i].joined;
      end
    end
    foreach (takes[i]) begin
      expected_forward.push_back(takes[i].flit);
    end
    if (joined != (resend && enable_at_i && kind != LEG_PASS && kind != READ_HOME)) begin
      fail(choose(joined, "the resend joined a request that takes a credit",
                  "the resend did not join the target"));
    end

    foreach (expected_here[i]) begin
      if (!remove_here(expected_here[i])) begin
        fail($sformatf("request %h %s", expected_here[i],
                       choose(remove_out(expected_here[i]), "left instead of ending here", "was lost")));
      end
    end
    foreach (expected_forward[i]) begin
      if (!remove_out(expected_forward[i])) begin
        fail($sformatf("request %h %s", expected_forward[i],
                       choose(remove_here(expected_forward[i]), "ended here instead of leaving", "was lost")));
      end
    end
    foreach (here[i]) begin
      fail($sformatf("request %h ended here once more", here[i].flit));
    end
    foreach (ring_out[i]) begin
      fail($sformatf("request %h left once more", ring_out[i]));
    end

    // The passing snoop leg looks the line up, and removes the shared copy, only if the
    // stop was enabled when it was taken
    if (commands.size() != (kind == LEG_PASS && enable_at_i ? 1 : 0)) begin
      fail($sformatf("%0d commands to the cluster", commands.size()));
    end
    if (u_egress.credits != CREDITS || u_egress.req_count != 0) begin
      fail($sformatf("idle with %0d stage E credits and %0d flits", u_egress.credits, u_egress.req_count));
    end
    if (local_valid) begin
      fail("a local operation still waits");
    end
    end_case($sformatf(", %0d ring requests%s", pops.size(), choose(joined, ", resend joined", "")));
  endtask

  initial begin
    static logic [1:0] states [4] = '{ST_E, ST_O, ST_S, ST_I};
    static logic [3:0] snoops [2] = '{ROP_RDX, ROP_RDS};
    static logic [3:0] upgrade_snoops [3] = '{ROP_RDX, ROP_UPG, ROP_RDS};
    static int  offsets [7] = '{TOGETHER, 1, 2, 3, 4, 5, 6};

    // Snoops against a WB from before its check to past its send
    for (int held = 0; held < 2; held++) begin
      writeback_case(ST_E, ROP_RDX, NO_SNOOP, held[0]);
      foreach (states[s]) begin
        foreach (snoops[o]) begin
          foreach (offsets[k]) begin
            writeback_case(states[s], snoops[o], offsets[k], held[0]);
          end
        end
      end
    end

    // Snoops against a UPG
    for (int resend = 0; resend < 2; resend++) begin
      upgrade_case(ROP_RDX, NO_SNOOP, resend[0]);
      foreach (upgrade_snoops[o]) begin
        foreach (offsets[k]) begin
          upgrade_case(upgrade_snoops[o], offsets[k], resend[0]);
        end
      end
    end

    // Enable changes between stages I and D
    for (int kind = WB_HOME; kind <= LEG_PASS; kind++) begin
      for (int change = 0; change < 4; change++) begin
        for (int resend = 0; resend < 2; resend++) begin
          for (int stall = 0; stall < 2; stall++) begin
            enable_case(kind, change[1], change[0], resend[0], stall[0]);
          end
        end
      end
    end

    if (errors == 0) begin
      $display("tb_entry_window PASS, %0d cases", cases);
    end else begin
      $display("tb_entry_window FAIL, %0d errors in %0d cases", errors, cases);
      $fatal(1, "tb_entry_window FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("tb_entry_window FAIL, time-out");
    $fatal(1, "tb_entry_window FAIL");
  end

endmodule
