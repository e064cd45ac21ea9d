// Request pipeline: stages D, L1 and L2 of the ring request channel.
// Stage D takes the request at the head of the ring input, or a local operation when
// that slot is empty, and sends it on at once, hands it to the home tracker or holds it
// for the tag lookup, and a forwarded snoop-leg request is looked up all the same for
// the record table. L2 applies the snoop outcome table: the new tag state, the snoop to
// the cluster, the merged record and the predictor training. A request enters stage D
// only when stage E, the tracker's response queue and the command table are sure to
// take what it may produce, so stages D to L2 never stall.
module req_pipeline
  import bayamo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Configuration and link
  input  logic [STOP_W-1:0]    stop_id,
  input  logic                 enable,
  input  logic [1:0]           predictor_mode,

  // Stage I request
  input  logic                 i_req_valid,
  output logic                 i_req_pop,
  input  logic [REQ_W-1:0]     i_req_flit,
  input  logic                 i_req_has_slot,
  input  logic [REC_IDX_W-1:0] i_req_slot,
  input  logic [1:0]           i_residue_a,
  input  logic [1:0]           i_residue_b,
  input  logic [2:0]           i_fold,

  // Admission
  input  logic                 credit_available,
  input  logic                 response_space,
  input  logic                 command_space,
  input  logic                 queue_high,
  output logic                 credit_want,
  output logic                 credit_return,
  output logic                 credit_return_late,

  // Stage E inputs
  output logic                 forward_valid,
  output logic [REQ_W-1:0]     forward_flit,
  output logic                 forward_has_slot,
  output logic [REC_IDX_W-1:0] forward_slot,
  output logic                 held_valid,
  output logic [REQ_W-1:0]     held_flit,

  // Home tracker
  output logic [REQ_W-1:0]     d_load_flit,
  output logic                 d_order_valid,
  output logic                 d_home_snoop_valid,
  input  logic                 d_ordered,
  input  logic                 d_consumed,
  input  logic                 d_home_found,
  input  logic [TRK_IDX_W-1:0] d_home_index,
  output logic                 final_valid,
  output logic [TRK_IDX_W-1:0] final_index,
  output logic [REC_W-1:0]     final_record,
  input  logic                 table_final_valid,
  input  logic [TRK_IDX_W-1:0] table_final_index,
  input  logic [REC_W-1:0]     table_final_record,
  output logic                 table_final_ready,

  // Local request table
  input  logic                 local_valid,
  input  logic [1:0]           local_kind,
  input  logic [REQ_W-1:0]     local_flit,
  input  logic [RTAG_W-1:0]    local_index,
  input  logic [2:0]           local_way,
  input  logic [1:0]           local_state,
  output logic                 local_take,
  output logic                 local_pending,
  output logic                 local_passed,
  input  logic                 local_first,
  output logic [RTAG_W-1:0]    prefetch_index,
  output logic                 check_valid,
  output logic [RTAG_W-1:0]    check_index,
  output logic                 check_hit,
  output logic [1:0]           check_state,
  input  logic                 check_send,
  input  logic                 check_as_rdx,
  input  logic                 check_invalidate,
  output logic                 d_snoop_valid,
  output logic [3:0]           d_snoop_opcode,
  output logic                 d_snoop_mine,
  output logic                 d_snoop_stray,
  input  logic                 d_writeback_hit,
  input  logic                 l2_writeback_hit,
  output logic                 d_own_upgrade,
  output logic [RTAG_W-1:0]    d_own_tag,
  input  logic                 d_own_upgrade_lost,
  output logic                 d_lost_upgrade,

  // Record table
  output logic                 resolve_valid,
  output logic [REC_IDX_W-1:0] resolve_slot,
  output logic                 resolve_release,
  output logic                 resolve_attached,
  output logic [REC_W-1:0]     resolve_record,
  output logic                 resolve_home,
  output logic [TRK_IDX_W-1:0] resolve_tracker_index,
  output logic                 own_valid,
  output logic [REC_IDX_W-1:0] own_slot,
  output logic [REC_W-1:0]     own_record,

  // Snoop tags
  output logic                 lookup_valid,
  output logic [LINE_W-1:0]    lookup_line,
  input  logic                 result_valid,
  input  logic                 result_hit,
  input  logic [2:0]           result_way,
  input  logic [1:0]           result_state,
  input  logic                 result_parity_error,
  output logic                 update_valid,
  output logic [2:0]           update_way,
  output logic [1:0]           update_state,

  // Predictor
  input  logic [1:0]           predictor_count,
  output logic                 train_valid,
  output logic [7:0]           train_index,
  output logic                 train_supplied,

  // Snoops to the cluster
  output logic                 snoop_valid,
  output logic [2:0]           snoop_opcode,
  output logic [LINE_W-1:0]    snoop_line,
  output logic [STOP_W-1:0]    snoop_requester,
  output logic [RTAG_W-1:0]    snoop_tag,

  // Events
  output logic                 event_forwarded,
  output logic                 event_held,
  output logic                 event_parity,
  output logic                 error_unexpected
);

  localparam logic [1:0] KIND_NEW = 2'd0;
  localparam logic [1:0] KIND_RESEND = 2'd1;
  localparam logic [1:0] KIND_TAG_WRITE = 2'd2;

  // Jobs carried through L1 and L2, one in each lane
  typedef enum logic [2:0] {
    JOB_NONE,
    JOB_HELD,
    JOB_SHADOW,
    JOB_HOME_FINAL,
    JOB_HOME_SLOT,
    JOB_CHECK,
    JOB_TAG_WRITE
  } job_t;

  // Stage I: what the ring request will need in stage D
  logic [3:0] i_opcode;
  logic       i_leg;
  logic       i_for_me;
  logic       i_mine;
  logic       i_lookup;
  logic       i_reads;
  logic       i_ends;
  logic       i_ready;

  assign i_opcode = i_req_flit[REQ_OP_HI:REQ_OP_LO];
  assign i_leg = i_req_flit[REQ_LEG];
  assign i_for_me = {add_mod3(i_residue_a, i_residue_b), i_fold} == stop_id;
  assign i_mine = i_req_flit[REQ_STOP_HI:REQ_STOP_LO] == stop_id;
  assign i_lookup = enable && i_leg;
  assign i_reads = i_lookup && !i_mine;

  // A snoop leg back at its home and a writeback for this home end here and send nothing
  // on, so they take no stage E credit
  assign i_ends = enable && i_for_me && (i_leg || i_opcode == ROP_WB);

  // A request waits only for what it may need: an ordering-leg request for this home for
  // the tracker's response queue, and one with a lookup for the update queue and the
  // command table.
  assign i_ready = !(enable && !i_leg && i_for_me && !response_space)
                && !(i_lookup && (queue_high || !command_space));

  // Local operation
  logic local_lookup;
  logic local_ready;
  logic local_credit;

  // Only a tag write and the entry checks that depend on the line's state read the tags.
  // A read or an exclusive read is sent whatever its check finds.
  function automatic logic local_reads(input logic [1:0] kind, input logic [3:0] opcode);
    return kind == KIND_TAG_WRITE || (kind == KIND_NEW && opcode != ROP_RDS && opcode != ROP_RDX);
  endfunction

  assign local_lookup = local_reads(local_kind, local_flit[REQ_OP_HI:REQ_OP_LO]);
  assign local_ready = !(local_lookup && (queue_high || !command_space));
  assign local_credit = local_kind != KIND_TAG_WRITE;

  // Admission. A local operation takes stage D alone in a cycle with no ring request, or
  // after 32 passes ahead of it. It also joins a ring request in stage D when the two need
  // one tag lookup at most and, unless it is a tag write, the ring request ends here. The
  // credit comes late, with the ready of the ring output, so it only gates the valid bits.
  logic i_through;
  logic ring_take;
  logic join_allowed;
  logic local_alone;
  logic local_join;

  assign i_through = i_req_valid && !(local_first && local_valid && local_ready);
  assign ring_take = i_through && i_ready && (i_ends || credit_available);
  assign join_allowed = local_valid && local_ready && !(local_lookup && i_reads)
                     && (!local_credit || i_ends);
  assign local_join = ring_take && join_allowed && (!local_credit || credit_available);
  assign local_alone = !i_through && local_valid && local_ready && (!local_credit || credit_available);
  assign local_take = local_alone || local_join;
  assign local_pending = local_valid && !local_take;
  assign local_passed = local_valid && ring_take && !local_take;
  assign i_req_pop = ring_take;

  // At most one of the pair takes a credit, since a local operation that takes one joins
  // only a ring request that ends here
  assign credit_want = i_through ? i_ready && (!i_ends || (join_allowed && local_credit))
                                 : local_valid && local_ready && local_credit;

  assign d_load_flit = i_req_flit;

  // Stage D registers, ring lane. Stage D classifies with the enable that stage I used,
  // so that a request taken as ending here still ends here if enable changes between.
  logic                 d_enable;
  logic                 d_valid;
  logic [REQ_W-1:0]     d_flit;
  logic                 d_has_slot;
  logic [REC_IDX_W-1:0] d_slot;
  logic                 d_for_me;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_enable <= 1'b0;
      d_valid <= 1'b0;
      d_flit <= '0;
      d_has_slot <= 1'b0;
      d_slot <= '0;
      d_for_me <= 1'b0;
    end else begin
      d_enable <= enable;
      d_valid <= ring_take;
      d_flit <= i_req_flit;
      d_has_slot <= i_req_has_slot;
      d_slot <= i_req_slot;
      d_for_me <= i_for_me;
    end
  end

  // Stage D registers, local lane
  logic              dl_valid;
  logic [1:0]        dl_kind;
  logic [REQ_W-1:0]  dl_flit;
  logic [RTAG_W-1:0] dl_index;
  logic [2:0]        dl_way;
  logic [1:0]        dl_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_valid <= 1'b0;
      dl_kind <= '0;
      dl_flit <= '0;
      dl_index <= '0;
      dl_way <= '0;
      dl_state <= '0;
    end else begin
      dl_valid <= local_take;
      dl_kind <= local_kind;
      dl_flit <= local_flit;
      dl_index <= local_index;
      dl_way <= local_way;
      dl_state <= local_state;
    end
  end

  // Stage D: classification
  logic [3:0]        d_opcode;
  logic [LINE_W-1:0] d_line;
  logic [STOP_W-1:0] d_requester;
  logic              d_mine;
  logic              d_attached;
  logic              d_pass;
  logic              d_order;
  logic              d_snoop_home;
  logic              d_snoop_pass;
  logic              d_hold;
  logic              d_predict_hold;
  logic              d_keep_attached;

  assign d_opcode = d_flit[REQ_OP_HI:REQ_OP_LO];
  assign d_line = d_flit[REQ_ADDR_HI:REQ_ADDR_LO];
  assign d_requester = d_flit[REQ_STOP_HI:REQ_STOP_LO];
  assign d_mine = d_requester == stop_id;
  assign d_attached = d_flit[REQ_ATTACHED];

  assign d_pass = d_valid && (!d_enable || (!d_flit[REQ_LEG] && !d_for_me));
  assign d_order = d_valid && d_enable && !d_flit[REQ_LEG] && d_for_me;
  assign d_snoop_home = d_valid && d_enable && d_flit[REQ_LEG] && d_for_me;
  assign d_snoop_pass = d_valid && d_enable && d_flit[REQ_LEG] && !d_for_me;

  // Predictor: mode 1 always forwards, mode 2 always holds
  always_comb begin
    case (predictor_mode)
      2'd1: d_predict_hold = 1'b0;
      2'd2: d_predict_hold = 1'b1;
      default: d_predict_hold = predictor_count[1];
    endcase
  end

  // The requester passes its own snoop without a lookup, and holds it only when a
  // pending writeback of the line has to add to its attached record.
  assign d_hold = d_snoop_pass && d_attached && (d_mine ? d_writeback_hit : d_predict_hold);
  assign d_keep_attached = d_snoop_pass && d_mine && d_attached && !d_writeback_hit;

  // An upgrade that lost its copy after it was sent leaves its requester as RDX, and at
  // the line's home it is ordered as RDX. The home needs its own rewrite because that
  // snoop leg ends here without passing its requester, and a resend that waited in
  // stage E while another stop took the line would otherwise be granted without data.
  assign d_own_upgrade = (d_snoop_pass || d_order) && d_mine && d_opcode == ROP_UPG;
  assign d_own_tag = d_flit[REQ_TAG_HI:REQ_TAG_LO];
  assign d_lost_upgrade = d_own_upgrade && d_own_upgrade_lost;

  logic [REQ_W-1:0] d_flit_out;

  always_comb begin
    d_flit_out = d_flit;
    if (d_lost_upgrade) begin
      d_flit_out[REQ_OP_HI:REQ_OP_LO] = ROP_RDX;
    end
  end

  assign d_order_valid = d_order;
  assign d_home_snoop_valid = d_snoop_home;
  assign d_snoop_valid = d_snoop_pass || d_snoop_home;
  assign d_snoop_opcode = d_opcode;
  assign d_snoop_mine = d_mine;
  assign d_snoop_stray = d_snoop_home && !d_home_found;

  // Stage D: forward path to stage E. A resend joins only a ring request that ends here,
  // so the two lanes never forward in one cycle.
  logic forward_snoop;
  logic forward_ordered;
  logic forward_resend;

  assign forward_snoop = d_snoop_pass && !d_hold;
  assign forward_ordered = d_ordered && d_opcode != ROP_WB;
  assign forward_resend = dl_valid && dl_kind == KIND_RESEND;
  assign forward_valid = d_pass || forward_snoop || forward_ordered || forward_resend;
  assign forward_has_slot = forward_snoop && !d_keep_attached;
  assign forward_slot = d_slot;

  // The contents follow from the classification alone, and only the valid bit waits
  // for the tracker's decision.
  always_comb begin
    forward_flit = d_flit_out;
    if (forward_resend) begin
      forward_flit = dl_flit;
    end else if (d_order) begin
      forward_flit[REQ_LEG] = 1'b1;
      forward_flit[REQ_ATTACHED] = 1'b1;
      forward_flit[REQ_REC_HI:REQ_REC_LO] = '0;
      forward_flit[REQ_STALE] = 1'b0;
    end else if (forward_snoop && !d_keep_attached) begin
      forward_flit[REQ_ATTACHED] = 1'b0;
      forward_flit[REQ_REC_HI:REQ_REC_LO] = '0;
    end
  end

  // Stage D: an ordering-leg request retried here gives its stage E credit back
  assign credit_return = d_order && d_consumed && d_opcode != ROP_WB;

  // Stage D: jobs and the tag lookup. Admission leaves the lookup port to one lane.
  job_t d_job;
  job_t dl_job;
  logic d_lookup;
  logic dl_lookup;

  always_comb begin
    d_job = JOB_NONE;
    if (d_snoop_pass) begin
      if (d_hold) begin
        d_job = JOB_HELD;
      end else if (!d_keep_attached) begin
        d_job = JOB_SHADOW;
      end
    end else if (d_snoop_home) begin
      d_job = d_attached ? JOB_HOME_FINAL : JOB_HOME_SLOT;
    end
  end

  always_comb begin
    dl_job = JOB_NONE;
    if (dl_valid && dl_kind == KIND_NEW) begin
      dl_job = JOB_CHECK;
    end else if (dl_valid && dl_kind == KIND_TAG_WRITE) begin
      dl_job = JOB_TAG_WRITE;
    end
  end

  assign d_lookup = d_job != JOB_NONE && !d_mine;
  assign dl_lookup = dl_valid && local_reads(dl_kind, dl_flit[REQ_OP_HI:REQ_OP_LO]);
  assign lookup_valid = d_lookup || dl_lookup;
  assign lookup_line = d_lookup ? d_line : dl_flit[REQ_ADDR_HI:REQ_ADDR_LO];

  // Stage L1 registers
  job_t                 l1_job;
  logic                 l1_lookup;
  logic [REQ_W-1:0]     l1_flit;
  logic [REC_IDX_W-1:0] l1_slot;
  logic [TRK_IDX_W-1:0] l1_tracker_index;
  logic                 l1_home_found;
  job_t                 l1_local_job;
  logic                 l1_local_lookup;
  logic [REQ_W-1:0]     l1_local_flit;
  logic [RTAG_W-1:0]    l1_local_index;
  logic [2:0]           l1_way;
  logic [1:0]           l1_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_job <= JOB_NONE;
      l1_lookup <= 1'b0;
      l1_flit <= '0;
      l1_slot <= '0;
      l1_tracker_index <= '0;
      l1_home_found <= 1'b0;
      l1_local_job <= JOB_NONE;
      l1_local_lookup <= 1'b0;
      l1_local_flit <= '0;
      l1_local_index <= '0;
      l1_way <= '0;
      l1_state <= '0;
      resolve_valid <= 1'b0;
      resolve_slot <= '0;
      resolve_release <= 1'b0;
      resolve_attached <= 1'b0;
      resolve_record <= '0;
      resolve_home <= 1'b0;
    end else begin
      l1_job <= d_job;
      l1_lookup <= d_lookup;
      l1_flit <= d_flit_out;
      l1_slot <= d_slot;
      l1_tracker_index <= d_home_index;
      l1_home_found <= d_home_found;
      l1_local_job <= dl_job;
      l1_local_lookup <= dl_lookup;
      l1_local_flit <= dl_flit;
      l1_local_index <= dl_index;
      l1_way <= dl_way;
      l1_state <= dl_state;

      // Record slot of the request, settled one cycle after stage D
      resolve_valid <= d_has_slot && (d_snoop_pass || d_snoop_home);
      resolve_slot <= d_slot;
      resolve_release <= d_hold || d_keep_attached || (d_snoop_home && d_attached) || (d_snoop_home && !d_home_found);
      resolve_attached <= d_attached;
      resolve_record <= d_flit[REQ_REC_HI:REQ_REC_LO];
      resolve_home <= d_snoop_home;
    end
  end

  assign resolve_tracker_index = l1_tracker_index;
  assign prefetch_index = l1_local_index;

  // Stage L2 registers
  job_t                 l2_job;
  logic                 l2_lookup;
  logic [REQ_W-1:0]     l2_flit;
  logic [REC_IDX_W-1:0] l2_slot;
  logic [TRK_IDX_W-1:0] l2_tracker_index;
  logic                 l2_home_found;
  job_t                 l2_local_job;
  logic                 l2_local_lookup;
  logic [REQ_W-1:0]     l2_local_flit;
  logic [RTAG_W-1:0]    l2_local_index;
  logic [2:0]           l2_way;
  logic [1:0]           l2_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_job <= JOB_NONE;
      l2_lookup <= 1'b0;
      l2_flit <= '0;
      l2_slot <= '0;
      l2_tracker_index <= '0;
      l2_home_found <= 1'b0;
      l2_local_job <= JOB_NONE;
      l2_local_lookup <= 1'b0;
      l2_local_flit <= '0;
      l2_local_index <= '0;
      l2_way <= '0;
      l2_state <= '0;
    end else begin
      l2_job <= l1_job;
      l2_lookup <= l1_lookup;
      l2_flit <= l1_flit;
      l2_slot <= l1_slot;
      l2_tracker_index <= l1_tracker_index;
      l2_home_found <= l1_home_found;
      l2_local_job <= l1_local_job;
      l2_local_lookup <= l1_local_lookup;
      l2_local_flit <= l1_local_flit;
      l2_local_index <= l1_local_index;
      l2_way <= l1_way;
      l2_state <= l1_state;
    end
  end

  // Stage L2: snoop outcome of the ring lane
  logic [3:0]       l2_opcode;
  logic             l2_snoop;
  logic             l2_hit;
  logic             l2_owner;
  logic             l2_buffer_hit;
  logic [1:0]       l2_new_state;
  logic             l2_change;
  logic [2:0]       l2_command;
  logic             l2_supplied;
  logic             l2_shared;
  logic [REC_W-1:0] l2_own_record;
  logic [REC_W-1:0] l2_merged_record;

  // A snoop leg back at its home that matched no tracker entry still reads the tags,
  // because the match comes too late for the lookup port. Its outcome is dropped here:
  // no tag change, no snoop to the cluster and no training.
  assign l2_opcode = l2_flit[REQ_OP_HI:REQ_OP_LO];
  assign l2_snoop = l2_job == JOB_HELD || l2_job == JOB_SHADOW
                 || ((l2_job == JOB_HOME_FINAL || l2_job == JOB_HOME_SLOT) && l2_home_found);
  assign l2_hit = l2_lookup && l2_snoop && result_valid && result_hit;
  assign l2_owner = l2_hit && (result_state == ST_E || result_state == ST_O);
  assign l2_buffer_hit = l2_snoop && !l2_hit && l2_writeback_hit;

  always_comb begin
    l2_new_state = result_state;
    l2_command = '0;
    l2_supplied = 1'b0;
    l2_shared = 1'b0;
    case (l2_opcode)
      ROP_RDS: begin
        if (l2_owner) begin
          l2_new_state = ST_O;
          l2_command = SOP_SHARE;
          l2_supplied = 1'b1;
          l2_shared = 1'b1;
        end else if (l2_hit) begin
          l2_shared = 1'b1;
        end
      end
      ROP_RDX: begin
        if (l2_owner) begin
          l2_new_state = ST_I;
          l2_command = SOP_TAKE;
          l2_supplied = 1'b1;
        end else if (l2_hit) begin
          l2_new_state = ST_I;
          l2_command = SOP_INV;
        end
      end
      ROP_UPG: begin
        if (l2_owner) begin
          l2_new_state = ST_I;
          l2_command = SOP_TAKE;
          l2_supplied = 1'b1;
        end else if (l2_hit) begin
          l2_new_state = ST_I;
          l2_command = SOP_INV;
        end
      end
      default: begin
      end
    endcase
    if (l2_buffer_hit) begin
      l2_supplied = 1'b1;
      l2_command = SOP_WBBUF;
    end
  end

  assign l2_change = l2_hit && l2_new_state != result_state;

  always_comb begin
    l2_own_record = '0;
    l2_own_record[REC_SUPPLIED] = l2_supplied;
    l2_own_record[REC_SUPPLIER_HI:REC_SUPPLIER_LO] = l2_supplied ? stop_id : '0;
    l2_own_record[REC_SHARED] = l2_shared;
    l2_own_record[REC_WBHIT] = l2_buffer_hit;
  end

  assign l2_merged_record = l2_flit[REQ_REC_HI:REQ_REC_LO] | l2_own_record;

  // Stage L2: tag update of the lane that looked up
  always_comb begin
    update_valid = 1'b0;
    update_way = result_way;
    update_state = l2_new_state;
    if (l2_lookup) begin
      update_valid = l2_change;
    end else if (l2_local_job == JOB_CHECK) begin
      update_valid = check_invalidate;
      update_state = ST_I;
    end else if (l2_local_job == JOB_TAG_WRITE) begin
      update_valid = 1'b1;
      update_way = l2_way;
      update_state = l2_state;
    end
  end

  // Stage L2: snoop to the cluster
  assign snoop_valid = l2_snoop && l2_command != 3'd0;
  assign snoop_opcode = l2_command;
  assign snoop_line = l2_flit[REQ_ADDR_HI:REQ_ADDR_LO];
  assign snoop_requester = l2_flit[REQ_STOP_HI:REQ_STOP_LO];
  assign snoop_tag = l2_flit[REQ_TAG_HI:REQ_TAG_LO];

  // Stage L2: predictor training on every lookup of a snoop
  assign train_valid = l2_snoop && l2_lookup;
  assign train_index = l2_flit[REQ_ADDR_LO +: 8] ^ l2_flit[REQ_ADDR_LO + 8 +: 8];
  assign train_supplied = l2_supplied;

  // Stage L2: entry check of a local request
  assign check_valid = l2_local_job == JOB_CHECK;
  assign check_index = l2_local_index;
  assign check_hit = l2_local_lookup && result_valid && result_hit;
  assign check_state = result_state;

  // Stage L2: a local request that is not sent gives its credit back
  assign credit_return_late = l2_local_job == JOB_CHECK && !check_send;

  // Stage L2: held requests and checked local requests leave for stage E. A checked
  // request joins only a ring request that ends here, so the two never leave together.
  always_comb begin
    held_valid = 1'b0;
    held_flit = l2_flit;
    if (l2_job == JOB_HELD) begin
      held_valid = 1'b1;
      held_flit[REQ_REC_HI:REQ_REC_LO] = l2_merged_record;
    end else if (l2_local_job == JOB_CHECK && check_send) begin
      held_valid = 1'b1;
      held_flit = l2_local_flit;
      if (check_as_rdx) begin
        held_flit[REQ_OP_HI:REQ_OP_LO] = ROP_RDX;
      end
    end
  end

  // Stage L2: own outcome into the record slot
  assign own_valid = l2_job == JOB_SHADOW || (l2_job == JOB_HOME_SLOT && l2_home_found);
  assign own_slot = l2_slot;
  assign own_record = l2_own_record;

  // Final record to the tracker, from stage L2 first. A snoop leg that matched no entry
  // was dropped in stage D, so it leaves the port to the record table.
  logic l2_final;

  assign l2_final = l2_job == JOB_HOME_FINAL && l2_home_found;
  assign final_valid = l2_final || table_final_valid;
  assign final_index = l2_final ? l2_tracker_index : table_final_index;
  assign final_record = l2_final ? l2_merged_record : table_final_record;
  assign table_final_ready = !l2_final;

  // Events
  assign event_forwarded = forward_snoop && !d_mine;
  assign event_held = d_hold && !d_mine;
  assign event_parity = result_valid && result_parity_error;
  assign error_unexpected = d_snoop_home && !d_home_found;

endmodule
