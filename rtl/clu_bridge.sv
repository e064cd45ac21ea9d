// Cluster bridge between clu_clk and ring_clk.
// Cluster inputs pass a skid buffer and cluster outputs leave from a flop. Requests,
// snoops and data cross in two-clock macros, responses and completions in flop FIFOs,
// and every FIFO is flushed on both sides by a link reset that either domain's reset
// asserts. The link comes up only after the cluster has been reset under a running ring
// domain, because a ring reset clears the snoop tags and they must not outlive the L2.
module clu_bridge
  import bayamo_pkg::*;
(
  // Clocks and resets
  input  logic              ring_clk,
  input  logic              clu_clk,
  input  logic              ring_rst_n,
  input  logic              clu_rst_n,
  input  logic              ring_rst_sync_n,
  input  logic              enable,

  // Cluster to stop
  input  logic              clu_in_req_valid,
  output logic              clu_in_req_ready,
  input  logic [CREQ_W-1:0] clu_in_req_data,
  input  logic              clu_in_rsp_valid,
  output logic              clu_in_rsp_ready,
  input  logic [CRSP_W-1:0] clu_in_rsp_data,
  input  logic              clu_in_dat_valid,
  output logic              clu_in_dat_ready,
  input  logic [CDAT_W-1:0] clu_in_dat_data,

  // Stop to cluster
  output logic              clu_out_snp_valid,
  input  logic              clu_out_snp_ready,
  output logic [CREQ_W-1:0] clu_out_snp_data,
  output logic              clu_out_cmp_valid,
  input  logic              clu_out_cmp_ready,
  output logic [CRSP_W-1:0] clu_out_cmp_data,
  output logic              clu_out_dat_valid,
  input  logic              clu_out_dat_ready,
  output logic [CDAT_W-1:0] clu_out_dat_data,

  // Ring side, from the cluster
  output logic              creq_valid,
  input  logic              creq_ready,
  output logic [CREQ_W-1:0] creq_data,
  output logic              crsp_valid,
  input  logic              crsp_ready,
  output logic [CRSP_W-1:0] crsp_data,
  output logic              cdin_valid,
  input  logic              cdin_ready,
  output logic [CDAT_W-1:0] cdin_data,

  // Ring side, to the cluster
  input  logic              snp_valid,
  output logic              snp_ready,
  input  logic [CREQ_W-1:0] snp_data,
  input  logic              ccmp_valid,
  output logic              ccmp_ready,
  input  logic [CRSP_W-1:0] ccmp_data,
  input  logic              cdout_valid,
  output logic              cdout_ready,
  input  logic [CDAT_W-1:0] cdout_data,

  // Link state
  output logic              link_up,
  output logic              link_in_reset
);

  localparam int CMD_ADDR_W = 5;
  localparam int DAT_ADDR_W = 6;
  localparam int RAM_DATA_W = CDAT_DATA_HI - CDAT_DATA_LO + 1;

  logic link_rst_raw_n;
  logic ring_link_rst_n;
  logic clu_link_rst_n;
  logic clu_rst_seen_n;
  logic clu_side_up;
  logic ring_open_q;
  logic ring_open;
  logic clu_open_q;
  logic clu_open;

  // Link resets
  assign link_rst_raw_n = ring_rst_n & clu_rst_n;

  reset_sync u_ring_link_reset (
    .clk      (ring_clk),
    .rst_in_n (link_rst_raw_n),
    .rst_out_n(ring_link_rst_n)
  );

  reset_sync u_clu_link_reset (
    .clk      (clu_clk),
    .rst_in_n (link_rst_raw_n),
    .rst_out_n(clu_link_rst_n)
  );

  // Ring-domain logic sees the link reset through two more flops, assertion included,
  // so that every register takes its edge in the same cycle. Only the FIFO pointers
  // and the port gates below take ring_link_rst_n itself.
  logic link_reset_seen_n;

  sync_cell #(
    .WIDTH(1)
  ) u_link_rst_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_sync_n),
    .d    (ring_link_rst_n),
    .q    (link_reset_seen_n)
  );

  assign link_in_reset = ~link_reset_seen_n;

  // Link up after a cluster reset seen by a running ring domain
  // Integration rule: at power-up clu_rst_n is released at least 4 ring_clk cycles after ring_rst_n
  sync_cell #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_clu_reset_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_sync_n),
    .d    (clu_rst_n),
    .q    (clu_rst_seen_n)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      link_up <= 1'b0;
    end else if (!clu_rst_seen_n) begin
      link_up <= 1'b1;
    end
  end

  // Ring side opens once the cluster side is out of its link reset
  sync_cell #(
    .WIDTH(1)
  ) u_clu_side_sync (
    .clk  (ring_clk),
    .rst_n(ring_link_rst_n),
    .d    (clu_link_rst_n),
    .q    (clu_side_up)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_link_rst_n) begin
      ring_open_q <= 1'b0;
    end else begin
      ring_open_q <= link_up & clu_side_up;
    end
  end

  assign ring_open = ring_link_rst_n & ring_open_q;

  // Cluster side opens once the ring side is open
  sync_cell #(
    .WIDTH(1)
  ) u_ring_open_sync (
    .clk  (clu_clk),
    .rst_n(clu_link_rst_n),
    .d    (ring_open_q),
    .q    (clu_open_q)
  );

  assign clu_open = clu_link_rst_n & clu_open_q;

  // A disabled stop takes no cluster request, so the port's ready follows enable
  logic clu_enable;

  sync_cell #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk  (clu_clk),
    .rst_n(clu_link_rst_n),
    .d    (enable),
    .q    (clu_enable)
  );

  // Cluster requests
  logic              req_skid_ready;
  logic              req_skid_valid;
  logic              req_fifo_ready;
  logic [CREQ_W-1:0] req_skid_data;
  logic              creq_fifo_valid;
  logic              req_ram_write;
  logic [4:0]        req_ram_write_addr;
  logic [45:0]       req_ram_write_data;
  logic              req_ram_read;
  logic [4:0]        req_ram_read_addr;
  logic [45:0]       req_ram_read_data;

  skid_buffer #(
    .WIDTH(CREQ_W)
  ) u_req_skid (
    .clk      (clu_clk),
    .rst_n    (clu_link_rst_n),
    .in_valid (clu_in_req_valid & clu_open & clu_enable),
    .in_ready (req_skid_ready),
    .in_data  (clu_in_req_data),
    .out_valid(req_skid_valid),
    .out_ready(req_fifo_ready),
    .out_data (req_skid_data)
  );

  assign clu_in_req_ready = req_skid_ready & clu_open & clu_enable;

  cdc_fifo_macro #(
    .ADDR_W(CMD_ADDR_W),
    .DATA_W(CREQ_W),
    .RAM_W (CREQ_W)
  ) u_req_fifo (
    .write_clk     (clu_clk),
    .write_rst_n   (clu_link_rst_n),
    .write_valid   (req_skid_valid),
    .write_ready   (req_fifo_ready),
    .write_data    (req_skid_data),
    .read_clk      (ring_clk),
    .read_rst_n    (ring_link_rst_n),
    .read_valid    (creq_fifo_valid),
    .read_ready    (creq_ready & ring_open),
    .read_data     (creq_data),
    .ram_write     (req_ram_write),
    .ram_write_addr(req_ram_write_addr),
    .ram_write_data(req_ram_write_data),
    .ram_read      (req_ram_read),
    .ram_read_addr (req_ram_read_addr),
    .ram_read_data (req_ram_read_data)
  );

  assign creq_valid = creq_fifo_valid & ring_open;

  fifo_ram_32x46 u_req_ram (
    .write_clk (clu_clk),
    .write     (req_ram_write),
    .write_addr(req_ram_write_addr),
    .write_data(req_ram_write_data),
    .read_clk  (ring_clk),
    .read      (req_ram_read),
    .read_addr (req_ram_read_addr),
    .read_data (req_ram_read_data)
  );

  // Cluster responses
  logic              rsp_skid_ready;
  logic              rsp_skid_valid;
  logic              rsp_fifo_ready;
  logic [CRSP_W-1:0] rsp_skid_data;
  logic              crsp_fifo_valid;

  skid_buffer #(
    .WIDTH(CRSP_W)
  ) u_rsp_skid (
    .clk      (clu_clk),
    .rst_n    (clu_link_rst_n),
    .in_valid (clu_in_rsp_valid & clu_open),
    .in_ready (rsp_skid_ready),
    .in_data  (clu_in_rsp_data),
    .out_valid(rsp_skid_valid),
    .out_ready(rsp_fifo_ready),
    .out_data (rsp_skid_data)
  );

  assign clu_in_rsp_ready = rsp_skid_ready & clu_open;

  cdc_fifo_flops #(
    .WIDTH (CRSP_W),
    .ADDR_W(3)
  ) u_rsp_fifo (
    .write_clk  (clu_clk),
    .write_rst_n(clu_link_rst_n),
    .write_valid(rsp_skid_valid),
    .write_ready(rsp_fifo_ready),
    .write_data (rsp_skid_data),
    .read_clk   (ring_clk),
    .read_rst_n (ring_link_rst_n),
    .read_valid (crsp_fifo_valid),
    .read_ready (crsp_ready & ring_open),
    .read_data  (crsp_data)
  );

  assign crsp_valid = crsp_fifo_valid & ring_open;

  // Cluster data to the ring
  logic              din_skid_ready;
  logic              din_skid_valid;
  logic              din_fifo_ready;
  logic [CDAT_W-1:0] din_skid_data;
  logic              cdin_fifo_valid;
  logic              din_ram_write;
  logic [5:0]        din_ram_write_addr;
  logic [255:0]      din_ram_write_data;
  logic              din_ram_read;
  logic [5:0]        din_ram_read_addr;
  logic [255:0]      din_ram_read_data;

  skid_buffer #(
    .WIDTH(CDAT_W)
  ) u_din_skid (
    .clk      (clu_clk),
    .rst_n    (clu_link_rst_n),
    .in_valid (clu_in_dat_valid & clu_open),
    .in_ready (din_skid_ready),
    .in_data  (clu_in_dat_data),
    .out_valid(din_skid_valid),
    .out_ready(din_fifo_ready),
    .out_data (din_skid_data)
  );

  assign clu_in_dat_ready = din_skid_ready & clu_open;

  cdc_fifo_macro #(
    .ADDR_W(DAT_ADDR_W),
    .DATA_W(CDAT_W),
    .RAM_W (RAM_DATA_W)
  ) u_dat_to_ring_fifo (
    .write_clk     (clu_clk),
    .write_rst_n   (clu_link_rst_n),
    .write_valid   (din_skid_valid),
    .write_ready   (din_fifo_ready),
    .write_data    (din_skid_data),
    .read_clk      (ring_clk),
    .read_rst_n    (ring_link_rst_n),
    .read_valid    (cdin_fifo_valid),
    .read_ready    (cdin_ready & ring_open),
    .read_data     (cdin_data),
    .ram_write     (din_ram_write),
    .ram_write_addr(din_ram_write_addr),
    .ram_write_data(din_ram_write_data),
    .ram_read      (din_ram_read),
    .ram_read_addr (din_ram_read_addr),
    .ram_read_data (din_ram_read_data)
  );

  assign cdin_valid = cdin_fifo_valid & ring_open;

  fifo_ram_64x64 u_dat_to_ring_ram0 (
    .write_clk (clu_clk),
    .write     (din_ram_write),
    .write_addr(din_ram_write_addr),
    .write_data(din_ram_write_data[63:0]),
    .read_clk  (ring_clk),
    .read      (din_ram_read),
    .read_addr (din_ram_read_addr),
    .read_data (din_ram_read_data[63:0])
  );

  fifo_ram_64x64 u_dat_to_ring_ram1 (
    .write_clk (clu_clk),
    .write     (din_ram_write),
    .write_addr(din_ram_write_addr),
    .write_data(din_ram_write_data[127:64]),
    .read_clk  (ring_clk),
    .read      (din_ram_read),
    .read_addr (din_ram_read_addr),
    .read_data (din_ram_read_data[127:64])
  );

  fifo_ram_64x64 u_dat_to_ring_ram2 (
    .write_clk (clu_clk),
    .write     (din_ram_write),
    .write_addr(din_ram_write_addr),
    .write_data(din_ram_write_data[191:128]),
    .read_clk  (ring_clk),
    .read      (din_ram_read),
    .read_addr (din_ram_read_addr),
    .read_data (din_ram_read_data[191:128])
  );

  fifo_ram_64x64 u_dat_to_ring_ram3 (
    .write_clk (clu_clk),
    .write     (din_ram_write),
    .write_addr(din_ram_write_addr),
    .write_data(din_ram_write_data[255:192]),
    .read_clk  (ring_clk),
    .read      (din_ram_read),
    .read_addr (din_ram_read_addr),
    .read_data (din_ram_read_data[255:192])
  );

  // Snoops and memory commands
  logic        snp_fifo_ready;
  logic        snp_out_valid;
  logic        snp_ram_write;
  logic [4:0]  snp_ram_write_addr;
  logic [45:0] snp_ram_write_data;
  logic        snp_ram_read;
  logic [4:0]  snp_ram_read_addr;
  logic [45:0] snp_ram_read_data;

  // The output register of the FIFO is the port register
  cdc_fifo_macro #(
    .ADDR_W(CMD_ADDR_W),
    .DATA_W(CREQ_W),
    .RAM_W (CREQ_W)
  ) u_snp_fifo (
    .write_clk     (ring_clk),
    .write_rst_n   (ring_link_rst_n),
    .write_valid   (snp_valid & ring_open),
    .write_ready   (snp_fifo_ready),
    .write_data    (snp_data),
    .read_clk      (clu_clk),
    .read_rst_n    (clu_link_rst_n),
    .read_valid    (snp_out_valid),
    .read_ready    (clu_out_snp_ready & clu_open),
    .read_data     (clu_out_snp_data),
    .ram_write     (snp_ram_write),
    .ram_write_addr(snp_ram_write_addr),
    .ram_write_data(snp_ram_write_data),
    .ram_read      (snp_ram_read),
    .ram_read_addr (snp_ram_read_addr),
    .ram_read_data (snp_ram_read_data)
  );

  assign snp_ready = snp_fifo_ready & ring_open;
  assign clu_out_snp_valid = snp_out_valid & clu_open;

  fifo_ram_32x46 u_snp_ram (
    .write_clk (ring_clk),
    .write     (snp_ram_write),
    .write_addr(snp_ram_write_addr),
    .write_data(snp_ram_write_data),
    .read_clk  (clu_clk),
    .read      (snp_ram_read),
    .read_addr (snp_ram_read_addr),
    .read_data (snp_ram_read_data)
  );

  // Completions
  logic              cmp_fifo_ready;
  logic              cmp_fifo_valid;
  logic [CRSP_W-1:0] cmp_fifo_data;
  logic              cmp_load;
  logic              cmp_out_valid;

  cdc_fifo_flops #(
    .WIDTH (CRSP_W),
    .ADDR_W(3)
  ) u_cmp_fifo (
    .write_clk  (ring_clk),
    .write_rst_n(ring_link_rst_n),
    .write_valid(ccmp_valid & ring_open),
    .write_ready(cmp_fifo_ready),
    .write_data (ccmp_data),
    .read_clk   (clu_clk),
    .read_rst_n (clu_link_rst_n),
    .read_valid (cmp_fifo_valid),
    .read_ready (cmp_load),
    .read_data  (cmp_fifo_data)
  );

  assign ccmp_ready = cmp_fifo_ready & ring_open;

  // Completion port register
  assign cmp_load = ~cmp_out_valid | (clu_out_cmp_ready & clu_open);

  always_ff @(posedge clu_clk) begin
    if (!clu_link_rst_n) begin
      cmp_out_valid <= 1'b0;
      clu_out_cmp_data <= '0;
    end else if (cmp_load) begin
      cmp_out_valid <= cmp_fifo_valid;
      if (cmp_fifo_valid) begin
        clu_out_cmp_data <= cmp_fifo_data;
      end
    end
  end

  assign clu_out_cmp_valid = cmp_out_valid & clu_open;

  // Ring data to the cluster
  logic         dout_fifo_ready;
  logic         dout_out_valid;
  logic         dout_ram_write;
  logic [5:0]   dout_ram_write_addr;
  logic [255:0] dout_ram_write_data;
  logic         dout_ram_read;
  logic [5:0]   dout_ram_read_addr;
  logic [255:0] dout_ram_read_data;

  // The output register of the FIFO is the port register
  cdc_fifo_macro #(
    .ADDR_W(DAT_ADDR_W),
    .DATA_W(CDAT_W),
    .RAM_W (RAM_DATA_W)
  ) u_dat_to_clu_fifo (
    .write_clk     (ring_clk),
    .write_rst_n   (ring_link_rst_n),
    .write_valid   (cdout_valid & ring_open),
    .write_ready   (dout_fifo_ready),
    .write_data    (cdout_data),
    .read_clk      (clu_clk),
    .read_rst_n    (clu_link_rst_n),
    .read_valid    (dout_out_valid),
    .read_ready    (clu_out_dat_ready & clu_open),
    .read_data     (clu_out_dat_data),
    .ram_write     (dout_ram_write),
    .ram_write_addr(dout_ram_write_addr),
    .ram_write_data(dout_ram_write_data),
    .ram_read      (dout_ram_read),
    .ram_read_addr (dout_ram_read_addr),
    .ram_read_data (dout_ram_read_data)
  );

  assign cdout_ready = dout_fifo_ready & ring_open;
  assign clu_out_dat_valid = dout_out_valid & clu_open;

  fifo_ram_64x64 u_dat_to_clu_ram0 (
    .write_clk (ring_clk),
    .write     (dout_ram_write),
    .write_addr(dout_ram_write_addr),
    .write_data(dout_ram_write_data[63:0]),
    .read_clk  (clu_clk),
    .read      (dout_ram_read),
    .read_addr (dout_ram_read_addr),
    .read_data (dout_ram_read_data[63:0])
  );

  fifo_ram_64x64 u_dat_to_clu_ram1 (
    .write_clk (ring_clk),
    .write     (dout_ram_write),
    .write_addr(dout_ram_write_addr),
    .write_data(dout_ram_write_data[127:64]),
    .read_clk  (clu_clk),
    .read      (dout_ram_read),
    .read_addr (dout_ram_read_addr),
    .read_data (dout_ram_read_data[127:64])
  );

  fifo_ram_64x64 u_dat_to_clu_ram2 (
    .write_clk (ring_clk),
    .write     (dout_ram_write),
    .write_addr(dout_ram_write_addr),
    .write_data(dout_ram_write_data[191:128]),
    .read_clk  (clu_clk),
    .read      (dout_ram_read),
    .read_addr (dout_ram_read_addr),
    .read_data (dout_ram_read_data[191:128])
  );

  fifo_ram_64x64 u_dat_to_clu_ram3 (
    .write_clk (ring_clk),
    .write     (dout_ram_write),
    .write_addr(dout_ram_write_addr),
    .write_data(dout_ram_write_data[255:192]),
    .read_clk  (clu_clk),
    .read      (dout_ram_read),
    .read_addr (dout_ram_read_addr),
    .read_data (dout_ram_read_data[255:192])
  );

endmodule
