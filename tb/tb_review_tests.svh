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
    int windows_owed;
    bit owed;
    bound = 1500;
    void'($value$plusargs("grant_wait_bound=%d", bound));
    bring_up(21, 0);
    make_pools(200, 48, 40, 50, 30);
    knob_env_request_rate = 40;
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
