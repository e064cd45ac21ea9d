// Top-level testbench of bayamo_rs
`timescale 1ns/1ps

module tb_bayamo_rs;
  import bayamo_tb_pkg::*;

  // Clocks and resets
  logic ring_clk = 0;
  logic clu_clk = 0;
  logic cfg_clk = 0;
  logic ring_rst_n = 1;
  logic clu_rst_n = 1;
  logic cfg_rst_n = 1;
  real ring_period = 1.0;
  real clu_period = 1.0;
  real cfg_period = 5.0;

  // Ring ports
  logic         ring_in_req_valid;
  logic         ring_in_req_ready;
  logic [63:0]  ring_in_req_data;
  logic         ring_in_rsp_valid;
  logic         ring_in_rsp_ready;
  logic [31:0]  ring_in_rsp_data;
  logic         ring_in_dat_valid;
  logic         ring_in_dat_ready;
  logic [271:0] ring_in_dat_data;
  logic         ring_out_req_valid;
  logic         ring_out_req_ready;
  logic [63:0]  ring_out_req_data;
  logic         ring_out_rsp_valid;
  logic         ring_out_rsp_ready;
  logic [31:0]  ring_out_rsp_data;
  logic         ring_out_dat_valid;
  logic         ring_out_dat_ready;
  logic [271:0] ring_out_dat_data;

  // Cluster ports
  logic         clu_in_req_valid;
  logic         clu_in_req_ready;
  logic [45:0]  clu_in_req_data;
  logic         clu_in_rsp_valid;
  logic         clu_in_rsp_ready;
  logic [23:0]  clu_in_rsp_data;
  logic         clu_in_dat_valid;
  logic         clu_in_dat_ready;
  logic [263:0] clu_in_dat_data;
  logic         clu_out_snp_valid;
  logic         clu_out_snp_ready;
  logic [45:0]  clu_out_snp_data;
  logic         clu_out_cmp_valid;
  logic         clu_out_cmp_ready;
  logic [23:0]  clu_out_cmp_data;
  logic         clu_out_dat_valid;
  logic         clu_out_dat_ready;
  logic [263:0] clu_out_dat_data;

  // Configuration and scan
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  bayamo_rs dut (
    .ring_clk           (ring_clk),
    .clu_clk            (clu_clk),
    .cfg_clk            (cfg_clk),
    .ring_rst_n         (ring_rst_n),
    .clu_rst_n          (clu_rst_n),
    .cfg_rst_n          (cfg_rst_n),
    .ring_in_req_valid  (ring_in_req_valid),
    .ring_in_req_ready  (ring_in_req_ready),
    .ring_in_req_data   (ring_in_req_data),
    .ring_in_rsp_valid  (ring_in_rsp_valid),
    .ring_in_rsp_ready  (ring_in_rsp_ready),
    .ring_in_rsp_data   (ring_in_rsp_data),
    .ring_in_dat_valid  (ring_in_dat_valid),
    .ring_in_dat_ready  (ring_in_dat_ready),
    .ring_in_dat_data   (ring_in_dat_data),
    .ring_out_req_valid (ring_out_req_valid),
    .ring_out_req_ready (ring_out_req_ready),
    .ring_out_req_data  (ring_out_req_data),
    .ring_out_rsp_valid (ring_out_rsp_valid),
    .ring_out_rsp_ready (ring_out_rsp_ready),
    .ring_out_rsp_data  (ring_out_rsp_data),
    .ring_out_dat_valid (ring_out_dat_valid),
    .ring_out_dat_ready (ring_out_dat_ready),
    .ring_out_dat_data  (ring_out_dat_data),
    .clu_in_req_valid   (clu_in_req_valid),
    .clu_in_req_ready   (clu_in_req_ready),
    .clu_in_req_data    (clu_in_req_data),
    .clu_in_rsp_valid   (clu_in_rsp_valid),
    .clu_in_rsp_ready   (clu_in_rsp_ready),
    .clu_in_rsp_data    (clu_in_rsp_data),
    .clu_in_dat_valid   (clu_in_dat_valid),
    .clu_in_dat_ready   (clu_in_dat_ready),
    .clu_in_dat_data    (clu_in_dat_data),
    .clu_out_snp_valid  (clu_out_snp_valid),
    .clu_out_snp_ready  (clu_out_snp_ready),
    .clu_out_snp_data   (clu_out_snp_data),
    .clu_out_cmp_valid  (clu_out_cmp_valid),
    .clu_out_cmp_ready  (clu_out_cmp_ready),
    .clu_out_cmp_data   (clu_out_cmp_data),
    .clu_out_dat_valid  (clu_out_dat_valid),
    .clu_out_dat_ready  (clu_out_dat_ready),
    .clu_out_dat_data   (clu_out_dat_data),
    .cfg_req            (cfg_req),
    .cfg_ack            (cfg_ack),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  ring_env u_ring (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_req_valid  (ring_in_req_valid),
    .ring_in_req_ready  (ring_in_req_ready),
    .ring_in_req_data   (ring_in_req_data),
    .ring_in_rsp_valid  (ring_in_rsp_valid),
    .ring_in_rsp_ready  (ring_in_rsp_ready),
    .ring_in_rsp_data   (ring_in_rsp_data),
    .ring_in_dat_valid  (ring_in_dat_valid),
    .ring_in_dat_ready  (ring_in_dat_ready),
    .ring_in_dat_data   (ring_in_dat_data),
    .ring_out_req_valid (ring_out_req_valid),
    .ring_out_req_ready (ring_out_req_ready),
    .ring_out_req_data  (ring_out_req_data),
    .ring_out_rsp_valid (ring_out_rsp_valid),
    .ring_out_rsp_ready (ring_out_rsp_ready),
    .ring_out_rsp_data  (ring_out_rsp_data),
    .ring_out_dat_valid (ring_out_dat_valid),
    .ring_out_dat_ready (ring_out_dat_ready),
    .ring_out_dat_data  (ring_out_dat_data)
  );

  cluster_model u_cluster (
    .clu_clk            (clu_clk),
    .clu_rst_n          (clu_rst_n),
    .ring_rst_n         (ring_rst_n),
    .clu_in_req_valid   (clu_in_req_valid),
    .clu_in_req_ready   (clu_in_req_ready),
    .clu_in_req_data    (clu_in_req_data),
    .clu_in_rsp_valid   (clu_in_rsp_valid),
    .clu_in_rsp_ready   (clu_in_rsp_ready),
    .clu_in_rsp_data    (clu_in_rsp_data),
    .clu_in_dat_valid   (clu_in_dat_valid),
    .clu_in_dat_ready   (clu_in_dat_ready),
    .clu_in_dat_data    (clu_in_dat_data),
    .clu_out_snp_valid  (clu_out_snp_valid),
    .clu_out_snp_ready  (clu_out_snp_ready),
    .clu_out_snp_data   (clu_out_snp_data),
    .clu_out_cmp_valid  (clu_out_cmp_valid),
    .clu_out_cmp_ready  (clu_out_cmp_ready),
    .clu_out_cmp_data   (clu_out_cmp_data),
    .clu_out_dat_valid  (clu_out_dat_valid),
    .clu_out_dat_ready  (clu_out_dat_ready),
    .clu_out_dat_data   (clu_out_dat_data)
  );

  cfg_driver u_cfg (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_ack   (cfg_ack),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata)
  );

`ifdef BENCH_PROBES
  slot_probe u_probe (
    .clk(ring_clk)
  );
`endif

  // Reset edges in the trace
  always @(ring_rst_n) if (trace_on) $display("RESET %0d ring %0d", ring_cycle, ring_rst_n);
  always @(clu_rst_n) if (trace_on) $display("RESET %0d clu %0d", ring_cycle, clu_rst_n);
  always @(cfg_rst_n) if (trace_on) $display("RESET %0d cfg %0d", ring_cycle, cfg_rst_n);

  `include "tb_tests.svh"

endmodule
