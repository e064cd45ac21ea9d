--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -62,6 +62,13 @@
   test=stray_answer \
   test=upgrade_home
 
+# Runs of stepping B. The sign-off takes twelve runs at most, so these are not
+# in design.json's list.
+STEPPING_B_RUNS := \
+  test=override \
+  test=release_window
+BENCH_RUNS += $(STEPPING_B_RUNS)
+
 bench_args = +$(subst :, +,$(1))
 
 BENCH_BINARY := $(BENCH_DIR)/obj/tb
@@ -127,6 +134,10 @@
 bench-list:
 	@for run in $(BENCH_RUNS); do echo "+$$run" | sed 's/:/ +/g'; done
 
+.PHONY: bench-list-stepping-b
+bench-list-stepping-b:
+	@for run in $(STEPPING_B_RUNS); do echo "+$$run" | sed 's/:/ +/g'; done
+
 # Throughput over seeds. The workload run of the sign-off keeps its own seed (1), and
 # these eight runs show whether its figures hold for the design. Every channel's lowest
 # figure must reach the goal.
--- a/tb/ring_env.sv
+++ b/tb/ring_env.sv
@@ -115,6 +115,12 @@
   int env_retry_budget [int];
   int env_grant_hold [line_t];
 
+  // Directed runs of stepping B: ACKs held for a line, and its resends kept back until the
+  // run launches them itself
+  int env_ack_hold [line_t];
+  bit resend_hold [bit [42:0]];
+  req_t held_resends [$];
+
   line_t mirror_line [512][8];
   logic [1:0] mirror_state [512][8];
   int predictor_low [256];
@@ -1003,6 +1009,16 @@
   line_t last_arrival_line = '0;
   longint adjacent_arrivals = 0;
 
+  // Stepping B override. override_sure and override_maybe follow STATUS[3] since the last ring
+  // reset, as far as the resolved answers tell.
+  longint override_count = 0;
+  longint count_three_arrivals = 0;
+  bit override_sure = 0;
+  bit override_maybe = 0;
+  bit override_lines [line_t];
+  longint override_then_retry = 0;
+  longint count_three_in_release = 0;
+
   function automatic void home_arrival(req_t r);
     arrival_t a;
     if (last_arrival_cycle == ring_cycle - 1 && last_arrival_line != r.line) adjacent_arrivals++;
@@ -1013,6 +1029,7 @@
     a.hold = hold_state;
     a.link = link_state;
     a.relaxed = 0;
+    if (r.retry == 3) count_three_arrivals++;
     home_arrivals.push_back(a);
     req_ahead_home = key_of(r.stop, r.tag);
     home_unanswered[req_ahead_home] = 1;
@@ -1215,7 +1232,11 @@
     end
     reserved_retry = held || hold_uncertain || !candidates[stop] || $countones(candidates) > 1;
     reserved_order = !(held && !hold_uncertain) && candidates[stop];
-    free_view = home_outcome(a.request, 0, e, occupied - 1, room_uncertain, pending);
+    if (a.request.retry == 3 && !held) begin
+      reserved_retry = hold_uncertain;
+      reserved_order = 1;
+    end
+    free_view = home_outcome(a.request, 0, e, occupied - 1, room_uncertain, pending, held, hold_uncertain);
     free_retry = held || hold_uncertain || free_view == 2 || free_view == 6;
     free_order = !(held && !hold_uncertain) && (free_view == 4 || free_view == 6);
     if (seen.kind == SEEN_RETRY) begin
@@ -1256,6 +1277,13 @@
                             request_text(a.request), candidates));
       return 1;
     end
