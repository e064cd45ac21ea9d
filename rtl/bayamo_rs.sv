// Bayamo-RS coherent ring stop, top level
module bayamo_rs
  import bayamo_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  // Clocks and resets
  input  logic                 ring_clk,
  input  logic                 clu_clk,
  input  logic                 cfg_clk,
  input  logic                 ring_rst_n,
  input  logic                 clu_rst_n,
  input  logic                 cfg_rst_n,

  // Ring in
  input  logic                 ring_in_req_valid,
  output logic                 ring_in_req_ready,
  input  logic [REQ_W-1:0]     ring_in_req_data,
  input  logic                 ring_in_rsp_valid,
  output logic                 ring_in_rsp_ready,
  input  logic [RSP_W-1:0]     ring_in_rsp_data,
  input  logic                 ring_in_dat_valid,
  output logic                 ring_in_dat_ready,
  input  logic [DAT_W-1:0]     ring_in_dat_data,

  // Ring out
  output logic                 ring_out_req_valid,
  input  logic                 ring_out_req_ready,
  output logic [REQ_W-1:0]     ring_out_req_data,
  output logic                 ring_out_rsp_valid,
  input  logic                 ring_out_rsp_ready,
  output logic [RSP_W-1:0]     ring_out_rsp_data,
  output logic                 ring_out_dat_valid,
  input  logic                 ring_out_dat_ready,
  output logic [DAT_W-1:0]     ring_out_dat_data,

  // Cluster to stop
  input  logic                 clu_in_req_valid,
  output logic                 clu_in_req_ready,
  input  logic [CREQ_W-1:0]    clu_in_req_data,
  input  logic                 clu_in_rsp_valid,
  output logic                 clu_in_rsp_ready,
  input  logic [CRSP_W-1:0]    clu_in_rsp_data,
  input  logic                 clu_in_dat_valid,
  output logic                 clu_in_dat_ready,
  input  logic [CDAT_W-1:0]    clu_in_dat_data,

  // Stop to cluster
  output logic                 clu_out_snp_valid,
  input  logic                 clu_out_snp_ready,
  output logic [CREQ_W-1:0]    clu_out_snp_data,
  output logic                 clu_out_cmp_valid,
  input  logic                 clu_out_cmp_ready,
  output logic [CRSP_W-1:0]    clu_out_cmp_data,
  output logic                 clu_out_dat_valid,
  input  logic                 clu_out_dat_ready,
  output logic [CDAT_W-1:0]    clu_out_dat_data,

  // Configuration port
  input  logic                 cfg_req,
  output logic                 cfg_ack,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic [31:0]          cfg_rdata,

  // Scan
  input  logic                 scan_en,
  input  logic [11:0]          scan_in,
  output logic [11:0]          scan_out
);

endmodule
