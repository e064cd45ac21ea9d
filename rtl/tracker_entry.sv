// One entry of the home tracker. It follows one transaction from its order to its
// completion, and then frees itself or stays reserved for the next waiting stop. The
// order and retry decisions of stage D write only the ownership flags in their own
// cycle, and the waiting set, last winner and transaction flags follow one cycle later.
// The clock gates open for every request that the entry could take, before the compare
// is known, so the request fields are also written for requests that are not ordered
// here, which a free or reserved entry does not use.
module tracker_entry
  import bayamo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // Stage D compare
  input  logic [LINE_W-1:0]    d_line,
  input  logic [STOP_W-1:0]    d_stop,
  output logic                 match,
  output logic                 active,
  output logic                 reserved,
  output logic                 reserved_for_requester,
  output logic                 releasing,

  // Stage D writes
  input  logic                 d_order_valid,
  input  logic                 free_next,
  input  logic                 order,
  input  logic                 join_wait,
  input  logic                 leave_wait,
  input  logic                 release_reservation,
  input  logic [3:0]           d_opcode,
  input  logic [RTAG_W-1:0]    d_tag,

  // Transaction events
  input  logic                 final_valid,
  input  logic [REC_W-1:0]     final_record,
  input  logic                 grant_sent,
  input  logic                 memory_read_issued,
  input  logic                 memory_read_done,
  input  logic                 memory_write_issued,
  input  logic                 memory_ack,
  input  logic                 ack,
  input  logic                 ack_write,
  input  logic                 nodata,
  input  logic                 nodata_writeback,
  input  logic                 write_done_sent,
  input  logic                 write_seen,
  input  logic                 write_lost,
  input  logic                 write_taken,
  input  logic                 write_beat,
  input  logic                 link_reset,

  // State
  output logic                 busy,
  output logic [LINE_W-1:0]    line,
  output logic [STOP_W-1:0]    requester_stop,
  output logic [RTAG_W-1:0]    requester_tag,
  output logic [3:0]           opcode,
  output logic [REC_W-1:0]     record,
  output logic                 in_snoop_leg,
  output logic                 grant_pending,
  output logic                 ack_expected,
  output logic                 nodata_expected,
  output logic                 writeback_nodata_expected,
  output logic                 memory_read_pending,
  output logic                 memory_write_pending,
  output logic                 write_done_pending,
  output logic                 write_window,
  output logic                 write_given_up,
  output logic                 lost_write
);

  logic                 line_clk;
  logic                 request_clk;
  logic                 owner_clk;
  logic                 transaction_clk;
  logic                 owner_enable;
  logic                 transaction_enable;
  logic [STOPS-1:0]     waiting;
  logic [STOP_W-1:0]    last_winner;
  logic [STOP_W-1:0]    reserved_stop;
  logic [STOPS-1:0]     reserved_bit;
  logic                 held;
  logic                 active_flag;
  logic                 rejoin;
  logic                 memory_write_open;
  logic                 memory_read_out;
  logic                 ack_wait;
  logic                 write_expected;
  logic                 write_done;
  logic                 write_closed;
  logic [1:0]           write_beats;
  logic                 write_over;
  logic                 write_done_sent_flag;
  logic                 needs_write_done;
  logic                 ack_write_seen;
  logic                 owner_changed;
  logic                 release_pending;
  logic                 ordered;
  logic                 joined;
  logic                 left;
  logic                 took_other;
  logic                 was_reserved;
  logic [STOP_W-1:0]    event_stop;
  logic [STOPS-1:0]     event_stop_bit;
  logic [STOPS-1:0]     waiting_joined;
  logic                 done;
  logic                 complete;
  logic                 hand_over;
  logic [STOP_W-1:0]    next_stop;
  logic                 next_found;
  logic                 read_needs_memory;
  logic                 write_lost_now;

  // An entry freed in the cycle in which a stop joined its waiting set is reserved for
  // that stop one cycle later, from registered state. In between it still holds its line
  // as if active, so that every request for the line is retried.
  assign rejoin = joined && !held;
  assign busy = held || rejoin;
  assign active = active_flag || rejoin;

  // Compare
  assign match = busy && line == d_line;
  // A reservation that is being released no longer takes its stop's request, which is
  // retried and joins the waiting set instead.
  assign reserved_for_requester = reserved && !release_pending && reserved_stop == d_stop;
  assign releasing = release_pending;

  // Completion and the release of a reservation wait while the waiting set and the
  // registered choice of the next stop catch up with a decision of the two cycles before.
  // They also wait out a WB_DROP of the same cycle, because the next stop was chosen
  // before its stop left the set and may be that stop.
  assign done = active_flag && !in_snoop_leg && !grant_pending && !memory_read_pending && !memory_read_out
             && !ack_wait && !memory_write_pending && !memory_write_open
             && (!write_expected || write_done) && !write_done_pending
             && (!needs_write_done || write_closed) && (!write_closed || write_over);
  assign complete = done && !owner_changed && !leave_wait;

  // A stop that joins in the cycle of the hand-over is taken up by the rejoin above
  assign hand_over = complete || (release_pending && !owner_changed && !leave_wait);

  // Next waiting stop after the last winner, counting upwards modulo 24: the lowest
  // waiting stop above the last winner, or else the lowest waiting stop. The choice is
  // registered, because its inputs change only through the owner group.
  logic [STOPS-1:0]  above_winner;
  logic [STOPS-1:0]  waiting_above;
  logic [STOP_W-1:0] pick_stop;
  logic              pick_found;

  always_comb begin
    for (int stop = 0; stop < STOPS; stop++) begin
      above_winner[stop] = STOP_W'(stop) > last_winner;
    end
  end

  assign waiting_above = waiting & above_winner;

  always_comb begin
    pick_stop = '0;
    pick_found = 1'b0;
    for (int stop = STOPS - 1; stop >= 0; stop--) begin
      if (waiting[stop]) begin
        pick_found = 1'b1;
        pick_stop = STOP_W'(stop);
      end
    end
    for (int stop = STOPS - 1; stop >= 0; stop--) begin
      if (waiting_above[stop]) begin
        pick_stop = STOP_W'(stop);
      end
    end
  end

  assign reserved_bit = STOPS'(1) << reserved_stop;
  assign event_stop_bit = STOPS'(1) << event_stop;
  always_comb begin
    waiting_joined = waiting;
    if (joined) begin
      waiting_joined = waiting | event_stop_bit;
    end else if (left) begin
      waiting_joined = waiting & ~event_stop_bit;
    end
  end
  assign read_needs_memory = (opcode == ROP_RDS || opcode == ROP_RDX) && !final_record[REC_SUPPLIED];
  assign write_lost_now = write_lost || (link_reset && memory_write_open);

  // A writeback, and an orphan's returned data, end with WR_DONE to the requester once
  // the memory write is done, or lost or given up and both of its beats have reached
  // the home, so that no beat of it can come after the entry is freed.
  assign needs_write_done = opcode == ROP_WB || ack_write_seen;
  assign write_over = write_closed && (write_done || write_beats == 2'b11);
  assign write_done_pending = active_flag && !in_snoop_leg && needs_write_done && write_over && !write_done_sent_flag;

  // Clock gates
  // The enable leaves out the WB_DROP that holds a completion back, to keep the compare
  // off it. That cycle opens the gate anyway as a request for a busy entry.
  assign owner_enable = !rst_n || (d_order_valid && (free_next || busy)) || (done && !owner_changed) || release_pending
                     || owner_changed;
  assign transaction_enable = !rst_n || ordered || final_valid || grant_sent
                           || memory_read_issued || memory_read_done || memory_write_issued || memory_ack
                           || ack || ack_write || nodata || nodata_writeback || write_seen || write_lost
                           || write_taken || write_done_sent || link_reset
                           || lost_write;

  clock_gate u_line_gate (
    .clk        (clk),
    .enable     (!rst_n || (d_order_valid && free_next)),
    .test_enable(test_enable),
    .gated_clk  (line_clk)
  );

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (!rst_n || (d_order_valid && (free_next || reserved))),
    .test_enable(test_enable),
    .gated_clk  (request_clk)
  );

  clock_gate u_owner_gate (
    .clk        (clk),
    .enable     (owner_enable),
    .test_enable(test_enable),
    .gated_clk  (owner_clk)
  );

  clock_gate u_transaction_gate (
    .clk        (clk),
    .enable     (transaction_enable),
    .test_enable(test_enable),
    .gated_clk  (transaction_clk)
  );

  // Line, written into the entry of the next allocation
  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line <= d_line;
    end
  end

  // Request fields, written for every request that a free or reserved entry may take
  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      requester_stop <= '0;
      requester_tag <= '0;
      opcode <= '0;
    end else begin
      requester_stop <= d_stop;
      requester_tag <= d_tag;
      opcode <= d_opcode;
    end
  end

  // Ownership and reservation
  always_ff @(posedge owner_clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      active_flag <= 1'b0;
      reserved <= 1'b0;
      reserved_stop <= '0;
      owner_changed <= 1'b0;
      release_pending <= 1'b0;
      ordered <= 1'b0;
      joined <= 1'b0;
      left <= 1'b0;
      took_other <= 1'b0;
      was_reserved <= 1'b0;
      event_stop <= '0;
      next_stop <= '0;
      next_found <= 1'b0;
    end else begin
      owner_changed <= order || join_wait || leave_wait || hand_over || ordered || joined || left;
      ordered <= order;
      joined <= join_wait;
      left <= leave_wait;
      took_other <= reserved && !reserved_for_requester;
      was_reserved <= reserved;
      event_stop <= d_stop;
      next_stop <= pick_stop;
      next_found <= pick_found;
      if (release_reservation) begin
        release_pending <= 1'b1;
      end else if (hand_over || order) begin
        release_pending <= 1'b0;
      end
      if (order) begin
        held <= 1'b1;
        active_flag <= 1'b1;
        reserved <= 1'b0;
      end else if (hand_over) begin
        active_flag <= 1'b0;
        held <= next_found;
        reserved <= next_found;
      end else if (rejoin) begin
        held <= 1'b1;
        reserved <= 1'b1;
      end
      if (hand_over) begin
        reserved_stop <= next_stop;
      end else if (rejoin) begin
        reserved_stop <= event_stop;
      end
    end
  end

  // Waiting set and last winner, one cycle after the decision. Only a reserved entry
  // keeps its waiting set, and a stop that takes another stop's reservation puts that
  // stop back into the set.
  always_ff @(posedge owner_clk) begin
    if (!rst_n) begin
      waiting <= '0;
      last_winner <= '0;
    end else if (ordered) begin
      last_winner <= event_stop;
      if (was_reserved && took_other) begin
        waiting <= (waiting & ~event_stop_bit) | reserved_bit;
      end else if (was_reserved) begin
        waiting <= waiting & ~event_stop_bit;
      end else begin
        waiting <= '0;
      end
    end else if (hand_over && next_found) begin
      waiting <= waiting_joined & ~(STOPS'(1) << next_stop);
    end else if (rejoin) begin
      waiting <= waiting;
    end else begin
      waiting <= waiting_joined;
    end
  end

  // Snoop leg, grant and acknowledgement
  always_ff @(posedge transaction_clk) begin
    if (!rst_n) begin
      in_snoop_leg <= 1'b0;
      record <= '0;
      grant_pending <= 1'b0;
      ack_wait <= 1'b0;
    end else if (ordered) begin
      in_snoop_leg <= opcode != ROP_WB;
      record <= '0;
      grant_pending <= 1'b0;
      ack_wait <= opcode != ROP_WB;
    end else begin
      if (final_valid) begin
        in_snoop_leg <= 1'b0;
        record <= final_record;
        grant_pending <= 1'b1;
      end else if (grant_sent) begin
        grant_pending <= 1'b0;
      end
      if (ack || ack_write) begin
        ack_wait <= 1'b0;
      end
    end
  end

  // Memory read. A read whose beats crossed before a link reset still completes, and
  // its done then cancels the resend that the reset asked for.
  always_ff @(posedge transaction_clk) begin
    if (!rst_n) begin
      memory_read_pending <= 1'b0;
      memory_read_out <= 1'b0;
    end else if (ordered) begin
      memory_read_pending <= 1'b0;
      memory_read_out <= 1'b0;
    end else if (final_valid) begin
      memory_read_pending <= read_needs_memory;
    end else if (memory_read_issued) begin
      memory_read_pending <= 1'b0;
      memory_read_out <= 1'b1;
    end else if (memory_read_done) begin
      memory_read_pending <= 1'b0;
      memory_read_out <= 1'b0;
    end else if (link_reset && memory_read_out) begin
      memory_read_pending <= 1'b1;
      memory_read_out <= 1'b0;
    end else if (nodata && record[REC_SUPPLIED] && opcode != ROP_WB && !memory_read_out) begin
      memory_read_pending <= 1'b1;
    end
  end

  // Memory write, for a writeback or for the data that an orphan returns. MEM_WR is
  // asked for by the first write beat, because the cluster answers its commands in
  // order and would hold every later snoop while it waits for the beats. A write that is
  // closed stays closed, so a beat or an ACK_W after a lost beat asks for nothing.
  always_ff @(posedge transaction_clk) begin
    if (!rst_n) begin
      write_expected <= 1'b0;
      write_done <= 1'b0;
      write_closed <= 1'b0;
      write_beats <= '0;
      write_done_sent_flag <= 1'b0;
      ack_write_seen <= 1'b0;
      memory_write_pending <= 1'b0;
      memory_write_open <= 1'b0;
    end else if (ordered) begin
      write_expected <= opcode == ROP_WB;
      write_done <= 1'b0;
      write_closed <= 1'b0;
      write_beats <= '0;
      write_done_sent_flag <= 1'b0;
      ack_write_seen <= 1'b0;
      memory_write_pending <= 1'b0;
      memory_write_open <= 1'b0;
    end else begin
      if (write_done_sent) begin
        write_done_sent_flag <= 1'b1;
      end
      if (ack_write) begin
        ack_write_seen <= 1'b1;
      end
      if (nodata_writeback && opcode == ROP_WB) begin
        write_beats <= 2'b11;
      end else if (write_taken) begin
        write_beats <= write_beats | (write_beat ? 2'b10 : 2'b01);
      end
      if (write_lost_now || (nodata_writeback && opcode == ROP_WB)) begin
        write_expected <= 1'b0;
        write_closed <= 1'b1;
        memory_write_pending <= 1'b0;
        memory_write_open <= 1'b0;
      end else if (memory_write_issued) begin
        memory_write_pending <= 1'b0;
        memory_write_open <= 1'b1;
      end else if (memory_ack) begin
        memory_write_open <= 1'b0;
        write_done <= 1'b1;
        write_closed <= 1'b1;
      end else if ((ack_write || write_seen) && !write_closed) begin
        write_expected <= 1'b1;
        memory_write_pending <= memory_write_pending || (!memory_write_open && !write_done);
      end
    end
  end

  assign write_window = active_flag && !in_snoop_leg && !write_done;
  assign write_given_up = write_closed && !write_done;

  // Responses that the state accepts. A read takes NODATA_HOME from its order until its
  // ACK, and ACK or ACK_W once its grant has left. A writeback takes NODATA_HOME with
  // the writeback hit until its memory write is issued or closed.
  assign ack_expected = ack_wait && !in_snoop_leg && !grant_pending;
  assign nodata_expected = ack_wait;
  assign writeback_nodata_expected = active_flag && opcode == ROP_WB && !memory_write_open && !write_closed;

  // Lost write flag pulse
  always_ff @(posedge transaction_clk) begin
    if (!rst_n) begin
      lost_write <= 1'b0;
    end else begin
      lost_write <= write_lost_now;
    end
  end

endmodule