+    // An override puts the stop it displaced back, and which candidate that was is not known
+    if (a.request.retry == 3 && (candidates & ~(24'd1 << stop)) != 0) begin
+      for (int other = 0; other < STOPS; other++)
+        if (candidates[other] && other != stop) mark_optional(line, other, 1);
+      if (!free_order && !candidates[stop]) override_sure = 1;
+      else override_maybe = 1;
+    end
     if (!free_order) begin
       e.maybe_free = 0;
       e.reserved_for = stop;
@@ -1291,10 +1319,17 @@
   // Outcome under one view of the line's entry: 1 retry and join, 2 retry alone, 3 order in the entry, 4 order new,
   // 5 drop, 6 order new or retry alone, 7 order in the entry or retry and join. Earlier arrivals still unanswered
   // (pending) may have taken entries before this request was compared.
-  function automatic int home_outcome(req_t r, bit exists, home_entry_t e, int occupied, bit room_uncertain, int pending);
+  function automatic int home_outcome(req_t r, bit exists, home_entry_t e, int occupied, bit room_uncertain, int pending,
+                                      bit held, bit hold_uncertain);
     if (r.op == OP_WB && r.stale) return 5;
     if (exists && e.active) return 1;
-    if (exists && e.reserved_for != r.stop) return 1;
+    // A request retried three times takes another stop's reservation, and under hold or a down
+    // link it is retried and joins the waiting set like any other. A reservation that a WB_DROP
+    // gave up is not taken while it is being handed on (done_cycle set on an idle entry).
+    if (exists && e.reserved_for != r.stop) begin
+      if (r.retry != 3 || held || e.done_cycle >= 0) return 1;
+      return hold_uncertain ? 7 : 3;
+    end
     if (exists) return 3;
     if (occupied + pending < tracker_depth) return 4;
     return (room_uncertain || occupied < tracker_depth) ? 6 : 2;
@@ -1322,6 +1357,8 @@
     bit room_uncertain;
     bit freed_empty;
     bit settles;
+    bit freed_override;
+    bit in_release;
     int side;
     longint limit_cycle;
     int restarts;
@@ -1412,19 +1449,24 @@
         occupied = occupied_count();
       end
       if (exists) e = home_lines[a.request.line];
-      outcome_kept = home_outcome(a.request, exists, e, occupied, room_uncertain, pending);
+      outcome_kept = home_outcome(a.request, exists, e, occupied, room_uncertain, pending, held, hold_uncertain);
       outcome_freed = outcome_kept;
       // An order shows the reservation even while hold or the link was uncertain, and a retry
       // shows nothing then
       settles = !held && (!hold_uncertain || seen.kind != SEEN_RETRY);
+      if (exists && !e.active && reserve_options.exists(a.request.line) && settles && a.request.retry == 3 &&
+          seen.kind != SEEN_RETRY && reserve_options[a.request.line][a.request.stop] &&
+          $countones(reserve_options[a.request.line]) > 1) override_maybe = 1;
       if (exists && !e.active && reserve_options.exists(a.request.line) && settles) begin
         settle_handover(a.request.line, a.request.stop, seen.kind != SEEN_RETRY);
         e = home_lines[a.request.line];
-        outcome_kept = home_outcome(a.request, exists, e, occupied, room_uncertain, pending);
+        outcome_kept = home_outcome(a.request, exists, e, occupied, room_uncertain, pending, held, hold_uncertain);
         outcome_freed = outcome_kept;
       end
       side = 0;
       freed_empty = 0;
+      freed_override = 0;
+      in_release = exists && !e.active && e.done_cycle >= 0;
       if (ambiguous) begin
         logic [23:0] options;
         options = handover_options(e);
@@ -1433,12 +1475,14 @@
           home_entry_t probe;
           probe = e;
           probe.active = 0;
+          probe.done_cycle = -1;
           probe.reserved_for = options[a.request.stop] ? a.request.stop : next_waiting(options, e.last_winner);
-          outcome_freed = home_outcome(a.request, 1, probe, occupied, room_uncertain, pending);
+          freed_override = probe.reserved_for != a.request.stop;
+          outcome_freed = home_outcome(a.request, 1, probe, occupied, room_uncertain, pending, held, hold_uncertain);
           if (outcome_freed == 3 && $countones(options) > 1) outcome_freed = 7;
         end else if (optional_joiners.exists(a.request.line) && optional_joiners[a.request.line] != 0) outcome_freed = 8;
         else begin
-          outcome_freed = home_outcome(a.request, 0, e, occupied - 1, room_uncertain, pending);
+          outcome_freed = home_outcome(a.request, 0, e, occupied - 1, room_uncertain, pending, held, hold_uncertain);
           freed_empty = 1;
         end
       end
@@ -1448,12 +1492,15 @@
       chosen = -1;
       case (seen.kind)
         SEEN_RETRY: begin
+          // A count-3 request retried near the completion was compared before the hand-over, or in
+          // its cycle, where it joins without being counted in the reservation that is made
           if (ambiguous && side == 2 && outcome_kept == 1 &&
-              (outcome_freed == 1 || (outcome_freed == 7 && !held && !hold_uncertain))) chosen = 3;
+              (outcome_freed == 1 || (outcome_freed == 7 && !held && !hold_uncertain) ||
+               (outcome_freed == 3 && freed_override))) chosen = 3;
           else if (ambiguous && side == 2 && outcome_kept == 1 &&
                    (outcome_freed == 8 || (freed_empty && (outcome_freed == 2 || outcome_freed == 6 || held || hold_uncertain))))
             chosen = 4;
-          else if ((outcome_kept == 1 || outcome_kept == 2 || outcome_kept == 6) && !(ambiguous && side == 1)) chosen = 0;
+          else if ((outcome_kept == 1 || outcome_kept == 2 || outcome_kept == 6 || outcome_kept == 7) && !(ambiguous && side == 1)) chosen = 0;
           else if (ambiguous && side != 0 && (outcome_freed == 1 || outcome_freed == 2 || outcome_freed == 6 ||
                                               outcome_freed == 7 || outcome_freed == 8)) chosen = 1;
           else if (held || hold_uncertain) chosen = 2;
@@ -1463,7 +1510,7 @@
         end
         default: begin
           if (held && !hold_uncertain) chosen = -1;
-          else if ((outcome_kept == 3 || outcome_kept == 4 || outcome_kept == 6) && !(ambiguous && side == 1)) chosen = 0;
+          else if ((outcome_kept == 3 || outcome_kept == 4 || outcome_kept == 6 || outcome_kept == 7) && !(ambiguous && side == 1)) chosen = 0;
           else if (ambiguous && side != 0 && (outcome_freed == 3 || outcome_freed == 4 || outcome_freed == 6 ||
                                               outcome_freed == 7 || outcome_freed == 8)) chosen = 1;
           if ((seen.kind == SEEN_WB_GO) != (a.request.op == OP_WB)) chosen = -1;
@@ -1491,9 +1538,11 @@
       // Apply it
       if (seen.kind == SEEN_RETRY) begin
         home_retries++;
+        if (a.request.retry == 3 && exists && e.active && override_lines.exists(a.request.line)) override_then_retry++;
+        if (a.request.retry == 3 && in_release && (chosen == 0 || chosen == 3)) count_three_in_release++;
         if (chosen == 3) pending_joiners[a.request.line].push_back(a.request.stop);
         else if (chosen == 4) mark_optional(a.request.line, a.request.stop, 1);
-        else if (chosen != 2 && exists && (outcome_kept == 1 || (chosen == 1 && (outcome_freed == 1 || outcome_freed == 7)))) begin
+        else if (chosen != 2 && exists && (outcome_kept == 1 || outcome_kept == 7 || (chosen == 1 && (outcome_freed == 1 || outcome_freed == 7)))) begin
           // A joiner surely ahead of the completion puts every open joiner ahead of it too
           if (ambiguous && side == 0 && pending_joiners.exists(a.request.line)) begin
             foreach (pending_joiners[a.request.line][k]) e.waiting[pending_joiners[a.request.line][k]] = 1;
@@ -1517,6 +1566,20 @@
         end
       end else begin
         home_ordered++;
+        if (exists && !e.active && e.reserved_for >= 0 && e.reserved_for != a.request.stop) begin
+          if (reserve_options.exists(a.request.line)) e.waiting |= reserve_options[a.request.line];
+          if (pending_joiners.exists(a.request.line)) begin
+            foreach (pending_joiners[a.request.line][k]) e.waiting[pending_joiners[a.request.line][k]] = 1;
+            pending_joiners.delete(a.request.line);
+          end
+          e.waiting[e.reserved_for] = 1;
+          e.waiting[a.request.stop] = 0;
+          override_count++;
+          override_lines[a.request.line] = 1;
+          if (reserve_options.exists(a.request.line) && reserve_options[a.request.line][a.request.stop]) override_maybe = 1;
+          else override_sure = 1;
+          note_line(a.request.line, $sformatf("home override by stop %0d, waiting %h", a.request.stop, e.waiting));
+        end else override_lines.delete(a.request.line);
         reserve_options.delete(a.request.line);
         if (!exists) begin
           e = '{default: 0};
@@ -2691,6 +2754,12 @@
     launch(CH_REQ, {208'd0, r}, stop - 1, due, 0);
   endfunction
 
+  function automatic int retry_count_of(int stop, line_t line);
+    foreach (env_requests[key])
+      if (env_requests[key].line == line && key / 16 == stop) return env_requests[key].retry;
+    return -1;
+  endfunction
+
   function automatic bit env_line_busy(int stop, line_t line);
     foreach (env_requests[key])
       if (env_requests[key].line == line && key / 16 == stop) return 1;
@@ -2713,6 +2782,10 @@
     r.tag = key % 16;
     r.retry = e.retry[1:0];
     r.stale = (e.op == OP_WB) && env_writeback_stale.exists(sl);
+    if (resend_hold.exists(sl)) begin
+      held_resends.push_back(r);
+      return;
+    end
     launch(CH_REQ, {208'd0, r}, key / 16 - 1, ring_cycle + random_range(16, 48) + 32 * e.retry, 0);
   endfunction
 
@@ -2737,8 +2810,11 @@
       golden[e.line] = fresh_value(e.line);
       env_dirty[sl] = 1;
     end
-    send_response(RS_ACK, e.home, key % 16, e.index, 8'd0, stop,
-                  ring_cycle + 1 + (knob_ack_delay > 0 ? random_range(0, knob_ack_delay) : 0));
+    if (env_ack_hold.exists(e.line))
+      send_response(RS_ACK, e.home, key % 16, e.index, 8'd0, stop, ring_cycle + 1 + env_ack_hold[e.line]);
+    else
+      send_response(RS_ACK, e.home, key % 16, e.index, 8'd0, stop,
+                    ring_cycle + 1 + (knob_ack_delay > 0 ? random_range(0, knob_ack_delay) : 0));
     env_requests.delete(key);
   endfunction
 
@@ -3182,6 +3258,9 @@
   endfunction
 
   function automatic void ring_reset_seen();
+    count_three_arrivals = 0;
+    override_sure = 0;
+    override_maybe = 0;
     mirror_clear();
     predictor_clear();
     foreach (local_table[t]) local_table[t].valid = 0;
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -64,11 +64,22 @@
     if (value[23:16] != 32) bench_error($sformatf("PARAMS predictor entries / 8 is %0d, expected 32", value[23:16]));
   endtask
 
+  // STATUS[3] reads 0 while no request with retry count 3 has reached this home since the last
+  // ring reset, and 1 once the checker has resolved an override before the read began
+  function automatic void override_flag_check(logic [31:0] status, bit override_before);
+    if (u_ring.count_three_arrivals == 0 && status[3] !== 1'b0)
+      bench_error($sformatf("STATUS override reads %b with no request of retry count 3 since the ring reset", status[3]));
+    else if (override_before && status[3] !== 1'b1)
+      bench_error("STATUS override reads 0 after an override");
+  endfunction
+
   task automatic wait_link(int limit);
     logic [31:0] status;
     longint start;
+    bit override_before;
     start = ring_cycle;
     while (1) begin
+      override_before = u_ring.override_sure;
       config_read(REG_STATUS, status);
       if (status[2] == 0 && status[1] == 1) break;
       if (ring_cycle - start > limit) begin
@@ -76,7 +87,7 @@
         break;
       end
     end
-    if (status[3] !== 1'b0) bench_error("STATUS reserved bit reads 1");
+    override_flag_check(status, override_before);
   endtask
 
   // The resets fall just after time 0 so that their asynchronous assertion is an edge
@@ -1338,6 +1349,180 @@
 
   `include "tb_review_tests.svh"
 
+  // Stepping B: requests retried three times take reservations held for other stops, and
+  // STATUS[3] records it until a ring reset
+  task automatic test_override();
+    line_t lines [$];
+    logic [31:0] status;
+    longint start;
+    bring_up(6, 0);
+    config_read(REG_STATUS, status);
+    if (status[3] !== 1'b0) bench_error("STATUS override reads 1 after the first reset");
+    make_pools(200, 60, 20, 10, 10);
+    knob_env_request_rate = 4;
+    knob_cluster_request_rate = 2;
+
+    // Five stops race for each line and the winners acknowledge late, so the losers reach retry
+    // count 3 and meet the reservations that follow. Two or more of them race for each one.
+    knob_ack_delay = 900;
+    for (int round = 0; round < 12; round++) begin
+      line_t x;
+      int used [$];
+      x = fresh_line(dut_stop);
+      for (int k = 0; k < 5; k++) begin
+        int stop;
+        do stop = other_stop(); while (stop inside {used});
+        used.push_back(stop);
+        u_ring.issue_request(stop, x, k % 2 ? OP_RDS : OP_RDX, 0);
+      end
+      lines = '{x};
+      wait_quiet(lines, 20000);
+    end
+    knob_ack_delay = 0;
+    drain(8000);
+    $display("FIGURE home_overrides %0d", u_ring.override_count);
+    $display("FIGURE count_three_retried_after_override %0d", u_ring.override_then_retry);
+    if (u_ring.override_count == 0) bench_error("no request with retry count 3 took another stop's reservation");
+    if (u_ring.override_then_retry == 0) bench_error("no second request with retry count 3 met a line that an override had taken");
+    if (!u_ring.override_sure) bench_error("no override resolved for certain");
+    config_read(REG_STATUS, status);
+    if (status[3] !== 1'b1) bench_error("STATUS override reads 0 after an override");
+
+    // A cluster reset after the drain keeps the flag
+    u_cluster.flush_mode = 1;
+    start = ring_cycle;
+    ring_cycles(4);
+    while (u_cluster.flush_left > 0 && ring_cycle - start < 8000) ring_cycles(4);
+    u_cluster.flush_mode = 0;
+    write_ctrl(dut_stop, 1, 0, 1);
+    start = ring_cycle;
+    do config_read(REG_STATUS, status); while (!status[0] && ring_cycle - start < 6000);
+    if (!status[0]) bench_error("STATUS drained never set");
+    cluster_reset_pulse(fresh_line(other_stop()));
+    wait_link(4000);
+    u_ring.link_state = 1;
+    write_ctrl(dut_stop, 1, 0, 0);
+    config_read(REG_STATUS, status);
+    if (status[3] !== 1'b1) bench_error("STATUS override cleared by a cluster reset");
+
+    // A configuration reset keeps it too, and the first access after that reset reads it
+    @(negedge cfg_clk);
+    cfg_rst_n = 0;
+    repeat (4) @(posedge cfg_clk);
+    @(negedge cfg_clk);
+    cfg_rst_n = 1;
+    u_cfg.access_first_cycle(0, REG_STATUS, 0, status);
+    if (status[3] !== 1'b1) bench_error("STATUS override cleared by a configuration reset");
+    ring_cycles(200);
+
+    // A ring reset clears it, seen by the first access after the reset
+    @(negedge ring_clk);
+    ring_rst_n = 0;
+    u_ring.ring_reset_seen();
+    u_ring.traffic_enabled = 0;
+    foreach (golden[line]) lost[line] = 1;
+    ring_cycles(4);
+    u_cluster.link_down_check = 1;
+    ring_cycles(16);
+    quiet_traffic();
+    for (int ch = 0; ch < 3; ch++) u_ring.filler_now(ch);
+    u_ring.first_cycle_access = 1;
+    @(negedge ring_clk);
+    ring_rst_n = 1;
+    u_ring.link_state = 0;
+    u_ring.hold_state = 0;
+    ctrl_shadow = '0;
+    config_read(REG_STATUS, status);
+    if (status[3] !== 1'b0) bench_error("STATUS override still set after a ring reset");
+    start = ring_cycle;
+    do config_read(REG_STATUS, status); while (status[2] && ring_cycle - start < 4000);
+    write_ctrl(dut_stop, 1, 0, 0);
+    make_pools(200, 60, 20, 10, 10);
+    u_ring.traffic_enabled = 1;
+    u_cluster.link_down_check = 0;
+    cluster_reset_pulse(cluster_pool[0]);
+    wait_link(4000);
+    u_ring.link_state = 1;
+    knob_env_request_rate = 4;
+    knob_cluster_request_rate = 2;
+    ring_cycles(600);
+    finish_run(0);
+  endtask
+
+  // Stepping B, design review row 43: a request with retry count 3 compared just after the
+  // stale writeback that gives up a reservation. Stop 2 holds line X while stop 3 writes it
+  // back and stops 9 and 15 read it. Stop 3's resend is kept back, so that 2's snoop marks it
+  // stale and the entry is reserved for 3 when 2 acknowledges. Then the stale writeback is
+  // launched with 9's count-3 read right behind it. The read must be retried and join the
+  // waiting set while the reservation is handed on, and the line must become free once every
+  // request has finished.
+  task automatic test_release_window();
+    line_t lines [$];
+    longint start;
+    bit reached;
+    bring_up(6, 0);
+    quiet_traffic();
+    knob_cluster_request_rate = 0;
+    reached = 0;
+    for (int round = 0; round < 6 && !reached; round++) begin
+      line_t x;
+      req_t writeback;
+      req_t reads [$];
+      x = fresh_line(dut_stop);
+      $display("BENCH NOTE round %0d, line %h", round, x);
+      u_ring.env_own(3, x, ST_E, 1);
+      u_ring.env_ack_hold[x] = 1500;
+      u_ring.resend_hold[u_ring.stop_line(3, x)] = 1;
+      u_ring.issue_request(2, x, OP_RDX, 0);
+      start = ring_cycle;
+      do ring_cycles(1); while (!(u_ring.home_lines.exists(x) && u_ring.home_lines[x].active) && ring_cycle - start < 2000);
+      u_ring.issue_request(3, x, OP_WB, 0);
+      u_ring.issue_request(9, x, OP_RDS, 2);
+      u_ring.issue_request(15, x, OP_RDS, 4);
+
+      // The reads are kept back too once they have been retried three times
+      start = ring_cycle;
+      do ring_cycles(4);
+      while ((u_ring.retry_count_of(9, x) < 3 || u_ring.retry_count_of(15, x) < 3) && ring_cycle - start < 4000);
+      u_ring.resend_hold[u_ring.stop_line(9, x)] = 1;
+      u_ring.resend_hold[u_ring.stop_line(15, x)] = 1;
+      u_ring.env_ack_hold.delete(x);
+      start = ring_cycle;
+      do ring_cycles(4);
+      while (!(u_ring.held_resends.size() == 3 && u_ring.home_lines.exists(x) && !u_ring.home_lines[x].active &&
+               u_ring.home_lines[x].done_cycle < 0) && ring_cycle - start < 6000);
+      ring_cycles(50);
+
+      // The stale writeback first, then the two reads, the first right behind it from the same place
+      foreach (u_ring.held_resends[k])
+        if (u_ring.held_resends[k].stop == 3) writeback = u_ring.held_resends[k];
+        else reads.push_back(u_ring.held_resends[k]);
+      u_ring.held_resends.delete();
+      u_ring.resend_hold.delete();
+      writeback.stale = u_ring.env_writeback_stale.exists(u_ring.stop_line(3, x));
+      if (reads.size() != 2 || writeback.op != OP_WB || !writeback.stale) begin
+        bench_error($sformatf("round %0d: resends not in place (%0d reads, writeback op %0d stale %0d)",
+                              round, reads.size(), writeback.op, writeback.stale));
+        lines = '{x};
+        wait_quiet(lines, 20000);
+        continue;
+      end
+      if (reads[0].stop != 9) reads.reverse();
+      u_ring.launch(CH_REQ, {208'd0, writeback}, 2, ring_cycle + 2, 0);
+      u_ring.launch(CH_REQ, {208'd0, reads[0]}, 2, ring_cycle + 3, 0);
+      u_ring.launch(CH_REQ, {208'd0, reads[1]}, 14, ring_cycle + 40, 0);
+      ring_cycles(200);
+      reached = u_ring.count_three_in_release > 0;
+      $display("BENCH NOTE round %0d: %0d requests of retry count 3 retried in a WB_DROP hand-over", round,
+               u_ring.count_three_in_release);
+      lines = '{x};
+      wait_quiet(lines, 20000);
+    end
+    $display("FIGURE count_three_in_release %0d", u_ring.count_three_in_release);
+    if (!reached) bench_error("no request with retry count 3 met a reservation that a WB_DROP had given up");
+    finish_run(1);
+  endtask
+
   // Run selection and watchdog
   initial begin
     real value;
@@ -1388,6 +1573,8 @@
       "reset_backpressure": test_reset_backpressure();
       "writeback_stream": test_writeback_stream();
       "reset_tag_write": test_reset_tag_write();
+      "override": test_override();
+      "release_window": test_release_window();
       default: begin
         $display("BENCH FAIL: unknown run %s", test_name);
         $finish;
