// Ring egress: stage E and the output register O of the three ring outputs.
// A request takes a credit for a place in E or O when it enters stage D, so the request
// pipeline never meets a full stage E, and because a held request keeps its credit for
// five cycles the request stage E has four entries. Responses and data take through
// traffic first and let a local flit in only into an empty slot, and only while that
// channel's input buffer keeps a free entry. A local source that has been passed over
// 32 times goes ahead of the through flit, which waits in the middle register.
module ring_egress
  import bayamo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Requests
  input  logic                 forward_valid,
  input  logic [REQ_W-1:0]     forward_flit,
  input  logic                 forward_has_slot,
  input  logic [REC_IDX_W-1:0] forward_slot,
  input  logic                 held_valid,
  input  logic [REQ_W-1:0]     held_flit,
  input  logic                 credit_want,
  input  logic                 credit_return,
  input  logic                 credit_return_late,
  output logic                 credit_available,
  output logic                 accepted_valid,
  output logic [REC_IDX_W-1:0] accepted_slot,

  // Responses
  input  logic                 rsp_through_valid,
  output logic                 rsp_through_ready,
  input  logic [RSP_W-1:0]     rsp_through_data,
  input  logic                 rsp_local_valid,
  output logic                 rsp_local_ready,
  input  logic [RSP_W-1:0]     rsp_local_data,

  // Data
  input  logic                 dat_through_valid,
  output logic                 dat_through_ready,
  input  logic [DAT_W-1:0]     dat_through_data,
  input  logic                 dat_local_valid,
  output logic                 dat_local_ready,
  input  logic [DAT_W-1:0]     dat_local_data,

  // Input buffers with a free entry and the waits of the local sources
  input  logic [2:0]           input_has_free,
  input  logic                 req_local_pending,
  input  logic                 req_local_passed,
  output logic                 req_local_first,
  input  logic                 rsp_starving,
  output logic                 rsp_slot_taken,
  input  logic [15:0]          rsp_longest_wait,
  output logic [15:0]          injection_wait,

  // Ring outputs
  output logic                 ring_out_req_valid,
  input  logic                 ring_out_req_ready,
  output logic [REQ_W-1:0]     ring_out_req_data,
  output logic                 ring_out_rsp_valid,
  input  logic                 ring_out_rsp_ready,
  output logic [RSP_W-1:0]     ring_out_rsp_data,
  output logic                 ring_out_dat_valid,
  input  logic                 ring_out_dat_ready,
  output logic [DAT_W-1:0]     ring_out_dat_data
);

  localparam int REQ_ENTRY_W = REQ_W + 1 + REC_IDX_W;
  localparam int REQ_DEPTH = 4;
  localparam logic [2:0] CREDITS = 3'(REQ_DEPTH + 1);

  // Requests
  logic [REQ_ENTRY_W-1:0] req_out_word;
  logic                   req_transfer;
  logic [2:0]             req_count;
  logic [2:0]             credits;
  logic                   return_q;
  logic                   return_late_q;

  egress_queue #(
    .WIDTH(REQ_ENTRY_W),
    .DEPTH(REQ_DEPTH)
  ) u_req_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .first_valid (forward_valid),
    .first_data  ({forward_has_slot, forward_slot, forward_flit}),
    .second_valid(held_valid),
    .second_data ({1'b0, {REC_IDX_W{1'b0}}, held_flit}),
    .count       (req_count),
    .out_valid   (ring_out_req_valid),
    .out_data    (req_out_word),
    .out_ready   (ring_out_req_ready)
  );

  assign req_transfer = ring_out_req_valid && ring_out_req_ready;
  assign ring_out_req_data = req_out_word[REQ_W-1:0];
  assign accepted_valid = req_transfer && req_out_word[REQ_ENTRY_W-1];
  assign accepted_slot = req_out_word[REQ_W +: REC_IDX_W];

  // A credit is free again in the cycle in which its request leaves. Both counts are
  // formed ahead and the late transfer only selects one.
  logic [2:0] credits_kept;
  logic [2:0] credits_freed;

  assign credit_available = credits != 3'd0 || req_transfer;
  assign credits_kept = credits - 3'(credit_want && credits != 3'd0) + 3'(return_q) + 3'(return_late_q);
  assign credits_freed = credits + 3'd1 - 3'(credit_want) + 3'(return_q) + 3'(return_late_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
      return_q <= 1'b0;
      return_late_q <= 1'b0;
    end else begin
      credits <= req_transfer ? credits_freed : credits_kept;
      return_q <= credit_return;
      return_late_q <= credit_return_late;
    end
  end

  // Responses
  logic [1:0] rsp_count;
  logic       rsp_local_take;

  logic       rsp_first;

  assign rsp_first = rsp_starving && input_has_free[1];
  assign rsp_through_ready = rsp_count != 2'd2 && !rsp_first;
  assign rsp_local_ready = (!rsp_through_valid || rsp_first) && rsp_count != 2'd2 && input_has_free[1];
  assign rsp_local_take = rsp_local_valid && rsp_local_ready;
  assign rsp_slot_taken = (rsp_through_valid && rsp_through_ready) || rsp_local_take;

  egress_queue #(
    .WIDTH(RSP_W)
  ) u_rsp_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .first_valid (rsp_through_valid && rsp_through_ready),
    .first_data  (rsp_through_data),
    .second_valid(rsp_local_take),
    .second_data (rsp_local_data),
    .count       (rsp_count),
    .out_valid   (ring_out_rsp_valid),
    .out_data    (ring_out_rsp_data),
    .out_ready   (ring_out_rsp_ready)
  );

  // Data
  logic [1:0] dat_count;
  logic       dat_local_take;

  logic       dat_first;
  logic       dat_through_take;

  assign dat_through_ready = dat_count != 2'd2 && !dat_first;
  assign dat_local_ready = (!dat_through_valid || dat_first) && dat_count != 2'd2 && input_has_free[2];
  assign dat_local_take = dat_local_valid && dat_local_ready;
  assign dat_through_take = dat_through_valid && dat_through_ready;

  egress_queue #(
    .WIDTH(DAT_W)
  ) u_dat_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .first_valid (dat_through_valid && dat_through_ready),
    .first_data  (dat_through_data),
    .second_valid(dat_local_take),
    .second_data (dat_local_data),
    .count       (dat_count),
    .out_valid   (ring_out_dat_valid),
    .out_data    (ring_out_dat_data),
    .out_ready   (ring_out_dat_ready)
  );

  // Waits of the local request and the local beat. Each counts the flits that took a
  // slot ahead of it, and clears once its flit has been taken or is no longer offered.
  logic [15:0] req_wait;
  logic [15:0] dat_wait;

  assign req_local_first = req_wait >= 16'd32 && input_has_free[0];
  assign dat_first = dat_local_valid && dat_wait >= 16'd32 && input_has_free[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_wait <= '0;
      dat_wait <= '0;
    end else begin
      if (!req_local_pending) begin
        req_wait <= '0;
      end else if (req_local_passed && req_wait != 16'hffff) begin
        req_wait <= req_wait + 16'd1;
      end

      if (!dat_local_valid || dat_local_take) begin
        dat_wait <= '0;
      end else if (dat_through_take && dat_wait != 16'hffff) begin
        dat_wait <= dat_wait + 16'd1;
      end
    end
  end

  always_comb begin
    injection_wait = req_wait;
    if (rsp_longest_wait > injection_wait) begin
      injection_wait = rsp_longest_wait;
    end
    if (dat_wait > injection_wait) begin
      injection_wait = dat_wait;
    end
  end

  // Stage E never holds more than its entries
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (4'(req_count) + 4'(forward_valid) + 4'(held_valid)
              <= 4'(REQ_DEPTH) + 4'(!ring_out_req_valid || ring_out_req_ready))
        else $error("request stage E overflow");
    end
  end

endmodule
