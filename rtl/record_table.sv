// Record table: outcome records of snoop-leg requests whose record trails them.
// A slot is reserved when a snoop-leg request is taken at the ring input (and written
// one cycle later, before any record can arrive for it), and stage D decides whether
// the request keeps its record attached (the slot is released) or leaves without it. The slot then merges the upstream record, which is matched by
// requester stop and tag, with this stop's own outcome. Once the request has been
// accepted by the next stop, the merged record moves to the REC queue and the slot is
// freed, or at the home it goes to the tracker as the final record. The queue sends the
// RECs oldest first, so that slots do not wait for response slots.
module record_table
  import bayamo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STOP_W-1:0]    stop_id,

  // Reservation at the ring input
  input  logic                 reserve,
  input  logic [STOP_W-1:0]    reserve_requester,
  input  logic [RTAG_W-1:0]    reserve_tag,
  output logic [REC_IDX_W-1:0] free_index,
  output logic                 space,

  // Stage D decision, applied one cycle later
  input  logic                 resolve_valid,
  input  logic [REC_IDX_W-1:0] resolve_slot,
  input  logic                 resolve_release,
  input  logic                 resolve_attached,
  input  logic [REC_W-1:0]     resolve_record,
  input  logic                 resolve_home,
  input  logic [TRK_IDX_W-1:0] resolve_tracker_index,

  // Own outcome from stage L2
  input  logic                 own_valid,
  input  logic [REC_IDX_W-1:0] own_slot,
  input  logic [REC_W-1:0]     own_record,

  // Upstream record from the response input
  input  logic                 upstream_valid,
  input  logic [STOP_W-1:0]    upstream_requester,
  input  logic [RTAG_W-1:0]    upstream_tag,
  input  logic [REC_W-1:0]     upstream_record,
  output logic                 upstream_match,

  // Request accepted by the next stop
  input  logic                 accepted_valid,
  input  logic [REC_IDX_W-1:0] accepted_slot,

  // Merged record to the next stop
  output logic                 rec_valid,
  input  logic                 rec_ready,
  output logic [RSP_W-1:0]     rec_data,

  // Final record to the home tracker
  output logic                 final_valid,
  input  logic                 final_ready,
  output logic [TRK_IDX_W-1:0] final_index,
  output logic [REC_W-1:0]     final_record
);

  logic [REC_DEPTH-1:0]                 used;
  logic [REC_DEPTH-1:0]                 resolved;
  logic [REC_DEPTH-1:0]                 to_home;
  logic [REC_DEPTH-1:0]                 upstream_done;
  logic [REC_DEPTH-1:0]                 own_done;
  logic [REC_DEPTH-1:0]                 downstream_done;
  logic [REC_DEPTH-1:0][STOP_W-1:0]     requester;
  logic [REC_DEPTH-1:0][RTAG_W-1:0]     tag;
  logic [REC_DEPTH-1:0][REC_W-1:0]      record;
  logic [REC_DEPTH-1:0][TRK_IDX_W-1:0]  tracker_index;
  logic [REC_DEPTH-1:0]                 upstream_hit;
  logic [REC_DEPTH-1:0]                 complete;
  logic [REC_DEPTH-1:0]                 send_ready;
  logic [REC_DEPTH-1:0]                 home_ready;
  logic [REC_DEPTH-1:0]                 freed;
  logic [REC_IDX_W:0]                   free_count;
  logic                                 send_any;
  logic [REC_IDX_W-1:0]                 send_index;
  logic                                 home_any;
  logic [REC_IDX_W-1:0]                 home_index;
  logic                                 hand_over;
  logic                                 home_taken;

  // Reservation taken at the ring input, written into its slot one cycle later
  logic                 reserve_q;
  logic [REC_IDX_W-1:0] reserve_index_q;
  logic [STOP_W-1:0]    reserve_requester_q;
  logic [RTAG_W-1:0]    reserve_tag_q;
  logic [REC_DEPTH-1:0] taken_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_q <= 1'b0;
      reserve_index_q <= '0;
      reserve_requester_q <= '0;
      reserve_tag_q <= '0;
    end else begin
      reserve_q <= reserve;
      reserve_index_q <= free_index;
      reserve_requester_q <= reserve_requester;
      reserve_tag_q <= reserve_tag;
    end
  end

  assign taken_slots = used | (reserve_q ? (REC_DEPTH'(1) << reserve_index_q) : '0);

  // Lowest free slot
  always_comb begin
    free_index = '0;
    for (int slot = REC_DEPTH - 1; slot >= 0; slot--) begin
      if (!taken_slots[slot]) begin
        free_index = REC_IDX_W'(slot);
      end
    end
  end

  // Two free slots now leave one for the next cycle after a reservation in this one
  always_comb begin
    free_count = '0;
    for (int slot = 0; slot < REC_DEPTH; slot++) begin
      free_count = free_count + (REC_IDX_W + 1)'(!taken_slots[slot]);
    end
  end

  assign space = free_count >= (REC_IDX_W + 1)'(2);

  // Upstream record match
  for (genvar slot = 0; slot < REC_DEPTH; slot++) begin : g_match
    assign upstream_hit[slot] = upstream_valid && used[slot] && !upstream_done[slot]
                             && requester[slot] == upstream_requester && tag[slot] == upstream_tag;
    assign complete[slot] = used[slot] && resolved[slot] && upstream_done[slot] && own_done[slot];
    assign send_ready[slot] = complete[slot] && !to_home[slot] && downstream_done[slot];
    assign home_ready[slot] = complete[slot] && to_home[slot];
  end

  assign upstream_match = |upstream_hit;

  // One slot a cycle moves to the REC queue: the first ready slot at or after the one
  // behind the last slot moved, so that no slot waits behind a train of lower ones.
  // Final records go lowest first, since the tracker takes one in every cycle.
  logic [REC_IDX_W-1:0] send_turn;
  logic                 send_above_any;
  logic [REC_IDX_W-1:0] send_above;
  logic [REC_IDX_W-1:0] send_lowest;

  always_comb begin
    send_any = 1'b0;
    send_lowest = '0;
    send_above_any = 1'b0;
    send_above = '0;
    home_any = 1'b0;
    home_index = '0;
    for (int slot = REC_DEPTH - 1; slot >= 0; slot--) begin
      if (send_ready[slot]) begin
        send_any = 1'b1;
        send_lowest = REC_IDX_W'(slot);
        if (REC_IDX_W'(slot) >= send_turn) begin
          send_above_any = 1'b1;
          send_above = REC_IDX_W'(slot);
        end
      end
      if (home_ready[slot]) begin
        home_any = 1'b1;
        home_index = REC_IDX_W'(slot);
      end
    end
  end

  assign send_index = send_above_any ? send_above : send_lowest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_turn <= '0;
    end else if (hand_over) begin
      send_turn <= send_index + REC_IDX_W'(1);
    end
  end

  // REC queue
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_W = STOP_W + RTAG_W + REC_W;

  logic [QUEUE_DEPTH-1:0][QUEUE_W-1:0] queue_entry;
  logic [QUEUE_PTR_W-1:0]              queue_head;
  logic [QUEUE_PTR_W-1:0]              queue_tail;
  logic [QUEUE_PTR_W:0]                queue_count;
  logic                                queue_pop;
  logic [STOP_W-1:0]                   queue_requester;
  logic [RTAG_W-1:0]                   queue_tag;
  logic [REC_W-1:0]                    queue_record;

  // A full queue leaves the ready slots waiting in the table
  assign hand_over = send_any && queue_count != (QUEUE_PTR_W + 1)'(QUEUE_DEPTH);
  assign queue_pop = rec_valid && rec_ready;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_entry[entry] <= '0;
      end else if (hand_over && queue_tail == QUEUE_PTR_W'(entry)) begin
        queue_entry[entry] <= {requester[send_index], tag[send_index], record[send_index]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (hand_over) begin
        queue_tail <= queue_tail == QUEUE_PTR_W'(QUEUE_DEPTH - 1) ? '0 : queue_tail + QUEUE_PTR_W'(1);
      end
      if (queue_pop) begin
        queue_head <= queue_head == QUEUE_PTR_W'(QUEUE_DEPTH - 1) ? '0 : queue_head + QUEUE_PTR_W'(1);
      end
      queue_count <= queue_count + (QUEUE_PTR_W + 1)'(hand_over) - (QUEUE_PTR_W + 1)'(queue_pop);
    end
  end

  // Outputs
  assign {queue_requester, queue_tag, queue_record} = queue_entry[queue_head];
  assign rec_valid = queue_count != '0;
  assign rec_data = make_response(POP_REC, queue_requester, queue_tag, '0, queue_record, stop_id);

  assign final_valid = home_any;
  assign final_index = tracker_index[home_index];
  assign final_record = record[home_index];
  assign home_taken = home_any && final_ready;

  // Slots
  for (genvar slot = 0; slot < REC_DEPTH; slot++) begin : g_slot
    logic reserve_here;
    logic resolve_here;
    logic own_here;
    logic accepted_here;

    assign reserve_here = reserve_q && reserve_index_q == REC_IDX_W'(slot);
    assign resolve_here = resolve_valid && resolve_slot == REC_IDX_W'(slot);
    assign own_here = own_valid && own_slot == REC_IDX_W'(slot);
    assign accepted_here = accepted_valid && accepted_slot == REC_IDX_W'(slot);
    assign freed[slot] = (hand_over && send_index == REC_IDX_W'(slot))
                      || (home_taken && home_index == REC_IDX_W'(slot))
                      || (resolve_here && resolve_release);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[slot] <= 1'b0;
        resolved[slot] <= 1'b0;
        to_home[slot] <= 1'b0;
        upstream_done[slot] <= 1'b0;
        own_done[slot] <= 1'b0;
        downstream_done[slot] <= 1'b0;
        requester[slot] <= '0;
        tag[slot] <= '0;
        record[slot] <= '0;
        tracker_index[slot] <= '0;
      end else if (reserve_here) begin
        used[slot] <= 1'b1;
        resolved[slot] <= 1'b0;
        to_home[slot] <= 1'b0;
        upstream_done[slot] <= 1'b0;
        own_done[slot] <= 1'b0;
        downstream_done[slot] <= 1'b0;
        requester[slot] <= reserve_requester_q;
        tag[slot] <= reserve_tag_q;
        record[slot] <= '0;
      end else if (freed[slot]) begin
        used[slot] <= 1'b0;
      end else begin
        if (resolve_here) begin
          resolved[slot] <= 1'b1;
          to_home[slot] <= resolve_home;
          tracker_index[slot] <= resolve_tracker_index;
        end
        if ((resolve_here && resolve_attached) || upstream_hit[slot]) begin
          upstream_done[slot] <= 1'b1;
        end
        if (own_here) begin
          own_done[slot] <= 1'b1;
        end
        if (accepted_here) begin
          downstream_done[slot] <= 1'b1;
        end
        // Records merge by OR, since only one stop supplies
        record[slot] <= record[slot]
                      | (resolve_here && resolve_attached ? resolve_record : '0)
                      | (upstream_hit[slot] ? upstream_record : '0)
                      | (own_here ? own_record : '0);
      end
    end
  end

endmodule
