// Unit testbench of the cluster bridge: order, throughput, resets and link rule
module clu_bridge_tb;

  import bayamo_pkg::*;

  real ring_half = 0.5;
  real clu_half = 0.5;
  logic ring_clk = 1'b0;
  logic clu_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clu_rst_n = 1'b0;
  logic ring_rst_sync_n;

  // Half periods are set at run time and never zero
  /* verilator lint_off ZERODLY */
  initial begin
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  initial begin
    #0.37;
    forever #(clu_half) clu_clk = ~clu_clk;
  end
  /* verilator lint_on ZERODLY */

  // Cluster and ring side channels
  logic              clu_in_req_valid;
  logic              clu_in_req_ready;
  logic [CREQ_W-1:0] clu_in_req_data;
  logic              clu_in_rsp_valid;
  logic              clu_in_rsp_ready;
  logic [CRSP_W-1:0] clu_in_rsp_data;
  logic              clu_in_dat_valid;
  logic              clu_in_dat_ready;
  logic [CDAT_W-1:0] clu_in_dat_data;
  logic              clu_out_snp_valid;
  logic              clu_out_snp_ready;
  logic [CREQ_W-1:0] clu_out_snp_data;
  logic              clu_out_cmp_valid;
  logic              clu_out_cmp_ready;
  logic [CRSP_W-1:0] clu_out_cmp_data;
  logic              clu_out_dat_valid;
  logic              clu_out_dat_ready;
  logic [CDAT_W-1:0] clu_out_dat_data;
  logic              creq_valid;
  logic              creq_ready;
  logic [CREQ_W-1:0] creq_data;
  logic              crsp_valid;
  logic              crsp_ready;
  logic [CRSP_W-1:0] crsp_data;
  logic              cdin_valid;
  logic              cdin_ready;
  logic [CDAT_W-1:0] cdin_data;
  logic              snp_valid;
  logic              snp_ready;
  logic [CREQ_W-1:0] snp_data;
  logic              ccmp_valid;
  logic              ccmp_ready;
  logic [CRSP_W-1:0] ccmp_data;
  logic              cdout_valid;
  logic              cdout_ready;
  logic [CDAT_W-1:0] cdout_data;
  logic              link_up;
  logic              link_in_reset;

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .rst_out_n(ring_rst_sync_n)
  );

  clu_bridge dut (
    .ring_clk         (ring_clk),
    .clu_clk          (clu_clk),
    .ring_rst_n       (ring_rst_n),
    .clu_rst_n        (clu_rst_n),
    .ring_rst_sync_n  (ring_rst_sync_n),
    .enable           (1'b1),
    .clu_in_req_valid (clu_in_req_valid),
    .clu_in_req_ready (clu_in_req_ready),
    .clu_in_req_data  (clu_in_req_data),
    .clu_in_rsp_valid (clu_in_rsp_valid),
    .clu_in_rsp_ready (clu_in_rsp_ready),
    .clu_in_rsp_data  (clu_in_rsp_data),
    .clu_in_dat_valid (clu_in_dat_valid),
    .clu_in_dat_ready (clu_in_dat_ready),
    .clu_in_dat_data  (clu_in_dat_data),
    .clu_out_snp_valid(clu_out_snp_valid),
    .clu_out_snp_ready(clu_out_snp_ready),
    .clu_out_snp_data (clu_out_snp_data),
    .clu_out_cmp_valid(clu_out_cmp_valid),
    .clu_out_cmp_ready(clu_out_cmp_ready),
    .clu_out_cmp_data (clu_out_cmp_data),
    .clu_out_dat_valid(clu_out_dat_valid),
    .clu_out_dat_ready(clu_out_dat_ready),
    .clu_out_dat_data (clu_out_dat_data),
    .creq_valid       (creq_valid),
    .creq_ready       (creq_ready),
    .creq_data        (creq_data),
    .crsp_valid       (crsp_valid),
    .crsp_ready       (crsp_ready),
    .crsp_data        (crsp_data),
    .cdin_valid       (cdin_valid),
    .cdin_ready       (cdin_ready),
    .cdin_data        (cdin_data),
    .snp_valid        (snp_valid),
    .snp_ready        (snp_ready),
    .snp_data         (snp_data),
    .ccmp_valid       (ccmp_valid),
    .ccmp_ready       (ccmp_ready),
    .ccmp_data        (ccmp_data),
    .cdout_valid      (cdout_valid),
    .cdout_ready      (cdout_ready),
    .cdout_data       (cdout_data),
    .link_up          (link_up),
    .link_in_reset    (link_in_reset)
  );

  // Traffic
  int   epoch = 0;
  logic run = 1'b0;
  int   stall = 0;
  int   sent [6];
  int   received [6];
  int   sink_errors [6];

  stream_source #(.WIDTH(CREQ_W), .CHANNEL(0)) u_req_source (
    .clk(clu_clk), .epoch(epoch), .run(run), .stall_percent(stall),
    .valid(clu_in_req_valid), .ready(clu_in_req_ready), .data(clu_in_req_data), .sent(sent[0])
  );

  stream_sink #(.WIDTH(CREQ_W), .CHANNEL(0), .NAME("creq")) u_req_sink (
    .clk(ring_clk), .epoch(epoch), .stall_percent(stall),
    .valid(creq_valid), .ready(creq_ready), .data(creq_data), .received(received[0]), .errors(sink_errors[0])
  );

  stream_source #(.WIDTH(CRSP_W), .CHANNEL(1)) u_rsp_source (
    .clk(clu_clk), .epoch(epoch), .run(run), .stall_percent(stall),
    .valid(clu_in_rsp_valid), .ready(clu_in_rsp_ready), .data(clu_in_rsp_data), .sent(sent[1])
  );

  stream_sink #(.WIDTH(CRSP_W), .CHANNEL(1), .NAME("crsp")) u_rsp_sink (
    .clk(ring_clk), .epoch(epoch), .stall_percent(stall),
    .valid(crsp_valid), .ready(crsp_ready), .data(crsp_data), .received(received[1]), .errors(sink_errors[1])
  );

  stream_source #(.WIDTH(CDAT_W), .CHANNEL(2)) u_din_source (
    .clk(clu_clk), .epoch(epoch), .run(run), .stall_percent(stall),
    .valid(clu_in_dat_valid), .ready(clu_in_dat_ready), .data(clu_in_dat_data), .sent(sent[2])
  );

  stream_sink #(.WIDTH(CDAT_W), .CHANNEL(2), .NAME("cdin")) u_din_sink (
    .clk(ring_clk), .epoch(epoch), .stall_percent(stall),
    .valid(cdin_valid), .ready(cdin_ready), .data(cdin_data), .received(received[2]), .errors(sink_errors[2])
  );

  stream_source #(.WIDTH(CREQ_W), .CHANNEL(3)) u_snp_source (
    .clk(ring_clk), .epoch(epoch), .run(run), .stall_percent(stall),
    .valid(snp_valid), .ready(snp_ready), .data(snp_data), .sent(sent[3])
  );

  stream_sink #(.WIDTH(CREQ_W), .CHANNEL(3), .NAME("clu_out_snp")) u_snp_sink (
    .clk(clu_clk), .epoch(epoch), .stall_percent(stall),
    .valid(clu_out_snp_valid), .ready(clu_out_snp_ready), .data(clu_out_snp_data), .received(received[3]),
    .errors(sink_errors[3])
  );

  stream_source #(.WIDTH(CRSP_W), .CHANNEL(4)) u_cmp_source (
    .clk(ring_clk), .epoch(epoch), .run(run), .stall_percent(stall),
    .valid(ccmp_valid), .ready(ccmp_ready), .data(ccmp_data), .sent(sent[4])
  );

  stream_sink #(.WIDTH(CRSP_W), .CHANNEL(4), .NAME("clu_out_cmp")) u_cmp_sink (
    .clk(clu_clk), .epoch(epoch), .stall_percent(stall),
    .valid(clu_out_cmp_valid), .ready(clu_out_cmp_ready), .data(clu_out_cmp_data), .received(received[4]),
    .errors(sink_errors[4])
  );

  stream_source #(.WIDTH(CDAT_W), .CHANNEL(5)) u_dout_source (
    .clk(ring_clk), .epoch(epoch), .run(run), .stall_percent(stall),
    .valid(cdout_valid), .ready(cdout_ready), .data(cdout_data), .sent(sent[5])
  );

  stream_sink #(.WIDTH(CDAT_W), .CHANNEL(5), .NAME("clu_out_dat")) u_dout_sink (
    .clk(clu_clk), .epoch(epoch), .stall_percent(stall),
    .valid(clu_out_dat_valid), .ready(clu_out_dat_ready), .data(clu_out_dat_data), .received(received[5]),
    .errors(sink_errors[5])
  );

  // Nothing offered or accepted while either reset is asserted
  int errors;
  int checks;

  initial forever begin
    @(posedge clu_clk);
    if (!ring_rst_n || !clu_rst_n) begin
      if (clu_in_req_ready || clu_in_rsp_ready || clu_in_dat_ready ||
          clu_out_snp_valid || clu_out_cmp_valid || clu_out_dat_valid) begin
        errors++;
        $display("ERROR %0t: cluster port active during reset", $time);
      end
    end
  end

  initial forever begin
    @(posedge ring_clk);
    if (!ring_rst_n || !clu_rst_n) begin
      if (creq_valid || crsp_valid || cdin_valid || snp_ready || ccmp_ready || cdout_ready) begin
        errors++;
        $display("ERROR %0t: ring side channel active during reset", $time);
      end
      if (!link_in_reset) begin
        errors++;
        $display("ERROR %0t: link_in_reset low during reset", $time);
      end
    end
  end

  // Control outputs known from the first edges of reset on
  initial forever begin
    @(negedge ring_clk);
    if ($time > 3 && $isunknown({creq_valid, crsp_valid, cdin_valid, snp_ready, ccmp_ready, cdout_ready, link_up,
                                 link_in_reset})) begin
      errors++;
      $display("ERROR %0t: unknown ring side control output", $time);
    end
  end

  initial forever begin
    @(negedge clu_clk);
    if ($time > 3 && $isunknown({clu_in_req_ready, clu_in_rsp_ready, clu_in_dat_ready, clu_out_snp_valid,
                                 clu_out_cmp_valid, clu_out_dat_valid})) begin
      errors++;
      $display("ERROR %0t: unknown cluster port control output", $time);
    end
  end

  // Transfers in the current window, for the throughput check
  int ring_transfers;
  int clu_transfers;
  int ring_responses;
  int clu_completions;

  initial forever begin
    @(posedge ring_clk);
    if (cdin_valid && cdin_ready) begin
      ring_transfers++;
    end
    if (crsp_valid && crsp_ready) begin
      ring_responses++;
    end
  end

  initial forever begin
    @(posedge clu_clk);
    if (clu_out_dat_valid && clu_out_dat_ready) begin
      clu_transfers++;
    end
    if (clu_out_cmp_valid && clu_out_cmp_ready) begin
      clu_completions++;
    end
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic clu_cycles(input int count);
    repeat (count) @(posedge clu_clk);
  endtask

  // Stop the sources, let every FIFO drain and compare the counts
  task automatic drain_and_compare(input string phase);
    run = 1'b0;
    stall = 0;
    ring_cycles(400);
    clu_cycles(400);
    for (int i = 0; i < 6; i++) begin
      check(sent[i] == received[i], $sformatf("%s: channel %0d sent %0d, received %0d", phase, i, sent[i], received[i]));
    end
    $display("%s: sent %0d %0d %0d %0d %0d %0d", phase, sent[0], sent[1], sent[2], sent[3], sent[4], sent[5]);
  endtask

  task automatic traffic(input string phase, input int cycles, input int stall_percent);
    stall = stall_percent;
    run = 1'b1;
    ring_cycles(cycles);
    drain_and_compare(phase);
  endtask

  // Reset one domain alone in mid-traffic, new epoch from the reset on
  task automatic reset_ring_alone();
    run = 1'b1;
    stall = 20;
    ring_cycles(300);
    #0.2;
    ring_rst_n = 1'b0;
    epoch++;
    ring_cycles(8);
    #0.2;
    ring_rst_n = 1'b1;
  endtask

  task automatic reset_clu_alone();
    run = 1'b1;
    stall = 20;
    clu_cycles(300);
    #0.2;
    clu_rst_n = 1'b0;
    epoch++;
    clu_cycles(8);
    #0.2;
    clu_rst_n = 1'b1;
  endtask

  task automatic set_clu_period(input real period);
    clu_half = period / 2.0;
  endtask

  // Sequence
  int total;
  int first_cycle;

  initial begin
    errors = 0;
    checks = 0;
    $display("clu_bridge_tb: start");

    // Power-up, ring reset released first
    ring_cycles(6);
    #0.2;
    ring_rst_n = 1'b1;
    ring_cycles(6);
    check(link_up, "link flag not set during the cluster reset");
    check(link_in_reset, "link out of reset before the cluster reset ended");
    #0.2;
    clu_rst_n = 1'b1;
    ring_cycles(10);
    check(link_up, "link not up after power-up");
    check(!link_in_reset, "link still in reset after power-up");

    // Order and no loss at equal clocks
    traffic("equal clocks", 3000, 30);

    // One flit per cycle each way at equal clocks
    stall = 0;
    run = 1'b1;
    ring_cycles(100);
    ring_transfers = 0;
    clu_transfers = 0;
    ring_responses = 0;
    clu_completions = 0;
    ring_cycles(500);
    $display("throughput in 500 cycles: data %0d in, %0d out; responses %0d, completions %0d", ring_transfers,
             clu_transfers, ring_responses, clu_completions);
    check(ring_transfers >= 499, "cluster to ring data below one flit per cycle");
    check(clu_transfers >= 499, "ring to cluster data below one flit per cycle");
    check(ring_responses >= 499, "responses below one per cycle");
    check(clu_completions >= 499, "completions below one per cycle");
    drain_and_compare("throughput");

    // Cluster clock slower, then faster than the ring clock
    set_clu_period(1.7);
    traffic("slow cluster clock", 3000, 30);
    traffic("slow cluster clock, no stalls", 1000, 0);
    set_clu_period(0.6);
    traffic("fast cluster clock", 3000, 30);
    traffic("fast cluster clock, no stalls", 1000, 0);
    set_clu_period(1.0);

    // Ring reset alone: flushed, link stays down until a cluster reset
    reset_ring_alone();
    ring_cycles(200);
    check(!link_up, "link up after a ring reset alone");
    total = 0;
    for (int i = 0; i < 6; i++) begin
      total += sent[i] + received[i];
    end
    check(total == 0, "transfer while the link was down");
    #0.2;
    clu_rst_n = 1'b0;
    epoch++;
    clu_cycles(6);
    #0.2;
    clu_rst_n = 1'b1;
    first_cycle = 0;
    while (sent[0] == 0 && first_cycle < 50) begin
      clu_cycles(1);
      first_cycle++;
    end
    $display("ring reset: first cluster request accepted %0d cycles after the cluster reset ended", first_cycle);
    check(link_up, "link not up after the cluster reset");
    traffic("after ring reset", 1500, 30);

    // Cluster reset alone: flushed, link stays up
    reset_clu_alone();
    first_cycle = 0;
    while (sent[3] == 0 && first_cycle < 50) begin
      ring_cycles(1);
      first_cycle++;
    end
    $display("cluster reset: first snoop accepted %0d ring cycles after the cluster reset ended", first_cycle);
    check(link_up, "link down after a cluster reset alone");
    traffic("after cluster reset", 1500, 30);

    // Both again with a slow cluster clock
    set_clu_period(1.7);
    reset_clu_alone();
    traffic("cluster reset, slow cluster clock", 1500, 30);
    reset_ring_alone();
    ring_cycles(100);
    #0.2;
    clu_rst_n = 1'b0;
    epoch++;
    clu_cycles(6);
    #0.2;
    clu_rst_n = 1'b1;
    traffic("ring reset, slow cluster clock", 1500, 30);

    for (int i = 0; i < 6; i++) begin
      errors += sink_errors[i];
    end
    $display("clu_bridge_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "clu_bridge_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "clu_bridge_tb: watchdog");
  end

endmodule
