// Runs for the open weaknesses of the design review, included in tb_tests.svh

  // Cluster lines in S, each with a sharer among the other stops
  task automatic hold_shared_lines(int count, output line_t lines [$], output int sharers [$]);
    lines.delete();
    sharers.delete();
    for (int k = 0; k < count; k++) begin
      line_t s;
      s = fresh_line(other_stop());
      sharers.push_back(other_stop_than(home_of(s), -1));
      u_ring.env_own(sharers[k], s, ST_S, 0);
      u_cluster.issue(CQ_RDS, s, -1);
      lines.push_back(s);
    end
    wait_cluster_holds(lines, 6000);
  endtask

  // Review W7 and W8: the cluster gives a line up as soon as its FILL_DONE is taken. The
  // FILL_DONE waits behind a burst of snoop answers in the response FIFO, and the EVICT or WB
  // passes the request FIFO alone. A later lookup must find the line gone.
  task automatic test_fill_evict();
    line_t shared [$];
    int sharers [$];
    line_t lines [$];
    bring_up(6, 0);
    make_pools(200, 60, 0, 5, 10);
    quiet_traffic();
    knob_cluster_write_percent = 100;
    for (int round = 0; round < 6; round++) begin
      line_t x;
      line_t later;
      int keeper;
      longint start;
      bit exclusive;
      exclusive = round % 2;
      hold_shared_lines(10, shared, sharers);
      x = fresh_line(round >= 4 ? dut_stop : other_stop());
      keeper = other_stop_than(home_of(x), -1);
      if (!exclusive) u_ring.env_own(keeper, x, ST_S, 0);

      // Grant without data, then snoop answers queued ahead of the FILL_DONE
      knob_cluster_fill_hold = 1;
      u_cluster.issue(exclusive ? CQ_RDX : CQ_RDS, x, -1);
      start = ring_cycle;
      do ring_cycles(2); while (!u_cluster.granted_without_data(x) && ring_cycle - start < 3000);
      if (!u_cluster.granted_without_data(x)) bench_error($sformatf("line %h not granted", x));
      knob_cluster_response_hold = 1;
      foreach (shared[k]) u_ring.issue_request(other_stop_than(home_of(shared[k]), sharers[k]), shared[k], OP_RDX, 0);
      start = ring_cycle;
      do ring_cycles(2); while (u_cluster.response_queue.size() < shared.size() && ring_cycle - start < 3000);
      knob_cluster_evict_after_fill = 1;
      knob_cluster_fill_hold = 0;
      start = ring_cycle;
      do ring_cycles(1); while (!u_cluster.fill_done_queued(x) && ring_cycle - start < 1000);
      knob_cluster_response_hold = 0;
      start = ring_cycle;
      do ring_cycles(1); while (u_cluster.evicted_after_fill <= round && ring_cycle - start < 1000);
      knob_cluster_evict_after_fill = 0;
      if (u_cluster.evicted_after_fill <= round) bench_error($sformatf("cluster did not give up line %h after its fill", x));
      lines = shared;
      lines.push_back(x);
      wait_quiet(lines, 6000);

      // A later cluster request applies the EVICT, then another stop reads the line
      later = fresh_line(other_stop());
      u_cluster.issue(CQ_RDS, later, -1);
      lines = '{later};
      wait_quiet(lines, 4000);
      u_ring.issue_request(other_stop_than(home_of(x), keeper), x, exclusive ? OP_RDS : OP_RDX, 0);
      lines = '{x};
      wait_quiet(lines, 4000);
    end
    $display("BENCH NOTE %0d lines given up right after their fill", u_cluster.evicted_after_fill);
    ring_cycles(200);
    finish_run(1);
  endtask

  // Review W3: the cluster holds its completion input low, so grants queue in the stop
  // with their snoop count already met, and then answers 40 INVs. Every grant must still
  // reach the cluster once the completion input is ready again.
  task automatic test_grant_count();
    line_t shared [$];
    int sharers [$];
    line_t lines [$];
    line_t reads [$];
    bring_up(11, 0);
    make_pools(200, 60, 0, 5, 10);
    quiet_traffic();
    for (int round = 0; round < 2; round++) begin
      hold_shared_lines(40, shared, sharers);
      knob_cluster_completion_hold = 1;
      reads.delete();
      for (int k = 0; k < 12; k++) begin
        reads.push_back(fresh_line(k % 4 == 0 ? dut_stop : other_stop()));
        u_cluster.issue(k % 2 ? CQ_RDX : CQ_RDS, reads[k], -1);
      end
      ring_cycles(800);
      foreach (shared[k]) u_ring.issue_request(other_stop_than(home_of(shared[k]), sharers[k]), shared[k], OP_RDX, 0);
      wait_quiet(shared, 6000);
      ring_cycles(100);
      knob_cluster_completion_hold = 0;
      wait_quiet(reads, 3000);
    end
    ring_cycles(200);
    finish_run(1);
  endtask

  // Review W4 and W5: the cluster sends the first beat of a line and is reset before the
  // second. The cases are a supply to another stop, a memory read for another stop at this
  // home, and this stop's own writeback. Every requester must get each beat once, with the
  // line's current data, and the home must write no half line.
  task automatic split_beat_reset(int kind);
    line_t x;
    line_t lines [$];
    longint start;
    int reader;
    x = fresh_line(kind == 1 ? dut_stop : other_stop());
    reader = other_stop_than(home_of(x), -1);
    if (kind != 1) begin
      u_cluster.issue(CQ_RDX, x, -1);
      lines = '{x};
      wait_cluster_holds(lines, 3000);
      ring_cycles(100);
    end
    knob_cluster_split_beats = 1;
    case (kind)
      0: u_ring.issue_request(reader, x, OP_RDS, 0);
      1: u_ring.issue_request(reader, x, OP_RDX, 0);
      default: u_cluster.issue(CQ_WB, x, -1);
    endcase
    start = ring_cycle;
    do ring_cycles(1); while (!u_cluster.split_waiting && ring_cycle - start < 3000);
    if (!u_cluster.split_waiting) bench_error($sformatf("no first beat alone for line %h", x));
    ring_cycles(20);
    u_ring.hold_lookups = 1;
    cluster_reset_pulse(fresh_line(other_stop()));
    knob_cluster_split_beats = 0;
    ring_cycles(40);
    u_ring.hold_lookups = 0;
    wait_link(4000);
    u_ring.link_state = 1;
    lines = '{x};
    wait_quiet(lines, 4000);
    u_ring.issue_request(other_stop_than(home_of(x), reader), x, OP_RDS, 0);
    wait_quiet(lines, 4000);
  endtask

  task automatic test_reset_beats();
    bring_up(9, 0);
    make_pools(200, 60, 0, 5, 10);
    quiet_traffic();
    knob_cluster_write_percent = 100;
    for (int round = 0; round < 6; round++) begin
      split_beat_reset(round % 3);
      ring_cycles(200);
    end
    begin
      logic [31:0] value;
      config_read(REG_ERROR, value);
      if (value[1]) config_write(REG_ERROR, 32'h2);
      u_ring.lost_write_expected = 0;
    end
    finish_run(0);
  endtask

  // Review W6: the ring data output stops while the cluster supplies lines, the cluster is
  // reset, and the output stays stopped until the link is up again and memory reads at this
  // home have taken command indexes. Beats from before the reset must not be counted for
  // the new commands. The stop starts at a different cycle of the supply in each round.
  task automatic test_reset_backpressure();
    line_t lines [$];
    line_t reads [$];
    line_t held [$];
    int readers [$];
    bring_up(17, 0);
    make_pools(200, 60, 0, 5, 10);
    quiet_traffic();
    for (int round = 0; round < 8; round++) begin
      held.delete();
      readers.delete();
      for (int k = 0; k < 3; k++) begin
        held.push_back(fresh_line(other_stop()));
        u_cluster.issue(CQ_RDX, held[k], -1);
      end
      wait_cluster_holds(held, 3000);
      ring_cycles(100);
      foreach (held[k]) begin
        readers.push_back(other_stop_than(home_of(held[k]), -1));
        u_ring.issue_request(readers[k], held[k], k % 2 ? OP_RDX : OP_RDS, 0);
      end
      ring_cycles(30 + 3 * round);
      knob_out_block[2] = 1;
      ring_cycles(60);
      u_ring.hold_lookups = 1;
      cluster_reset_pulse(fresh_line(other_stop()));
      ring_cycles(40);
      u_ring.hold_lookups = 0;
      wait_link(4000);
      u_ring.link_state = 1;
      reads.delete();
      for (int k = 0; k < 4; k++) begin
        reads.push_back(fresh_line(dut_stop));
        u_ring.issue_request(other_stop(), reads[k], OP_RDS, 0);
      end
      ring_cycles(200);
      knob_out_block[2] = 0;
      lines = held;
      foreach (reads[k]) lines.push_back(reads[k]);
      wait_quiet(lines, 6000);
    end
    begin
      logic [31:0] value;
      config_read(REG_ERROR, value);
      if (value[1]) config_write(REG_ERROR, 32'h2);
      u_ring.lost_write_expected = 0;
    end
    finish_run(0);
  endtask

  // Review W2: grants wait while a WBBUF waits for a command entry. The cluster keeps
  // reading lines exclusive and writing them back, slow snoop answers keep the command
  // table busy, and other stops snoop the same lines. Grants must keep reaching the
  // cluster within a bound while the stream goes on.
  //
  // A window needs a GRANT only when one was owed at its start, taken at the ring input
  // and not yet at the cluster. A home may retry the stop's requests for any time,
  // because a full tracker retries without a reservation, so a window with no grant owed
  // says nothing about the requester. Grants still owed at a window's end are held to the
  // bound too, not only those that reached the cluster.
  task automatic test_writeback_stream();
    longint grants_before;
    longint longest;
    longint grants_stream;
    longint wbbufs_stream;
    int bound;
    int home_percent;
    int request_rate;
    int windows_owed;
    bit owed;
    bound = 1500;
    home_percent = 50;
    request_rate = 40;
    void'($value$plusargs("grant_wait_bound=%d", bound));
    void'($value$plusargs("env_home_percent=%d", home_percent));
    void'($value$plusargs("env_request_rate=%d", request_rate));
    bring_up(21, 0);
    make_pools(200, 48, 40, home_percent, 30);
    knob_env_request_rate = request_rate;
    knob_env_wb_percent = 30;
    knob_cluster_request_rate = 70;
    knob_cluster_write_percent = 100;
    knob_cluster_answer_delay = 100;
    ring_cycles(500);
    windows_owed = 0;
    grants_stream = u_cluster.grants_seen;
    wbbufs_stream = u_cluster.wbbufs_seen;
    for (int window = 0; window < 8; window++) begin
      grants_before = u_cluster.grants_seen;
      owed = grant_due_cycle.size() != 0;
      ring_cycles(1000);
      foreach (grant_due_cycle[tag]) begin
        if (ring_cycle - grant_due_cycle[tag] > bound)
          bench_error($sformatf("the GRANT of cluster tag %0d has waited %0d cycles, above %0d", tag, ring_cycle - grant_due_cycle[tag], bound));
      end
      if (owed) windows_owed++;
      if (u_cluster.grants_seen == grants_before) begin
        if (owed) bench_error($sformatf("no GRANT reached the cluster in window %0d of the writeback stream, with one owed since its start", window));
        else $display("BENCH NOTE window %0d of the writeback stream: no GRANT, and none owed", window);
      end
    end
    grants_stream = u_cluster.grants_seen - grants_stream;
    wbbufs_stream = u_cluster.wbbufs_seen - wbbufs_stream;
    longest = u_cluster.grant_wait_max;
    $display("BENCH NOTE %0d grants, %0d in the stream, %0d windows with a grant owed at the start, longest wait from the grant at the ring input to the cluster %0d cycles",
             u_cluster.grants_seen, grants_stream, windows_owed, longest);
    $display("BENCH NOTE %0d WBBUF commands reached the cluster in the stream", wbbufs_stream);
    if (longest > bound) bench_error($sformatf("a GRANT waited %0d cycles, above %0d", longest, bound));
    if (grants_stream == 0) bench_error("no GRANT in the writeback stream, so the run checked nothing");
    knob_cluster_answer_delay = 2;
    finish_run(1);
  endtask

  // Review W9: a last cluster request applies every EVICT still pending, and its GRANT
  // settles every INV that a lookup may have left out, so neither stays open at the end
  function automatic int optional_snoops_left();
    int count;
    count = 0;
    foreach (expected_commands[k]) if (expected_commands[k].optional && !expected_commands[k].sent) count++;
    return count;
  endfunction

  task automatic settle_evicts();
    line_t last;
    line_t lines [$];
    if (u_ring.evicts_pending.size() == 0 && optional_snoops_left() == 0) return;
    if (!u_ring.dut_enabled || u_ring.link_state != 1) return;
    $display("BENCH NOTE %0d EVICTs and %0d optional snoops open after the drain", u_ring.evicts_pending.size(), optional_snoops_left());
    last = fresh_line(other_stop());
    u_cluster.issue(CQ_RDS, last, -1);
    lines = '{last};
    wait_quiet(lines, 4000);
    if (u_ring.evicts_pending.size() != 0) bench_error($sformatf("%0d EVICTs still pending after a later cluster request", u_ring.evicts_pending.size()));
    if (optional_snoops_left() != 0) bench_error($sformatf("%0d optional snoops still open after a later GRANT", optional_snoops_left()));
  endtask

  // A cluster reset while the tag write of a fill is on its way through the pipeline. The
  // reset comes a different number of cluster cycles after the FILL_DONE in each round, and
  // afterwards another stop takes the line, which the cleared tags must miss.
  task automatic test_reset_tag_write();
    line_t lines [$];
    bring_up(4, 0);
    make_pools(200, 60, 0, 5, 10);
    quiet_traffic();
    for (int round = 0; round < 16; round++) begin
      line_t x;
      longint start;
      x = fresh_line(other_stop());
      knob_cluster_response_hold = 1;
      u_cluster.issue(round % 2 ? CQ_RDX : CQ_RDS, x, -1);
      start = ring_cycle;
      do ring_cycles(1); while (!u_cluster.fill_done_queued(x) && ring_cycle - start < 3000);
      if (!u_cluster.fill_done_queued(x)) bench_error($sformatf("line %h not filled", x));
      @(negedge clu_clk);
      knob_cluster_response_hold = 0;
      repeat (round) @(posedge clu_clk);
      u_ring.hold_lookups = 1;
      cluster_reset_pulse(fresh_line(other_stop()));
      ring_cycles(40);
      u_ring.hold_lookups = 0;
      wait_link(4000);
      u_ring.link_state = 1;
      lines = '{x};
      wait_quiet(lines, 4000);
      u_ring.issue_request(other_stop_than(home_of(x), -1), x, OP_RDX, 0);
      wait_quiet(lines, 4000);
      ring_cycles(100);
    end
    begin
      logic [31:0] value;
      config_read(REG_ERROR, value);
      if (value[1]) config_write(REG_ERROR, 32'h2);
      u_ring.lost_write_expected = 0;
    end
    finish_run(0);
  endtask

  // A supply looked up as a cluster reset begins. Another stop's RDX snoop leg finds a line
  // that the cluster holds in E, at another home and at this home's own lookup. The reset is
  // placed so that the ring side's link reset starts 1 to 4 cycles after the stage L2 snoop
  // of that lookup. The supply must reach the requester whole or become a NODATA, so every
  // line goes quiet. The bench sees only the ports, so the two latencies are the design's:
  // the leg reaches stage L2 4 ring cycles after it is taken, and the ring logic sees a
  // cluster reset 2 ring cycles after it is asserted.
  localparam int SUPPLY_SNOOP_DELAY = 4;
  localparam int SUPPLY_RESET_DELAY = 2;

  // Cluster reset asserted between ring edges, a quarter period after a falling edge
  task automatic supply_reset_pulse();
    #(ring_period / 4.0);
    u_ring.link_state = 2;
    clu_rst_n = 0;
    repeat (8) @(posedge clu_clk);
    @(negedge clu_clk);
    clu_rst_n = 1;
    wait_link(4000);
    u_ring.link_state = 1;
  endtask

  task automatic supply_leg_taken(line_t x, output longint cycle);
    longint start;
    bit taken;
    start = ring_cycle;
    do begin
      @(negedge ring_clk);
      taken = ring_in_req_valid && ring_in_req_ready && ring_in_req_data[10] && ring_in_req_data[59:22] == x;
    end while (!taken && ring_cycle - start < 3000);
    if (!taken) bench_error($sformatf("no snoop leg of line %h reached the stop", x));
    cycle = ring_cycle;
  endtask

  task automatic test_reset_supply();
    line_t lines [$];
    longint leg_cycle;
    bring_up(16, 0);
    make_pools(200, 60, 0, 5, 10);
    quiet_traffic();

    for (int round = 0; round < 8; round++) begin
      line_t x;
      int at_home;
      int shift;
      at_home = round % 2;
      shift = round / 2 + 1;
      x = fresh_line(at_home ? dut_stop : other_stop());
      u_cluster.issue(CQ_RDX, x, -1);
      lines = '{x};
      wait_cluster_holds(lines, 3000);
      ring_cycles(100);
      u_ring.issue_request(other_stop_than(home_of(x), -1), x, OP_RDX, 0);
      supply_leg_taken(x, leg_cycle);
      repeat (SUPPLY_SNOOP_DELAY + shift - SUPPLY_RESET_DELAY) @(negedge ring_clk);
      supply_reset_pulse();
      wait_quiet(lines, 4000);
      ring_cycles(100);
    end
    finish_run(0);
  endtask

  // Cluster answers that no waiting command expects: a SNOOP_ACK to a free index and to a
  // memory read, a MEM_ACK to an INV that waits for its answer, and a SNOOP_ACK to a MEM_WR
  // that waits for its beats. Each is flagged and changes nothing. After each, the cluster
  // writes a line back and answers its WBBUF late, and a GRANT taken meanwhile must wait
  // for that answer.
  task automatic stray_answer(logic [2:0] op, int index);
    logic [31:0] value;
    u_cluster.answer_response(op, index, 0, 0, u_cluster.ANSWER_NONE, '0, 0);
    ring_cycles(60);
    config_read(REG_ERROR, value);
    if (!value[2]) bench_error($sformatf("answer op %0d to command index %0d not flagged", op, index));
    config_write(REG_ERROR, 32'h4);
  endtask

  function automatic int command_waiting(logic [2:0] op, line_t line);
    foreach (u_cluster.commands[k])
      if (u_cluster.commands[k].command.op == op && u_cluster.commands[k].command.line == line)
        return u_cluster.commands[k].command.tag;
    return -1;
  endfunction

  task automatic wait_command(logic [2:0] op, line_t line, output int index);
    longint start;
    start = ring_cycle;
    do ring_cycles(1); while (command_waiting(op, line) < 0 && ring_cycle - start < 3000);
    index = command_waiting(op, line);
    if (index < 0) bench_error($sformatf("no command op %0d for line %h reached the cluster", op, line));
  endtask

  task automatic grant_behind_wbbuf();
    line_t x;
    line_t y;
    line_t lines [$];
    longint start;
    longint seen;
    x = fresh_line(other_stop());
    u_cluster.issue(CQ_RDX, x, -1);
    lines = '{x};
    wait_cluster_holds(lines, 3000);
    u_cluster.issue(3'd7, x, -1);
    ring_cycles(100);
    knob_cluster_answer_delay = 300;
    seen = u_cluster.wbbufs_seen;
    u_cluster.issue(CQ_WB, x, -1);
    start = ring_cycle;
    do ring_cycles(1); while (u_cluster.wbbufs_seen == seen && ring_cycle - start < 3000);
    if (u_cluster.wbbufs_seen == seen) bench_error($sformatf("no WBBUF of line %h reached the cluster", x));
    y = fresh_line(other_stop());
    u_cluster.issue(CQ_RDX, y, -1);
    lines = '{x, y};
    wait_quiet(lines, 6000);
    knob_cluster_answer_delay = 2;
    drain(8000);
  endtask

  task automatic test_stray_answer();
    bring_up(12, 0);
    make_pools(200, 60, 0, 5, 10);
    quiet_traffic();
    for (int round = 0; round < 8; round++) begin
      line_t x;
      line_t lines [$];
      line_t shared [$];
      int sharers [$];
      int index;
      drain(8000);
      case (round % 4)
        0: stray_answer(CR_SNOOP_ACK, 3 + round);
        1: begin
          hold_shared_lines(1, shared, sharers);
          knob_cluster_inv_delay = 300;
          u_ring.issue_request(other_stop_than(home_of(shared[0]), sharers[0]), shared[0], OP_RDX, 0);
          wait_command(SN_INV, shared[0], index);
          if (index >= 0) stray_answer(CR_MEM_ACK, index);
          wait_quiet(shared, 6000);
          knob_cluster_inv_delay = 0;
        end
        2: begin
          int writer;
          x = fresh_line(dut_stop);
          writer = other_stop();
          u_ring.env_own(writer, x, ST_E, 1);
          lines = '{x};
          knob_cluster_answer_delay = 300;
          u_ring.issue_request(writer, x, OP_WB, 0);
          wait_command(SN_MEM_WR, x, index);
          if (index >= 0) stray_answer(CR_SNOOP_ACK, index);
          wait_quiet(lines, 6000);
          knob_cluster_answer_delay = 2;
        end
        default: begin
          x = fresh_line(dut_stop);
          knob_cluster_answer_delay = 300;
          u_ring.issue_request(other_stop(), x, OP_RDS, 0);
          wait_command(SN_MEM_RD, x, index);
          if (index >= 0) stray_answer(CR_SNOOP_ACK, index);
          knob_cluster_answer_delay = 2;
          lines = '{x};
          wait_quiet(lines, 6000);
        end
      endcase
      drain(8000);
      grant_behind_wbbuf();
    end
    finish_run(1);
  endtask

  // Review V9: the cluster's UPG of a line homed here meets another stop's RDX at this home and is
  // retried, and its resend waits in the stop while the ring request output is held. The RDX's
  // snoop leg then takes the cluster's copy, the other stop is granted, and in the later rounds
  // it writes the line back to memory. When the output is ready again the resend leaves as UPG,
  // and the home must order it as RDX and grant the cluster E with the line's current data. The
  // rounds alternate between a cluster copy in O and one in S.
  task automatic wait_request_out(line_t x, int stop, bit leg, int limit, output bit seen);
    req_t r;
    longint start;
    start = ring_cycle;
    do begin
      @(negedge ring_clk);
      r = req_t'(ring_out_req_data);
      seen = ring_out_req_valid && ring_out_req_ready && r.line == x && r.stop == stop && r.leg == leg;
    end while (!seen && ring_cycle - start < limit);
  endtask

  task automatic wait_resend_offered(line_t x, int limit, output bit offered);
    req_t r;
    longint start;
    start = ring_cycle;
    do begin
      @(negedge ring_clk);
      r = req_t'(ring_out_req_data);
      offered = ring_out_req_valid && r.line == x && r.stop == dut_stop && !r.leg && r.retry != 0;
    end while (!offered && ring_cycle - start < limit);
  endtask

  task automatic test_upgrade_home();
    line_t lines [$];
    bring_up(5, 0);
    make_pools(200, 60, 0, 5, 10);
    quiet_traffic();
    knob_env_write_percent = 100;
    for (int round = 0; round < 4; round++) begin
      line_t x;
      int reader;
      int taker;
      bit seen;
      longint start;
      x = fresh_line(dut_stop);
      reader = other_stop();
      taker = other_stop_than(reader, -1);

      // The cluster's copy, in O after a write and another stop's read, or in S
      if (round % 2 == 0) begin
        u_cluster.issue(CQ_RDX, x, -1);
        lines = '{x};
        wait_cluster_holds(lines, 3000);
        u_cluster.issue(3'd7, x, -1);
        ring_cycles(20);
        u_ring.issue_request(reader, x, OP_RDS, 0);
      end else begin
        u_ring.env_own(reader, x, ST_S, 0);
        u_cluster.issue(CQ_RDS, x, -1);
      end
      lines = '{x};
      wait_quiet(lines, 4000);
      if (u_cluster.state_of(x) != (round % 2 == 0 ? ST_O : ST_S))
        bench_error($sformatf("cluster holds line %h in state %0d before its upgrade", x, u_cluster.state_of(x)));

      // The other stop's RDX is ordered here, and its snoop leg waits at this stop's input
      races_allowed = 1;
      u_ring.hold_lookups = 1;
      u_ring.issue_request(taker, x, OP_RDX, 0);
      wait_request_out(x, taker, 1, 3000, seen);
      if (!seen) bench_error($sformatf("no snoop leg of stop %0d for line %h left the stop", taker, x));

      // The UPG meets the active entry and is retried, and the output is held before the RETRY
      // comes back round the ring
      u_cluster.issue(CQ_UPG, x, -1);
      wait_request_out(x, dut_stop, 0, 3000, seen);
      if (!seen) bench_error($sformatf("no UPG of line %h left the stop", x));
      knob_out_block[CH_REQ] = 1;
      wait_resend_offered(x, 3000, seen);
      if (!seen) bench_error($sformatf("no resend of line %h waits at the ring request output", x));

      // The snoop leg takes the cluster's copy and the other stop is granted
      u_ring.hold_lookups = 0;
      start = ring_cycle;
      do ring_cycles(4); while (u_ring.env_state_of(taker, x) == ST_I && ring_cycle - start < 3000);
      if (u_ring.env_state_of(taker, x) == ST_I) bench_error($sformatf("stop %0d never got line %h", taker, x));
      ring_cycles(100);
      if (u_cluster.state_of(x) != ST_I) bench_error($sformatf("cluster kept line %h after the RDX of stop %0d", x, taker));

      // In the later rounds the other stop writes the line back, which takes a reservation that
      // only stepping B's retry override wins
      if (round >= 2) begin
        u_ring.issue_request(taker, x, OP_WB, 0);
        start = ring_cycle;
        do ring_cycles(4); while (u_ring.env_line_busy(taker, x) && ring_cycle - start < 1200);
      end else ring_cycles(300);

      // The resend leaves after the grant
      knob_out_block[CH_REQ] = 0;
      wait_quiet(lines, 6000);
      if (u_cluster.state_of(x) != ST_E) bench_error($sformatf("cluster holds line %h in state %0d after its upgrade", x, u_cluster.state_of(x)));

      // A read by another stop takes the cluster's data, which must be the last written value
      u_ring.issue_request(other_stop_than(taker, reader), x, OP_RDS, 0);
      wait_quiet(lines, 4000);
      races_allowed = 0;
      ring_cycles(100);
    end
    finish_run(1);
  endtask
