// Block testbench of the home tracker around the hand-over of a reservation, after a WB_DROP and at completion
module tb_home_tracker #(
  parameter int DEPTH = 24
);

  import bayamo_pkg::*;

  // Revision whose order rules the bench expects
`ifdef STEPPING_B
  localparam logic OVERRIDE = 1'b1;
  localparam string REVISION = "stepping B";
`else
  localparam logic OVERRIDE = 1'b0;
  localparam string REVISION = "base";
`endif

  localparam logic [STOP_W-1:0] HOME = 5'd6;
  localparam logic [STOP_W-1:0] FILLER = 5'd1;
  localparam logic [STOP_W-1:0] WINNER = 5'd2;
  localparam logic [STOP_W-1:0] DROPPED = 5'd3;
  localparam logic [STOP_W-1:0] FIRST = 5'd9;
  localparam logic [STOP_W-1:0] OTHER_LINE = 5'd12;
  localparam logic [STOP_W-1:0] SECOND = 5'd15;
  localparam logic [STOP_W-1:0] LATE = 5'd20;
  localparam int SETTLE = 12;
  localparam int TIMEOUT = 100;

  // DUT ports
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 hold = 1'b0;
  logic                 link_ok = 1'b1;
  logic [REQ_W-1:0]     i_flit;
  logic                 d_order_valid;
  logic                 d_home_snoop_valid;
  logic                 d_ordered;
  logic                 d_consumed;
  logic                 d_home_found;
  logic [TRK_IDX_W-1:0] d_home_index;
  logic [1:0]           d_retry_count;
  logic                 reserved_for_this_requester;
  logic                 match_releasing;
  logic                 reserved_match;
  logic                 may_take_reserved;
  logic                 take_reserved;
  logic                 response_space;
  logic                 final_valid = 1'b0;
  logic [TRK_IDX_W-1:0] final_index = '0;
  logic [REC_W-1:0]     final_record = '0;
  logic                 ack_valid = 1'b0;
  logic [TRK_IDX_W-1:0] response_index = '0;
  logic                 write_match;
  logic [TRK_IDX_W-1:0] write_match_index;
  logic                 command_valid;
  logic [2:0]           command_opcode;
  logic [LINE_W-1:0]    command_line;
  logic [STOP_W-1:0]    command_requester;
  logic [RTAG_W-1:0]    command_tag;
  logic [TRK_IDX_W-1:0] command_tracker_index;
  logic                 response_valid;
  logic [RSP_W-1:0]     response_data;
  logic                 idle;
  logic                 event_ordered;
  logic                 event_retry;
  logic                 error_lost_write;
  logic                 error_unexpected;

  always #0.5 clk = ~clk;

  // Reservation hook, wired as in the stop. Stepping B drives the release gate's input A
  // with the override instead of the tie.
  logic reservation_hook_low;
  logic override_enable;
  logic override_hook;

  eco_tie_low u_reservation_hook_tie (
    .low(reservation_hook_low)
  );

`ifdef STEPPING_B
  assign override_enable = &d_retry_count && !hold && link_ok;
