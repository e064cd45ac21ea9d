// Link reset as the ring-domain logic sees it, for cluster resets asserted across a ring period
`timescale 1ns / 1ps

module tb_link_reset;
  import bayamo_pkg::*;

  logic ring_clk = 1'b0;
  logic clu_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic clu_rst_n = 1'b0;
  logic ring_rst_sync_n;

  always #0.5 ring_clk = ~ring_clk;

  initial begin
    #0.37;
    forever #0.65 clu_clk = ~clu_clk;
  end

  // Idle channels
  logic              creq_valid;
  logic [CREQ_W-1:0] creq_data;
  logic              crsp_valid;
  logic [CRSP_W-1:0] crsp_data;
  logic              cdin_valid;
  logic [CDAT_W-1:0] cdin_data;
  logic              snp_ready;
  logic              ccmp_ready;
  logic              cdout_ready;
  logic              clu_in_req_ready;
  logic              clu_in_rsp_ready;
  logic              clu_in_dat_ready;
  logic              clu_out_snp_valid;
  logic [CREQ_W-1:0] clu_out_snp_data;
  logic              clu_out_cmp_valid;
  logic [CRSP_W-1:0] clu_out_cmp_data;
  logic              clu_out_dat_valid;
  logic [CDAT_W-1:0] clu_out_dat_data;
  logic              link_up;
  logic              link_in_reset;
  logic              walk_start;
  logic              allow_req;
  logic              drained;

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
    .clu_in_req_valid (1'b0),
    .clu_in_req_ready (clu_in_req_ready),
    .clu_in_req_data  ('0),
    .clu_in_rsp_valid (1'b0),
    .clu_in_rsp_ready (clu_in_rsp_ready),
    .clu_in_rsp_data  ('0),
    .clu_in_dat_valid (1'b0),
    .clu_in_dat_ready (clu_in_dat_ready),
    .clu_in_dat_data  ('0),
    .clu_out_snp_valid(clu_out_snp_valid),
    .clu_out_snp_ready(1'b1),
    .clu_out_snp_data (clu_out_snp_data),
    .clu_out_cmp_valid(clu_out_cmp_valid),
    .clu_out_cmp_ready(1'b1),
    .clu_out_cmp_data (clu_out_cmp_data),
    .clu_out_dat_valid(clu_out_dat_valid),
    .clu_out_dat_ready(1'b1),
    .clu_out_dat_data (clu_out_dat_data),
    .creq_valid       (creq_valid),
    .creq_ready       (1'b1),
    .creq_data        (creq_data),
    .crsp_valid       (crsp_valid),
    .crsp_ready       (1'b1),
    .crsp_data        (crsp_data),
    .cdin_valid       (cdin_valid),
    .cdin_ready       (1'b1),
    .cdin_data        (cdin_data),
    .snp_valid        (1'b0),
    .snp_ready        (snp_ready),
    .snp_data         ('0),
    .ccmp_valid       (1'b0),
    .ccmp_ready       (ccmp_ready),
    .ccmp_data        ('0),
    .cdout_valid      (1'b0),
    .cdout_ready      (cdout_ready),
    .cdout_data       ('0),
    .link_up          (link_up),
    .link_in_reset    (link_in_reset)
  );

  stop_control u_stop_control (
    .clk          (ring_clk),
    .rst_n        (ring_rst_sync_n),
    .link_in_reset(link_in_reset),
    .walk_busy    (1'b0),
    .hold         (1'b0),
    .tracker_idle (1'b1),
    .table_idle   (1'b1),
    .command_idle (1'b1),
    .record_space (1'b1),
    .walk_start   (walk_start),
    .allow_req    (allow_req),
    .drained      (drained)
  );

  int errors = 0;
  int walks = 0;
  realtime last_rise = 0.0;

  always @(posedge ring_clk) begin
    last_rise = $realtime;
    if (ring_rst_sync_n && walk_start) walks++;
  end

  // A ring register must never see the link reset change between two ring edges
  always @(link_in_reset) begin
    if ($realtime != last_rise && $realtime > 0.0) begin
      errors++;
      $display("ERROR link_in_reset changed to %b at %.3f ns, %.3f ns after a ring edge",
               link_in_reset, $realtime, $realtime - last_rise);
    end
  end

  initial begin
    #0.1;
    repeat (10) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    clu_rst_n = 1'b1;
    wait (link_up && !link_in_reset);
    repeat (20) @(posedge ring_clk);

    // One reset for each tenth of a ring period after the edge
    for (int offset = 0; offset < 10; offset++) begin
      int walks_before;
      int edges;
      walks_before = walks;
      @(posedge ring_clk);
      // Never zero, since each offset adds 50 ps
      /* verilator lint_off ZERODLY */
      #(0.1 * offset + 0.05);
      /* verilator lint_on ZERODLY */
      clu_rst_n = 1'b0;

      // The FIFO pointers and port gates take the link reset asynchronously, on both sides
      #0.01;
      if (dut.ring_link_rst_n !== 1'b0 || dut.clu_link_rst_n !== 1'b0) begin
        errors++;
        $display("ERROR offset %0d: link resets %b (ring side) and %b (cluster side) 10 ps after the cluster reset",
                 offset, dut.ring_link_rst_n, dut.clu_link_rst_n);
      end

      edges = 0;
      while (!link_in_reset && edges < 10) begin
        @(posedge ring_clk);
        edges++;
      end
      if (edges > 3) begin
        errors++;
        $display("ERROR offset %0d: link_in_reset %0d ring edges after the reset", offset, edges);
      end
      repeat (8) @(posedge clu_clk);
      clu_rst_n = 1'b1;
      wait (!link_in_reset);
      repeat (20) @(posedge ring_clk);
      if (walks != walks_before + 1) begin
        errors++;
        $display("ERROR offset %0d: %0d tag walks started for one reset", offset, walks - walks_before);
      end
    end

    if (errors == 0) $display("tb_link_reset PASS");
    else $display("tb_link_reset FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5000;
    $display("tb_link_reset FAIL: watchdog");
    $finish;
  end

endmodule
