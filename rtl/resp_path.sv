// Response path: the ring response channel from its input buffer to stage E.
// A response at the head of the input is classified, and the next stage either hands
// it to its unit or passes it on. Every REC is merged into the record table, and
// responses addressed to this stop go to the local request table (answers of a home
// and NODATA of a supplier) or to the tracker (ACK, ACK_W and NODATA_HOME). Through responses cross the middle of the
// die in a pipeline register with a second entry, so its ready comes from a flop.
module resp_path
  import bayamo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STOP_W-1:0]    stop_id,
  input  logic                 enable,

  // Stage I response
  input  logic                 i_valid,
  output logic                 i_pop,
  input  logic [RSP_W-1:0]     i_flit,

  // To the local request table
  output logic                 table_valid,
  output logic [RSP_W-1:0]     table_data,

  // To the tracker
  output logic                 ack_valid,
  output logic                 ack_write_valid,
  output logic                 nodata_valid,
  output logic                 nodata_writeback,
  output logic [TRK_IDX_W-1:0] response_index,

  // To the record table
  output logic                 record_valid,
  output logic [STOP_W-1:0]    record_requester,
  output logic [RTAG_W-1:0]    record_tag,
  output logic [REC_W-1:0]     record_value,
  input  logic                 record_match,

  // Through responses to stage E
  output logic                 through_valid,
  input  logic                 through_ready,
  output logic [RSP_W-1:0]     through_data,

  output logic                 error_unexpected
);

  typedef enum logic [2:0] {
    CLASS_PASS,
    CLASS_RECORD,
    CLASS_TABLE,
    CLASS_TRACKER,
    CLASS_DROP
  } class_t;

  // Stage I: classification
  logic [3:0] i_opcode;
  logic       i_for_me;
  class_t     i_class;

  assign i_opcode = i_flit[RSP_OP_HI:RSP_OP_LO];
  assign i_for_me = i_flit[RSP_STOP_HI:RSP_STOP_LO] == stop_id;

  always_comb begin
    i_class = CLASS_PASS;
    if (enable) begin
      if (i_opcode == POP_REC) begin
        i_class = CLASS_RECORD;
      end else if (i_for_me) begin
        case (i_opcode)
          POP_RETRY, POP_GNT_S, POP_GNT_E, POP_GNT_U, POP_WB_GO, POP_WB_DROP, POP_WR_DONE, POP_NODATA:
            i_class = CLASS_TABLE;
          POP_ACK, POP_ACK_W, POP_NODATA_HOME: i_class = CLASS_TRACKER;
          default: i_class = CLASS_DROP;
        endcase
      end
    end
  end

  // Stage R
  logic             r_valid;
  class_t           r_class;
  logic [RSP_W-1:0] r_flit;
  logic             r_advance;
  logic             m_ready;
  logic [3:0]       r_opcode;
  logic             r_act;

  assign r_advance = r_valid && (r_class != CLASS_PASS || m_ready);
  assign i_pop = i_valid && (!r_valid || r_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_class <= CLASS_PASS;
      r_flit <= '0;
    end else if (!r_valid || r_advance) begin
      r_valid <= i_valid;
      if (i_valid) begin
        r_class <= i_class;
        r_flit <= i_flit;
      end
    end
  end

  // Consumed responses act in the one cycle they spend in stage R
  assign r_opcode = r_flit[RSP_OP_HI:RSP_OP_LO];
  assign r_act = r_valid;

  assign table_valid = r_act && r_class == CLASS_TABLE;
  assign table_data = r_flit;

  assign ack_valid = r_act && r_class == CLASS_TRACKER && r_opcode == POP_ACK;
  assign ack_write_valid = r_act && r_class == CLASS_TRACKER && r_opcode == POP_ACK_W;
  assign nodata_valid = r_act && r_class == CLASS_TRACKER && r_opcode == POP_NODATA_HOME;
  assign nodata_writeback = r_flit[RSP_REC_LO + REC_WBHIT];
  assign response_index = r_flit[RSP_IDX_HI:RSP_IDX_LO];

  assign record_valid = r_act && r_class == CLASS_RECORD;
  assign record_requester = r_flit[RSP_STOP_HI:RSP_STOP_LO];
  assign record_tag = r_flit[RSP_TAG_HI:RSP_TAG_LO];
  assign record_value = r_flit[RSP_REC_HI:RSP_REC_LO];

  assign error_unexpected = (r_act && r_class == CLASS_DROP) || (record_valid && !record_match);

  // Middle of the die
  skid_buffer #(
    .WIDTH(RSP_W)
  ) u_middle (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (r_valid && r_class == CLASS_PASS),
    .in_ready (m_ready),
    .in_data  (r_flit),
    .out_valid(through_valid),
    .out_ready(through_ready),
    .out_data (through_data)
  );

endmodule
