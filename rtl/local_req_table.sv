// Local request table: the cluster's outstanding requests, writebacks included.
// A cluster request takes an entry, whose index is its ring tag, enters stage D in an
// empty slot for its check through the snoop tags, and then follows the home's answers
// until it writes its tag and acknowledges the home, or for a writeback until the home's
// WR_DONE frees the tag. An EVICT takes no entry and only writes its tag through stage D.
// Every passing snoop is compared against the entries, so that a pending writeback can
// supply the line or be marked stale, and a pending upgrade that lost its copy asks for
// data. After a cluster reset the outstanding entries become orphans, which finish
// without the cluster and return any data they receive to the home.
module local_req_table
  import bayamo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STOP_W-1:0]    stop_id,
  input  logic                 enable,
  input  logic                 link_reset,

  // Cluster requests
  input  logic                 creq_valid,
  output logic                 creq_ready,
  input  logic [CREQ_W-1:0]    creq_data,

  // Local operation into an empty stage D slot
  output logic                 local_valid,
  output logic [1:0]           local_kind,
  output logic [REQ_W-1:0]     local_flit,
  output logic [RTAG_W-1:0]    local_index,
  output logic [2:0]           local_way,
  output logic [1:0]           local_state,
  input  logic                 local_take,

  // Entry check result in stage L2, with its entry named one cycle ahead
  input  logic [RTAG_W-1:0]    prefetch_index,
  input  logic                 check_valid,
  input  logic [RTAG_W-1:0]    check_index,
  input  logic                 check_hit,
  input  logic [1:0]           check_state,
  output logic                 check_send,
  output logic                 check_as_rdx,
  output logic                 check_invalidate,

  // Passing snoops, compared in stage D and applied in stage L2
  input  logic [LINE_W-1:0]    i_line,
  input  logic                 d_snoop_valid,
  input  logic [3:0]           d_snoop_opcode,
  input  logic                 d_snoop_mine,
  input  logic                 d_snoop_stray,
  output logic                 d_writeback_hit,
  output logic                 l2_writeback_hit,
  input  logic                 d_own_upgrade,
  input  logic [RTAG_W-1:0]    d_own_tag,
  output logic                 d_own_upgrade_lost,

  // Responses from the homes
  input  logic                 response_valid,
  input  logic [RSP_W-1:0]     response_data,
  output logic                 response_unexpected,

  // Fill data by ring tag
  input  logic [RTAG_W-1:0]    fill_index,
  output logic                 fill_expected,
  output logic                 fill_orphan,
  output logic                 fill_granted,
  output logic                 fill_supplied,
  output logic [CTAG_W-1:0]    fill_cluster_tag,
  output logic [STOP_W-1:0]    fill_home,
  input  logic                 fill_beat_valid,
  input  logic [RTAG_W-1:0]    fill_beat_index,
  input  logic                 fill_beat,
  input  logic                 fill_redirected,

  // Cluster responses (FILL_DONE)
  input  logic                 fill_done_valid,
  input  logic [CTAG_W-1:0]    fill_done_tag,
  input  logic [2:0]           fill_done_way,
  input  logic [1:0]           fill_done_state,

  // Writeback buffer reads through the command table
  output logic                 wbbuf_valid,
  input  logic                 wbbuf_ready,
  output logic [LINE_W-1:0]    wbbuf_line,
  output logic [RTAG_W-1:0]    wbbuf_index,
  output logic [STOP_W-1:0]    wbbuf_home,
  input  logic                 wbbuf_sent_valid,
  input  logic [RTAG_W-1:0]    wbbuf_sent_index,
  input  logic                 wbbuf_held,
  input  logic                 data_carried,

  // Snoop counts for the grant ordering
  input  logic [5:0]           snoops_sent,
  input  logic [5:0]           snoops_answered,

  // Completions to the cluster
  output logic                 completion_valid,
  input  logic                 completion_ready,
  output logic [CRSP_W-1:0]    completion_data,

  // ACK, ACK_W and NODATA_HOME to the homes
  output logic                 ack_valid,
  input  logic                 ack_ready,
  output logic [RSP_W-1:0]     ack_data,

  output logic                 idle,
  output logic                 error_lost_write
);

  localparam int DEPTH = LRT_DEPTH;

  typedef enum logic [3:0] {
    PHASE_FREE,
    PHASE_CHECK,
    PHASE_SEND,
    PHASE_WAIT,
    PHASE_GRANTED,
    PHASE_TAG_WRITE,
    PHASE_WB_DATA,
    PHASE_FINISH,
    PHASE_WRITE_WAIT
  } phase_t;

  localparam logic [3:0] OP_EVICT = 4'h5;
  localparam logic [1:0] KIND_NEW = 2'd0;
  localparam logic [1:0] KIND_RESEND = 2'd1;
  localparam logic [1:0] KIND_TAG_WRITE = 2'd2;

  phase_t                         phase [DEPTH];
  logic [DEPTH-1:0][3:0]          opcode;
  logic [DEPTH-1:0][LINE_W-1:0]   line;
  logic [DEPTH-1:0][CTAG_W-1:0]   cluster_tag;
  logic [DEPTH-1:0][STOP_W-1:0]   home;
  logic [DEPTH-1:0][1:0]          retry_count;
  logic [DEPTH-1:0][TRK_IDX_W-1:0] tracker_index;
  logic [DEPTH-1:0]               orphan;
  logic [DEPTH-1:0]               stale;
  logic [DEPTH-1:0]               upgrade_lost;
  logic [DEPTH-1:0]               grant_exclusive;
  logic [DEPTH-1:0]               grant_data;
  logic [DEPTH-1:0]               grant_supplied;
  logic [DEPTH-1:0][1:0]          beats_seen;
  logic [DEPTH-1:0]               redirected;
  logic [DEPTH-1:0][5:0]          snapshot;
  logic [DEPTH-1:0][2:0]          fill_way;
  logic [DEPTH-1:0][1:0]          fill_state;
  logic [DEPTH-1:0]               completion_grant;
  logic [DEPTH-1:0]               completion_done;
  logic [DEPTH-1:0]               ack_pending;
  logic [DEPTH-1:0]               writeback_give_up;
  logic [DEPTH-1:0]               nodata_seen;
  logic [DEPTH-1:0]               nodata_forward;
  logic [DEPTH-1:0]               then_wait;
  logic [DEPTH-1:0]               lost_write;
  logic [DEPTH-1:0]               wbbuf_pending;
  logic [DEPTH-1:0]               write_done_seen;

  // Cluster request holding register
  logic              new_valid;
  logic [CREQ_W-1:0] new_data;
  logic [1:0]        new_residue_a;
  logic [1:0]        new_residue_b;
  logic [2:0]        new_fold;
  logic [STOP_W-1:0] new_home;
  logic [3:0]        new_opcode;
  logic              new_load;
  logic              new_evict;

  assign creq_ready = !new_valid && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
      new_data <= '0;
    end else if (creq_valid && creq_ready) begin
      new_valid <= 1'b1;
      new_data <= creq_data;
    end else if (new_load || link_reset) begin
      new_valid <= 1'b0;
    end
  end

  home_residue u_home_residue (
    .line     (new_data[CREQ_ADDR_HI:CREQ_ADDR_LO]),
    .residue_a(new_residue_a),
    .residue_b(new_residue_b),
    .fold     (new_fold)
  );

  assign new_home = {add_mod3(new_residue_a, new_residue_b), new_fold};
  assign new_evict = new_opcode == OP_EVICT;

  always_comb begin
    case (new_data[CREQ_OP_HI:CREQ_OP_LO])
      COP_RDS: new_opcode = ROP_RDS;
      COP_RDX: new_opcode = ROP_RDX;
      COP_UPG: new_opcode = ROP_UPG;
      COP_WB: new_opcode = ROP_WB;
      default: new_opcode = OP_EVICT;
    endcase
  end

  // Local operation register. A taken operation acts on its entry one cycle later, so
  // the late take only clears the register. The next operation is chosen a cycle ahead,
  // leaving out the entry in the register or just taken, and checked again on loading.
  logic                 op_valid;
  logic [1:0]           op_kind;
  logic [RTAG_W-1:0]    op_index;
  logic [REQ_W-1:0]     op_flit;
  logic [2:0]           op_way;
  logic [1:0]           op_state;
  logic [CTAG_W-1:0]    op_cluster_tag;
  logic [STOP_W-1:0]    op_home;
  logic                 taken;
  logic [DEPTH-1:0]     excluded;

  logic                 op_evict;

  // An EVICT holds no entry, so it keeps none out of the search
  assign op_evict = op_kind == KIND_NEW && op_flit[REQ_OP_HI:REQ_OP_LO] == OP_EVICT;
  assign excluded = ((op_valid || taken) && !op_evict) ? (DEPTH'(1) << op_index) : '0;

  // Free entry and entries waiting for a stage D slot
  logic                 free_any;
  logic [RTAG_W-1:0]    free_index;
  logic                 tag_write_any;
  logic [RTAG_W-1:0]    tag_write_index;
  logic                 resend_any;
  logic [RTAG_W-1:0]    resend_index;

  always_comb begin
    free_any = 1'b0;
    free_index = '0;
    tag_write_any = 1'b0;
    tag_write_index = '0;
    resend_any = 1'b0;
    resend_index = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (phase[e] == PHASE_FREE && !excluded[e]) begin
        free_any = 1'b1;
        free_index = RTAG_W'(e);
      end
      if (phase[e] == PHASE_TAG_WRITE && !orphan[e] && !excluded[e]) begin
        tag_write_any = 1'b1;
        tag_write_index = RTAG_W'(e);
      end
      if (phase[e] == PHASE_SEND && !excluded[e]) begin
        resend_any = 1'b1;
        resend_index = RTAG_W'(e);
      end
    end
  end

  // A cluster request for a line whose fill has not written its tag yet waits. FILL_DONE
  // and the request cross in different FIFOs, so the request can arrive first, and the
  // tag write would then restore a line that the cluster has already given up.
  logic [DEPTH-1:0]  fill_pending_match;
  logic              new_behind_fill;

  for (genvar e = 0; e < DEPTH; e++) begin : g_fill_pending
    assign fill_pending_match[e] = (phase[e] == PHASE_GRANTED || phase[e] == PHASE_TAG_WRITE) && !orphan[e]
                                && line[e] == new_data[CREQ_ADDR_HI:CREQ_ADDR_LO];
  end
  assign new_behind_fill = |fill_pending_match;

  // Choice of the next operation, tag writes first
  logic              pick_valid;
  logic [1:0]        pick_kind;
  logic [RTAG_W-1:0] pick_index;
  logic              pick_ready;
  logic [3:0]        resend_opcode;
  logic              op_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_kind <= KIND_NEW;
      pick_index <= '0;
    end else begin
      pick_valid <= tag_write_any || resend_any || (new_valid && !new_behind_fill && (free_any || new_evict));
      if (tag_write_any) begin
        pick_kind <= KIND_TAG_WRITE;
        pick_index <= tag_write_index;
      end else if (resend_any) begin
        pick_kind <= KIND_RESEND;
        pick_index <= resend_index;
      end else begin
        pick_kind <= KIND_NEW;
        pick_index <= free_index;
      end
    end
  end

  always_comb begin
    case (pick_kind)
      KIND_TAG_WRITE: pick_ready = phase[pick_index] == PHASE_TAG_WRITE && !orphan[pick_index];
      KIND_RESEND: pick_ready = phase[pick_index] == PHASE_SEND;
      default: pick_ready = new_valid && !new_behind_fill && (phase[pick_index] == PHASE_FREE || new_evict);
    endcase
  end

  assign resend_opcode = upgrade_lost[pick_index] ? ROP_RDX : opcode[pick_index];
  assign op_load = !op_valid && !link_reset && pick_valid && pick_ready && !excluded[pick_index];
  assign new_load = op_load && pick_kind == KIND_NEW;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_kind <= KIND_NEW;
      op_index <= '0;
      op_flit <= '0;
      op_way <= '0;
      op_state <= '0;
      op_cluster_tag <= '0;
      op_home <= '0;
      taken <= 1'b0;
    end else begin
      taken <= local_take;
      if (local_take || link_reset) begin
        op_valid <= 1'b0;
      end else if (op_load) begin
        op_valid <= 1'b1;
        op_kind <= pick_kind;
        op_index <= pick_index;
        op_way <= fill_way[pick_index];
        op_state <= fill_state[pick_index];
        op_cluster_tag <= new_data[CREQ_TAG_HI:CREQ_TAG_LO];
        op_home <= new_home;
        case (pick_kind)
          KIND_TAG_WRITE: begin
            op_flit <= {4'd0, line[pick_index], stop_id, pick_index, 2'd0, 1'b0, 1'b0, 8'd0, 1'b0};
          end
          KIND_RESEND: begin
            op_flit <= {resend_opcode, line[pick_index], stop_id, pick_index, retry_count[pick_index],
                        1'b0, 1'b0, 8'd0, stale[pick_index]};
          end
          default: begin
            op_flit <= {new_opcode, new_data[CREQ_ADDR_HI:CREQ_ADDR_LO], stop_id, pick_index, 2'd0,
                        1'b0, 1'b0, 8'd0, 1'b0};
          end
        endcase
      end
    end
  end

  assign local_valid = op_valid;
  assign local_kind = op_kind;
  assign local_index = op_index;
  assign local_way = op_way;
  assign local_state = op_state;

  // An EVICT leaves its entry free, so its opcode follows it down the pipeline instead
  logic taken_evict;
  logic l1_evict;
  logic check_evict;

  assign taken_evict = taken && op_evict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_evict <= 1'b0;
      check_evict <= 1'b0;
    end else begin
      l1_evict <= taken_evict;
      check_evict <= l1_evict;
    end
  end

  // Entry check, with the entry's fields read one cycle ahead
  logic [3:0] check_opcode;
  logic       check_owned;
  logic       check_orphan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_opcode <= '0;
      check_orphan <= 1'b0;
    end else begin
      check_opcode <= l1_evict ? OP_EVICT : opcode[prefetch_index];
      check_orphan <= orphan[prefetch_index] || link_reset;
    end
  end
  assign check_owned = check_hit && (check_state == ST_E || check_state == ST_O);

  always_comb begin
    check_send = 1'b0;
    check_as_rdx = 1'b0;
    check_invalidate = 1'b0;
    if (check_valid) begin
      case (check_opcode)
        ROP_RDS, ROP_RDX: begin
          check_send = !check_orphan;
        end
        ROP_UPG: begin
          check_send = !check_orphan;
          check_as_rdx = !(check_hit && (check_state == ST_S || check_state == ST_O));
        end
        ROP_WB: begin
          check_send = !check_orphan && check_owned;
          check_invalidate = check_owned;
        end
        default: begin
          check_invalidate = check_hit;
        end
      endcase
    end
  end

  // Entry check effects, applied one cycle after stage L2
  logic              checked_valid;
  logic [RTAG_W-1:0] checked_index;
  logic              checked_send;
  logic              checked_as_rdx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
      checked_index <= '0;
      checked_send <= 1'b0;
      checked_as_rdx <= 1'b0;
    end else begin
      checked_valid <= check_valid && !check_evict;
      checked_index <= check_index;
      checked_send <= check_send;
      checked_as_rdx <= check_as_rdx;
    end
  end

  // Snoop compare in stage D. A taking snoop marks the entry at once, so that a resend
  // that follows it into stage D carries the mark, and the writeback hit is used in L2.
  // A WB or UPG counts from its entry check on, because the check may already have
  // cleared the tag that a snoop in the next three cycles reads. A snoop that meets a WB
  // still in its check takes the hit at L2 only if the check found the line owned.
  // A snoop leg back at its home with no tracker entry marks nothing. That match is late
  // in stage D, so it gates the marks alone and not the hit or the compare.
  logic [1:0][LINE_W-1:0]       d_line_copy;
  logic [DEPTH-1:0]             d_match;
  logic [DEPTH-1:0]             d_owner_hit;
  logic [DEPTH-1:0]             l1_owner_hit;
  logic [DEPTH-1:0]             l2_owner_hit;
  logic                         l1_snoop_valid;
  logic                         l2_snoop_valid;
  logic                         d_takes;
  logic [DEPTH-1:0]             pending_writeback;
  logic [DEPTH-1:0]             pending_upgrade;
  logic [DEPTH-1:0]             checking_writeback;
  logic [DEPTH-1:0]             checked_writeback;
  logic [DEPTH-1:0]             mark_stale;
  logic [DEPTH-1:0]             mark_upgrade_lost;

  // Two copies of the stage D line, eight entries each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_line_copy <= '0;
    end else begin
      d_line_copy[0] <= i_line;
      d_line_copy[1] <= i_line;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_snoop
    assign pending_writeback[e] = opcode[e] == ROP_WB && (phase[e] == PHASE_SEND || phase[e] == PHASE_WAIT);
    assign pending_upgrade[e] = opcode[e] == ROP_UPG && !upgrade_lost[e]
                             && (phase[e] == PHASE_CHECK || phase[e] == PHASE_SEND || phase[e] == PHASE_WAIT);
    assign checking_writeback[e] = opcode[e] == ROP_WB && phase[e] == PHASE_CHECK;
    assign checked_writeback[e] = checking_writeback[e] && checked_valid && checked_index == RTAG_W'(e)
                               && checked_send;
    assign d_match[e] = d_snoop_valid && line[e] == d_line_copy[e / 8];
    assign d_owner_hit[e] = d_match[e] && (pending_writeback[e] || checking_writeback[e]) && !stale[e] && !orphan[e];
    assign mark_stale[e] = d_takes && d_owner_hit[e] && !d_snoop_stray;
    assign mark_upgrade_lost[e] = d_takes && !d_snoop_mine && d_match[e] && pending_upgrade[e] && !d_snoop_stray;
  end

  // A resend takes the entry's marks as they are when it enters stage D, including
  // those of a snoop that is in stage D in the same cycle
  always_comb begin
    local_flit = op_flit;
    if (op_kind == KIND_RESEND) begin
      local_flit[REQ_STALE] = op_flit[REQ_STALE] || stale[op_index] || mark_stale[op_index];
      if ((upgrade_lost[op_index] || mark_upgrade_lost[op_index]) && op_flit[REQ_OP_HI:REQ_OP_LO] == ROP_UPG) begin
        local_flit[REQ_OP_HI:REQ_OP_LO] = ROP_RDX;
      end
    end
  end

  assign d_takes = d_snoop_opcode == ROP_RDX || d_snoop_opcode == ROP_UPG;
  assign d_own_upgrade_lost = upgrade_lost[d_own_tag];
  // A stale or orphaned writeback owns nothing. The hit is taken in stage D, before the
  // snoop's own stale mark, and L2 checks only that the writeback is still pending.
  assign d_writeback_hit = |d_owner_hit;
  assign l2_writeback_hit = l2_snoop_valid && |(l2_owner_hit & (pending_writeback | checked_writeback));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_owner_hit <= '0;
      l2_owner_hit <= '0;
      l1_snoop_valid <= 1'b0;
      l2_snoop_valid <= 1'b0;
    end else begin
      l1_owner_hit <= d_owner_hit;
      l2_owner_hit <= l1_owner_hit;
      l1_snoop_valid <= d_snoop_valid;
      l2_snoop_valid <= l1_snoop_valid;
    end
  end

  // Responses
  logic [3:0]           response_opcode;
  logic [RTAG_W-1:0]    response_index;
  logic                 response_known;

  assign response_opcode = response_data[RSP_OP_HI:RSP_OP_LO];
  assign response_index = response_data[RSP_TAG_HI:RSP_TAG_LO];
  // Grants and NODATA are for reads, WB_GO and WB_DROP for writebacks, and any
  // other response is dropped. WR_DONE can come back while the entry still waits
  // to send its WB_DONE.
  logic                 response_writeback;
  logic [DEPTH-1:0]     fill_done_match;

  assign response_writeback = opcode[response_index] == ROP_WB;

  always_comb begin
    case (response_opcode)
      POP_RETRY: begin
        response_known = phase[response_index] == PHASE_WAIT;
      end
      POP_GNT_S, POP_GNT_E, POP_GNT_U: begin
        response_known = phase[response_index] == PHASE_WAIT && !response_writeback;
      end
      POP_WB_GO, POP_WB_DROP: begin
        response_known = phase[response_index] == PHASE_WAIT && response_writeback;
      end
      POP_NODATA: begin
        response_known = (phase[response_index] == PHASE_WAIT || phase[response_index] == PHASE_GRANTED)
                      && !response_writeback;
      end
      POP_WR_DONE: begin
        response_known = phase[response_index] == PHASE_WRITE_WAIT
                      || (phase[response_index] == PHASE_FINISH && then_wait[response_index]
                          && !write_done_seen[response_index]);
      end
      default: begin
        response_known = 1'b0;
      end
    endcase
  end

  assign response_unexpected = (response_valid && !response_known) || (fill_done_valid && !(|fill_done_match));

  // Fill data
  assign fill_expected = (opcode[fill_index] == ROP_RDS || opcode[fill_index] == ROP_RDX
                          || opcode[fill_index] == ROP_UPG)
                      && (phase[fill_index] == PHASE_WAIT || phase[fill_index] == PHASE_GRANTED);
  assign fill_orphan = orphan[fill_index];

  // An orphan returns supplied data to the home only when it still holds both beats. A
  // beat that reached the cluster before the reset is lost with it. After a NODATA the
  // beats come from memory and are not returned.
  assign fill_granted = phase[fill_index] == PHASE_GRANTED;
  assign fill_supplied = grant_supplied[fill_index] && !nodata_seen[fill_index]
                      && (beats_seen[fill_index] == 2'b00 || redirected[fill_index]);
  assign fill_cluster_tag = cluster_tag[fill_index];
  assign fill_home = home[fill_index];

  // Writeback buffer reads. The choice is registered and checked again when used.
  logic                 wbbuf_any;
  logic [RTAG_W-1:0]    wbbuf_next;
  logic [RTAG_W-1:0]    wbbuf_pick;

  always_comb begin
    wbbuf_any = 1'b0;
    wbbuf_next = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (wbbuf_pending[e]) begin
        wbbuf_any = 1'b1;
        wbbuf_next = RTAG_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbbuf_pick <= '0;
    end else begin
      wbbuf_pick <= wbbuf_next;
    end
  end

  assign wbbuf_valid = wbbuf_any && wbbuf_pending[wbbuf_pick] && !link_reset;
  assign wbbuf_line = line[wbbuf_pick];
  assign wbbuf_index = wbbuf_pick;
  assign wbbuf_home = home[wbbuf_pick];

  // Completions: a grant or WB_DONE waits for the answers to every snoop queued before it.
  // For a grant a WBBUF counts from its WB_GO, so while one waits for a command entry the
  // grants wait too and take their snapshot again. The cycle after it leaves the holding
  // register is included, because the snoop count follows the allocation by a cycle.
  logic [DEPTH-1:0]     completion_ready_entry;
  logic                 completion_any;
  logic [RTAG_W-1:0]    completion_pick;
  logic                 wbbuf_waiting;
  logic                 wbbuf_waiting_last;

  assign wbbuf_waiting = (|wbbuf_pending) || wbbuf_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbbuf_waiting_last <= 1'b0;
    end else begin
      wbbuf_waiting_last <= wbbuf_waiting;
    end
  end

  logic [DEPTH-1:0]     count_met;

  for (genvar e = 0; e < DEPTH; e++) begin : g_completion
    logic [5:0] unanswered;
    assign unanswered = snapshot[e] - snoops_answered;
    assign count_met[e] = unanswered == 6'd0 || unanswered[5];
    assign completion_ready_entry[e] = (completion_done[e] || (completion_grant[e] && !wbbuf_waiting && !wbbuf_waiting_last))
                                    && count_met[e];
  end

  always_comb begin
    completion_any = 1'b0;
    completion_pick = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (completion_ready_entry[e]) begin
        completion_any = 1'b1;
        completion_pick = RTAG_W'(e);
      end
    end
  end

  always_comb begin
    completion_data = '0;
    completion_data[CRSP_TAG_HI:CRSP_TAG_LO] = cluster_tag[completion_pick];
    if (completion_done[completion_pick]) begin
      completion_data[CRSP_OP_HI:CRSP_OP_LO] = CCP_WB_DONE;
    end else begin
      completion_data[CRSP_OP_HI:CRSP_OP_LO] = CCP_GRANT;
      completion_data[CRSP_STATE_HI:CRSP_STATE_LO] = grant_exclusive[completion_pick] ? ST_E : ST_S;
      completion_data[CRSP_BEATS_HI:CRSP_BEATS_LO] = grant_data[completion_pick] ? 2'd2 : 2'd0;
    end
  end

  assign completion_valid = completion_any && !link_reset;

  // ACK, ACK_W and NODATA_HOME. NODATA_HOME carries the tracker index of the grant or
  // WB_GO, and record bit 0 set when a writeback gives up its data.
  logic                 ack_any;
  logic [RTAG_W-1:0]    ack_pick;
  logic [3:0]           ack_opcode;
  logic [REC_W-1:0]     ack_record;

  always_comb begin
    ack_any = 1'b0;
    ack_pick = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (ack_pending[e] || writeback_give_up[e] || nodata_forward[e]) begin
        ack_any = 1'b1;
        ack_pick = RTAG_W'(e);
      end
    end
  end

  always_comb begin
    ack_record = '0;
    if (writeback_give_up[ack_pick]) begin
      ack_opcode = POP_NODATA_HOME;
      ack_record[REC_WBHIT] = 1'b1;
    end else if (nodata_forward[ack_pick]) begin
      ack_opcode = POP_NODATA_HOME;
    end else if (redirected[ack_pick]) begin
      ack_opcode = POP_ACK_W;
    end else begin
      ack_opcode = POP_ACK;
    end
  end

  assign ack_valid = ack_any;
  assign ack_data = make_response(ack_opcode, home[ack_pick], ack_pick, tracker_index[ack_pick], ack_record, stop_id);
  assign error_lost_write = |lost_write;

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic take_new;
    logic take_local;
    logic checked;
    logic response_here;
    logic fill_done_here;
    logic beat_here;
    logic wbbuf_issued;
    logic wbbuf_done;
    logic completion_sent;
    logic ack_sent;
    logic orphan_now;
    logic finished;

    assign take_new = taken && op_kind == KIND_NEW && !taken_evict && op_index == RTAG_W'(e);
    assign take_local = taken && op_kind != KIND_NEW && op_index == RTAG_W'(e);
    assign checked = checked_valid && checked_index == RTAG_W'(e);
    assign response_here = response_valid && response_known && response_index == RTAG_W'(e);
    assign fill_done_here = fill_done_valid && phase[e] == PHASE_GRANTED && !orphan[e]
                         && cluster_tag[e] == fill_done_tag && !completion_grant[e]
                         && (!grant_data[e] || beats_seen[e] == 2'b11);
    assign fill_done_match[e] = fill_done_here;
    assign beat_here = fill_beat_valid && fill_beat_index == RTAG_W'(e);
    assign wbbuf_issued = wbbuf_valid && wbbuf_ready && wbbuf_pick == RTAG_W'(e);
    assign wbbuf_done = wbbuf_sent_valid && wbbuf_sent_index == RTAG_W'(e);
    assign completion_sent = completion_valid && completion_ready && completion_pick == RTAG_W'(e);
    assign ack_sent = ack_valid && ack_ready && ack_pick == RTAG_W'(e);
    assign orphan_now = orphan[e] || link_reset;
    assign finished = !ack_pending[e] && !writeback_give_up[e] && !nodata_forward[e] && !completion_done[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[e] <= PHASE_FREE;
        opcode[e] <= '0;
        line[e] <= '0;
        cluster_tag[e] <= '0;
        home[e] <= '0;
        retry_count[e] <= '0;
        tracker_index[e] <= '0;
        orphan[e] <= 1'b0;
        stale[e] <= 1'b0;
        upgrade_lost[e] <= 1'b0;
        grant_exclusive[e] <= 1'b0;
        grant_data[e] <= 1'b0;
        grant_supplied[e] <= 1'b0;
        beats_seen[e] <= '0;
        redirected[e] <= 1'b0;
        snapshot[e] <= '0;
        fill_way[e] <= '0;
        fill_state[e] <= '0;
        completion_grant[e] <= 1'b0;
        completion_done[e] <= 1'b0;
        ack_pending[e] <= 1'b0;
        writeback_give_up[e] <= 1'b0;
        nodata_seen[e] <= 1'b0;
        nodata_forward[e] <= 1'b0;
        then_wait[e] <= 1'b0;
        lost_write[e] <= 1'b0;
        wbbuf_pending[e] <= 1'b0;
        write_done_seen[e] <= 1'b0;
      end else if (take_new) begin
        phase[e] <= PHASE_CHECK;
        opcode[e] <= op_flit[REQ_OP_HI:REQ_OP_LO];
        line[e] <= op_flit[REQ_ADDR_HI:REQ_ADDR_LO];
        cluster_tag[e] <= op_cluster_tag;
        home[e] <= op_home;
        retry_count[e] <= '0;
        orphan[e] <= 1'b0;
        stale[e] <= 1'b0;
        upgrade_lost[e] <= 1'b0;
        beats_seen[e] <= '0;
        redirected[e] <= 1'b0;
        completion_grant[e] <= 1'b0;
        completion_done[e] <= 1'b0;
        ack_pending[e] <= 1'b0;
        writeback_give_up[e] <= 1'b0;
        nodata_seen[e] <= 1'b0;
        nodata_forward[e] <= 1'b0;
        then_wait[e] <= 1'b0;
        lost_write[e] <= 1'b0;
        wbbuf_pending[e] <= 1'b0;
        write_done_seen[e] <= 1'b0;
      end else begin
        lost_write[e] <= 1'b0;
        if (link_reset && phase[e] != PHASE_FREE) begin
          orphan[e] <= 1'b1;
        end
        // A met count follows the answers while the completion waits for the port, because
        // the counts are compared modulo 64 and answers running 32 ahead would wrap
        if ((completion_grant[e] || completion_done[e]) && count_met[e]) begin
          snapshot[e] <= snoops_answered;
        end
        if (completion_grant[e] && (wbbuf_waiting || wbbuf_waiting_last)) begin
          snapshot[e] <= snoops_sent;
        end

        // Snoop effects, and an upgrade rewritten as its snoop leg passes here or, at
        // the line's home, as it is ordered here
        if (mark_stale[e]) begin
          stale[e] <= 1'b1;
        end
        if (mark_upgrade_lost[e]) begin
          upgrade_lost[e] <= 1'b1;
        end
        if (d_own_upgrade && d_own_tag == RTAG_W'(e) && upgrade_lost[e]) begin
          opcode[e] <= ROP_RDX;
        end

        // Fill beats
        if (beat_here) begin
          beats_seen[e] <= beats_seen[e] | (fill_beat ? 2'b10 : 2'b01);
          if (fill_redirected) begin
            redirected[e] <= 1'b1;
          end
        end

        // A supplier's NODATA goes on to the home once the grant has named the entry
        if (response_here && response_opcode == POP_NODATA) begin
          nodata_seen[e] <= 1'b1;
          if (phase[e] == PHASE_GRANTED) begin
            nodata_forward[e] <= 1'b1;
          end
        end

        // What the ACK path sent
        if (ack_sent) begin
          if (writeback_give_up[e]) begin
            writeback_give_up[e] <= 1'b0;
          end else if (nodata_forward[e]) begin
            nodata_forward[e] <= 1'b0;
          end else begin
            ack_pending[e] <= 1'b0;
          end
        end
        if (completion_sent || link_reset) begin
          completion_done[e] <= 1'b0;
        end

        case (phase[e])
          PHASE_CHECK: begin
            if (checked) begin
              if (checked_send) begin
                phase[e] <= PHASE_WAIT;
                if (checked_as_rdx) begin
                  opcode[e] <= ROP_RDX;
                end
              end else if (opcode[e] == ROP_WB && !orphan_now) begin
                phase[e] <= PHASE_FINISH;
                completion_done[e] <= 1'b1;
                snapshot[e] <= snoops_sent;
                then_wait[e] <= 1'b0;
              end else begin
                phase[e] <= PHASE_FREE;
              end
            end
          end

          PHASE_SEND: begin
            if (take_local) begin
              phase[e] <= PHASE_WAIT;
              if (upgrade_lost[e]) begin
                opcode[e] <= ROP_RDX;
              end
            end
          end

          PHASE_WAIT: begin
            if (response_here && response_opcode != POP_NODATA) begin
              tracker_index[e] <= response_data[RSP_IDX_HI:RSP_IDX_LO];
              case (response_opcode)
                POP_RETRY: begin
                  phase[e] <= PHASE_SEND;
                  retry_count[e] <= (retry_count[e] == 2'd3) ? 2'd3 : retry_count[e] + 2'd1;
                end
                POP_GNT_S, POP_GNT_E, POP_GNT_U: begin
                  phase[e] <= PHASE_GRANTED;
                  grant_exclusive[e] <= response_opcode != POP_GNT_S;
                  grant_data[e] <= response_opcode != POP_GNT_U;
                  grant_supplied[e] <= response_data[RSP_REC_LO + REC_SUPPLIED];
                  snapshot[e] <= snoops_sent;
                  completion_grant[e] <= !orphan_now;
                  nodata_forward[e] <= nodata_seen[e];
                end
                POP_WB_GO: begin
                  // A stale or orphaned writeback gives its data up under the entry. The
                  // cluster of a stale one still waits for its WB_DONE.
                  if (orphan_now || stale[e]) begin
                    phase[e] <= PHASE_FINISH;
                    writeback_give_up[e] <= 1'b1;
                    lost_write[e] <= orphan_now;
                    then_wait[e] <= 1'b1;
                    completion_done[e] <= !orphan_now;
                    snapshot[e] <= snoops_sent;
                  end else begin
                    phase[e] <= PHASE_WB_DATA;
                    wbbuf_pending[e] <= 1'b1;
                  end
                end
                default: begin
                  phase[e] <= orphan_now ? PHASE_FREE : PHASE_FINISH;
                  completion_done[e] <= !orphan_now;
                  snapshot[e] <= snoops_sent;
                  then_wait[e] <= 1'b0;
                end
              endcase
            end
          end

          PHASE_GRANTED: begin
            if (completion_sent || link_reset) begin
              completion_grant[e] <= 1'b0;
            end
            if (fill_done_here) begin
              phase[e] <= PHASE_TAG_WRITE;
              fill_way[e] <= fill_done_way;
              fill_state[e] <= fill_done_state;
            end else if (orphan[e] && (!grant_data[e] || beats_seen[e] == 2'b11)) begin
              phase[e] <= PHASE_FINISH;
              ack_pending[e] <= 1'b1;
              then_wait[e] <= redirected[e];
            end
          end

          PHASE_TAG_WRITE: begin
            if (take_local || orphan_now) begin
              phase[e] <= PHASE_FINISH;
              ack_pending[e] <= 1'b1;
              then_wait[e] <= 1'b0;
            end
          end

          // The notice of beats that left just before the link went down arrives a
          // cycle late, so a writeback gives its data up one cycle into the reset, and
          // not while a committed second beat still waits to leave.
          PHASE_WB_DATA: begin
            if (wbbuf_issued || link_reset) begin
              wbbuf_pending[e] <= 1'b0;
            end
            if (wbbuf_done) begin
              phase[e] <= PHASE_FINISH;
              completion_done[e] <= !orphan_now;
              snapshot[e] <= snoops_sent;
              then_wait[e] <= 1'b1;
            end else if (orphan[e] && !data_carried) begin
              phase[e] <= PHASE_FINISH;
              writeback_give_up[e] <= 1'b1;
              lost_write[e] <= 1'b1;
              then_wait[e] <= 1'b1;
            end
          end

          PHASE_FINISH: begin
            if (response_here && response_opcode == POP_WR_DONE && then_wait[e]) begin
              write_done_seen[e] <= 1'b1;
            end
            if (finished) begin
              phase[e] <= (then_wait[e] && !write_done_seen[e]
                           && !(response_here && response_opcode == POP_WR_DONE)) ? PHASE_WRITE_WAIT : PHASE_FREE;
            end
          end

          PHASE_WRITE_WAIT: begin
            if (response_here && response_opcode == POP_WR_DONE) begin
              phase[e] <= PHASE_FREE;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    idle = !new_valid && !op_valid && !taken_evict && !l1_evict && !check_evict;
    for (int e = 0; e < DEPTH; e++) begin
      if (phase[e] != PHASE_FREE) begin
        idle = 1'b0;
      end
    end
  end

endmodule
