// Runs of the bayamo_rs testbench, included in tb_bayamo_rs

  string test_name = "workload";
  int seed_value = 1;
  int pool_number = 0;
  logic [31:0] ctrl_shadow = '0;
  longint figures [string];

  // Common steps
  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Accesses go through one served process to keep every call site small
  task automatic config_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] result);
    wait (!u_cfg.order_valid);
    u_cfg.order_write = write;
    u_cfg.order_addr = addr;
    u_cfg.order_data = data;
    u_cfg.order_valid = 1;
    wait (!u_cfg.order_valid);
    result = u_cfg.order_result;
  endtask

  task automatic config_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    config_access(1, addr, data, ignored);
  endtask

  task automatic config_read(logic [7:0] addr, output logic [31:0] data);
    config_access(0, addr, '0, data);
  endtask

  function automatic logic [31:0] ctrl_word(int stop, bit enable, int mode, bit hold);
    return {19'd0, hold, 1'b0, mode[1:0], enable, 3'd0, stop[4:0]};
  endfunction

  // The checker treats hold and predictor mode as unknown while the write crosses
  task automatic write_ctrl(int stop, bit enable, int mode, bit hold);
    logic [31:0] value;
    value = ctrl_word(stop, enable, mode, hold);
    if (hold != ctrl_shadow[12]) u_ring.hold_state = 2;
    if (mode[1:0] != ctrl_shadow[10:9]) begin
      u_ring.predictor_mode = 9;
      u_ring.predictor_unknown();
      u_ring.decisions_unknown();
    end
    // An enable may act before the access completes, so the checker follows it from the start
    if (enable) u_ring.dut_enabled = 1;
    config_write(REG_CTRL, value);
    ctrl_shadow = value;
    u_ring.hold_state = hold;
    u_ring.predictor_mode = mode;
    u_ring.dut_enabled = enable;
    dut_stop = stop;
  endtask

  task automatic read_params();
    logic [31:0] value;
    config_read(REG_PARAMS, value);
    if (value[7:0] < 24 || value[7:0] > 48) bench_error($sformatf("PARAMS tracker depth %0d outside 24 to 48", value[7:0]));
    else tracker_depth = value[7:0];
    if (value[15:8] != 16) bench_error($sformatf("PARAMS local request table depth %0d, expected 16", value[15:8]));
    if (value[23:16] != 32) bench_error($sformatf("PARAMS predictor entries / 8 is %0d, expected 32", value[23:16]));
  endtask

  task automatic wait_link(int limit);
    logic [31:0] status;
    longint start;
    start = ring_cycle;
    while (1) begin
      config_read(REG_STATUS, status);
      if (status[2] == 0 && status[1] == 1) break;
      if (ring_cycle - start > limit) begin
        bench_error($sformatf("link not up %0d cycles after reset (STATUS %h)", limit, status));
        break;
      end
    end
    if (status[3] !== 1'b0) bench_error("STATUS reserved bit reads 1");
  endtask

  // The resets fall just after time 0 so that their asynchronous assertion is an edge
  task automatic bring_up(int stop, int mode);
    #0.1;
    ring_rst_n = 0;
    clu_rst_n = 0;
    cfg_rst_n = 0;
    ring_cycles(12);
    @(negedge ring_clk);
    cfg_rst_n = 1;
    ring_rst_n = 1;
    ring_cycles(6);
    @(negedge ring_clk);
    clu_rst_n = 1;
    dut_stop = stop;
    write_ctrl(stop, 1, mode, 0);
    read_params();
    wait_link(4000);
    u_ring.link_state = 1;
  endtask

  function automatic int other_stop();
    int stop;
    stop = random_range(0, STOPS - 2);
    return stop >= dut_stop ? stop + 1 : stop;
  endfunction

  function automatic int other_stop_than(int a, int b);
    int stop;
    do stop = other_stop(); while (stop == a || stop == b);
    return stop;
  endfunction

  function automatic line_t fresh_line(int home);
    pool_number++;
    return make_line(home, random_range(0, 63) << 3, 1000000 + pool_number);
  endfunction

  function automatic void make_pools(int env_count, int cluster_count, int shared_count, int home_percent, int cluster_home_percent);
    env_pool.delete();
    cluster_pool.delete();
    for (int k = 0; k < env_count; k++)
      env_pool.push_back(fresh_line(random_chance(home_percent) ? dut_stop : other_stop()));
    for (int k = 0; k < cluster_count; k++)
      cluster_pool.push_back(fresh_line(random_chance(cluster_home_percent) ? dut_stop : other_stop()));
    for (int k = 0; k < shared_count && k < env_pool.size(); k++) cluster_pool.push_back(env_pool[k]);
  endfunction

  function automatic void quiet_traffic();
    knob_env_request_rate = 0;
    knob_cluster_request_rate = 0;
    knob_filler = '{0, 0, 0};
  endfunction

  // Memory read beats taken from the cluster, counted only while a run asks for it
  longint memory_beats_in = 0;

  task automatic count_memory_beats();
    forever begin
      @(posedge clu_clk);
      if (clu_in_dat_valid && clu_in_dat_ready && clu_in_dat_data[1:0] == 2'd2) memory_beats_in++;
    end
  endtask

  // Conditions polled by the sequences, evaluated once a ring cycle
  line_t watch_lines [$];
  bit watch_busy = 0;
  bit holds_missing = 0;
  int outstanding_now = 0;
  bit cluster_idle_now = 0;
  bit report_request = 0;
  bit data_check_request = 0;

  always @(posedge ring_clk) begin
    outstanding_now = u_ring.outstanding();
    cluster_idle_now = u_cluster.idle();
    watch_busy = u_cluster.directed.size() > 0 || u_ring.directed.size() > 0;
    holds_missing = 0;
    foreach (watch_lines[k]) begin
      if (!u_ring.line_quiet(watch_lines[k]) || u_cluster.line_busy(watch_lines[k])) watch_busy = 1;
      if (u_cluster.state_of(watch_lines[k]) == ST_I || !u_ring.line_quiet(watch_lines[k])) holds_missing = 1;
    end
    if (report_request) begin
      u_ring.report_outstanding();
      report_request = 0;
    end
    if (data_check_request) begin
      foreach (golden[line]) begin
        if (is_lost(line) || u_ring.env_owns_dirty(line) || u_cluster.owns_dirty(line)) continue;
        if (memory_read(line) != golden[line]) bench_error($sformatf("memory of line %h differs from its last written value", line));
      end
      data_check_request = 0;
    end
  end

  task automatic drain(int limit);
    int stable;
    int waited;
    quiet_traffic();
    knob_out_block = '{0, 0, 0};
    knob_out_stall = '{0, 0, 0};
    knob_in_gap = '{0, 0, 0};
    stable = 0;
    waited = 0;
    while (stable < 60 && waited < limit) begin
      ring_cycles(1);
      waited++;
      if (outstanding_now == 0 && cluster_idle_now) stable++;
      else stable = 0;
    end
    if (stable < 60) begin
      bench_error($sformatf("traffic did not drain in %0d cycles", limit));
      report_request = 1;
      ring_cycles(2);
    end
  endtask

  task automatic wait_quiet(line_t lines [$], int limit);
    longint start;
    watch_lines = lines;
    start = ring_cycle;
    ring_cycles(2);
    while (watch_busy && ring_cycle - start < limit) ring_cycles(4);
    if (watch_busy) begin
      bench_error($sformatf("lines still busy after %0d cycles", limit));
      report_request = 1;
      ring_cycles(2);
    end
    watch_lines.delete();
  endtask

  task automatic wait_cluster_holds(line_t lines [$], int limit);
    longint start;
    watch_lines = lines;
    start = ring_cycle;
    ring_cycles(2);
    while (holds_missing && ring_cycle - start < limit) ring_cycles(4);
    if (holds_missing) bench_error("cluster never got its lines");
    watch_lines.delete();
  endtask

  task automatic data_check();
    data_check_request = 1;
    ring_cycles(2);
  endtask

  task automatic register_check(bit commands_exact);
    logic [31:0] value;
    config_read(REG_ERROR, value);
    if (value[0]) bench_error("tag parity error flagged");
    if (value[1] && !u_ring.lost_write_expected) bench_error("lost memory write flagged");
    if (value[2]) bench_error("unexpected message flagged");
    config_read(REG_PARITY, value);
    if (value != 0) bench_error($sformatf("PARITY counter %0d", value));
    config_read(REG_HELD, value);
    if (value != u_ring.held_count) bench_error($sformatf("HELD reads %0d, bench counted %0d", value, u_ring.held_count));
    config_read(REG_FORWARDED, value);
    if (value < u_ring.forwarded_count || value > u_ring.forwarded_count + u_ring.through_requests)
      bench_error($sformatf("FORWARDED reads %0d, bench counted %0d forwarded lookups and %0d passing requests",
                            value, u_ring.forwarded_count, u_ring.through_requests));
    config_read(REG_ORDERED, value);
    if (value != u_ring.home_ordered) bench_error($sformatf("ORDERED reads %0d, bench counted %0d", value, u_ring.home_ordered));
    config_read(REG_RETRIES, value);
    if (value != u_ring.home_retries) bench_error($sformatf("RETRIES reads %0d, bench counted %0d", value, u_ring.home_retries));
    if (commands_exact) begin
      config_read(REG_COMMANDS, value);
      if (value != u_cluster.commands_seen) bench_error($sformatf("COMMANDS reads %0d, the cluster got %0d", value, u_cluster.commands_seen));
    end
  endtask

  // Once traffic has drained, hold must report drained, which needs an empty command table
  task automatic drained_check();
    logic [31:0] status;
    longint start;
    write_ctrl(dut_stop, ctrl_shadow[8], ctrl_shadow[10:9], 1);
    start = ring_cycle;
    do config_read(REG_STATUS, status); while (!status[0] && ring_cycle - start < 2000);
    if (!status[0]) bench_error($sformatf("STATUS drained not set under hold after the traffic drained (STATUS %h)", status));
    write_ctrl(dut_stop, ctrl_shadow[8], ctrl_shadow[10:9], 0);
  endtask

  task automatic finish_run(bit commands_exact);
    drain(30000);
    settle_evicts();
    data_check();
    register_check(commands_exact);
    drained_check();
    $display("BENCH NOTE %0d ring cycles, %0d lookups (%0d held, %0d forwarded), %0d ordered and %0d retried at this home, %0d latency checks (%0d late behind tag updates, %0d behind starved local operations), %0d fills, %0d commands",
             ring_cycle, u_ring.lookups, u_ring.held_count, u_ring.forwarded_count, u_ring.home_ordered, u_ring.home_retries,
             u_ring.latency_checked, u_ring.latency_excused_by_updates, u_ring.latency_excused_by_local, u_cluster.fills_done, u_cluster.commands_seen);
    $display("BENCH NOTE %0d lookups met a pending EVICT", u_ring.evict_lookup_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic cluster_reset_pulse(line_t first_line);
    u_ring.link_state = 2;
    @(negedge clu_clk);
    clu_rst_n = 0;
    repeat (16) @(posedge clu_clk);
    u_cluster.issue(CQ_RDS, first_line, -1);
    u_cluster.first_cycle_access = 1;
    @(negedge clu_clk);
    clu_rst_n = 1;
  endtask

  // Workload: sustained traffic on every channel
  task automatic test_workload();
    longint start [3];
    longint start_in [3];
    longint start_refused [3];
    longint start_idle [3];
    longint start_own [3];
    longint start_empty [3];
    longint start_owed [3];
    longint start_consumed [3];
    longint rate;
    int window;
    string names [3] = '{"req", "rsp", "dat"};
    window = 5000;
    bring_up(5, 0);
    // Every ring input is offered in every cycle and every output is ready. The load is balanced as on
    // a uniform ring, where the flits that end here make the room for those the stop sends. This home
    // gets its share of the lines (4 %, about one in 24), and the other stops forward 95 % of the
    // attached requests, as this stop's predictor does when its lookups seldom supply, so that records
    // are started about as often here as elsewhere. While the stop has sent fewer data beats than
    // ended here, the other stops ask it for lines that its cluster holds in E or O, counting each
    // open ask as the beats it will draw.
    make_pools(700, 400, 350, 4, 4);
    knob_env_request_rate = 45;
    knob_cluster_request_rate = 60;
    knob_filler = '{6, 6, 6};
    knob_filler_polite = 0;
    knob_balance = 1;
    knob_forward_percent = 95;
    ring_cycles(1000);
    for (int ch = 0; ch < 3; ch++) begin
      start[ch] = u_ring.egress_count[ch];
      start_in[ch] = u_ring.ingress_count[ch];
      start_refused[ch] = u_ring.refused_count[ch];
      start_idle[ch] = u_ring.idle_count[ch];
      start_own[ch] = u_ring.own_egress[ch];
      start_empty[ch] = u_ring.empty_count[ch];
      start_owed[ch] = u_ring.empty_owed_count[ch];
      start_consumed[ch] = u_ring.consumed_count[ch];
    end
    u_ring.report_empty = 1;
`ifdef BENCH_PROBES
    u_probe.start();
`endif
    ring_cycles(window);
`ifdef BENCH_PROBES
    u_probe.report();
`endif
    u_ring.report_empty = 0;
    for (int ch = 0; ch < 3; ch++) begin
      $display("BENCH NOTE %s: %0d flits in, %0d cycles refused by the stop, %0d cycles with nothing offered, %0d own flits out",
               names[ch], u_ring.ingress_count[ch] - start_in[ch], u_ring.refused_count[ch] - start_refused[ch],
               u_ring.idle_count[ch] - start_idle[ch], u_ring.own_egress[ch] - start_own[ch]);
      $display("BENCH NOTE %s: %0d flits ended here, %0d own flits sent", names[ch],
               u_ring.consumed_count[ch] - start_consumed[ch], u_ring.own_egress[ch] - start_own[ch]);
      $display("BENCH NOTE %s: %0d empty output slots, %0d of them while the stop owed a flit for 8 cycles",
               names[ch], u_ring.empty_count[ch] - start_empty[ch], u_ring.empty_owed_count[ch] - start_owed[ch]);
      rate = (u_ring.egress_count[ch] - start[ch]) * 1000 / window;
      $display("FIGURE %s_flits_per_kcycle %0d", names[ch], rate);
    end
    $display("FIGURE cycles %0d", window);
    finish_run(1);
  endtask

  // Two suppliers interleave their beats at a slow cluster; two writers share a tag at this home
  // (model_cex_write_source)
  task automatic test_interleave();
    line_t lines [$];
    bring_up(14, 0);
    make_pools(400, 150, 80, 5, 10);
    knob_env_request_rate = 12;
    knob_cluster_request_rate = 4;
    for (int round = 0; round < 12; round++) begin
      line_t x;
      line_t y;
      int first;
      int second;
      x = fresh_line(other_stop());
      y = fresh_line(other_stop());
      first = other_stop_than(home_of(x), home_of(y));
      second = other_stop_than(first, home_of(y));
      u_ring.env_own(first, x, ST_E, 1);
      u_ring.env_own(second, y, round % 2 ? ST_O : ST_E, 1);
      u_ring.data_gather_start(4);
      u_cluster.issue(CQ_RDS, x, -1);
      u_cluster.issue(CQ_RDX, y, -1);
      lines = '{x, y};
      wait_cluster_holds(lines, 4000);
    end
    for (int round = 0; round < 3; round++) begin
      line_t x;
      line_t y;
      line_t z;
      int tag;
      longint start;
      x = fresh_line(dut_stop);
      y = fresh_line(dut_stop);
      z = fresh_line(other_stop());
      u_ring.env_own(3, x, ST_E, 1);
      u_ring.env_own(9, y, ST_E, 1);
      u_ring.env_grant_hold[z] = 150;
      u_cluster.issue(CQ_RDS, z, -1);
      start = ring_cycle;
      do ring_cycles(2); while (u_ring.local_tag_of(z) < 0 && ring_cycle - start < 2000);
      tag = u_ring.local_tag_of(z);
      u_ring.data_gather_start(6);
      u_ring.issue_request(3, x, OP_WB, 0, tag);
      u_ring.issue_request(9, y, OP_WB, 0, tag);
      lines = '{x, y, z};
      wait_quiet(lines, 4000);
      u_ring.env_grant_hold.delete(z);
    end
    ring_cycles(500);
    finish_run(1);
  endtask

  // Reads racing a writeback (model_cex_wb_owner_hit, model_cex_stale_writeback), and a writeback or upgrade
  // still in the cluster request FIFO (model_cex_entry_check). The writeback's table entry and ring tag must
  // stay taken until WR_DONE (model_cex_tag_reuse). A writeback marked stale after it left
  // (model_cex_stale_after_send) needs the snoop to pass between its send and its order at the home, which
  // these runs do not reach yet, so the NODATA_HOME answer to its WB_GO is still unchecked.
  task automatic test_writeback();
    line_t lines [$];
    line_t holders [$];
    bring_up(2, 0);
    make_pools(300, 100, 50, 5, 10);
    knob_env_request_rate = 10;
    knob_cluster_request_rate = 3;
    knob_env_write_percent = 100;
    for (int round = 0; round < 6; round++) begin
      line_t v;
      int reader;
      int writer;
      v = fresh_line(other_stop());
      u_cluster.issue(CQ_RDX, v, -1);
      lines = '{v};
      wait_cluster_holds(lines, 3000);
      u_cluster.issue(3'd7, v, -1);
      u_ring.env_retry_next_dut = 2 + round % 2;
      u_cluster.issue(CQ_WB, v, -1);
      do ring_cycles(2); while (u_ring.local_tag_of(v) < 0 && u_cluster.line_busy(v));
      reader = other_stop_than(home_of(v), -1);
      writer = other_stop_than(home_of(v), reader);
      u_ring.issue_request(reader, v, OP_RDS, 0);
      u_ring.issue_request(writer, v, OP_RDX, round);
      wait_quiet(lines, 4000);
    end

    // Writeback and upgrade that wait behind a full local request table
    for (int round = 0; round < 2; round++) begin
      line_t x;
      int taker;
      x = fresh_line(other_stop());
      if (round == 0) begin
        u_cluster.issue(CQ_RDX, x, -1);
        lines = '{x};
        wait_cluster_holds(lines, 3000);
        u_cluster.issue(3'd7, x, -1);
      end else begin
        u_ring.env_own(other_stop_than(home_of(x), -1), x, ST_S, 0);
        u_cluster.issue(CQ_RDS, x, -1);
        lines = '{x};
        wait_cluster_holds(lines, 3000);
      end
      knob_cluster_request_rate = 0;
      holders.delete();
      for (int k = 0; k < 16; k++) begin
        line_t h;
        h = fresh_line(other_stop());
        holders.push_back(h);
        u_ring.env_grant_hold[h] = 700;
        u_cluster.issue(CQ_RDS, h, -1);
      end
      do ring_cycles(4); while (u_ring.local_count() < 16);
      races_allowed = 1;
      u_cluster.issue(round == 0 ? CQ_WB : CQ_UPG, x, -1);
      ring_cycles(40);
      taker = other_stop_than(home_of(x), -1);
      u_ring.issue_request(taker, x, OP_RDX, 0);
      do ring_cycles(4); while (!u_ring.line_quiet(x) || u_ring.env_state_of(taker, x) == ST_I);
      u_ring.issue_request(taker, x, OP_WB, 20);
      foreach (holders[k]) lines.push_back(holders[k]);
      wait_quiet(lines, 6000);
      races_allowed = 0;
      foreach (holders[k]) u_ring.env_grant_hold.delete(holders[k]);
      knob_cluster_request_rate = 3;
    end

    // Snoops that meet an EVICT of an S line still waiting behind a request for a full table, the
    // last with this stop as the line's home. The other sharer drops its copy first, so that the
    // record of an RDS shows which state the lookup found.
    for (int round = 0; round < 3; round++) begin
      line_t x;
      line_t blocked;
      int taker;
      x = fresh_line(round == 2 ? dut_stop : other_stop());
      taker = other_stop_than(home_of(x), -1);
      u_ring.env_own(taker, x, ST_S, 0);
      u_cluster.issue(CQ_RDS, x, -1);
      lines = '{x};
      wait_cluster_holds(lines, 3000);
      u_ring.env_own(taker, x, ST_I, 0);
      knob_cluster_request_rate = 0;
      holders.delete();
      for (int k = 0; k < 16; k++) begin
        line_t h;
        h = fresh_line(other_stop());
        holders.push_back(h);
        u_ring.env_grant_hold[h] = 700;
        u_cluster.issue(CQ_RDS, h, -1);
      end
      do ring_cycles(4); while (u_ring.local_count() < 16);
      blocked = fresh_line(other_stop());
      u_cluster.issue(CQ_RDS, blocked, -1);
      races_allowed = 1;
      u_cluster.issue(CQ_EVICT, x, -1);
      ring_cycles(40);
      u_ring.issue_request(other_stop_than(home_of(x), taker), x, round == 1 ? OP_RDX : OP_RDS, 0);
      lines = '{x, blocked};
      foreach (holders[k]) lines.push_back(holders[k]);
      wait_quiet(lines, 6000);
      races_allowed = 0;
      foreach (holders[k]) u_ring.env_grant_hold.delete(holders[k]);
      knob_cluster_request_rate = 3;
    end

    // EVICTs that fill the cluster request FIFO behind a full local request table
    begin
      line_t evicted [$];
      line_t blocked;
      line_t last;
      int sharers [$];
      int padding;
      for (int k = 0; k < 36; k++) begin
        line_t x;
        x = fresh_line(other_stop());
        sharers.push_back(other_stop_than(home_of(x), -1));
        u_ring.env_own(sharers[k], x, ST_S, 0);
        u_cluster.issue(CQ_RDS, x, -1);
        evicted.push_back(x);
      end
      wait_cluster_holds(evicted, 6000);
      foreach (evicted[k]) u_ring.env_own(sharers[k], evicted[k], ST_I, 0);

      // Padding requests set where the read pointer stops, so that the fill also covers the pointer
      // values for which a wrong full flag would come late
      drain(8000);
      for (int attempt = 0; attempt < 3 && (u_cluster.requests_sent + 16) % 32 != 8; attempt++) begin
        padding = (8 - 16 - int'(u_cluster.requests_sent % 32) + 64) % 32;
        for (int k = 0; k < padding; k++) u_cluster.issue(CQ_RDS, fresh_line(other_stop()), -1);
        drain(8000);
      end
      if ((u_cluster.requests_sent + 16) % 32 != 8) bench_error("cluster request count not placed for the FIFO fill");

      holders.delete();
      for (int k = 0; k < 16; k++) begin
        line_t h;
        h = fresh_line(other_stop());
        holders.push_back(h);
        u_ring.env_grant_hold[h] = 400;
        u_cluster.issue(CQ_RDS, h, -1);
      end
      do ring_cycles(4); while (u_ring.local_count() < 16);
      blocked = fresh_line(other_stop());
      u_cluster.issue(CQ_RDS, blocked, -1);
      foreach (evicted[k]) u_cluster.issue(CQ_EVICT, evicted[k], -1);
      last = fresh_line(other_stop());
      u_cluster.issue(CQ_RDS, last, -1);
      lines = '{blocked, last};
      foreach (holders[k]) lines.push_back(holders[k]);
      wait_quiet(lines, 6000);
      foreach (holders[k]) u_ring.env_grant_hold.delete(holders[k]);

      // Every EVICT was applied, so none of the lines is found shared
      foreach (evicted[k]) u_ring.issue_request(other_stop_than(home_of(evicted[k]), sharers[k]), evicted[k], OP_RDS, k % 8);
      wait_quiet(evicted, 4000);
    end

    // Snoops for lines whose writebacks have finished. The freed entries still hold the line and
    // the WB opcode, and the stop holds no copy, so every snoop must miss here and the home must
    // read memory. The four writebacks overlap to take entries 0 to 3.
    drain(20000);
    lines.delete();
    for (int k = 0; k < 4; k++) begin
      lines.push_back(fresh_line(other_stop()));
      u_cluster.issue(CQ_RDX, lines[k], -1);
    end
    wait_cluster_holds(lines, 3000);
    foreach (lines[k]) u_cluster.issue(3'd7, lines[k], -1);
    foreach (lines[k]) u_cluster.issue(CQ_WB, lines[k], -1);
    wait_quiet(lines, 4000);
    foreach (lines[k]) u_ring.issue_request(other_stop_than(home_of(lines[k]), -1), lines[k], k % 2 ? OP_RDX : OP_RDS, k);
    wait_quiet(lines, 4000);

    knob_env_write_percent = 50;
    ring_cycles(300);
    finish_run(1);
  endtask

  // Long back-pressure on each ring output alone
  task automatic test_backpressure();
    string names [3] = '{"req", "rsp", "dat"};
    longint counted [3];
    line_t supplied [$];
    bring_up(17, 0);
    make_pools(800, 250, 150, 8, 15);
    knob_env_request_rate = 35;
    knob_cluster_request_rate = 15;
    knob_filler = '{2, 2, 2};
    knob_in_gap = '{10, 10, 10};
    ring_cycles(600);
    for (int k = 0; k < 12; k++) supplied.push_back(fresh_line(other_stop()));
    foreach (supplied[k]) u_cluster.issue(CQ_RDX, supplied[k], -1);
    wait_cluster_holds(supplied, 4000);
    for (int blocked = 0; blocked < 3; blocked++) begin
      knob_out_block[blocked] = 1;
      ring_cycles(2);
      for (int ch = 0; ch < 3; ch++) counted[ch] = u_ring.egress_count[ch];
      // Supplies whose beats wait behind the blocked data output while their snoops are answered,
      // enough of them to hold a dozen command indexes at once
      if (blocked == CH_DAT)
        foreach (supplied[k]) u_ring.issue_request(other_stop_than(home_of(supplied[k]), -1), supplied[k], OP_RDS, 0);
      ring_cycles(600);
      knob_out_block[blocked] = 0;
      for (int ch = 0; ch < 3; ch++) begin
        $display("BENCH NOTE %s blocked: %0d %s flits left in 600 cycles", names[blocked],
                 u_ring.egress_count[ch] - counted[ch], names[ch]);
        if (ch == blocked && u_ring.egress_count[ch] != counted[ch]) bench_error("flit left a blocked output");
        if (ch != blocked && ch != CH_REQ && u_ring.egress_count[ch] - counted[ch] < 100)
          bench_error($sformatf("%s stalled while only %s was blocked", names[ch], names[blocked]));
      end
      ring_cycles(500);
    end
    knob_out_stall = '{30, 30, 30};
    ring_cycles(1000);
    finish_run(1);
  endtask

  // Saturated ring input with local injection
  task automatic test_saturate();
    logic [31:0] value;
    string names [3] = '{"req", "rsp", "dat"};
    bring_up(11, 0);
    make_pools(800, 300, 100, 5, 25);
    knob_env_request_rate = 50;
    knob_cluster_request_rate = 70;
    knob_filler = '{8, 8, 8};
    config_write(REG_MAX_WAIT, 0);
    ring_cycles(4000);
    config_read(REG_MAX_WAIT, value);
    $display("FIGURE max_wait_register_cycles %0d", value);
    $display("FIGURE max_injection_wait_cycles %0d", u_ring.max_local_wait);
    // A full record table can hold the request input while the responses wait for their own slots,
    // so the wait may pass 32 cycles; only starvation fails
    if (value == 0) bench_error("MAX_WAIT stayed 0 under saturation");
    if (value > 256) bench_error($sformatf("MAX_WAIT %0d: a local flit starved", value));
    if (u_ring.max_local_wait > 1000) bench_error($sformatf("a local request waited %0d cycles", u_ring.max_local_wait));
    config_write(REG_MAX_WAIT, 0);
    config_read(REG_MAX_WAIT, value);

    // One channel's output blocked with local flits waiting. MAX_WAIT counts the flits that took a
    // slot ahead of a waiting one, and stage E takes at most two while its output is blocked.
    drain(20000);
    fork
      count_memory_beats();
    join_none
    for (int ch = CH_RSP; ch <= CH_DAT; ch++) begin
      line_t lines [$];
      longint seen;
      longint blocked;
      if (ch == CH_RSP) write_ctrl(dut_stop, 1, 0, 1);
      config_write(REG_MAX_WAIT, 0);
      knob_out_block[ch] = 1;
      blocked = ring_cycle;
      seen = ch == CH_RSP ? u_ring.ingress_count[CH_REQ] : memory_beats_in;
      for (int k = 0; k < (ch == CH_RSP ? 4 : 2); k++) begin
        lines.push_back(fresh_line(dut_stop));
        u_ring.issue_request(other_stop(), lines[k], OP_RDS, 0);
      end
      if (ch == CH_RSP) while (u_ring.ingress_count[CH_REQ] < seen + 4 && ring_cycle - blocked < 500) ring_cycles(1);
      else while (memory_beats_in < seen + 4 && ring_cycle - blocked < 500) ring_cycles(1);
      ring_cycles(ch == CH_RSP ? 10 : 14);
      knob_out_block[ch] = 0;
      blocked = ring_cycle - blocked;
      if (ch == CH_RSP) write_ctrl(dut_stop, 1, 0, 0);
      wait_quiet(lines, 4000);
      config_read(REG_MAX_WAIT, value);
      $display("BENCH NOTE %s output blocked for %0d cycles, MAX_WAIT %0d", names[ch], blocked, value);
      if (value > 2)
        bench_error($sformatf("MAX_WAIT %0d after the %s output was blocked for %0d cycles, with no through traffic to pass the local flits",
                              value, names[ch], blocked));
    end

    // Request input offered in every cycle with requests that only pass this stop, so that no slot
    // is ever empty. Through requests go first until 32 have passed a cluster request, which then
    // goes ahead of one. The stop is otherwise idle and has room, so MAX_WAIT must end at 32 or 33.
    drain(20000);
    begin
      line_t lines [$];
      longint idle;
      longint start;
      knob_filler = '{8, 0, 0};
      knob_filler_polite = 0;
      ring_cycles(50);
      for (int k = 0; k < 4; k++) begin
        lines.push_back(fresh_line(other_stop()));
        config_write(REG_MAX_WAIT, 0);
        u_ring.max_local_wait = 0;
        idle = u_ring.idle_count[CH_REQ];
        start = ring_cycle;
        u_cluster.issue(CQ_RDS, lines[k], -1);
        while (u_ring.local_tag_of(lines[k]) < 0 && ring_cycle - start < 2000) ring_cycles(1);
        if (u_ring.idle_count[CH_REQ] != idle) bench_error("request input not saturated while a local request waited");
        if (u_ring.local_tag_of(lines[k]) < 0) begin
          bench_error($sformatf("local request not sent in %0d cycles on a saturated request input", ring_cycle - start));
        end else begin
          config_read(REG_MAX_WAIT, value);
          $display("BENCH NOTE local request %0d on a saturated request input left after %0d cycles, MAX_WAIT %0d",
                   k, u_ring.max_local_wait, value);
          if (value < 32 || value > 33)
            bench_error($sformatf("MAX_WAIT %0d after a local request on a saturated request input, expected 32 or 33", value));
        end
        ring_cycles(20);
      end
      knob_filler = '{0, 0, 0};
      wait_quiet(lines, 4000);
    end
    finish_run(1);
  endtask

  // Same-bank train, latency of mixed held and forwarded requests, predictor modes, tag bypass
  task automatic test_lookup();
    line_t lines [$];
    line_t train [$];
    int helper;
    longint rate;
    bring_up(20, 0);
    make_pools(300, 80, 40, 5, 10);

    // Train of invalidating hits in bank 0; each S hit must send INV (model_cex_shared_invalidate)
    helper = other_stop();
    for (int k = 0; k < 40; k++) begin
      line_t line;
      int home;
      home = other_stop_than(helper, -1);
      line = make_line(home, ((k * 5 + 3) << 4) | ((home & 1) << 3), 2000000 + pool_number * 64 + k);
      train.push_back(line);
      u_ring.env_own(helper, line, ST_S, 0);
      u_cluster.issue(CQ_RDS, line, -1);
    end
    pool_number++;
    wait_cluster_holds(train, 8000);
    u_ring.train_count = 0;
    u_ring.train_measure = 1;
    u_ring.gather_start(train.size(), 0, 0);
    foreach (train[k]) u_ring.issue_request(other_stop_than(helper, home_of(train[k])), train[k], OP_RDX, 0);
    wait_quiet(train, 8000);
    u_ring.train_measure = 0;
    rate = u_ring.train_count * 1000 / (u_ring.train_last - u_ring.train_first + 1);
    $display("FIGURE bank_train_requests_per_kcycle %0d", rate);
    if (rate < 500) bench_error($sformatf("same-bank train ran at %0d requests per 1000 cycles", rate));
    foreach (train[k]) if (u_cluster.state_of(train[k]) != ST_I) bench_error($sformatf("line %h kept after RDX", train[k]));
    foreach (train[k]) u_ring.issue_request(helper, train[k], OP_RDS, k % 3);
    wait_quiet(train, 8000);

    // Held and forwarded requests mixed in one stream
    write_ctrl(dut_stop, 1, 2, 0);
    knob_forward_percent = 50;
    lines.delete();
    for (int k = 0; k < 48; k++) begin
      line_t line;
      int owner;
      line = fresh_line(other_stop());
      lines.push_back(line);
      owner = other_stop_than(home_of(line), -1);
      if (k % 3 == 0) u_ring.env_own(owner, line, ST_E, 1);
      u_ring.issue_request(other_stop_than(home_of(line), owner), line, k % 2 ? OP_RDS : OP_RDX, 0);
    end
    u_ring.gather_start(lines.size(), 0, 1);
    wait_quiet(lines, 8000);
    knob_forward_percent = 30;

    // Requests whose records trail far behind fill the 16 record slots, and the input then waits
    knob_forward_percent = 100;
    knob_rec_delay = 600;
    u_ring.trailing_peak = 0;
    lines.delete();
    for (int k = 0; k < 32; k++) begin
      line_t line;
      int home;
      // Two stops or more between the home and this one, so that the record has left the request
      do home = other_stop(); while ((dut_stop - home + STOPS) % STOPS <= 2);
      line = fresh_line(home);
      lines.push_back(line);
      u_ring.issue_request(other_stop_than(home, -1), line, OP_RDS, 0);
    end
    ring_cycles(550);
    knob_rec_delay = 0;
    wait_quiet(lines, 8000);
    knob_forward_percent = 30;
    if (u_ring.trailing_peak != 16)
      bench_error($sformatf("%0d requests with trailing records taken at once, the record table has 16 slots", u_ring.trailing_peak));

    // Each predictor mode under random traffic
    knob_env_request_rate = 25;
    knob_cluster_request_rate = 10;
    for (int mode = 0; mode < 4; mode++) begin
      write_ctrl(dut_stop, 1, mode, 0);
      ring_cycles(700);
    end
    write_ctrl(dut_stop, 1, 0, 0);
    drain(8000);

    // Predictor training on lines that always supply, one line in each group of eight counters
    lines.delete();
    for (int group = 0; group < 32; group++) begin
      line_t line;
      do line = fresh_line(other_stop()); while (predictor_index(line) / 8 != group);
      lines.push_back(line);
    end
    foreach (lines[k]) u_cluster.issue(CQ_RDX, lines[k], -1);
    wait_cluster_holds(lines, 6000);
    knob_forward_percent = 0;
    for (int round = 0; round < 4; round++) begin
      foreach (lines[k]) u_ring.issue_request(other_stop_than(home_of(lines[k]), -1), lines[k], round == 3 ? OP_RDX : OP_RDS, 2);
      wait_quiet(lines, 6000);
    end
    knob_forward_percent = 30;

    // Two hits in one set whose updates cross in the tag pipeline (model_cex_tag_bypass). From the ports
    // only the arrival gap can be set; the exact cycle of the model's trace, a lookup in L1 while the queue
    // writes its row, depends on the update queue and is checked by tests/unit/tb_snoop_tags.sv.
    for (int gap = 0; gap < 5; gap++) begin
      for (int bank = 0; bank < 2; bank++) begin
        line_t p;
        line_t q;
        int home;
        int set_bits;
        int first;
        int second;
        home = other_stop();
        set_bits = ((gap * 8 + bank * 4 + 17) << 4) | (((home & 1) ^ bank) << 3);
        p = make_line(home, set_bits, 3000000 + pool_number * 4);
        q = make_line(home, set_bits, 3000000 + pool_number * 4 + 1);
        pool_number++;
        u_cluster.issue(CQ_RDX, p, 0);
        u_cluster.issue(CQ_RDX, q, 5);
        lines = '{p, q};
        wait_cluster_holds(lines, 4000);
        u_ring.gather_start(2, gap, 0);
        first = other_stop_than(home, -1);
        second = other_stop_than(home, first);
        u_ring.issue_request(first, bank ? q : p, OP_RDX, 0);
        u_ring.issue_request(second, bank ? p : q, OP_RDX, 0);
        wait_quiet(lines, 4000);
        // The readers hold no copy, because a stop that read a line again would lose its dirty data
        u_ring.issue_request(other_stop_than(first, second), p, OP_RDS, 0);
        u_ring.issue_request(other_stop_than(first, second), q, OP_RDS, 3);
        wait_quiet(lines, 4000);
      end
    end
    finish_run(1);
  endtask

  // Races at this home, rotating reservation, saturating retry counts, a full tracker, the hold bit
  task automatic test_home();
    line_t lines [$];
    logic [31:0] status;
    longint start;
    bring_up(6, 0);
    make_pools(300, 80, 40, 30, 30);
    knob_env_request_rate = 8;
    knob_cluster_request_rate = 3;
    knob_ack_delay = 40;
    for (int round = 0; round < 10; round++) begin
      line_t x;
      int used [$];
      x = fresh_line(dut_stop);
      for (int k = 0; k < 5; k++) begin
        int stop;
        do stop = other_stop(); while (stop inside {used});
        used.push_back(stop);
        u_ring.issue_request(stop, x, random_chance(50) ? OP_RDS : OP_RDX, random_range(0, 2));
      end
      if (round % 2 == 0) u_cluster.issue(random_chance(50) ? CQ_RDS : CQ_RDX, x, -1);
      lines = '{x};
      wait_quiet(lines, 8000);
    end
    knob_ack_delay = 0;

    // Retry counts that saturate
    for (int round = 0; round < 2; round++) begin
      line_t y;
      y = fresh_line(round == 0 ? other_stop() : dut_stop);
      if (round == 0) u_ring.env_retry_next_dut = 5;
      else u_ring.issue_request(other_stop(), y, OP_RDX, 0);
      u_cluster.issue(CQ_RDS, y, -1);
      lines = '{y};
      wait_quiet(lines, 6000);
    end

    // Back-to-back requests for two lines take two entries (model_cex_free_search)
    quiet_traffic();
    drain(6000);
    knob_loop_jitter = 0;
    start = u_ring.adjacent_arrivals;
    for (int round = 0; round < 6; round++) begin
      line_t a;
      line_t b;
      int stop;
      a = fresh_line(dut_stop);
      b = fresh_line(dut_stop);
      stop = other_stop();
      u_ring.issue_request(stop, a, round % 2 ? OP_RDX : OP_RDS, 0);
      u_ring.issue_request(stop, b, OP_RDS, 0);
      lines = '{a, b};
      wait_quiet(lines, 4000);
    end
    knob_loop_jitter = 4;
    $display("FIGURE adjacent_home_arrivals %0d", u_ring.adjacent_arrivals - start);
    if (u_ring.adjacent_arrivals == start) bench_error("no two requests for different lines reached this home in adjacent cycles");

    // Full tracker
    drain(6000);
    knob_ack_delay = 1200;
    lines.delete();
    for (int k = 0; k < tracker_depth + 4; k++) begin
      line_t f;
      f = fresh_line(dut_stop);
      lines.push_back(f);
      u_ring.issue_request(other_stop(), f, k % 3 == 0 ? OP_RDX : OP_RDS, 4);
    end
    ring_cycles(600);
    knob_ack_delay = 0;
    wait_quiet(lines, 12000);

    // Writebacks through every tracker entry, their beats late so that the entries fill up
    u_ring.env_write_delay = 300;
    lines.delete();
    for (int k = 0; k < tracker_depth + 2; k++) begin
      line_t w;
      int stop;
      w = fresh_line(dut_stop);
      stop = other_stop();
      u_ring.env_own(stop, w, ST_E, 1);
      u_ring.issue_request(stop, w, OP_WB, 0);
      lines.push_back(w);
    end
    ring_cycles(200);
    u_ring.env_write_delay = 0;
    wait_quiet(lines, 12000);

    // Hold bit
    knob_env_request_rate = 20;
    ring_cycles(300);
    write_ctrl(dut_stop, 1, 0, 1);
    ring_cycles(500);
    start = ring_cycle;
    do config_read(REG_STATUS, status); while (!status[0] && ring_cycle - start < 4000);
    if (!status[0]) bench_error("STATUS drained never set under hold");
    write_ctrl(dut_stop, 1, 0, 0);
    ring_cycles(400);
    finish_run(1);
  endtask

  // Cluster reset with and without the drain
  task automatic test_cluster_reset();
    line_t lines [$];
    line_t held [$];
    int sharers [4];
    line_t w;
    line_t v;
    logic [31:0] status;
    longint start;
    bring_up(13, 0);
    make_pools(600, 200, 120, 10, 20);
    knob_env_request_rate = 25;
    knob_cluster_request_rate = 20;
    ring_cycles(800);

    // A writeback from another stop whose beats arrive after hold is set (model_cex_hold_writeback)
    w = fresh_line(dut_stop);
    u_ring.env_own(7, w, ST_E, 1);
    u_ring.env_write_delay = 500;
    u_ring.issue_request(7, w, OP_WB, 0);
    start = ring_cycle;
    do ring_cycles(2); while (!u_ring.home_lines.exists(w) && ring_cycle - start < 2000);

    // Drain: flush the L2, set hold, wait for drained
    knob_cluster_request_rate = 0;
    start = ring_cycle;
    u_cluster.flush_mode = 1;
    ring_cycles(4);
    while (u_cluster.flush_left > 0 && ring_cycle - start < 8000) ring_cycles(4);
    u_cluster.flush_mode = 0;
    write_ctrl(dut_stop, 1, 0, 1);
    start = ring_cycle;
    while (1) begin
      config_read(REG_STATUS, status);
      if (status[0] && u_ring.home_lines.exists(w)) bench_error("drained reported while a writeback to this home was still owed");
      if (status[0] || ring_cycle - start > 6000) break;
    end
    if (!status[0]) bench_error("STATUS drained never set");
    u_ring.env_write_delay = 0;
    cluster_reset_pulse(fresh_line(other_stop()));
    wait_link(4000);
    u_ring.link_state = 1;
    write_ctrl(dut_stop, 1, 0, 0);
    u_ring.issue_request(2, w, OP_RDS, 0);
    lines = '{w};
    wait_quiet(lines, 4000);
    knob_cluster_request_rate = 20;
    ring_cycles(800);

    // Lines that the cluster still holds when it is reset without the drain
    held.delete();
    for (int k = 0; k < 4; k++) begin
      line_t h;
      h = fresh_line(k == 3 ? dut_stop : other_stop());
      sharers[k] = other_stop_than(home_of(h), -1);
      if (k % 2) u_ring.env_own(sharers[k], h, ST_S, 0);
      u_cluster.issue(k % 2 ? CQ_RDS : CQ_RDX, h, -1);
      held.push_back(h);
    end
    wait_cluster_holds(held, 4000);

    // Without the drain, with a memory write held at the cluster; owed supplies go out as NODATA to
    // their requesters, which pass them to the home under the grant's index (model_cex_nodata_path)
    v = fresh_line(dut_stop);
    u_ring.env_own(4, v, ST_E, 1);
    u_ring.issue_request(4, v, OP_WB, 0);
    start = ring_cycle;
    do ring_cycles(2); while (!(u_ring.home_lines.exists(v) && u_ring.home_lines[v].write_sent) && ring_cycle - start < 3000);
    knob_cluster_answer_delay = 400;
    ring_cycles(150);
    u_ring.hold_lookups = 1;
    ring_cycles(30);
    cluster_reset_pulse(fresh_line(other_stop()));
    knob_cluster_answer_delay = 2;
    ring_cycles(40);
    u_ring.hold_lookups = 0;
    wait_link(4000);
    u_ring.link_state = 1;
    begin
      logic [31:0] value;
      config_read(REG_ERROR, value);
      if (!value[1]) bench_error("lost memory write not flagged after a cluster reset without drain");
      config_write(REG_ERROR, 32'h2);
      config_read(REG_ERROR, value);
      if (value[1]) bench_error("lost memory write flag not cleared by writing 1");
      u_ring.lost_write_expected = 0;
    end

    // The walk after the reset has cleared the tags, so lookups of the lines held before it miss
    foreach (held[k]) u_ring.issue_request(other_stop_than(home_of(held[k]), sharers[k]), held[k], k % 2 ? OP_RDX : OP_RDS, 0);
    wait_quiet(held, 4000);
    ring_cycles(600);

    // A supplier among the other stops lost its cluster and answers NODATA; this stop passes it to the
    // home under the grant's tracker index (model_cex_nodata_path)
    begin
      int allowed;
      allowed = u_ring.nodata_allowed;
      u_ring.nodata_allowed = 1;
      for (int k = 0; k < 4; k++) begin
        line_t x;
        x = fresh_line(k == 3 ? dut_stop : other_stop());
        u_ring.env_own(other_stop_than(home_of(x), -1), x, ST_E, 1);
        u_ring.env_nodata_lines[x] = 1;
        u_cluster.issue(k % 2 ? CQ_RDX : CQ_RDS, x, -1);
        lines = '{x};
        wait_quiet(lines, 4000);
      end
      u_ring.nodata_allowed = allowed;
    end
    ring_cycles(400);
    finish_run(0);
  endtask

  // Cluster reset with requests outstanding, then reuse of their cluster tags; an orphan's supplied
  // line goes back under its tracker entry with ACK_W (model_cex_orphan_write)
  task automatic test_orphan();
    line_t lines [$];
    line_t fresh [$];
    line_t own_home;
    longint start;
    bring_up(19, 0);
    make_pools(300, 100, 50, 5, 10);
    knob_env_request_rate = 10;
    for (int round = 0; round < 2; round++) begin
      lines.delete();
      for (int k = 0; k < 6; k++) begin
        line_t line;
        line = fresh_line(other_stop());
        if (k % 2 == 0) u_ring.env_own(other_stop_than(home_of(line), -1), line, ST_E, 1);
        u_ring.env_grant_hold[line] = 300;
        if (k == 5) u_ring.env_retry_next_dut = 8;
        u_cluster.issue(k % 3 == 1 ? CQ_RDS : CQ_RDX, line, -1);
        lines.push_back(line);
      end
      own_home = fresh_line(dut_stop);
      u_ring.env_own(other_stop(), own_home, ST_E, 1);
      u_cluster.issue(CQ_RDX, own_home, -1);
      lines.push_back(own_home);
      start = ring_cycle;
      do ring_cycles(2); while (!(u_ring.local_count() == 7 && u_ring.home_lines.exists(own_home)) && ring_cycle - start < 3000);
      u_ring.hold_lookups = 1;
      cluster_reset_pulse(fresh_line(other_stop()));
      fresh.delete();
      for (int k = 0; k < 6; k++) begin
        fresh.push_back(fresh_line(other_stop()));
        u_cluster.issue(k % 2 ? CQ_RDX : CQ_RDS, fresh[k], -1);
      end
      ring_cycles(40);
      u_ring.hold_lookups = 0;
      wait_link(4000);
      u_ring.link_state = 1;
      foreach (fresh[k]) lines.push_back(fresh[k]);
      wait_quiet(lines, 8000);
      foreach (lines[k]) u_ring.env_grant_hold.delete(lines[k]);
      u_ring.issue_request(other_stop(), own_home, OP_RDS, 0);
      lines = '{own_home};
      wait_quiet(lines, 4000);
    end
    finish_run(0);
  endtask

  // Ring reset alone: the link stays down until a cluster reset
  task automatic test_ring_reset();
    logic [31:0] value;
    longint start;
    bring_up(22, 0);
    make_pools(600, 200, 100, 10, 20);
    knob_env_request_rate = 30;
    knob_cluster_request_rate = 25;
    knob_filler = '{1, 1, 1};
    ring_cycles(1200);

    @(negedge ring_clk);
    ring_rst_n = 0;
    u_ring.ring_reset_seen();
    u_ring.traffic_enabled = 0;
    foreach (golden[line]) lost[line] = 1;
    ring_cycles(4);
    u_cluster.link_down_check = 1;
    ring_cycles(16);
    quiet_traffic();
    for (int ch = 0; ch < 3; ch++) u_ring.filler_now(ch);
    u_ring.first_cycle_access = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    u_ring.link_state = 0;
    u_ring.hold_state = 0;
    ctrl_shadow = '0;
    config_read(REG_CTRL, value);
    if (value != 0) bench_error($sformatf("CTRL reads %h after ring reset", value));
    start = ring_cycle;
    do config_read(REG_STATUS, value); while (value[2] && ring_cycle - start < 4000);
    if (value[1]) bench_error("link up after a ring reset alone");
    $display("FIGURE ring_walk_cycles %0d", u_ring.first_req_take - u_ring.reset_release_cycle);
    if (u_ring.first_req_take >= 0 && u_ring.first_req_take - u_ring.reset_release_cycle < 256)
      bench_error("ring request input ready before the tag walk could end");
    write_ctrl(22, 1, 0, 0);
    make_pools(400, 150, 80, 15, 20);
    u_ring.traffic_enabled = 1;
    knob_env_request_rate = 25;
    ring_cycles(800);
    config_read(REG_STATUS, value);
    if (value[1]) bench_error("link up before the cluster reset");
    u_cluster.link_down_check = 0;
    cluster_reset_pulse(cluster_pool[0]);
    wait_link(4000);
    u_ring.link_state = 1;
    knob_cluster_request_rate = 20;
    ring_cycles(1000);
    finish_run(0);
  endtask

  // Configuration port during traffic, configuration reset, enable, unexpected messages, snoop-before-grant
  task automatic test_config();
    logic [31:0] value;
    line_t lines [$];
    line_t x;
    line_t f;
    int taker;
    bring_up(1, 0);
    make_pools(600, 200, 100, 10, 20);
    knob_env_request_rate = 30;
    knob_cluster_request_rate = 20;
    fork
      ring_cycles(2500);
      begin
        for (int k = 0; k < 60; k++) begin
          config_read(REG_PARAMS, value);
          if (value[15:0] != {8'd16, tracker_depth[7:0]}) bench_error($sformatf("PARAMS changed to %h", value));
          config_read(REG_CTRL, value);
          if (value != ctrl_shadow) bench_error($sformatf("CTRL reads %h, written %h", value, ctrl_shadow));
          config_read(REG_STATUS, value);
          if (!value[1] || value[2]) bench_error($sformatf("STATUS %h during traffic", value));
          config_read(REG_FORWARDED + k % 7, value);
          config_write(REG_MAX_WAIT, 0);
          if (k % 20 == 10) write_ctrl(dut_stop, 1, (k / 20) % 3 + 1, 0);
        end
        write_ctrl(dut_stop, 1, 0, 0);
      end
    join

    // Configuration reset in the middle of an access
    fork
      begin
        logic [31:0] ignored;
        bit done;
        u_cfg.access(0, REG_CTRL, 0, ignored, done);
      end
      begin
        repeat (2) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 0;
        repeat (4) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1;
      end
    join
    u_cfg.access_first_cycle(0, REG_CTRL, 0, value);
    if (value != ctrl_shadow) bench_error($sformatf("CTRL reads %h after configuration reset, written %h", value, ctrl_shadow));
    ring_cycles(600);

    // Snoop answered late while a grant arrives: the grant waits for it (model_cex_completion_order)
    x = fresh_line(other_stop());
    u_ring.env_own(other_stop_than(home_of(x), -1), x, ST_S, 0);
    u_cluster.issue(CQ_RDS, x, -1);
    lines = '{x};
    wait_cluster_holds(lines, 4000);
    knob_cluster_inv_delay = 900;
    for (int k = 0; k < 4; k++) u_ring.issue_request(other_stop(), fresh_line(dut_stop), OP_RDS, 0);
    taker = other_stop_than(home_of(x), -1);
    u_ring.issue_request(taker, x, OP_RDX, 2);
    do ring_cycles(2); while (u_ring.line_quiet(x));
    ring_cycles(60);
    f = fresh_line(other_stop());
    u_cluster.issue(CQ_RDS, f, -1);
    lines = '{x, f};
    wait_quiet(lines, 6000);
    knob_cluster_inv_delay = 0;

    // Enable 0 passes everything and takes no cluster request
    drain(8000);
    begin
      longint start;
      start = ring_cycle;
      u_cluster.flush_mode = 1;
    ring_cycles(4);
    while (u_cluster.flush_left > 0 && ring_cycle - start < 8000) ring_cycles(4);
    u_cluster.flush_mode = 0;
    end
    drain(8000);
    write_ctrl(dut_stop, 0, 0, 0);
    make_pools(300, 60, 0, 0, 0);
    ring_cycles(20);
    u_cluster.no_take_check = 1;
    u_cluster.issue(CQ_RDS, cluster_pool[0], -1);
    knob_env_request_rate = 30;
    knob_filler = '{1, 1, 1};
    ring_cycles(800);
    quiet_traffic();
    ring_cycles(400);
    u_cluster.no_take_check = 0;
    write_ctrl(dut_stop, 1, 0, 0);

    // Unexpected messages are dropped and flagged
    drain(8000);
    u_ring.probe_in(CH_RSP, u_ring.response_bits(RS_GNT_E, dut_stop, 7, 3, 8'h00, other_stop()));
    u_ring.probe_in(CH_RSP, u_ring.response_bits(RS_ACK, dut_stop, 2, 9, 8'h00, other_stop()));
    ring_cycles(200);
    config_read(REG_ERROR, value);
    if (!value[2]) bench_error("unexpected messages not flagged");
    config_write(REG_ERROR, 32'h4);
    config_read(REG_ERROR, value);
    if (value[2]) bench_error("unexpected message flag not cleared by writing 1");

    // Event counters are writable; the checker's own counts follow the written values
    drain(8000);
    begin
      logic [7:0] counters [5] = '{REG_FORWARDED, REG_HELD, REG_RETRIES, REG_ORDERED, REG_PARITY};
      foreach (counters[k]) begin
        logic [31:0] written;
        written = counters[k] == REG_PARITY ? 32'd0 : 32'h100 * (k + 1);
        config_write(counters[k], written);
        config_read(counters[k], value);
        if (value != written) bench_error($sformatf("counter %0d reads %h after writing %h", counters[k], value, written));
      end
      u_ring.forwarded_count = 32'h100;
      u_ring.through_requests = 0;
      u_ring.held_count = 32'h200;
      u_ring.home_retries = 32'h300;
      u_ring.home_ordered = 32'h400;
      config_write(REG_COMMANDS, u_cluster.commands_seen + 5);
      u_cluster.commands_seen += 5;
    end

    // Unlisted words read 0 and ignore writes, also where they differ from a register in a high bit
    begin
      logic [7:0] unlisted [$];
      for (int word = 8'h0B; word < 8'h10; word++) unlisted.push_back(8'(word));
      for (int word = 0; word <= 8'h0A; word++)
        for (int bit_index = 4; bit_index < 8; bit_index++) unlisted.push_back(8'(word) | (8'd1 << bit_index));
      config_write(REG_PARITY, 32'h5a5);
      foreach (unlisted[k]) begin
        config_read(unlisted[k], value);
        if (value != 0) bench_error($sformatf("unlisted word %h reads %h", unlisted[k], value));
      end
      config_write(8'h81, 32'h0);
      config_write(8'h88, 32'h0);
      config_read(REG_CTRL, value);
      if (value != ctrl_shadow) bench_error($sformatf("CTRL reads %h after a write to word 81, written %h", value, ctrl_shadow));
      config_read(REG_PARITY, value);
      if (value != 32'h5a5) bench_error($sformatf("PARITY reads %h after a write to word 88, written 5a5", value));
      config_write(REG_PARITY, 32'h0);
    end

    // Tag parity errors cannot be made from the ports; PARITY and ERROR[0] must stay 0
    $display("BENCH NOTE tag parity is not reachable from the ports");
    knob_env_request_rate = 20;
    knob_cluster_request_rate = 15;
    ring_cycles(600);
    finish_run(1);
  endtask

  // Random mix of knobs
  task automatic test_random();
    bring_up(random_range(0, 23), random_range(0, 3));
    make_pools(random_range(200, 900), random_range(60, 300), random_range(20, 150), random_range(3, 30), random_range(5, 40));
    for (int phase = 0; phase < 4; phase++) begin
      knob_env_request_rate = random_range(5, 45);
      knob_cluster_request_rate = random_range(2, 40);
      knob_forward_percent = random_range(0, 80);
      for (int ch = 0; ch < 3; ch++) begin
        knob_in_gap[ch] = random_range(0, 40);
        knob_out_stall[ch] = random_range(0, 40);
        knob_filler[ch] = random_range(0, 3);
      end
      knob_cluster_ready_stall = random_range(0, 30);
      knob_cluster_answer_delay = random_range(1, 20);
      knob_ack_delay = random_range(0, 50);
      write_ctrl(dut_stop, 1, random_range(0, 3), 0);
      ring_cycles(900);
    end
    knob_cluster_ready_stall = 0;
    finish_run(1);
  endtask

  `include "tb_review_tests.svh"

  // Run selection and watchdog
  initial begin
    real value;
    int watchdog_us;
    if ($value$plusargs("period_ns=%f", value)) ring_period = value;
    if ($value$plusargs("clu_ns=%f", value)) clu_period = value;
    if ($value$plusargs("cfg_ns=%f", value)) cfg_period = value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    trace_on = $test$plusargs("trace");
    void'($value$plusargs("debug_line=%h", debug_line));
    random_seed(seed_value);
    watchdog_us = 400;
    fork
      forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      forever #(clu_period / 2.0) clu_clk = ~clu_clk;
      forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH ERROR watchdog: run %s still going after %0d us of simulated time", test_name, watchdog_us);
        report_request = 1;
        @(posedge ring_clk);
        @(posedge ring_clk);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    $display("BENCH NOTE run %s, seed %0d, ring %0.2f ns, cluster %0.2f ns, configuration %0.2f ns",
             test_name, seed_value, ring_period, clu_period, cfg_period);
    case (test_name)
      "workload": test_workload();
      "interleave": test_interleave();
      "writeback": test_writeback();
      "backpressure": test_backpressure();
      "saturate": test_saturate();
      "lookup": test_lookup();
      "home": test_home();
      "cluster_reset": test_cluster_reset();
      "orphan": test_orphan();
      "ring_reset": test_ring_reset();
      "config": test_config();
      "random": test_random();
      "fill_evict": test_fill_evict();
      "grant_count": test_grant_count();
      "reset_beats": test_reset_beats();
      "reset_supply": test_reset_supply();
      "stray_answer": test_stray_answer();
      "upgrade_home": test_upgrade_home();
      "reset_backpressure": test_reset_backpressure();
      "writeback_stream": test_writeback_stream();
      "reset_tag_write": test_reset_tag_write();
      default: begin
        $display("BENCH FAIL: unknown run %s", test_name);
        $finish;
      end
    endcase
  end
