// Command table: snoops and memory commands sent to the cluster.
// Every command takes an entry whose index is its tag on the cluster link, and the entry
// says where the answer goes: supplied data to the requester, memory read data to the
// requester, writeback buffer data to the home, and MEM_ACK to the tracker. Snoops from
// stage L2 are registered and cannot wait, so a lookup is admitted only while five
// entries and five queue places are sure to be free, and the other commands wait in a
// holding register for a cycle without a snoop. The last entry is kept for memory writes, and
// a memory write waits in a register of its own, so that write data at the ring input never
// waits for entries that only leave with data the ring input holds up. When the link goes
// down, snoops that still owed data are answered with NODATA.
module cmd_table
  import bayamo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STOP_W-1:0]    stop_id,
  input  logic                 link_reset,

  // Room for the lookups in flight
  output logic                 space,

  // Snoop from stage L2
  input  logic                 snoop_valid,
  input  logic [2:0]           snoop_opcode,
  input  logic [LINE_W-1:0]    snoop_line,
  input  logic [STOP_W-1:0]    snoop_requester,
  input  logic [RTAG_W-1:0]    snoop_tag,

  // Memory commands from the tracker
  input  logic                 memory_valid,
  output logic                 memory_ready,
  input  logic [2:0]           memory_opcode,
  input  logic [LINE_W-1:0]    memory_line,
  input  logic [STOP_W-1:0]    memory_requester,
  input  logic [RTAG_W-1:0]    memory_tag,
  input  logic [TRK_IDX_W-1:0] memory_tracker_index,
  output logic                 memory_read_done,
  output logic [TRK_IDX_W-1:0] memory_read_index,
  output logic                 memory_ack,
  output logic [TRK_IDX_W-1:0] memory_ack_index,

  // MEM_WR of a tracker entry, for its write data
  input  logic [TRK_IDX_W-1:0] write_index,
  output logic                 write_known,
  output logic [CMD_IDX_W-1:0] write_command,

  // Writeback buffer reads for this stop's own writebacks
  input  logic                 wbbuf_valid,
  output logic                 wbbuf_ready,
  input  logic [LINE_W-1:0]    wbbuf_line,
  input  logic [RTAG_W-1:0]    wbbuf_index,
  input  logic [STOP_W-1:0]    wbbuf_home,
  output logic                 wbbuf_sent_valid,
  output logic [RTAG_W-1:0]    wbbuf_sent_index,
  output logic                 wbbuf_held,

  // Commands to the cluster
  output logic                 snp_valid,
  input  logic                 snp_ready,
  output logic [CREQ_W-1:0]    snp_data,

  // Cluster answers
  input  logic                 answer_valid,
  input  logic [2:0]           answer_opcode,
  input  logic [CMD_IDX_W-1:0] answer_index,
  output logic                 answer_unexpected,

  // Cluster data, routed by command index
  input  logic [CMD_IDX_W-1:0] data_index,
  output logic                 data_known,
  output logic [STOP_W-1:0]    data_destination,
  output logic [RTAG_W-1:0]    data_tag,
  output logic                 data_write,
  input  logic                 data_sent,
  input  logic [CMD_IDX_W-1:0] data_sent_index,
  input  logic                 data_sent_beat,
  input  logic                 data_carried,
  input  logic [CMD_IDX_W-1:0] data_carried_index,

  // NODATA to the requesters
  output logic                 nodata_valid,
  input  logic                 nodata_ready,
  output logic [RSP_W-1:0]     nodata_data,

  // Snoop counts for the grant ordering
  output logic [5:0]           snoops_sent,
  output logic [5:0]           snoops_answered,

  output logic                 idle,
  output logic                 event_command
);

  localparam int QUEUE_DEPTH = 8;
  localparam int WRITE_ENTRY = CMD_DEPTH - 1;

  typedef enum logic [2:0] {
    COMMAND_INVALIDATE,
    COMMAND_SUPPLY,
    COMMAND_OWN_WRITEBACK,
    COMMAND_MEMORY_READ,
    COMMAND_MEMORY_WRITE
  } command_kind_t;

  logic [CMD_DEPTH-1:0]                 used;
  command_kind_t                                kind [CMD_DEPTH];
  logic [CMD_DEPTH-1:0][STOP_W-1:0]     destination;
  logic [CMD_DEPTH-1:0][RTAG_W-1:0]     tag;
  logic [CMD_DEPTH-1:0][STOP_W-1:0]     requester;
  logic [CMD_DEPTH-1:0][TRK_IDX_W-1:0]  owner_index;
  logic [CMD_DEPTH-1:0]                 answered;
  logic [CMD_DEPTH-1:0][1:0]            beats_sent;
  logic [CMD_DEPTH-1:0]                 nodata_owed;

  // Free entries, counted over two registered steps, and queue places, registered once.
  // One command is allocated per cycle at most, so an old count less the allocations
  // since then still holds.
  logic [CMD_IDX_W-1:0]     free_index;
  logic [CMD_DEPTH-1:0]     free_mask;
  logic [3:0][3:0]          group_free;
  logic [3:0]               queue_count;
  logic                     room_for_lookups;
  logic                     room_for_others;
  logic                     queue_room;

  // The write entry is left out of the counts and of the search
  // and so is the index of a beat that the data path still carries across a link reset
  assign free_mask = ~used & ~nodata_owed & ~(CMD_DEPTH'(1) << WRITE_ENTRY)
                   & ~({CMD_DEPTH{data_carried}} & (CMD_DEPTH'(1) << data_carried_index));

  function automatic logic [3:0] group_free_next(input logic [7:0] mask);
    logic [3:0] count;
    count = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count = count + 4'(mask[bit_index]);
    end
    return count;
  endfunction

  always_comb begin
    free_index = '0;
    for (int e = CMD_DEPTH - 1; e >= 0; e--) begin
      if (free_mask[e]) begin
        free_index = CMD_IDX_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_free <= '0;
      room_for_lookups <= 1'b0;
      room_for_others <= 1'b0;
      queue_room <= 1'b0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        group_free[group] <= group_free_next(free_mask[group * 8 +: 8]);
      end
      room_for_lookups <= 6'(group_free[0]) + 6'(group_free[1]) + 6'(group_free[2]) + 6'(group_free[3]) >= 6'd7
                       && queue_count <= 4'(QUEUE_DEPTH - 6);
      room_for_others <= 6'(group_free[0]) + 6'(group_free[1]) + 6'(group_free[2]) + 6'(group_free[3]) >= 6'd8
                      && queue_count <= 4'(QUEUE_DEPTH - 7);
      queue_room <= queue_count <= 4'(QUEUE_DEPTH - 7);
    end
  end

  assign space = room_for_lookups;

  // Snoop register
  logic              snoop_q;
  logic [2:0]        snoop_opcode_q;
  logic [LINE_W-1:0] snoop_line_q;
  logic [STOP_W-1:0] snoop_requester_q;
  logic [RTAG_W-1:0] snoop_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_q <= 1'b0;
      snoop_opcode_q <= '0;
      snoop_line_q <= '0;
      snoop_requester_q <= '0;
      snoop_tag_q <= '0;
    end else begin
      snoop_q <= snoop_valid;
      snoop_opcode_q <= snoop_opcode;
      snoop_line_q <= snoop_line;
      snoop_requester_q <= snoop_requester;
      snoop_tag_q <= snoop_tag;
    end
  end

  // Holding register for memory reads and writeback buffer reads
  logic                 memory_write;
  logic                 memory_read_valid;
  logic                 held_valid;
  logic                 held_memory;
  logic [2:0]           held_opcode;
  logic [LINE_W-1:0]    held_line;
  logic [STOP_W-1:0]    held_destination;
  logic [RTAG_W-1:0]    held_tag;
  logic [TRK_IDX_W-1:0] held_owner;
  logic                 held_take;

  logic                 held_write_valid;
  logic                 held_write_take;

  assign memory_write = memory_opcode == SOP_MEM_WR;
  assign memory_read_valid = memory_valid && !memory_write;
  assign memory_ready = (memory_write ? !held_write_valid : !held_valid) && !link_reset;
  assign wbbuf_ready = !held_valid && !memory_read_valid && !link_reset;
  assign held_take = held_valid && !snoop_q && !held_write_take && room_for_others;
  assign wbbuf_held = held_valid && !held_memory;

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      held_valid <= 1'b0;
      held_memory <= 1'b0;
      held_opcode <= '0;
      held_line <= '0;
      held_destination <= '0;
      held_tag <= '0;
      held_owner <= '0;
    end else if (!held_valid) begin
      held_valid <= memory_read_valid || wbbuf_valid;
      held_memory <= memory_read_valid;
      if (memory_read_valid) begin
        held_opcode <= memory_opcode;
        held_line <= memory_line;
        held_destination <= memory_requester;
        held_tag <= memory_tag;
        held_owner <= memory_tracker_index;
      end else begin
        held_opcode <= SOP_WBBUF;
        held_line <= wbbuf_line;
        held_destination <= wbbuf_home;
        held_tag <= wbbuf_index;
        held_owner <= TRK_IDX_W'(wbbuf_index);
      end
    end else if (held_take) begin
      held_valid <= 1'b0;
    end
  end

  // Memory write register. A write takes the write entry when that is free, and any
  // other entry only with the room that the other commands need.
  logic [LINE_W-1:0]    held_write_line;
  logic [STOP_W-1:0]    held_write_destination;
  logic [RTAG_W-1:0]    held_write_tag;
  logic [TRK_IDX_W-1:0] held_write_owner;
  logic [CMD_IDX_W-1:0] write_entry_index;

  assign held_write_take = held_write_valid && !snoop_q && (room_for_others || (!used[WRITE_ENTRY] && queue_room));
  assign write_entry_index = used[WRITE_ENTRY] ? free_index : CMD_IDX_W'(WRITE_ENTRY);

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      held_write_valid <= 1'b0;
      held_write_line <= '0;
      held_write_destination <= '0;
      held_write_tag <= '0;
      held_write_owner <= '0;
    end else if (!held_write_valid) begin
      held_write_valid <= memory_valid && memory_write;
      held_write_line <= memory_line;
      held_write_destination <= memory_requester;
      held_write_tag <= memory_tag;
      held_write_owner <= memory_tracker_index;
    end else if (held_write_take) begin
      held_write_valid <= 1'b0;
    end
  end

  // Allocation: stage L2 snoops first, then memory writes
  logic                 allocate;
  logic [CMD_IDX_W-1:0] allocate_index;
  logic [CREQ_W-1:0]    allocate_word;
  logic                 allocate_snoop;

  assign allocate_index = (!snoop_q && held_write_take) ? write_entry_index : free_index;

  always_comb begin
    allocate = 1'b1;
    allocate_snoop = 1'b1;
    if (snoop_q) begin
      allocate_word = make_command(snoop_opcode_q, snoop_line_q, allocate_index);
    end else if (held_write_take) begin
      allocate_word = make_command(SOP_MEM_WR, held_write_line, allocate_index);
      allocate_snoop = 1'b0;
    end else if (held_take) begin
      allocate_word = make_command(held_opcode, held_line, allocate_index);
      allocate_snoop = held_opcode == SOP_WBBUF;
    end else begin
      allocate = 1'b0;
      allocate_snoop = 1'b0;
      allocate_word = '0;
    end
  end

  // Command queue
  logic [CREQ_W-1:0] queue_word [QUEUE_DEPTH];
  logic [2:0]        queue_head;
  logic [2:0]        queue_tail;
  logic              queue_pop;

  assign snp_valid = queue_count != 4'd0;
  assign snp_data = queue_word[queue_head];
  assign queue_pop = snp_valid && snp_ready;
  assign event_command = queue_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      for (int place = 0; place < QUEUE_DEPTH; place++) begin
        queue_word[place] <= '0;
      end
    end else begin
      if (allocate) begin
        queue_word[queue_tail] <= allocate_word;
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + 4'(allocate) - 4'(queue_pop);
    end
  end

  // Answers, registered on their way in
  logic                 answer_q;
  logic [2:0]           answer_opcode_q;
  logic [CMD_IDX_W-1:0] answer_index_q;
  logic                 answer_memory_ack;
  logic                 answer_memory_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q <= 1'b0;
      answer_opcode_q <= '0;
      answer_index_q <= '0;
    end else begin
      answer_q <= answer_valid && !link_reset;
      answer_opcode_q <= answer_opcode;
      answer_index_q <= answer_index;
    end
  end

  // An answer counts only when its entry waits for that kind of answer. Any other answer
  // is flagged and changes nothing, since a stray SNOOP_ACK counted here would let later
  // grants overtake the snoops that they wait for.
  logic answer_snoop;
  logic answer_expected;

  assign answer_snoop = answer_opcode_q == CRS_SNOOP_ACK && (kind[answer_index_q] == COMMAND_INVALIDATE
                     || kind[answer_index_q] == COMMAND_SUPPLY || kind[answer_index_q] == COMMAND_OWN_WRITEBACK);
  assign answer_memory_write = answer_opcode_q == CRS_MEM_ACK && kind[answer_index_q] == COMMAND_MEMORY_WRITE;
  assign answer_expected = answer_q && used[answer_index_q] && !answered[answer_index_q]
                        && (answer_snoop || answer_memory_write);
  assign answer_memory_ack = answer_expected && answer_memory_write;
  assign answer_unexpected = answer_q && !answer_expected;

  // Snoop counts. A link reset counts every snoop as answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoops_sent <= '0;
      snoops_answered <= '0;
    end else begin
      snoops_sent <= snoops_sent + 6'(allocate_snoop);
      if (link_reset) begin
        snoops_answered <= snoops_sent + 6'(allocate_snoop);
      end else if (answer_expected && answer_snoop) begin
        snoops_answered <= snoops_answered + 6'd1;
      end
    end
  end

  // Data routing
  logic [CMD_IDX_W-1:0] sent_index;
  logic                 sent_last;
  logic                 sent_read_done;
  logic                 sent_own_done;

  assign data_known = used[data_index] && kind[data_index] != COMMAND_INVALIDATE
                   && kind[data_index] != COMMAND_MEMORY_WRITE;
  assign data_destination = destination[data_index];
  assign data_tag = tag[data_index];
  assign data_write = kind[data_index] == COMMAND_OWN_WRITEBACK;

  assign sent_index = data_sent_index;
  assign sent_last = data_sent && (beats_sent[sent_index] | (data_sent_beat ? 2'b10 : 2'b01)) == 2'b11;
  assign sent_read_done = sent_last && kind[sent_index] == COMMAND_MEMORY_READ;
  assign sent_own_done = sent_last && kind[sent_index] == COMMAND_OWN_WRITEBACK;

  // Tracker notices, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_read_done <= 1'b0;
      memory_read_index <= '0;
      memory_ack <= 1'b0;
      memory_ack_index <= '0;
    end else begin
      memory_read_done <= sent_read_done;
      memory_read_index <= owner_index[sent_index];
      memory_ack <= answer_memory_ack;
      memory_ack_index <= owner_index[answer_index_q];
    end
  end

  // MEM_WR command of a tracker entry
  always_comb begin
    write_known = 1'b0;
    write_command = '0;
    for (int e = 0; e < CMD_DEPTH; e++) begin
      if (used[e] && kind[e] == COMMAND_MEMORY_WRITE && owner_index[e] == write_index) begin
        write_known = 1'b1;
        write_command = CMD_IDX_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbbuf_sent_valid <= 1'b0;
      wbbuf_sent_index <= '0;
    end else begin
      // Kept in the first cycle of a link reset, when the table still takes it
      wbbuf_sent_valid <= sent_own_done;
      wbbuf_sent_index <= RTAG_W'(owner_index[sent_index]);
    end
  end

  // NODATA for snoops that owed data when the link went down
  logic                 nodata_any;
  logic [CMD_IDX_W-1:0] nodata_pick;

  always_comb begin
    nodata_any = 1'b0;
    nodata_pick = '0;
    for (int e = CMD_DEPTH - 1; e >= 0; e--) begin
      if (nodata_owed[e]) begin
        nodata_any = 1'b1;
        nodata_pick = CMD_IDX_W'(e);
      end
    end
  end

  assign nodata_valid = nodata_any;
  assign nodata_data = make_response(POP_NODATA, requester[nodata_pick], tag[nodata_pick], '0, '0, stop_id);

  // Entries
  for (genvar e = 0; e < CMD_DEPTH; e++) begin : g_entry
    logic allocate_here;
    logic answer_here;
    logic sent_here;
    logic sent_late;
    logic nodata_sent;
    logic [1:0] beats_next;
    logic owes_data;
    logic supply_in_reset;

    assign allocate_here = allocate && allocate_index == CMD_IDX_W'(e);
    assign answer_here = answer_expected && answer_index_q == CMD_IDX_W'(e);
    assign sent_here = data_sent && sent_index == CMD_IDX_W'(e) && used[e];
    assign sent_late = data_sent && sent_index == CMD_IDX_W'(e);
    assign nodata_sent = nodata_valid && nodata_ready && nodata_pick == CMD_IDX_W'(e);
    assign beats_next = beats_sent[e] | (sent_here ? (data_sent_beat ? 2'b10 : 2'b01) : 2'b00);
    // A writeback of this stop's own is given up by the local request table instead. A
    // supply whose first beat has left is sent whole, so it owes nothing.
    assign owes_data = kind[e] == COMMAND_SUPPLY && beats_sent[e] == 2'b00;
    // A supply that stage L2 sends during a link reset never reaches the cluster, and its
    // lookup has already announced it, so the entry owes NODATA at once.
    assign supply_in_reset = allocate_here && snoop_q && snoop_opcode_q != SOP_INV;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[e] <= 1'b0;
        kind[e] <= COMMAND_INVALIDATE;
        destination[e] <= '0;
        tag[e] <= '0;
        requester[e] <= '0;
        owner_index[e] <= '0;
        answered[e] <= 1'b0;
        beats_sent[e] <= '0;
        nodata_owed[e] <= 1'b0;
      end else if (link_reset) begin
        used[e] <= 1'b0;
        nodata_owed[e] <= (nodata_owed[e] && !nodata_sent) || (used[e] && owes_data) || supply_in_reset;
        if (supply_in_reset) begin
          tag[e] <= snoop_tag_q;
          requester[e] <= snoop_requester_q;
        end
        // Beats already past the crossing still leave during a link reset, and a memory
        // read whose second beat leaves then is answered, so it is not sent again.
        if (sent_late) begin
          beats_sent[e] <= beats_sent[e] | (data_sent_beat ? 2'b10 : 2'b01);
        end
      end else if (nodata_sent) begin
        nodata_owed[e] <= 1'b0;
      end else if (allocate_here) begin
        used[e] <= 1'b1;
        answered[e] <= 1'b0;
        beats_sent[e] <= '0;
        if (snoop_q) begin
          kind[e] <= snoop_opcode_q == SOP_INV ? COMMAND_INVALIDATE : COMMAND_SUPPLY;
          destination[e] <= snoop_requester_q;
          tag[e] <= snoop_tag_q;
          requester[e] <= snoop_requester_q;
          owner_index[e] <= '0;
        end else if (held_write_take) begin
          kind[e] <= COMMAND_MEMORY_WRITE;
          destination[e] <= held_write_destination;
          tag[e] <= held_write_tag;
          requester[e] <= held_write_destination;
          owner_index[e] <= held_write_owner;
        end else if (held_memory) begin
          kind[e] <= COMMAND_MEMORY_READ;
          destination[e] <= held_destination;
          tag[e] <= held_tag;
          requester[e] <= held_destination;
          owner_index[e] <= held_owner;
        end else begin
          kind[e] <= COMMAND_OWN_WRITEBACK;
          destination[e] <= held_destination;
          tag[e] <= held_tag;
          requester[e] <= stop_id;
          owner_index[e] <= held_owner;
        end
      end else if (used[e]) begin
        if (answer_here) begin
          answered[e] <= 1'b1;
        end
        if (sent_here) begin
          beats_sent[e] <= beats_next;
        end
        // Free once answered and, where data flows, both beats have left
        case (kind[e])
          COMMAND_INVALIDATE, COMMAND_MEMORY_WRITE: begin
            if (answer_here) begin
              used[e] <= 1'b0;
            end
          end
          COMMAND_MEMORY_READ: begin
            if (beats_next == 2'b11) begin
              used[e] <= 1'b0;
            end
          end
          default: begin
            if ((answered[e] || answer_here) && beats_next == 2'b11) begin
              used[e] <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    idle = queue_count == 4'd0 && !nodata_any && !held_valid && !held_write_valid && !snoop_q && !(|used);
  end

endmodule
