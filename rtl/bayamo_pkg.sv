// Bayamo-RS field layouts and codes
package bayamo_pkg;

  // Sizes
  localparam int STOPS = 24;
  localparam int STOP_W = 5;
  localparam int LINE_W = 38;
  localparam int RTAG_W = 4;
  localparam int LRT_DEPTH = 16;
  localparam int CTAG_W = 5;
  localparam int PRED_ENTRIES = 256;
  localparam int TAG_SETS = 512;
  localparam int TAG_WAYS = 8;
  localparam int TAG_BITS = 29;
  localparam int TRK_IDX_W = 6;

  // Ring request flit, 64 bits
  localparam int REQ_W = 64;
  localparam int REQ_OP_HI = 63;
  localparam int REQ_OP_LO = 60;
  localparam int REQ_ADDR_HI = 59;
  localparam int REQ_ADDR_LO = 22;
  localparam int REQ_STOP_HI = 21;
  localparam int REQ_STOP_LO = 17;
  localparam int REQ_TAG_HI = 16;
  localparam int REQ_TAG_LO = 13;
  localparam int REQ_RETRY_HI = 12;
  localparam int REQ_RETRY_LO = 11;
  localparam int REQ_LEG = 10;
  localparam int REQ_ATTACHED = 9;
  localparam int REQ_REC_HI = 8;
  localparam int REQ_REC_LO = 1;
  localparam int REQ_STALE = 0;

  // Outcome record, 8 bits
  localparam int REC_W = 8;
  localparam int REC_SUPPLIED = 7;
  localparam int REC_SUPPLIER_HI = 6;
  localparam int REC_SUPPLIER_LO = 2;
  localparam int REC_SHARED = 1;
  localparam int REC_WBHIT = 0;

  // Ring request opcodes
  localparam logic [3:0] ROP_RDS = 4'h1;
  localparam logic [3:0] ROP_RDX = 4'h2;
  localparam logic [3:0] ROP_UPG = 4'h3;
  localparam logic [3:0] ROP_WB = 4'h4;

  // Ring response flit, 32 bits
  localparam int RSP_W = 32;
  localparam int RSP_OP_HI = 31;
  localparam int RSP_OP_LO = 28;
  localparam int RSP_STOP_HI = 27;
  localparam int RSP_STOP_LO = 23;
  localparam int RSP_TAG_HI = 22;
  localparam int RSP_TAG_LO = 19;
  localparam int RSP_IDX_HI = 18;
  localparam int RSP_IDX_LO = 13;
  localparam int RSP_REC_HI = 12;
  localparam int RSP_REC_LO = 5;
  localparam int RSP_SRC_HI = 4;
  localparam int RSP_SRC_LO = 0;

  // Ring response opcodes
  localparam logic [3:0] POP_REC = 4'h1;
  localparam logic [3:0] POP_RETRY = 4'h2;
  localparam logic [3:0] POP_GNT_S = 4'h3;
  localparam logic [3:0] POP_GNT_E = 4'h4;
  localparam logic [3:0] POP_GNT_U = 4'h5;
  localparam logic [3:0] POP_WB_GO = 4'h6;
  localparam logic [3:0] POP_WB_DROP = 4'h7;
  localparam logic [3:0] POP_ACK = 4'h8;
  localparam logic [3:0] POP_ACK_W = 4'h9;
  localparam logic [3:0] POP_NODATA = 4'hA;
  localparam logic [3:0] POP_WR_DONE = 4'hB;
  localparam logic [3:0] POP_NODATA_HOME = 4'hC;

  // Ring data flit, 272 bits
  localparam int DAT_W = 272;
  localparam int DAT_DATA_HI = 271;
  localparam int DAT_DATA_LO = 16;
  localparam int DAT_DEST_HI = 15;
  localparam int DAT_DEST_LO = 11;
  localparam int DAT_TAG_HI = 10;
  localparam int DAT_TAG_LO = 7;
  localparam int DAT_BEAT = 6;
  localparam int DAT_SRC_HI = 5;
  localparam int DAT_SRC_LO = 1;
  localparam int DAT_WRITE = 0;

  // Cluster request in and snoop out, 46 bits
  localparam int CREQ_W = 46;
  localparam int CREQ_OP_HI = 45;
  localparam int CREQ_OP_LO = 43;
  localparam int CREQ_ADDR_HI = 42;
  localparam int CREQ_ADDR_LO = 5;
  localparam int CREQ_TAG_HI = 4;
  localparam int CREQ_TAG_LO = 0;

  // Cluster request opcodes
  localparam logic [2:0] COP_RDS = 3'd1;
  localparam logic [2:0] COP_RDX = 3'd2;
  localparam logic [2:0] COP_UPG = 3'd3;
  localparam logic [2:0] COP_WB = 3'd4;
  localparam logic [2:0] COP_EVICT = 3'd5;

  // Snoop and memory command opcodes
  localparam logic [2:0] SOP_INV = 3'd1;
  localparam logic [2:0] SOP_SHARE = 3'd2;
  localparam logic [2:0] SOP_TAKE = 3'd3;
  localparam logic [2:0] SOP_WBBUF = 3'd4;
  localparam logic [2:0] SOP_MEM_RD = 3'd5;
  localparam logic [2:0] SOP_MEM_WR = 3'd6;

  // Cluster response in and completion out, 24 bits
  localparam int CRSP_W = 24;
  localparam int CRSP_OP_HI = 23;
  localparam int CRSP_OP_LO = 21;
  localparam int CRSP_TAG_HI = 20;
  localparam int CRSP_TAG_LO = 16;
  localparam int CRSP_WAY_HI = 15;
  localparam int CRSP_WAY_LO = 13;
  localparam int CRSP_STATE_HI = 12;
  localparam int CRSP_STATE_LO = 11;
  localparam int CRSP_BEATS_HI = 10;
  localparam int CRSP_BEATS_LO = 9;

  // Cluster response opcodes
  localparam logic [2:0] CRS_SNOOP_ACK = 3'd1;
  localparam logic [2:0] CRS_FILL_DONE = 3'd2;
  localparam logic [2:0] CRS_MEM_ACK = 3'd3;

  // Completion opcodes
  localparam logic [2:0] CCP_GRANT = 3'd1;
  localparam logic [2:0] CCP_WB_DONE = 3'd2;

  // Cluster data in and data out, 264 bits
  localparam int CDAT_W = 264;
  localparam int CDAT_DATA_HI = 263;
  localparam int CDAT_DATA_LO = 8;
  localparam int CDAT_TAG_HI = 7;
  localparam int CDAT_TAG_LO = 3;
  localparam int CDAT_BEAT = 2;
  localparam int CDAT_KIND_HI = 1;
  localparam int CDAT_KIND_LO = 0;

  // Cluster data kinds
  localparam logic [1:0] KIND_FILL = 2'd0;
  localparam logic [1:0] KIND_SUPPLY = 2'd1;
  localparam logic [1:0] KIND_MEM_RD = 2'd2;
  localparam logic [1:0] KIND_MEM_WR = 2'd3;

  // Tag states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_O = 2'd3;

  // Home stop of a line: 8 * (L[37:3] mod 3) + (L[2:0] xor L[5:3])
  function automatic logic [STOP_W-1:0] line_home(input logic [LINE_W-1:0] line);
    logic [1:0] residue;
    residue = 2'(line[37:3] % 35'd3);
    return {residue, line[2:0] ^ line[5:3]};
  endfunction

  // Residue of a 2-bit chunk modulo 3
  function automatic logic [1:0] chunk_mod3(input logic [1:0] chunk);
    return (chunk == 2'd3) ? 2'd0 : chunk;
  endfunction

  // Sum of two residues modulo 3
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Ring response built from its fields
  function automatic logic [RSP_W-1:0] make_response(
    input logic [3:0]        opcode,
    input logic [STOP_W-1:0] stop,
    input logic [RTAG_W-1:0] tag,
    input logic [5:0]        index,
    input logic [REC_W-1:0]  record,
    input logic [STOP_W-1:0] source
  );
    return {opcode, stop, tag, index, record, source};
  endfunction

  // Snoop or memory command to the cluster
  function automatic logic [CREQ_W-1:0] make_command(
    input logic [2:0]        opcode,
    input logic [LINE_W-1:0] line,
    input logic [CTAG_W-1:0] index
  );
    return {opcode, line, index};
  endfunction

  // Depth of the command table, one entry per command tag
  localparam int CMD_DEPTH = 32;
  localparam int CMD_IDX_W = 5;

  // Depth of the record table
  localparam int REC_DEPTH = 16;
  localparam int REC_IDX_W = 4;

endpackage