`else
  assign override_enable = reservation_hook_low;
`endif

  eco_and2 u_release_hook_and (
    .a(override_enable),
    .b(!match_releasing),
    .y(override_hook)
  );

  eco_or2 u_reservation_hook_or (
    .a(reserved_for_this_requester),
    .b(override_hook),
    .y(may_take_reserved)
  );

  home_tracker #(
    .DEPTH(DEPTH)
  ) u_tracker (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .test_enable                (1'b0),
    .stop_id                    (HOME),
    .hold                       (hold),
    .link_ok                    (link_ok),
    .command_hold               (1'b0),
    .link_reset                 (1'b0),
    .i_flit                     (i_flit),
    .d_order_valid              (d_order_valid),
    .d_lost_upgrade             (1'b0),
    .d_home_snoop_valid         (d_home_snoop_valid),
    .d_ordered                  (d_ordered),
    .d_consumed                 (d_consumed),
    .d_home_found               (d_home_found),
    .d_home_index               (d_home_index),
    .d_retry_count              (d_retry_count),
    .reserved_for_this_requester(reserved_for_this_requester),
    .match_releasing            (match_releasing),
    .reserved_match             (reserved_match),
    .may_take_reserved          (may_take_reserved),
`ifdef STEPPING_B
    .take_reserved              (take_reserved),
`endif
    .response_space             (response_space),
    .final_valid                (final_valid),
    .final_index                (final_index),
    .final_record               (final_record),
    .ack_valid                  (ack_valid),
    .ack_write_valid            (1'b0),
    .nodata_valid               (1'b0),
    .nodata_writeback           (1'b0),
    .response_index             (response_index),
    .write_source               ('0),
    .write_tag                  ('0),
    .write_match                (write_match),
    .write_match_index          (write_match_index),
    .write_index                ('0),
    .write_seen                 (1'b0),
    .write_lost                 (1'b0),
    .write_taken                (1'b0),
    .write_beat                 (1'b0),
    .write_given_up             (),
    .command_valid              (command_valid),
    .command_ready              (1'b1),
    .command_opcode             (command_opcode),
    .command_line               (command_line),
    .command_requester          (command_requester),
    .command_tag                (command_tag),
    .command_tracker_index      (command_tracker_index),
    .memory_read_done           (1'b0),
    .memory_read_index          ('0),
    .memory_ack                 (1'b0),
    .memory_ack_index           ('0),
    .response_valid             (response_valid),
    .response_ready             (1'b1),
    .response_data              (response_data),
    .idle                       (idle),
    .event_ordered              (event_ordered),
    .event_retry                (event_retry),
    .error_lost_write           (error_lost_write),
    .error_unexpected           (error_unexpected)
  );

  // The flag's set condition of stepping B. The base has no take_reserved, but there an
  // order in an entry with a reservation match can only be a take of the reservation.
  logic override_fired;

`ifdef STEPPING_B
  assign override_fired = d_ordered && take_reserved && !reserved_for_this_requester;
`else
  assign override_fired = d_ordered && reserved_match && !reserved_for_this_requester;
`endif

  // Entry state, read from inside the entries
  logic [DEPTH-1:0]              peek_busy;
  logic [DEPTH-1:0]              peek_active;
  logic [DEPTH-1:0]              peek_releasing;
  logic [DEPTH-1:0][LINE_W-1:0]  peek_line;
  logic [DEPTH-1:0][STOPS-1:0]   peek_waiting;
  logic [DEPTH-1:0][STOP_W-1:0]  peek_reserved_stop;
  logic [DEPTH-1:0][STOP_W-1:0]  peek_last_winner;

  for (genvar e = 0; e < DEPTH; e++) begin : g_peek
    assign peek_busy[e] = u_tracker.g_entry[e].u_entry.busy;
    assign peek_active[e] = u_tracker.g_entry[e].u_entry.active;
    assign peek_releasing[e] = u_tracker.g_entry[e].u_entry.releasing;
    assign peek_line[e] = u_tracker.g_entry[e].u_entry.line;
    assign peek_waiting[e] = u_tracker.g_entry[e].u_entry.waiting;
    assign peek_reserved_stop[e] = u_tracker.g_entry[e].u_entry.reserved_stop;
    assign peek_last_winner[e] = u_tracker.g_entry[e].u_entry.last_winner;
  end

  // Stage I offer and stage D registers, as the request pipeline drives the tracker
  logic             offer_valid = 1'b0;
  logic [REQ_W-1:0] offer_flit = '0;
  logic             stage_d_order = 1'b0;
  logic             stage_d_leg = 1'b0;
  logic [REQ_W-1:0] stage_d_flit = '0;

  assign i_flit = offer_flit;
  assign d_order_valid = stage_d_order;
  assign d_home_snoop_valid = stage_d_leg;

  always @(posedge clk) begin
    stage_d_order <= rst_n && offer_valid && !offer_flit[REQ_LEG];
    stage_d_leg <= rst_n && offer_valid && offer_flit[REQ_LEG];
    stage_d_flit <= offer_flit;
  end

  // Run state
  int    cycle = 0;
  int    errors = 0;
  int    case_errors = 0;
  int    cases = 0;
  string case_name = "start";

  function automatic void fail(input string message);
    errors++;
    case_errors++;

    // A case that went wrong goes on against a model that no longer matches, so only its
    // first errors are shown
    if (case_errors <= 6) begin
      $display("ERROR cycle %0d (%s): %s", cycle, case_name, message);
    end
    if (errors > 300) begin
      $display("tb_home_tracker FAIL, stopped after %0d errors", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic string choose(input logic condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic logic [STOPS-1:0] stop_bit(input logic [STOP_W-1:0] stop);
    return STOPS'(1) << stop;
  endfunction

  // Requests
  function automatic logic [RTAG_W-1:0] tag_of(input logic [STOP_W-1:0] stop);
    return RTAG_W'(stop) ^ 4'd5;
  endfunction

  function automatic logic [REQ_W-1:0] request(input logic [3:0] opcode, input logic [LINE_W-1:0] line,
                                               input logic [STOP_W-1:0] stop, input logic [1:0] count,
                                               input logic stale);
    logic [REQ_W-1:0] flit;
    flit = '0;
    flit[REQ_OP_HI:REQ_OP_LO] = opcode;
    flit[REQ_ADDR_HI:REQ_ADDR_LO] = line;
    flit[REQ_STOP_HI:REQ_STOP_LO] = stop;
    flit[REQ_TAG_HI:REQ_TAG_LO] = tag_of(stop);
    flit[REQ_RETRY_HI:REQ_RETRY_LO] = count;
    flit[REQ_STALE] = stale;
    return flit;
  endfunction

  function automatic logic [REQ_W-1:0] read(input logic [STOP_W-1:0] stop, input logic [1:0] count);
    return request(ROP_RDS, line_x, stop, count, 1'b0);
  endfunction

  function automatic logic [REQ_W-1:0] stale_writeback(input logic [STOP_W-1:0] stop);
    return request(ROP_WB, line_x, stop, 2'd1, 1'b1);
  endfunction

  // Reference model of the entries, from the order rules of the specification. A
  // reservation given up by WB_DROP is handed on in the third cycle after the last join or
  // WB_DROP of the line, and a request compared in that cycle is retried, joins and is
  // counted after the choice.
  typedef enum logic [1:0] {
    M_FREE,
    M_ACTIVE,
    M_RESERVED,
    M_RELEASING
  } model_state_t;

  typedef enum logic [1:0] {
    RETRY,
    DROP,
    ORDER
  } outcome_t;

  typedef struct packed {
    model_state_t      state;
    logic [LINE_W-1:0] line;
    logic [STOPS-1:0]  waiting;
    logic [STOP_W-1:0] last_winner;
    logic [STOP_W-1:0] reserved_stop;
    int                changed;
    int                freed;
    int                unmodelled;
    logic [STOP_W-1:0] stop;
    logic [RTAG_W-1:0] tag;
    logic [3:0]        opcode;
  } model_entry_t;

  typedef struct packed {
    outcome_t outcome;
    int       index;
    logic     override_taken;
    logic     releasing;
    logic     reserved_mine;
  } expected_t;

  class tracker_model;
    model_entry_t entries [DEPTH];
    int           unmodelled_compares;
    string        misses [$];

    function void reset();
      for (int e = 0; e < DEPTH; e++) begin
        entries[e] = '0;
        entries[e].state = M_FREE;
        entries[e].freed = -100;
      end
      unmodelled_compares = 0;
      misses.delete();
    endfunction

    function int find(input logic [LINE_W-1:0] line);
      for (int e = 0; e < DEPTH; e++) begin
        if (entries[e].state != M_FREE && entries[e].line == line) begin
          return e;
        end
      end
      return -1;
    endfunction

    // First waiting stop after the last winner, counting upwards modulo 24
    function int pick(input logic [STOPS-1:0] waiting, input logic [STOP_W-1:0] winner);
      int stop;
      for (int step = 1; step <= STOPS; step++) begin
        stop = (int'(winner) + step) % STOPS;
        if (waiting[stop]) begin
          return stop;
        end
      end
      return -1;
    endfunction

    function void hand_over(input int e, input int at);
      int next;
      next = pick(entries[e].waiting, entries[e].last_winner);
      if (next < 0) begin
        entries[e].state = M_FREE;
        entries[e].freed = at;
      end else begin
        entries[e].state = M_RESERVED;
        entries[e].reserved_stop = STOP_W'(next);
        entries[e].waiting[next] = 1'b0;
      end
    endfunction

    // Hand-overs that happened before this cycle
    function void advance(input int now);
      for (int e = 0; e < DEPTH; e++) begin
        if (entries[e].state == M_RELEASING && now > entries[e].changed + 3) begin
          hand_over(e, entries[e].changed + 3);
        end
      end
    endfunction

    function void take(input int e, input logic [REQ_W-1:0] flit);
      entries[e].state = M_ACTIVE;
      entries[e].last_winner = flit[REQ_STOP_HI:REQ_STOP_LO];
      entries[e].stop = flit[REQ_STOP_HI:REQ_STOP_LO];
      entries[e].tag = flit[REQ_TAG_HI:REQ_TAG_LO];
      entries[e].opcode = flit[REQ_OP_HI:REQ_OP_LO];
    endfunction

    function expected_t compare(input int now, input logic [REQ_W-1:0] flit, input logic blocked,
                                input logic stepping_b);
      expected_t         expected;
      logic [LINE_W-1:0] line;
      logic [STOP_W-1:0] stop;
      logic [STOPS-1:0]  set_before;
      int                e;
      int                next;

      line = flit[REQ_ADDR_HI:REQ_ADDR_LO];
      stop = flit[REQ_STOP_HI:REQ_STOP_LO];
      advance(now);
      e = find(line);
      expected = '0;
      expected.outcome = RETRY;
      expected.index = e;
      expected.releasing = e >= 0 && entries[e].state == M_RELEASING;
      expected.reserved_mine = e >= 0 && entries[e].state == M_RESERVED && entries[e].reserved_stop == stop;
      if (e >= 0 && now < entries[e].unmodelled) begin
        unmodelled_compares++;
      end

      if (flit[REQ_OP_HI:REQ_OP_LO] == ROP_WB && flit[REQ_STALE]) begin
        expected.outcome = DROP;
        if (e >= 0) begin
          if (entries[e].state == M_RESERVED && entries[e].reserved_stop == stop) begin
            entries[e].state = M_RELEASING;
            entries[e].changed = now;
          end else if (entries[e].state == M_RELEASING) begin
            entries[e].changed = now;
          end
          entries[e].waiting[stop] = 1'b0;
        end
      end else if (e >= 0 && entries[e].state == M_ACTIVE) begin
        entries[e].waiting[stop] = 1'b1;
      end else if (e >= 0 && entries[e].state == M_RELEASING) begin
        if (now == entries[e].changed + 3) begin
          set_before = entries[e].waiting;
          entries[e].state = M_RESERVED;
          if (set_before == '0) begin
            // Reserved for this stop from registered state, one cycle late. The order rules
            // leave a compare of the line in between open, so the bench plans none there.
            entries[e].reserved_stop = stop;
            entries[e].unmodelled = now + 2;
          end else begin
            next = pick(set_before, entries[e].last_winner);
            entries[e].reserved_stop = STOP_W'(next);
            entries[e].waiting = (set_before & ~(STOPS'(1) << next)) | (STOPS'(1) << stop);
          end
        end else begin
          entries[e].waiting[stop] = 1'b1;
          entries[e].changed = now;
        end
      end else if (e >= 0) begin
        if (blocked) begin
          if (stop != entries[e].reserved_stop) begin
            entries[e].waiting[stop] = 1'b1;
          end
        end else if (stop == entries[e].reserved_stop) begin
          expected.outcome = ORDER;
          entries[e].waiting[stop] = 1'b0;
          take(e, flit);
        end else if (stepping_b && flit[REQ_RETRY_HI:REQ_RETRY_LO] == 2'd3) begin
          expected.outcome = ORDER;
          expected.override_taken = 1'b1;
          entries[e].waiting = (entries[e].waiting & ~(STOPS'(1) << stop)) | (STOPS'(1) << entries[e].reserved_stop);
          take(e, flit);
        end else begin
          entries[e].waiting[stop] = 1'b1;
        end
      end else if (!blocked) begin
        // Lowest entry that was free in the previous cycle
        for (int free = 0; free < DEPTH; free++) begin
          if (entries[free].state == M_FREE && entries[free].freed <= now - 2) begin
            expected.outcome = ORDER;
            expected.index = free;
            entries[free] = '0;
            entries[free].line = line;
            entries[free].freed = -100;
            take(free, flit);
            break;
          end
        end
      end
      return expected;
    endfunction

    // A transaction's entry completes within 8 cycles of its ACK
    function void complete(input int e, input int now);
      entries[e].state = M_RELEASING;
      entries[e].changed = -100;
      hand_over(e, now + 8);
    endfunction

    function string state_name(input model_state_t state);
      case (state)
        M_FREE: return "free";
        M_ACTIVE: return "active";
        M_RESERVED: return "reserved";
        default: return "releasing";
      endcase
    endfunction

    function string set_text(input logic [STOPS-1:0] set);
      string text;
      text = "";
      for (int stop = 0; stop < STOPS; stop++) begin
        if (set[stop]) begin
          text = {text, text == "" ? "" : " ", $sformatf("%0d", stop)};
        end
      end
      return {"{", text, "}"};
    endfunction

    // Entries read from the RTL against the model, once every decision has been written
    function void check(input int now, input string where, input logic [DEPTH-1:0] busy,
                        input logic [DEPTH-1:0] active, input logic [DEPTH-1:0] releasing,
                        input logic [DEPTH-1:0][LINE_W-1:0] line, input logic [DEPTH-1:0][STOPS-1:0] waiting,
                        input logic [DEPTH-1:0][STOP_W-1:0] reserved_stop,
                        input logic [DEPTH-1:0][STOP_W-1:0] last_winner);
      model_state_t seen;
      advance(now);
      for (int e = 0; e < DEPTH; e++) begin
        if (!busy[e]) begin
          seen = M_FREE;
        end else if (releasing[e]) begin
          seen = M_RELEASING;
        end else if (active[e]) begin
          seen = M_ACTIVE;
        end else begin
          seen = M_RESERVED;
        end
        if (seen != entries[e].state) begin
          misses.push_back($sformatf("%s: entry %0d %s, expected %s", where, e, state_name(seen),
                                     state_name(entries[e].state)));
          continue;
        end
        if (seen == M_FREE) begin
          continue;
        end
        if (line[e] != entries[e].line) begin
          misses.push_back($sformatf("%s: entry %0d holds line %h, expected %h", where, e, line[e], entries[e].line));
        end
        if (waiting[e] != entries[e].waiting) begin
          misses.push_back($sformatf("%s: entry %0d waiting set %s, expected %s", where, e, set_text(waiting[e]),
                                     set_text(entries[e].waiting)));
        end
        if (last_winner[e] != entries[e].last_winner) begin
          misses.push_back($sformatf("%s: entry %0d last winner %0d, expected %0d", where, e, last_winner[e],
                                     entries[e].last_winner));
        end
        if (seen == M_RESERVED && reserved_stop[e] != entries[e].reserved_stop) begin
          misses.push_back($sformatf("%s: entry %0d reserved for %0d, expected %0d", where, e, reserved_stop[e],
                                     entries[e].reserved_stop));
        end
      end
    endfunction
  endclass

  tracker_model model = new();
  logic [LINE_W-1:0] line_x;
  logic [LINE_W-1:0] line_y;

  // Responses expected from stage D in order, and grants
  logic [RSP_W-1:0] answers [$];
  logic [RSP_W-1:0] grants [$];

  // Winners of line X in the order in which they were ordered
  string winners;
  int    leg_index;
  logic  leg_expected = 1'b0;

  // Every compare is checked against the model, and every response against what the
  // compares and grants left
  always @(posedge clk) begin
    if (rst_n) begin
      if (stage_d_order) begin
        compared(stage_d_flit);
      end
      if (stage_d_leg) begin
        if (!leg_expected) begin
          fail("a snoop leg returned that the bench did not send");
        end else if (!d_home_found || d_home_index != TRK_IDX_W'(leg_index)) begin
          fail($sformatf("snoop leg found %0d in entry %0d, expected entry %0d", d_home_found, d_home_index,
                         leg_index));
        end
        leg_expected = 1'b0;
      end
      if (response_valid) begin
        response_seen(response_data);
      end
      if (command_valid) begin
        fail($sformatf("memory command %0d for entry %0d, none expected", command_opcode, command_tracker_index));
      end
      if (error_lost_write) begin
        fail("lost write flagged");
      end
      if (error_unexpected) begin
        fail("unexpected message flagged");
      end
    end
    cycle <= cycle + 1;
  end

  function automatic string outcome_name(input outcome_t outcome);
    case (outcome)
      RETRY: return "RETRY";
      DROP: return "WB_DROP";
      default: return "order";
    endcase
  endfunction

  function automatic void compared(input logic [REQ_W-1:0] flit);
    expected_t         expected;
    outcome_t          seen;
    logic [3:0]        opcode;
    logic [STOP_W-1:0] stop;
    string             what;

    opcode = flit[REQ_OP_HI:REQ_OP_LO];
    stop = flit[REQ_STOP_HI:REQ_STOP_LO];
    what = $sformatf("%s of stop %0d, count %0d%s", opcode == ROP_WB ? "WB" : opcode == ROP_RDX ? "RDX" : "RDS", stop,
                     flit[REQ_RETRY_HI:REQ_RETRY_LO], choose(flit[REQ_STALE], ", stale", ""));
    expected = model.compare(cycle, flit, hold || !link_ok, OVERRIDE);
    seen = d_ordered ? ORDER : opcode == ROP_WB && flit[REQ_STALE] ? DROP : RETRY;

    if (seen != expected.outcome) begin
      fail($sformatf("%s: %s, expected %s", what, outcome_name(seen), outcome_name(expected.outcome)));
    end
    if (d_consumed != (expected.outcome != ORDER || opcode == ROP_WB)) begin
      fail($sformatf("%s: consumed %0d", what, d_consumed));
    end
    if (match_releasing != expected.releasing) begin
      fail($sformatf("%s: release state %0d, expected %0d", what, match_releasing, expected.releasing));
    end
    if (reserved_for_this_requester != expected.reserved_mine) begin
      fail($sformatf("%s: reserved for the requester %0d, expected %0d", what, reserved_for_this_requester,
                     expected.reserved_mine));
    end
    if (override_fired != expected.override_taken) begin
      fail($sformatf("%s: override %0d, expected %0d", what, override_fired, expected.override_taken));
    end

    case (expected.outcome)
      RETRY: answers.push_back(make_response(POP_RETRY, stop, flit[REQ_TAG_HI:REQ_TAG_LO], '0, '0, HOME));
      DROP: answers.push_back(make_response(POP_WB_DROP, stop, flit[REQ_TAG_HI:REQ_TAG_LO], '0, '0, HOME));
      default: begin
        if (opcode == ROP_WB) begin
          answers.push_back(make_response(POP_WB_GO, stop, flit[REQ_TAG_HI:REQ_TAG_LO], 6'(expected.index), '0, HOME));
        end
        if (flit[REQ_ADDR_HI:REQ_ADDR_LO] == line_x) begin
          winners = {winners, choose(winners == "", "", " "), $sformatf("%0d", stop)};
        end
      end
    endcase
  endfunction

  function automatic void response_seen(input logic [RSP_W-1:0] data);
    logic [3:0] opcode;
    opcode = data[RSP_OP_HI:RSP_OP_LO];
    if (opcode == POP_RETRY || opcode == POP_WB_DROP || opcode == POP_WB_GO) begin
      if (answers.size() == 0) begin
        fail($sformatf("answer %h with none expected", data));
      end else begin
        if (data != answers[0]) begin
          fail($sformatf("answer %h, expected %h", data, answers[0]));
        end
        void'(answers.pop_front());
      end
    end else if (opcode == POP_GNT_S || opcode == POP_GNT_E || opcode == POP_GNT_U) begin
      if (grants.size() == 0) begin
        fail($sformatf("grant %h with none expected", data));
      end else begin
        if (data != grants[0]) begin
          fail($sformatf("grant %h, expected %h", data, grants[0]));
        end
        void'(grants.pop_front());
      end
    end else begin
      fail($sformatf("response %h, opcode %0d not expected", data, opcode));
    end
  endfunction

  // Compares planned by cycle. A request offered in one cycle is compared in the next.
  logic [REQ_W-1:0] schedule [int];

  task automatic at(input int when, input logic [REQ_W-1:0] flit);
    if (schedule.exists(when) || when <= cycle) begin
      fail($sformatf("bench plans two compares in cycle %0d or one in the past", when));
    end
    schedule[when] = flit;
  endtask

  task automatic tick();
    offer_valid = 1'b0;
    if (schedule.exists(cycle + 1)) begin
      if (!response_space && !schedule[cycle + 1][REQ_LEG]) begin
        fail("no response space for a planned compare");
      end
      offer_valid = 1'b1;
      offer_flit = schedule[cycle + 1];
      schedule.delete(cycle + 1);
    end
    @(negedge clk);
  endtask

  task automatic run(input int count);
    repeat (count) begin
      tick();
    end
  endtask

  task automatic run_to(input int when);
    while (cycle < when) begin
      tick();
    end
  endtask

  // One compare as soon as possible, and the bench waits until it is done
  task automatic compare(input logic [REQ_W-1:0] flit);
    int when;
    when = cycle + 2;
    at(when, flit);
    run_to(when + 1);
  endtask

  // Entries against the model
  function automatic void check_entries(input string where);
    model.check(cycle, where, peek_busy, peek_active, peek_releasing, peek_line, peek_waiting, peek_reserved_stop,
                peek_last_winner);
    foreach (model.misses[i]) begin
      fail(model.misses[i]);
    end
    model.misses.delete();
  endfunction

  task automatic settle(input string where);
    run(SETTLE);
    check_entries(where);
  endtask

  // Transaction of an active entry up to its grant: snoop leg back at the home, final
  // record with a supplier, and the grant
  task automatic serve(input int e);
    logic [REQ_W-1:0] leg;
    logic [REC_W-1:0] record;
    int               waited;

    leg = request(model.entries[e].opcode, model.entries[e].line, model.entries[e].stop, 2'd0, 1'b0);
    leg[REQ_TAG_HI:REQ_TAG_LO] = model.entries[e].tag;
    leg[REQ_LEG] = 1'b1;
    leg[REQ_ATTACHED] = 1'b1;
    leg_index = e;
    leg_expected = 1'b1;
    compare(leg);
    run(2);

    record = '0;
    record[REC_SUPPLIED] = 1'b1;
    record[REC_SUPPLIER_HI:REC_SUPPLIER_LO] = FILLER;
    grants.push_back(make_response(model.entries[e].opcode == ROP_RDS ? POP_GNT_S : POP_GNT_E, model.entries[e].stop,
                                   model.entries[e].tag, 6'(e), record, HOME));
    final_valid = 1'b1;
    final_index = TRK_IDX_W'(e);
    final_record = record;
    tick();
    final_valid = 1'b0;

    waited = 0;
    while (grants.size() != 0 && waited < TIMEOUT) begin
      tick();
      waited++;
    end
    if (grants.size() != 0) begin
      fail($sformatf("no grant from entry %0d", e));
      grants.delete();
    end
  endtask

  // Transaction of an active entry to its end
  task automatic finish(input int e);
    serve(e);
    ack_valid = 1'b1;
    response_index = TRK_IDX_W'(e);
    tick();
    ack_valid = 1'b0;
    model.complete(e, cycle);
    settle($sformatf("after the ACK of entry %0d", e));
  endtask

  // Case frame. Each case has its own lines, so the lines are chosen when it is planned.
  int line_serial = 0;

  function automatic logic [LINE_W-1:0] next_line();
    logic [LINE_W-1:0] line;
    do begin
      line_serial++;
      line = LINE_W'(64'h0000_2400_0000 + line_serial * 64'h0001_0041);
    end while (line_home(line) != HOME);
    return line;
  endfunction

  task automatic start_case(input string name, input logic [LINE_W-1:0] line, input logic [LINE_W-1:0] other_line);
    case_name = name;
    case_errors = 0;
    cases++;
    rst_n = 1'b0;
    hold = 1'b0;
    link_ok = 1'b1;
    schedule.delete();
    answers.delete();
    grants.delete();
    winners = "";
    leg_expected = 1'b0;
    run(3);
    rst_n = 1'b1;
    model.reset();
    line_x = line;
    line_y = other_line;
    run(2);
  endtask

  // Reads of other lines hold the lowest entries, so that line X takes entry fillers
  task automatic occupy(input int fillers);
    for (int i = 0; i < fillers; i++) begin
      at(cycle + 2 + i, request(ROP_RDX, next_line(), FILLER, 2'd0, 1'b0));
    end
    run(fillers + 2);
  endtask

  // Line X reserved for DROPPED after WINNER's transaction, with the waiting set given.
  // DROPPED's writeback was retried while WINNER held the entry, and WINNER's snoop leg
  // then marked it stale.
  task automatic reserve_for_dropped(input int fillers, input logic [STOPS-1:0] waiting);
    occupy(fillers);
    compare(request(ROP_RDX, line_x, WINNER, 2'd0, 1'b0));
    compare(request(ROP_WB, line_x, DROPPED, 2'd0, 1'b0));
    for (int stop = 0; stop < STOPS; stop++) begin
      if (waiting[stop]) begin
        compare(read(STOP_W'(stop), 2'd1));
      end
    end
    settle("before the completion");
    if (model.find(line_x) != fillers) begin
      fail($sformatf("line X is in model entry %0d, not %0d", model.find(line_x), fillers));
    end
    finish(fillers);
  endtask

  // Serves line X to the end: each reservation is taken by its own stop with a count of 0
  task automatic drain();
    int e;
    int steps;
    hold = 1'b0;
    link_ok = 1'b1;
    steps = 0;
    e = model.find(line_x);
    while (e >= 0 && steps < 12) begin
      if (model.entries[e].state == M_ACTIVE) begin
        finish(e);
      end else if (model.entries[e].state == M_RESERVED) begin
        compare(read(model.entries[e].reserved_stop, 2'd0));
        if (model.entries[e].state != M_ACTIVE) begin
          fail("the reserved stop's request was not ordered");
          break;
        end
      end else begin
        run(SETTLE);
      end
      steps++;
      e = model.find(line_x);
    end
    if (e >= 0) begin
      fail($sformatf("line X still holds entry %0d (%s)", e, model.state_name(model.entries[e].state)));
    end
  endtask

  task automatic end_case(input string order_base, input string order_b, input string detail);
    string order;
    order = OVERRIDE ? order_b : order_base;
    check_entries("at the end");
    if (winners != order) begin
      fail($sformatf("line X was ordered for stops %s, expected %s", winners, order));
    end
    if (answers.size() != 0) begin
      fail($sformatf("%0d answers missing", answers.size()));
    end
    if (model.unmodelled_compares != 0) begin
      fail("the bench compared line X in a cycle that its model leaves open");
    end
    $display("- %s: winners %s%s: %s", case_name, winners, detail,
             case_errors == 0 ? "ok" : $sformatf("FAILED, %0d errors", case_errors));
  endtask

  // A case: line X reserved for DROPPED with a waiting set, DROPPED's stale writeback
  // compared in cycle drop, requests of line X and Y at offsets from it, hold or the link
  // down from before the drop until the window has settled, then one more request, and
  // line X served to the end. The expected winners of line X differ between the revisions.
  class window_case;
    string             name;
    string             detail;
    logic [LINE_W-1:0] line;
    logic [LINE_W-1:0] other_line;
    int                fillers;
    logic [STOPS-1:0]  waiting;
    logic              hold_over;
    logic              link_down;
    int                offsets [$];
    logic [REQ_W-1:0]  flits [$];
    logic              follow_valid;
    logic [REQ_W-1:0]  follow;
    string             order_base;
    string             order_b;

    function void add(input int offset, input logic [REQ_W-1:0] flit);
      offsets.push_back(offset);
      flits.push_back(flit);
    endfunction
  endclass

  window_case planned [$];

  function automatic window_case new_case(input string name, input int fillers, input logic empty_set,
                                          input string order_base, input string order_b);
    window_case scenario;
    scenario = new();
    scenario.name = name;
    scenario.detail = "";
    scenario.fillers = fillers;
    scenario.waiting = empty_set ? '0 : stop_bit(FIRST) | stop_bit(SECOND);
    scenario.order_base = order_base;
    scenario.order_b = order_b;
    line_x = next_line();
    line_y = next_line();
    scenario.line = line_x;
    scenario.other_line = line_y;
    planned.push_back(scenario);
    return scenario;
  endfunction

  // Hand-over cycle: a request compared in the third cycle after the drop is retried and
  // joins, and is counted after the entry has chosen its next stop. The same stop asks
  // again once the window has settled.
  function automatic void plan_hand_over(input logic [STOP_W-1:0] joiner, input logic [1:0] count,
                                         input logic empty_set, input int fillers, input string order_base,
                                         input string order_b);
    window_case scenario;
    scenario = new_case($sformatf("hand-over cycle, stop %0d with count %0d%s", joiner, count,
                                  choose(empty_set, ", empty waiting set", "")),
                        fillers, empty_set, order_base, order_b);
    scenario.add(3, read(joiner, count));
    scenario.follow_valid = 1'b1;
    scenario.follow = read(joiner, count);
  endfunction

  // The cycle after the hand-over, when the entry is reserved for the next stop or free,
  // and the cycle after that, when the freed entry may be allocated again
  function automatic void plan_after(input logic [STOP_W-1:0] stop, input logic [1:0] count, input logic empty_set,
                                     input int offset, input int fillers, input string order_base,
                                     input string order_b);
    window_case scenario;
    scenario = new_case($sformatf("%s cycle after the hand-over, stop %0d with count %0d%s",
                                  choose(offset == 4, "first", "second"), stop, count,
                                  choose(empty_set, ", empty waiting set", "")),
                        fillers, empty_set, order_base, order_b);
    scenario.add(offset, read(stop, count));
    if (empty_set) begin
      scenario.add(offset + 1, read(LATE, 2'd0));
    end
  endfunction

  // Window stretched by joins. Each join restarts the count of two quiet cycles, and a
  // compare of another line does not.
  function automatic void plan_stretched(input logic every_cycle, input int fillers, input string order_base,
                                         input string order_b);
    window_case scenario;
    int         last;
    scenario = new_case(choose(every_cycle, "window stretched by a join in every cycle",
                               "window stretched by joins two cycles apart"), fillers, 1'b0, order_base, order_b);
    if (every_cycle) begin
      for (int offset = 1; offset <= 8; offset++) begin
        scenario.add(offset, read(offset % 2 == 1 ? SECOND : LATE, 2'd3));
      end
      last = 8;
    end else begin
      scenario.add(2, read(SECOND, 2'd3));
      scenario.add(4, read(LATE, 2'd3));
      scenario.add(6, read(SECOND, 2'd3));
      scenario.add(7, request(ROP_RDS, line_y, OTHER_LINE, 2'd0, 1'b0));
      last = 6;
    end
    scenario.add(last + 3, read(LATE, 2'd3));
    scenario.add(last + 4, read(SECOND, 2'd3));
    scenario.detail = $sformatf(", hand-over at drop+%0d", last + 3);
  endfunction

  // Another stale writeback of the line dropped in the window. It restarts the count
  // whether or not its stop was waiting.
  function automatic void plan_drop_in_window(input logic [STOP_W-1:0] stop, input int fillers,
                                              input string order_base, input string order_b);
    window_case scenario;
    int         hand_over;
    scenario = new_case($sformatf("stale writeback of stop %0d (%s) in the window", stop,
                                  choose(stop == SECOND, "waiting", "not waiting")),
                        fillers, 1'b0, order_base, order_b);
    hand_over = 4;
    scenario.add(1, stale_writeback(stop));
    scenario.add(hand_over, read(LATE, 2'd3));
    scenario.add(hand_over + 1, read(LATE, 2'd3));
    scenario.detail = $sformatf(", hand-over at drop+%0d", hand_over);
  endfunction

  // A waiting stop's stale writeback compared in the hand-over cycle. The entry must not
  // hand the reservation to that stop, so the window starts again from the drop.
  function automatic void plan_drop_at_hand_over(input int fillers, input string order_base, input string order_b);
    window_case scenario;
    scenario = new_case($sformatf("stale writeback of stop %0d (waiting) in the hand-over cycle", FIRST), fillers,
                        1'b0, order_base, order_b);
    scenario.add(3, stale_writeback(FIRST));
    scenario.add(6, read(LATE, 2'd3));
    scenario.detail = ", hand-over at drop+6";
  endfunction

  // Hold, or the link down, over the whole window. The stale writeback is still dropped and
  // the reservation handed on, a new line is not ordered, and after the hand-over the
  // reservation stays: a count of 3 joins and the reserved stop's own request is retried.
  // A count of 3 asks again once hold is clear.
  function automatic void plan_blocked(input logic link_down, input int fillers, input string order_base,
                                       input string order_b);
    window_case scenario;
    scenario = new_case(choose(link_down, "link down over the window", "hold over the window"), fillers, 1'b0,
                        order_base, order_b);
    scenario.hold_over = !link_down;
    scenario.link_down = link_down;
    scenario.add(1, read(LATE, 2'd3));
    scenario.add(2, request(ROP_RDS, line_y, OTHER_LINE, 2'd0, 1'b0));
    scenario.add(4, read(SECOND, 2'd3));
    scenario.add(6, read(SECOND, 2'd3));
    scenario.add(7, read(FIRST, 2'd0));
    scenario.follow_valid = 1'b1;
    scenario.follow = read(SECOND, 2'd3);
    scenario.detail = ", hand-over at drop+4";
  endfunction

  task automatic run_case(input window_case scenario);
    int drop;
    int last;
    start_case(scenario.name, scenario.line, scenario.other_line);
    reserve_for_dropped(scenario.fillers, scenario.waiting);
    hold = scenario.hold_over;
    link_ok = !scenario.link_down;
    drop = cycle + 3;
    at(drop, stale_writeback(DROPPED));
    last = drop;
    foreach (scenario.offsets[i]) begin
      at(drop + scenario.offsets[i], scenario.flits[i]);
      if (drop + scenario.offsets[i] > last) begin
        last = drop + scenario.offsets[i];
      end
    end
    run_to(last + 1);
    settle("after the window");
    hold = 1'b0;
    link_ok = 1'b1;
    if (scenario.follow_valid) begin
      compare(scenario.follow);
    end
    drain();
    end_case(scenario.order_base, scenario.order_b, $sformatf(", line X first in entry %0d%s", scenario.fillers,
                                                               scenario.detail));
  endtask

  // A stale writeback of the first waiting stop compared offset cycles after the cycle in
  // which the line's transaction completes. Compared while the entry is active or in
  // that cycle, the stop only leaves the waiting set. Compared after it, the stop gives up
  // the reservation that the completion made for it. Either way the next stop is served.
  task automatic run_completion_case(input int offset, input int fillers);
    int e;
    int completion;
    start_case($sformatf("stale writeback of stop %0d (first waiting) at completion%s", DROPPED,
                         offset == 0 ? "" : $sformatf("%s%0d", offset > 0 ? "+" : "", offset)), next_line(), next_line());
    occupy(fillers);
    compare(request(ROP_RDX, line_x, WINNER, 2'd0, 1'b0));
    compare(request(ROP_WB, line_x, DROPPED, 2'd0, 1'b0));
    compare(read(FIRST, 2'd1));
    compare(read(LATE, 2'd1));
    settle("before the completion");
    e = model.find(line_x);
    serve(e);

    // The ACK is taken in the cycle before completion
    completion = cycle + 3;
    at(completion + offset, stale_writeback(DROPPED));
    run_to(completion - 1);
    ack_valid = 1'b1;
    response_index = TRK_IDX_W'(e);
    tick();
    ack_valid = 1'b0;
    if (offset <= 0) begin
      run_to(completion + 1);
    end
    model.complete(e, cycle);
    run_to(completion + offset + 1);
    settle("after the completion");
    drain();
    end_case("2 9 20", "2 9 20", $sformatf(", line X in entry %0d", e));
  endtask

  initial begin
    // Hand-over cycle
    plan_hand_over(SECOND, 2'd3, 1'b0, 1, "2 9 15", "2 15 9");
    plan_hand_over(LATE, 2'd3, 1'b0, 2, "2 9 15 20", "2 20 9 15");
    plan_hand_over(FIRST, 2'd0, 1'b0, 3, "2 9 15", "2 9 15");
    plan_hand_over(SECOND, 2'd3, 1'b1, 4, "2 15", "2 15");

    // The cycle after it, and the one after that with the freed entry
    plan_after(SECOND, 2'd3, 1'b0, 4, 1, "2 9 15", "2 15 9");
    plan_after(FIRST, 2'd0, 1'b0, 4, 2, "2 9 15", "2 9 15");
    plan_after(LATE, 2'd2, 1'b0, 4, 3, "2 9 15 20", "2 9 15 20");
    plan_after(SECOND, 2'd3, 1'b1, 4, 4, "2 15 20", "2 15 20");
    plan_after(SECOND, 2'd3, 1'b1, 5, 5, "2 15 20", "2 15 20");

    // Stretched windows
    plan_stretched(1'b0, 2, "2 9 15 20", "2 15 20 9");
    plan_stretched(1'b1, 3, "2 9 15 20", "2 15 20 9");

    // Other stale writebacks in the window
    plan_drop_in_window(SECOND, 4, "2 9 20", "2 20 9");
    plan_drop_in_window(5'd17, 5, "2 9 15 20", "2 20 9 15");
    plan_drop_at_hand_over(6, "2 15 20", "2 15 20");

    // Hold and link over the window
    plan_blocked(1'b0, 1, "2 9 15 20", "2 15 20 9");
    plan_blocked(1'b1, 2, "2 9 15 20", "2 15 20 9");

    foreach (planned[i]) begin
      run_case(planned[i]);
    end

    // Completion of the line's transaction
    for (int offset = -1; offset <= 2; offset++) begin
      run_completion_case(offset, offset + 2);
    end

    if (errors == 0) begin
      $display("tb_home_tracker PASS, %0d cases, %s", cases, REVISION);
    end else begin
      $display("tb_home_tracker FAIL, %0d errors in %0d cases, %s", errors, cases, REVISION);
      $fatal(1, "tb_home_tracker FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("tb_home_tracker FAIL, time-out");
    $fatal(1, "tb_home_tracker FAIL");
  end

endmodule
