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
