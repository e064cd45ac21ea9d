// Ring ingress: the three ring inputs and stage I of the request pipeline.
// Each input has a port register and a second entry, so that its ready comes from a
// flop and a full output still lets the upstream stop hand over its last flit. A
// snoop-leg request reserves its record slot as it is taken, because its trailing
// record may arrive while the request still waits here. Stage I starts the home stop
// and the predictor index from the head of the request buffer.
module ring_ingress
  import bayamo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,

  // Ring inputs
  input  logic                 ring_in_req_valid,
  output logic                 ring_in_req_ready,
  input  logic [REQ_W-1:0]     ring_in_req_data,
  input  logic                 ring_in_rsp_valid,
  output logic                 ring_in_rsp_ready,
  input  logic [RSP_W-1:0]     ring_in_rsp_data,
  input  logic                 ring_in_dat_valid,
  output logic                 ring_in_dat_ready,
  input  logic [DAT_W-1:0]     ring_in_dat_data,

  // Input gating, for the next cycle
  input  logic                 allow_req,

  // Record slot taken by an arriving snoop-leg request
  output logic                 slot_reserve,
  output logic [STOP_W-1:0]    slot_requester,
  output logic [RTAG_W-1:0]    slot_tag,
  input  logic [REC_IDX_W-1:0] slot_free_index,

  // Stage I request
  output logic                 i_req_valid,
  input  logic                 i_req_pop,
  output logic [REQ_W-1:0]     i_req_flit,
  output logic                 i_req_has_slot,
  output logic [REC_IDX_W-1:0] i_req_slot,
  output logic [1:0]           i_residue_a,
  output logic [1:0]           i_residue_b,
  output logic [2:0]           i_fold,
  output logic [7:0]           i_predictor_index,

  // Stage I response and data
  output logic                 i_rsp_valid,
  input  logic                 i_rsp_pop,
  output logic [RSP_W-1:0]     i_rsp_flit,
  output logic                 i_dat_valid,
  input  logic                 i_dat_pop,
  output logic [DAT_W-1:0]     i_dat_flit,

  // At least one entry free in each input buffer (request, response, data)
  output logic [2:0]           has_free
);

  localparam int REQ_BUFFER_W = REQ_W + 1 + REC_IDX_W;

  logic                    req_taken;
  logic [REQ_BUFFER_W-1:0] req_in_word;
  logic [REQ_BUFFER_W-1:0] req_out_word;
  logic [LINE_W-1:0]       i_line;

  // Request input
  assign req_taken = ring_in_req_valid && ring_in_req_ready;
  assign slot_reserve = req_taken && enable && ring_in_req_data[REQ_LEG];
  assign slot_requester = ring_in_req_data[REQ_STOP_HI:REQ_STOP_LO];
  assign slot_tag = ring_in_req_data[REQ_TAG_HI:REQ_TAG_LO];
  assign req_in_word = {slot_reserve, slot_free_index, ring_in_req_data};

  ring_input_buffer #(
    .WIDTH(REQ_BUFFER_W)
  ) u_req_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (ring_in_req_valid),
    .in_ready (ring_in_req_ready),
    .in_data  (req_in_word),
    .allow    (allow_req),
    .out_valid(i_req_valid),
    .out_pop  (i_req_pop),
    .out_data (req_out_word),
    .has_free (has_free[0])
  );

  assign i_req_flit = req_out_word[REQ_W-1:0];
  assign i_req_slot = req_out_word[REQ_W +: REC_IDX_W];
  assign i_req_has_slot = req_out_word[REQ_BUFFER_W-1];

  // Stage I: home residues and predictor index
  assign i_line = i_req_flit[REQ_ADDR_HI:REQ_ADDR_LO];

  home_residue u_home_residue (
    .line     (i_line),
    .residue_a(i_residue_a),
    .residue_b(i_residue_b),
    .fold     (i_fold)
  );

  assign i_predictor_index = i_line[7:0] ^ i_line[15:8];

  // Response input
  ring_input_buffer #(
    .WIDTH(RSP_W)
  ) u_rsp_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (ring_in_rsp_valid),
    .in_ready (ring_in_rsp_ready),
    .in_data  (ring_in_rsp_data),
    .allow    (1'b1),
    .out_valid(i_rsp_valid),
    .out_pop  (i_rsp_pop),
    .out_data (i_rsp_flit),
    .has_free (has_free[1])
  );

  // Data input
  ring_input_buffer #(
    .WIDTH(DAT_W)
  ) u_dat_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (ring_in_dat_valid),
    .in_ready (ring_in_dat_ready),
    .in_data  (ring_in_dat_data),
    .allow    (1'b1),
    .out_valid(i_dat_valid),
    .out_pop  (i_dat_pop),
    .out_data (i_dat_flit),
    .has_free (has_free[2])
  );

endmodule
