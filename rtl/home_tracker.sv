// Home tracker: the transactions that this stop orders as home of their lines.
// In stage D every ordering-leg request for this home is compared against all entries,
// and in the same cycle it is ordered in its reserved entry or in the lowest free one,
// or dropped, or retried, and the entries are written. The stage D address register is
// replicated so that each copy drives eight entries, and the free entry for the next
// allocation is chosen a cycle early from the registered busy flags. Entries then take
// the final record, send the grant and the memory commands, follow the write data and
// complete on ACK, ACK_W or MEM_ACK. A WR_DONE waits in a queue of its own, so that its
// entry is free before it is sent.
module home_tracker
  import bayamo_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Configuration and link
  input  logic [STOP_W-1:0]    stop_id,
  input  logic                 hold,
  input  logic                 link_ok,
  input  logic                 command_hold,
  input  logic                 link_reset,

  // Stage D registers, loaded in every cycle from the flit that may enter stage D
  input  logic [REQ_W-1:0]     i_flit,

  // Stage D decision
  input  logic                 d_order_valid,
  input  logic                 d_lost_upgrade,
  input  logic                 d_home_snoop_valid,
  output logic                 d_ordered,
  output logic                 d_consumed,
  output logic                 d_home_found,
  output logic [TRK_IDX_W-1:0] d_home_index,
  output logic [1:0]           d_retry_count,
  output logic                 reserved_for_this_requester,
  output logic                 match_releasing,
  output logic                 reserved_match,
  input  logic                 may_take_reserved,
  output logic                 response_space,

  // Final record at the end of the snoop leg
  input  logic                 final_valid,
  input  logic [TRK_IDX_W-1:0] final_index,
  input  logic [REC_W-1:0]     final_record,

  // Responses that reach this home, by tracker index
  input  logic                 ack_valid,
  input  logic                 ack_write_valid,
  input  logic                 nodata_valid,
  input  logic                 nodata_writeback,
  input  logic [TRK_IDX_W-1:0] response_index,

  // Write data that reaches this home, matched by source stop and tag
  input  logic [STOP_W-1:0]    write_source,
  input  logic [RTAG_W-1:0]    write_tag,
  output logic                 write_match,
  output logic [TRK_IDX_W-1:0] write_match_index,
  input  logic [TRK_IDX_W-1:0] write_index,
  input  logic                 write_seen,
  input  logic                 write_lost,
  input  logic                 write_taken,
  input  logic                 write_beat,
  output logic                 write_given_up,

  // Memory commands
  output logic                 command_valid,
  input  logic                 command_ready,
  output logic [2:0]           command_opcode,
  output logic [LINE_W-1:0]    command_line,
  output logic [STOP_W-1:0]    command_requester,
  output logic [RTAG_W-1:0]    command_tag,
  output logic [TRK_IDX_W-1:0] command_tracker_index,
  input  logic                 memory_read_done,
  input  logic [TRK_IDX_W-1:0] memory_read_index,
  input  logic                 memory_ack,
  input  logic [TRK_IDX_W-1:0] memory_ack_index,

  // Responses sent by this home
  output logic                 response_valid,
  input  logic                 response_ready,
  output logic [RSP_W-1:0]     response_data,

  // Status and events
  output logic                 idle,
  output logic                 event_ordered,
  output logic                 event_retry,
  output logic                 error_lost_write,
  output logic                 error_unexpected
);

  localparam int COPIES = (DEPTH + 7) / 8;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int FIFO_DEPTH = 4;

  // Stage D registers. Each address copy feeds eight entries.
  logic [COPIES-1:0][LINE_W-1:0] d_line_copy;
  logic [COPIES-1:0][STOP_W-1:0] d_stop_copy;
  logic [STOP_W-1:0]             d_stop;
  logic                          d_writeback;
  logic [RTAG_W-1:0]             d_tag;
  logic [3:0]                    d_opcode;
  logic                          d_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_line_copy <= '0;
      d_stop_copy <= '0;
      d_stop <= '0;
      d_writeback <= 1'b0;
      d_tag <= '0;
      d_opcode <= '0;
      d_retry_count <= '0;
      d_stale <= 1'b0;
    end else begin
      for (int copy = 0; copy < COPIES; copy++) begin
        d_line_copy[copy] <= i_flit[REQ_ADDR_HI:REQ_ADDR_LO];
        d_stop_copy[copy] <= i_flit[REQ_STOP_HI:REQ_STOP_LO];
      end
      d_writeback <= i_flit[REQ_OP_HI:REQ_OP_LO] == ROP_WB;
      d_stop <= i_flit[REQ_STOP_HI:REQ_STOP_LO];
      d_tag <= i_flit[REQ_TAG_HI:REQ_TAG_LO];
      d_opcode <= i_flit[REQ_OP_HI:REQ_OP_LO];
      d_retry_count <= i_flit[REQ_RETRY_HI:REQ_RETRY_LO];
      d_stale <= i_flit[REQ_STALE];
    end
  end

  // An upgrade of this stop's own cluster that lost its copy is ordered as RDX. The
  // mark comes from registers of stage D, so it stays off the compare and the decision.
  logic [3:0] d_order_opcode;

  assign d_order_opcode = d_lost_upgrade ? ROP_RDX : d_opcode;

  // The link reset reaches the entries from a register of its own
  logic link_reset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_reset_q <= 1'b0;
    end else begin
      link_reset_q <= link_reset;
    end
  end

  // Entries
  logic [DEPTH-1:0]                 match;
  logic [DEPTH-1:0]                 active;
  logic [DEPTH-1:0]                 reserved;
  logic [DEPTH-1:0]                 reserved_mine;
  logic [DEPTH-1:0]                 releasing;
  logic [DEPTH-1:0]                 busy;
  logic [DEPTH-1:0]                 free_next;
  logic [DEPTH-1:0]                 order;
  logic [DEPTH-1:0]                 join_wait;
  logic [DEPTH-1:0]                 leave_wait;
  logic [DEPTH-1:0]                 release_reservation;
  logic [DEPTH-1:0]                 final_select;
  logic [DEPTH-1:0]                 grant_select;
  logic [DEPTH-1:0]                 read_issue_select;
  logic [DEPTH-1:0]                 write_issue_select;
  logic [DEPTH-1:0]                 read_done_select;
  logic [DEPTH-1:0]                 memory_ack_select;
  logic [DEPTH-1:0]                 ack_select;
  logic [DEPTH-1:0]                 ack_write_select;
  logic [DEPTH-1:0]                 nodata_select;
  logic [DEPTH-1:0]                 nodata_writeback_select;
  logic [DEPTH-1:0]                 write_done_select;
  logic [DEPTH-1:0]                 write_done_pending;
  logic [DEPTH-1:0]                 write_seen_select;
  logic [DEPTH-1:0]                 write_lost_select;
  logic [DEPTH-1:0]                 write_taken_select;
  logic [DEPTH-1:0]                 given_up;
  logic [DEPTH-1:0][LINE_W-1:0]     entry_line;
  logic [DEPTH-1:0][STOP_W-1:0]     entry_stop;
  logic [DEPTH-1:0][RTAG_W-1:0]     entry_tag;
  logic [DEPTH-1:0][3:0]            entry_opcode;
  logic [DEPTH-1:0][REC_W-1:0]      entry_record;
  logic [DEPTH-1:0]                 in_snoop_leg;
  logic [DEPTH-1:0]                 grant_pending;
  logic [DEPTH-1:0]                 ack_expected;
  logic [DEPTH-1:0]                 nodata_expected;
  logic [DEPTH-1:0]                 writeback_nodata_expected;
  logic [DEPTH-1:0]                 read_pending;
  logic [DEPTH-1:0]                 write_pending;
  logic [DEPTH-1:0]                 write_window;
  logic [DEPTH-1:0]                 lost_write;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    tracker_entry u_entry (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .test_enable           (test_enable),
      .d_line                (d_line_copy[e / 8]),
      .d_stop                (d_stop_copy[e / 8]),
      .match                 (match[e]),
      .active                (active[e]),
      .reserved              (reserved[e]),
      .reserved_for_requester(reserved_mine[e]),
      .releasing             (releasing[e]),
      .d_order_valid         (d_order_valid),
      .free_next             (free_next[e]),
      .order                 (order[e]),
      .join_wait             (join_wait[e]),
      .leave_wait            (leave_wait[e]),
      .release_reservation   (release_reservation[e]),
      .d_opcode              (d_order_opcode),
      .d_tag                 (d_tag),
      .final_valid           (final_select[e]),
      .final_record          (final_record),
      .grant_sent            (grant_select[e]),
      .memory_read_issued    (read_issue_select[e]),
      .memory_read_done      (read_done_select[e]),
      .memory_write_issued   (write_issue_select[e]),
      .memory_ack            (memory_ack_select[e]),
      .ack                   (ack_select[e]),
      .ack_write             (ack_write_select[e]),
      .nodata                (nodata_select[e]),
      .nodata_writeback      (nodata_writeback_select[e]),
      .write_done_sent       (write_done_select[e]),
      .write_seen            (write_seen_select[e]),
      .write_lost            (write_lost_select[e]),
      .write_taken           (write_taken_select[e]),
      .write_beat            (write_beat),
      .link_reset            (link_reset_q),
      .busy                  (busy[e]),
      .line                  (entry_line[e]),
      .requester_stop        (entry_stop[e]),
      .requester_tag         (entry_tag[e]),
      .opcode                (entry_opcode[e]),
      .record                (entry_record[e]),
      .in_snoop_leg          (in_snoop_leg[e]),
      .grant_pending         (grant_pending[e]),
      .ack_expected          (ack_expected[e]),
      .nodata_expected       (nodata_expected[e]),
      .writeback_nodata_expected(writeback_nodata_expected[e]),
      .memory_read_pending   (read_pending[e]),
      .memory_write_pending  (write_pending[e]),
      .write_done_pending    (write_done_pending[e]),
      .write_window          (write_window[e]),
      .write_given_up        (given_up[e]),
      .lost_write            (lost_write[e])
    );
  end

  // Entry fields read by a registered index. The index has room for entries beyond the
  // depth, so the fields are padded with zeros up to a power of two.
  localparam int SLOTS = 2 ** INDEX_W;

  logic [SLOTS-1:0]             grant_pending_slot;
  logic [SLOTS-1:0]             write_done_pending_slot;
  logic [SLOTS-1:0]             write_pending_slot;
  logic [SLOTS-1:0]             read_pending_slot;
  logic [SLOTS-1:0]             given_up_slot;
  logic [SLOTS-1:0][LINE_W-1:0] line_slot;
  logic [SLOTS-1:0][STOP_W-1:0] stop_slot;
  logic [SLOTS-1:0][RTAG_W-1:0] tag_slot;
  logic [SLOTS-1:0][3:0]        opcode_slot;
  logic [SLOTS-1:0][REC_W-1:0]  record_slot;

  assign grant_pending_slot = SLOTS'(grant_pending);
  assign write_done_pending_slot = SLOTS'(write_done_pending);
  assign write_pending_slot = SLOTS'(write_pending);
  assign read_pending_slot = SLOTS'(read_pending);
  assign given_up_slot = SLOTS'(given_up);
  assign line_slot = (SLOTS * LINE_W)'(entry_line);
  assign stop_slot = (SLOTS * STOP_W)'(entry_stop);
  assign tag_slot = (SLOTS * RTAG_W)'(entry_tag);
  assign opcode_slot = (SLOTS * 4)'(entry_opcode);
  assign record_slot = (SLOTS * REC_W)'(entry_record);

  // Free entry for the next allocation, chosen a cycle early. An entry freed in this
  // cycle becomes a candidate in the next one.
  logic             free_exists;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] free_second;

  always_comb begin
    free_first = '0;
    free_second = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_first = DEPTH'(1) << e;
      end
      if (!busy[e] && !free_next[e]) begin
        free_second = DEPTH'(1) << e;
      end
    end
  end

  // Order decision. Only one entry can match the line, so a matching entry decides
  // its own join or order from its own state and the reservation check, and only a
  // free entry waits for the OR of all matches.
  logic any_match;
  logic any_reserved_match;
  logic stale_writeback;
  logic blocked;
  logic join_allowed;
  logic decide;
  logic take_reserved;
  logic take_free;

  assign any_match = |match;
  assign any_reserved_match = |(match & reserved);
  assign reserved_for_this_requester = |(match & reserved_mine);

  // For the stepping B hook only: the matched entry is handing on a reservation that a
  // WB_DROP gave up. It enters a kept gate that the base holds closed.
  assign match_releasing = |(match & releasing);

  // For the override flag of stepping B only: a reserved entry matches the line
  assign reserved_match = any_reserved_match;

  assign stale_writeback = d_writeback && d_stale;
  assign blocked = hold || !link_ok;
  assign join_allowed = d_order_valid && !stale_writeback;
  assign decide = join_allowed && !blocked;

  assign take_reserved = any_reserved_match && may_take_reserved;
  assign take_free = !any_match && free_exists;

  // A request retried for the hold bit or a down link still joins the waiting set, and
  // a reservation for it stays, so that the order of the losers survives the drain.
  for (genvar e = 0; e < DEPTH; e++) begin : g_decide
    assign join_wait[e] = join_allowed && match[e] && (active[e] || (reserved[e] && !may_take_reserved));
    assign order[e] = decide && ((match[e] && reserved[e] && may_take_reserved) || (free_next[e] && take_free));
  end

  assign leave_wait = {DEPTH{d_order_valid && stale_writeback}} & match;
  assign release_reservation = leave_wait & reserved_mine;

  assign d_ordered = decide && (take_reserved || take_free);
  assign d_consumed = d_order_valid && !(d_ordered && !d_writeback);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_next <= DEPTH'(1);
      free_exists <= 1'b1;
    end else begin
      if (decide && take_free) begin
        free_next <= free_second;
        free_exists <= |free_second;
      end else begin
        free_next <= free_first;
        free_exists <= |free_first;
      end
    end
  end

  // Entry of a snoop leg that returns to this home
  always_comb begin
    d_home_found = 1'b0;
    d_home_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (match[e] && active[e] && in_snoop_leg[e]) begin
        d_home_found = d_home_snoop_valid;
        d_home_index = TRK_IDX_W'(e);
      end
    end
  end

  // Responses decided in stage D: RETRY, WB_DROP and WB_GO
  logic [TRK_IDX_W-1:0]  order_index;
  logic                  fifo_push;
  logic [RSP_W-1:0]      fifo_push_data;
  logic [3:0]            d_response_opcode;
  logic [RSP_W-1:0]      fifo_data [FIFO_DEPTH];
  logic [1:0]            fifo_head;
  logic [1:0]            fifo_tail;
  logic [2:0]            fifo_count;
  logic                  fifo_pop;

  // The index of an order is taken from the match or from the free entry, both known
  // before the decision, so the decision only selects between them.
  logic [TRK_IDX_W-1:0] match_index;
  logic [TRK_IDX_W-1:0] free_index;

  always_comb begin
    match_index = '0;
    free_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (match[e]) begin
        match_index = TRK_IDX_W'(e);
      end
      if (free_next[e]) begin
        free_index = TRK_IDX_W'(e);
      end
    end
  end

  assign order_index = take_reserved ? match_index : free_index;

  always_comb begin
    if (stale_writeback) begin
      d_response_opcode = POP_WB_DROP;
    end else if (d_ordered) begin
      d_response_opcode = POP_WB_GO;
    end else begin
      d_response_opcode = POP_RETRY;
    end
  end

  assign fifo_push = d_consumed;
  assign fifo_push_data = make_response(d_response_opcode, d_stop, d_tag, d_ordered ? order_index : '0, '0, stop_id);
  assign response_space = fifo_count <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
        fifo_data[slot] <= '0;
      end
    end else begin
      if (fifo_push) begin
        fifo_data[fifo_tail] <= fifo_push_data;
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // Grant of an entry whose final record is in, in rotating order of the entries so
  // that no entry waits behind lower ones for ever. The choice is registered and checked
  // again when the grant is sent.
  logic                 grant_any;
  logic [TRK_IDX_W-1:0] grant_next;
  logic                 grant_above_any;
  logic [TRK_IDX_W-1:0] grant_above;
  logic [TRK_IDX_W-1:0] grant_lowest;
  logic [TRK_IDX_W-1:0] grant_turn;
  logic                 grant_chosen;
  logic [TRK_IDX_W-1:0] grant_index;
  logic                 grant_ready;
  logic [3:0]           grant_opcode;
  logic [REC_W-1:0]     grant_record;

  always_comb begin
    grant_any = 1'b0;
    grant_lowest = '0;
    grant_above_any = 1'b0;
    grant_above = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (grant_pending[e]) begin
        grant_any = 1'b1;
        grant_lowest = TRK_IDX_W'(e);
        if (TRK_IDX_W'(e) >= grant_turn) begin
          grant_above_any = 1'b1;
          grant_above = TRK_IDX_W'(e);
        end
      end
    end
  end

  assign grant_next = grant_above_any ? grant_above : grant_lowest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_chosen <= 1'b0;
      grant_index <= '0;
    end else begin
      grant_chosen <= grant_any;
      grant_index <= grant_next;
    end
  end

  assign grant_ready = grant_chosen && grant_pending_slot[grant_index[INDEX_W-1:0]];
  assign grant_record = record_slot[grant_index[INDEX_W-1:0]];

  always_comb begin
    case (opcode_slot[grant_index[INDEX_W-1:0]])
      ROP_UPG: grant_opcode = grant_record[REC_SUPPLIED] ? POP_GNT_E : POP_GNT_U;
      ROP_RDX: grant_opcode = POP_GNT_E;
      default: grant_opcode = (grant_record[REC_SUPPLIED] || grant_record[REC_SHARED]) ? POP_GNT_S : POP_GNT_E;
    endcase
  end

  // WR_DONE of the lowest entry whose memory write is over, chosen a cycle ahead. The
  // entry is freed once its WR_DONE is queued, so that a WR_DONE waiting for the
  // response port never holds tracker entries.
  localparam int DONE_DEPTH = 8;
  localparam int DONE_W = STOP_W + RTAG_W + TRK_IDX_W;

  logic                 done_any;
  logic [TRK_IDX_W-1:0] done_next;
  logic                 done_chosen;
  logic [TRK_IDX_W-1:0] done_index;
  logic                 done_ready;
  logic                 done_push;
  logic                 done_pop;
  logic                 done_full;
  logic                 done_first;
  logic [DONE_W-1:0]    done_data [DONE_DEPTH];
  logic [2:0]           done_head;
  logic [2:0]           done_tail;
  logic [3:0]           done_count;
  logic [STOP_W-1:0]    done_stop;
  logic [RTAG_W-1:0]    done_tag;
  logic [TRK_IDX_W-1:0] done_entry;

  always_comb begin
    done_any = 1'b0;
    done_next = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (write_done_pending[e]) begin
        done_any = 1'b1;
        done_next = TRK_IDX_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_chosen <= 1'b0;
      done_index <= '0;
    end else begin
      done_chosen <= done_any;
      done_index <= done_next;
    end
  end

  assign done_ready = done_chosen && write_done_pending_slot[done_index[INDEX_W-1:0]];
  assign done_full = done_count == 4'(DONE_DEPTH);
  assign done_push = done_ready && !done_full;
  assign {done_stop, done_tag, done_entry} = done_data[done_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_head <= '0;
      done_tail <= '0;
      done_count <= '0;
      for (int slot = 0; slot < DONE_DEPTH; slot++) begin
        done_data[slot] <= '0;
      end
    end else begin
      if (done_push) begin
        done_data[done_tail] <= {stop_slot[done_index[INDEX_W-1:0]], tag_slot[done_index[INDEX_W-1:0]], done_index};
        done_tail <= done_tail + 3'd1;
      end
      if (done_pop) begin
        done_head <= done_head + 3'd1;
      end
      done_count <= done_count + 4'(done_push) - 4'(done_pop);
    end
  end

  // Response output register. Stage D answers, grants and WR_DONE take turns, the queue
  // served last going to the back. A full WR_DONE queue goes first, because the entries
  // behind it stay busy until their WR_DONE is queued.
  localparam logic [1:0] TURN_ANSWER = 2'd0;
  localparam logic [1:0] TURN_GRANT = 2'd1;
  localparam logic [1:0] TURN_DONE = 2'd2;

  logic       response_load;
  logic       fifo_wants;
  logic       done_wants;
  logic       fifo_first;
  logic       grant_first;
  logic [1:0] response_turn;

  assign response_load = !response_valid || response_ready;
  assign fifo_wants = fifo_count != 3'd0;
  assign done_wants = done_count != 4'd0;

  always_comb begin
    fifo_first = 1'b0;
    grant_first = 1'b0;
    done_first = 1'b0;
    if (done_full) begin
      done_first = 1'b1;
    end else case (response_turn)
      TURN_GRANT: begin
        grant_first = grant_ready;
        done_first = !grant_ready && done_wants;
        fifo_first = !grant_ready && !done_wants && fifo_wants;
      end
      TURN_DONE: begin
        done_first = done_wants;
        fifo_first = !done_wants && fifo_wants;
        grant_first = !done_wants && !fifo_wants && grant_ready;
      end
      default: begin
        fifo_first = fifo_wants;
        grant_first = !fifo_wants && grant_ready;
        done_first = !fifo_wants && !grant_ready && done_wants;
      end
    endcase
  end

  assign fifo_pop = response_load && fifo_first;
  assign done_pop = response_load && done_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
      response_turn <= TURN_ANSWER;
      grant_turn <= '0;
    end else if (response_load) begin
      if (fifo_first) begin
        response_valid <= 1'b1;
        response_data <= fifo_data[fifo_head];
        response_turn <= TURN_GRANT;
      end else if (grant_first) begin
        response_valid <= 1'b1;
        response_data <= make_response(grant_opcode, stop_slot[grant_index[INDEX_W-1:0]], tag_slot[grant_index[INDEX_W-1:0]],
                                       grant_index, grant_record, stop_id);
        response_turn <= TURN_DONE;
        grant_turn <= grant_index + TRK_IDX_W'(1);
      end else if (done_first) begin
        response_valid <= 1'b1;
        response_data <= make_response(POP_WR_DONE, done_stop, done_tag, done_entry, '0, stop_id);
        response_turn <= TURN_ANSWER;
      end else begin
        response_valid <= 1'b0;
      end
    end
  end

  assign grant_select = {DEPTH{response_load && grant_first}} & (DEPTH'(1) << grant_index);
  assign write_done_select = {DEPTH{done_push}} & (DEPTH'(1) << done_index);

  // Memory commands, writes first. The choice of entry is registered, and an entry
  // whose command was issued in the cycle before is checked again. None goes out while
  // the link is down, or while a beat from before a link reset still waits to leave.
  logic                 write_any;
  logic [TRK_IDX_W-1:0] write_pick;
  logic                 read_any;
  logic [TRK_IDX_W-1:0] read_pick;
  logic                 pick_valid;
  logic                 pick_write;
  logic [TRK_IDX_W-1:0] command_pick;
  logic                 pick_still_pending;
  logic                 command_taken;

  always_comb begin
    write_any = 1'b0;
    write_pick = '0;
    read_any = 1'b0;
    read_pick = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (write_pending[e]) begin
        write_any = 1'b1;
        write_pick = TRK_IDX_W'(e);
      end
      if (read_pending[e]) begin
        read_any = 1'b1;
        read_pick = TRK_IDX_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_write <= 1'b0;
      command_pick <= '0;
    end else begin
      pick_valid <= write_any || read_any;
      pick_write <= write_any;
      command_pick <= write_any ? write_pick : read_pick;
    end
  end

  assign pick_still_pending = pick_write ? write_pending_slot[command_pick[INDEX_W-1:0]]
                                         : read_pending_slot[command_pick[INDEX_W-1:0]];
  assign command_valid = link_ok && !command_hold && !link_reset && pick_valid && pick_still_pending;
  assign command_opcode = pick_write ? SOP_MEM_WR : SOP_MEM_RD;
  assign command_line = line_slot[command_pick[INDEX_W-1:0]];
  assign command_requester = stop_slot[command_pick[INDEX_W-1:0]];
  assign command_tag = tag_slot[command_pick[INDEX_W-1:0]];
  assign command_tracker_index = command_pick;
  assign command_taken = command_valid && command_ready;

  assign write_issue_select = {DEPTH{command_taken && pick_write}} & (DEPTH'(1) << command_pick);
  assign read_issue_select = {DEPTH{command_taken && !pick_write}} & (DEPTH'(1) << command_pick);

  // Events by index
  assign final_select = {DEPTH{final_valid}} & (DEPTH'(1) << final_index);
  assign read_done_select = {DEPTH{memory_read_done}} & (DEPTH'(1) << memory_read_index);
  assign memory_ack_select = {DEPTH{memory_ack}} & (DEPTH'(1) << memory_ack_index);
  assign write_seen_select = {DEPTH{write_seen}} & (DEPTH'(1) << write_index);
  assign write_lost_select = {DEPTH{write_lost}} & (DEPTH'(1) << write_index);
  assign write_taken_select = {DEPTH{write_taken}} & (DEPTH'(1) << write_index);
  assign write_given_up = given_up_slot[write_index[INDEX_W-1:0]];

  // Responses by index. One that its entry's state does not expect, or that names no
  // entry, is dropped and flagged.
  logic [DEPTH-1:0] response_entry;
  logic [DEPTH-1:0] response_taken;

  assign response_entry = DEPTH'(1) << response_index;
  assign ack_select = {DEPTH{ack_valid}} & response_entry & ack_expected;
  assign ack_write_select = {DEPTH{ack_write_valid}} & response_entry & ack_expected;
  assign nodata_select = {DEPTH{nodata_valid && !nodata_writeback}} & response_entry & nodata_expected;
  assign nodata_writeback_select = {DEPTH{nodata_valid && nodata_writeback}} & response_entry & writeback_nodata_expected;
  assign response_taken = ack_select | ack_write_select | nodata_select | nodata_writeback_select;

  // Write data match. A requester frees its ring tag once the ACK of a read is queued,
  // so a writeback under the same tag can reach this home while that ACK is still on the
  // ring and the read's entry still takes write data. A writeback entry therefore wins
  // over any other entry that matches.
  logic [DEPTH-1:0] write_hit;
  logic [DEPTH-1:0] writeback_hit;
  logic [DEPTH-1:0] write_chosen;

  for (genvar e = 0; e < DEPTH; e++) begin : g_write_match
    assign write_hit[e] = write_window[e] && entry_stop[e] == write_source && entry_tag[e] == write_tag;
    assign writeback_hit[e] = write_hit[e] && entry_opcode[e] == ROP_WB;
  end

  assign write_chosen = |writeback_hit ? writeback_hit : write_hit;

  always_comb begin
    write_match = |write_hit;
    write_match_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (write_chosen[e]) begin
        write_match_index = TRK_IDX_W'(e);
      end
    end
  end

  // Status and events
  assign idle = !(|active) && done_count == 4'd0;
  assign event_ordered = d_ordered;
  assign event_retry = d_order_valid && !d_ordered && !stale_writeback;
  assign error_lost_write = |lost_write;
  assign error_unexpected = (ack_valid || ack_write_valid || nodata_valid) && !(|response_taken);

endmodule
