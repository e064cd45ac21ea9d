// Causes of empty ring output slots, from inside the stop under test (RTL runs only)
`ifdef BENCH_PROBES
module slot_probe (
  input logic clk
);

  bit active = 0;

  // Request channel: stage D cycles that send nothing, by cause
  localparam int REQ_CAUSES = 13;
  localparam string REQ_CAUSE_TEXT [REQ_CAUSES] = '{
    "input bubble after a refusal for record table space, no local operation ready",
    "input bubble after a refusal for record table space, cluster request waits for a table entry",
    "input bubble after a refusal for record table space, local operation register reloading",
    "input bubble after a refusal with a full input buffer",
    "input bubble, nothing offered",
    "through request waits for a stage E credit",
    "through request waits for tracker, tag queue or command table room",
    "local operation waits for a stage E credit",
    "local operation waits for tag queue or command table room",
    "ordering-leg request ended here (retry or writeback)",
    "snoop-leg request back at its home",
    "tag write alone",
    "local request dropped after its check"
  };
  longint req_lost [REQ_CAUSES];
  longint req_sent;
  longint req_deferred;
  longint joined;
  longint home_unjoined [4];
  int prev_local_kind;
  longint queue_cycles [5];
  longint queue_high_cycles;
  longint tag_writes_joined;

  // Response and data channels: stage E cycles that take no flit
  localparam int SIDE_CAUSES = 4;
  localparam string SIDE_CAUSE_TEXT [SIDE_CAUSES] = '{
    "no through flit and no local flit",
    "no through flit, local flit held by the free-entry rule",
    "through flit waits, stage E full",
    "other"
  };
  longint rsp_lost [SIDE_CAUSES];
  longint dat_lost [SIDE_CAUSES];
  longint rsp_ended;
  longint dat_ended;
  longint rsp_local_waiting;
  longint dat_local_waiting;
  longint rec_waiting;

  // Record table slot-cycles by what each used slot waits for
  localparam int SLOT_STATES = 6;
  localparam string SLOT_STATE_TEXT [SLOT_STATES] = '{
    "before its stage D decision",
    "its upstream REC",
    "its own lookup",
    "the next stop to accept the request",
    "its move to the REC queue",
    "the home tracker"
  };
  longint slot_cycles [SLOT_STATES];
  longint table_low_cycles;
  int low_window [20];
  int     send_wait_peak;
  longint queue_entry_cycles;
  longint queue_full_cycles;
  int     queue_peak;
  longint cycles;

  // Previous-cycle admission state of stage I
  bit prev_i_valid;
  bit prev_local_valid;
  bit prev_credit;
  bit prev_allow;
  bit prev_new_waits;
  bit prev_op_reloading;
  int refusal_history [4];

  function automatic void start();
    req_lost = '{default: 0};
    rsp_lost = '{default: 0};
    dat_lost = '{default: 0};
    slot_cycles = '{default: 0};
    req_sent = 0;
    req_deferred = 0;
    joined = 0;
    home_unjoined = '{default: 0};
    queue_cycles = '{default: 0};
    queue_high_cycles = 0;
    tag_writes_joined = 0;
    rsp_ended = 0;
    dat_ended = 0;
    rsp_local_waiting = 0;
    dat_local_waiting = 0;
    rec_waiting = 0;
    table_low_cycles = 0;
    send_wait_peak = 0;
    queue_entry_cycles = 0;
    queue_full_cycles = 0;
    queue_peak = 0;
    cycles = 0;
    active = 1;
  endfunction

  function automatic void report();
    longint total;
    active = 0;
    total = 0;
    foreach (req_lost[k]) total += req_lost[k];
    $display("BENCH NOTE req causes: %0d stage D slots sent nothing in %0d cycles (%0d sent, %0d held or checked and sent later)",
             total, cycles, req_sent, req_deferred);
    $display("BENCH NOTE req: %0d local requests and resends joined a ring request that ended here, %0d tag writes joined a ring request",
             joined, tag_writes_joined);
    $display("BENCH NOTE snoop legs back at home with no local operation joined: %0d none offered, %0d new request, %0d resend, %0d tag write",
             home_unjoined[0], home_unjoined[1], home_unjoined[2], home_unjoined[3]);
    $display("BENCH NOTE tag update queue: cycles with 0 to 4 entries %0d %0d %0d %0d %0d, %0d cycles high",
             queue_cycles[0], queue_cycles[1], queue_cycles[2], queue_cycles[3], queue_cycles[4], queue_high_cycles);
    foreach (req_lost[k]) if (req_lost[k] > 0) $display("BENCH NOTE req cause %6d  %s", req_lost[k], REQ_CAUSE_TEXT[k]);
    $display("BENCH NOTE short by 500-cycle window: %p", low_window);
    $display("BENCH NOTE req: record table short of space in %0d cycles; slot-cycles by what the slot waits for:", table_low_cycles);
    foreach (slot_cycles[k])
      $display("BENCH NOTE record slots %6d  (mean %0d.%0d)  %s", slot_cycles[k], slot_cycles[k] / cycles,
               (slot_cycles[k] * 10 / cycles) % 10, SLOT_STATE_TEXT[k]);
    $display("BENCH NOTE record slots ready for the REC queue: peak %0d of %0d", send_wait_peak, bayamo_pkg::REC_DEPTH);
    $display("BENCH NOTE REC queue: mean %0d.%0d, peak %0d of %0d entries, full in %0d cycles", queue_entry_cycles / cycles,
             (queue_entry_cycles * 10 / cycles) % 10, queue_peak, tb_bayamo_rs.dut.u_record_table.QUEUE_DEPTH, queue_full_cycles);
    total = 0;
    foreach (rsp_lost[k]) total += rsp_lost[k];
    $display("BENCH NOTE rsp causes: %0d stage E cycles took no flit, %0d responses ended at the stop, %0d cycles a local response waited, %0d of them a REC",
             total, rsp_ended, rsp_local_waiting, rec_waiting);
    foreach (rsp_lost[k]) if (rsp_lost[k] > 0) $display("BENCH NOTE rsp cause %6d  %s", rsp_lost[k], SIDE_CAUSE_TEXT[k]);
    total = 0;
    foreach (dat_lost[k]) total += dat_lost[k];
    $display("BENCH NOTE dat causes: %0d stage E cycles took no flit, %0d beats ended at the stop, %0d cycles a local beat waited",
             total, dat_ended, dat_local_waiting);
    foreach (dat_lost[k]) if (dat_lost[k] > 0) $display("BENCH NOTE dat cause %6d  %s", dat_lost[k], SIDE_CAUSE_TEXT[k]);
  endfunction

  function automatic int side_cause(bit through_valid, bit through_ready, bit local_valid, bit has_free);
    if (!through_valid && !local_valid) return 0;
    if (!through_valid && !has_free) return 1;
    if (through_valid && !through_ready) return 2;
    return 3;
  endfunction

  always @(posedge clk) begin
    int refusal;
    bit new_waits;
    bit op_reloading;
    int send_waits;

    // Refusal at the request input: 1 for record table space, 2 for a full buffer, 3 for nothing offered
    refusal = 0;
    if (!tb_bayamo_rs.dut.ring_in_req_valid) refusal = 3;
    else if (!tb_bayamo_rs.dut.ring_in_req_ready) refusal = prev_allow ? 2 : 1;
    new_waits = tb_bayamo_rs.dut.u_local_req_table.new_valid && !tb_bayamo_rs.dut.u_local_req_table.free_any;
    op_reloading = !tb_bayamo_rs.dut.u_local_req_table.op_valid && (tb_bayamo_rs.dut.u_local_req_table.pick_valid
                   || tb_bayamo_rs.dut.u_local_req_table.tag_write_any || tb_bayamo_rs.dut.u_local_req_table.resend_any
                   || (tb_bayamo_rs.dut.u_local_req_table.new_valid && tb_bayamo_rs.dut.u_local_req_table.free_any));

    if (active && tb_bayamo_rs.dut.ring_rst_sync_n) begin
      cycles++;

      // Stage D
      if (tb_bayamo_rs.dut.u_req_pipeline.forward_valid) begin
        req_sent++;
        if (tb_bayamo_rs.dut.u_req_pipeline.dl_valid && tb_bayamo_rs.dut.u_req_pipeline.d_valid) joined++;
      end else if (tb_bayamo_rs.dut.u_req_pipeline.d_valid && tb_bayamo_rs.dut.u_req_pipeline.d_hold) req_deferred++;
      else if (tb_bayamo_rs.dut.u_req_pipeline.dl_valid && tb_bayamo_rs.dut.u_req_pipeline.dl_kind == 2'd0) begin
        req_deferred++;
        if (tb_bayamo_rs.dut.u_req_pipeline.d_valid) joined++;
      end else if (tb_bayamo_rs.dut.u_req_pipeline.d_valid) begin
        if (tb_bayamo_rs.dut.u_req_pipeline.d_snoop_home) begin
          req_lost[10]++;
          home_unjoined[prev_local_valid ? prev_local_kind + 1 : 0]++;
        end
        else req_lost[9]++;
      end else if (tb_bayamo_rs.dut.u_req_pipeline.dl_valid) req_lost[11]++;
      else if (prev_i_valid) req_lost[prev_credit ? 6 : 5]++;
      else if (prev_local_valid) req_lost[prev_credit ? 8 : 7]++;
      else begin
        case (refusal_history[1])
          1: req_lost[prev_op_reloading ? 2 : prev_new_waits ? 1 : 0]++;
          2: req_lost[3]++;
          default: req_lost[4]++;
        endcase
      end
      if (tb_bayamo_rs.dut.u_req_pipeline.dl_valid && tb_bayamo_rs.dut.u_req_pipeline.dl_kind == 2'd2
          && tb_bayamo_rs.dut.u_req_pipeline.d_valid) tag_writes_joined++;
      if (tb_bayamo_rs.dut.u_req_pipeline.l2_local_job == 3'd5 && !tb_bayamo_rs.dut.u_req_pipeline.check_send) begin
        req_lost[12]++;
        req_deferred--;
      end

      queue_cycles[tb_bayamo_rs.dut.u_snoop_tags.queue_count]++;
      if (tb_bayamo_rs.dut.u_snoop_tags.queue_high) queue_high_cycles++;

      // Record table
      if (!tb_bayamo_rs.dut.allow_req) begin
        table_low_cycles++;
        low_window[cycles / 500]++;
      end
      send_waits = 0;
      for (int slot = 0; slot < bayamo_pkg::REC_DEPTH; slot++) begin
        if (!tb_bayamo_rs.dut.u_record_table.used[slot]) continue;
        if (!tb_bayamo_rs.dut.u_record_table.resolved[slot]) slot_cycles[0]++;
        else if (tb_bayamo_rs.dut.u_record_table.to_home[slot] && tb_bayamo_rs.dut.u_record_table.complete[slot]) slot_cycles[5]++;
        else if (tb_bayamo_rs.dut.u_record_table.send_ready[slot]) begin
          slot_cycles[4]++;
          send_waits++;
        end
        else if (!tb_bayamo_rs.dut.u_record_table.upstream_done[slot]) slot_cycles[1]++;
        else if (!tb_bayamo_rs.dut.u_record_table.own_done[slot]) slot_cycles[2]++;
        else slot_cycles[3]++;
      end
      if (send_waits > send_wait_peak) send_wait_peak = send_waits;
      queue_entry_cycles += tb_bayamo_rs.dut.u_record_table.queue_count;
      if (tb_bayamo_rs.dut.u_record_table.queue_count > queue_peak) queue_peak = tb_bayamo_rs.dut.u_record_table.queue_count;
      if (tb_bayamo_rs.dut.u_record_table.queue_count == tb_bayamo_rs.dut.u_record_table.QUEUE_DEPTH) queue_full_cycles++;

      // Stage E of the response and data channels
      if (tb_bayamo_rs.dut.u_resp_path.r_valid && tb_bayamo_rs.dut.u_resp_path.r_class != 3'd0) rsp_ended++;
      if (tb_bayamo_rs.dut.rsp_local_valid && !tb_bayamo_rs.dut.rsp_local_ready) rsp_local_waiting++;
      if (tb_bayamo_rs.dut.rec_valid && !tb_bayamo_rs.dut.rec_ready) rec_waiting++;
      if (!(tb_bayamo_rs.dut.rsp_through_valid && tb_bayamo_rs.dut.rsp_through_ready)
          && !(tb_bayamo_rs.dut.rsp_local_valid && tb_bayamo_rs.dut.rsp_local_ready))
        rsp_lost[side_cause(tb_bayamo_rs.dut.rsp_through_valid, tb_bayamo_rs.dut.rsp_through_ready,
                            tb_bayamo_rs.dut.rsp_local_valid, tb_bayamo_rs.dut.input_has_free[1])]++;
      if (tb_bayamo_rs.dut.u_data_path.r_valid && tb_bayamo_rs.dut.u_data_path.r_advance
          && !tb_bayamo_rs.dut.u_data_path.r_through) dat_ended++;
      if (tb_bayamo_rs.dut.dat_local_valid && !tb_bayamo_rs.dut.dat_local_ready) dat_local_waiting++;
      if (!(tb_bayamo_rs.dut.dat_through_valid && tb_bayamo_rs.dut.dat_through_ready)
          && !(tb_bayamo_rs.dut.dat_local_valid && tb_bayamo_rs.dut.dat_local_ready))
        dat_lost[side_cause(tb_bayamo_rs.dut.dat_through_valid, tb_bayamo_rs.dut.dat_through_ready,
                            tb_bayamo_rs.dut.dat_local_valid, tb_bayamo_rs.dut.input_has_free[2])]++;
    end

    prev_i_valid = tb_bayamo_rs.dut.u_req_pipeline.i_req_valid && !tb_bayamo_rs.dut.u_req_pipeline.local_take;
    prev_local_valid = tb_bayamo_rs.dut.u_req_pipeline.local_valid;
    prev_local_kind = tb_bayamo_rs.dut.u_req_pipeline.local_kind;
    prev_credit = tb_bayamo_rs.dut.u_req_pipeline.credit_available;
    prev_allow = tb_bayamo_rs.dut.allow_req;
    prev_new_waits = new_waits;
    prev_op_reloading = op_reloading;
    refusal_history[3] = refusal_history[2];
    refusal_history[2] = refusal_history[1];
    refusal_history[1] = refusal_history[0];
    refusal_history[0] = refusal;
  end

endmodule
`endif
