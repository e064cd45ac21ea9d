// Data path: the ring data channel and the data that crosses to and from the cluster.
// A beat at the head of the ring input is classified, and the next stage passes it on,
// delivers it to the cluster or drops it: fills go to the cluster under the request's
// cluster tag, write data for this home steps aside into a write queue that sends it
// under its MEM_WR tag, and an orphan's supplied
// fill goes back to the home as write data once its grant has named the supplier. Beats from the cluster take their destination from
// the command table and enter the ring in empty slots, and through beats cross the
// middle of the die in a pipeline register.
module data_path
  import bayamo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STOP_W-1:0]    stop_id,
  input  logic                 enable,
  input  logic                 link_ok,

  // Stage I data
  input  logic                 i_valid,
  output logic                 i_pop,
  input  logic [DAT_W-1:0]     i_flit,

  // Fills, looked up by ring tag
  output logic [RTAG_W-1:0]    fill_index,
  input  logic                 fill_expected,
  input  logic                 fill_orphan,
  input  logic                 fill_granted,
  input  logic                 fill_supplied,
  input  logic [CTAG_W-1:0]    fill_cluster_tag,
  input  logic [STOP_W-1:0]    fill_home,
  output logic                 fill_beat_valid,
  output logic [RTAG_W-1:0]    fill_beat_index,
  output logic                 fill_beat,
  output logic                 fill_redirected,

  // Write data, matched in the tracker by source stop and tag
  output logic [STOP_W-1:0]    write_source,
  output logic [RTAG_W-1:0]    write_tag,
  input  logic                 write_match,
  input  logic [TRK_IDX_W-1:0] write_match_index,
  output logic [TRK_IDX_W-1:0] write_index,
  input  logic                 write_open,
  input  logic [CMD_IDX_W-1:0] write_command,
  output logic                 write_seen,
  output logic                 write_lost,
  output logic                 write_taken,
  output logic                 write_beat,
  input  logic                 write_given_up,

  // Ring data to the cluster
  output logic                 cdout_valid,
  input  logic                 cdout_ready,
  output logic [CDAT_W-1:0]    cdout_data,

  // Cluster data to the ring
  input  logic                 cdin_valid,
  output logic                 cdin_ready,
  input  logic [CDAT_W-1:0]    cdin_data,
  output logic [CMD_IDX_W-1:0] command_index,
  input  logic                 command_known,
  input  logic [STOP_W-1:0]    command_destination,
  input  logic [RTAG_W-1:0]    command_tag,
  input  logic                 command_write,
  output logic                 command_sent,
  output logic [CMD_IDX_W-1:0] command_sent_index,
  output logic                 command_sent_beat,

  // Through and local beats to stage E
  output logic                 through_valid,
  input  logic                 through_ready,
  output logic [DAT_W-1:0]     through_data,
  output logic                 local_valid,
  input  logic                 local_ready,
  output logic [DAT_W-1:0]     local_data,

  output logic                 data_carried,
  output logic [CMD_IDX_W-1:0] data_carried_index,
  output logic                 memory_hold,

  output logic                 error_unexpected
);

  typedef enum logic [2:0] {
    CLASS_PASS,
    CLASS_FILL,
    CLASS_REDIRECT,
    CLASS_ABSORB,
    CLASS_WRITE,
    CLASS_DROP,
    CLASS_ENTRY,
    CLASS_WAIT
  } class_t;

  // Stage I: classification
  logic   i_for_me;
  logic   i_write;
  class_t i_class;

  assign i_for_me = i_flit[DAT_DEST_HI:DAT_DEST_LO] == stop_id;
  assign i_write = i_flit[DAT_WRITE];
  assign write_source = i_flit[DAT_SRC_HI:DAT_SRC_LO];
  assign write_tag = i_flit[DAT_TAG_HI:DAT_TAG_LO];

  always_comb begin
    i_class = CLASS_PASS;
    if (enable && i_for_me) begin
      if (i_write) begin
        i_class = write_match ? CLASS_WRITE : CLASS_DROP;
      end else begin
        i_class = CLASS_ENTRY;
      end
    end
  end

  // Stage R
  logic                 r_valid;
  class_t               r_class;
  class_t               r_kind;
  logic [DAT_W-1:0]     r_flit;
  logic [TRK_IDX_W-1:0] r_write_index;
  logic                 r_to_cluster;
  logic                 r_through;
  logic                 r_write;
  logic                 r_advance;
  logic                 m_ready;
  logic [DAT_W-1:0]     r_through_flit;
  logic                 w_room;
  logic                 r_entry;

  // A fill is classified again in every cycle that it waits, so that a cluster reset
  // turns it into an orphan's beat before it can reach the new cluster. An orphan keeps
  // its beats here until the grant says whether they came from a supplier.
  assign fill_index = r_flit[DAT_TAG_HI:DAT_TAG_LO];

  always_comb begin
    r_kind = r_class;
    if (r_class == CLASS_ENTRY) begin
      if (!fill_expected) begin
        r_kind = CLASS_DROP;
      end else if (!fill_orphan && link_ok) begin
        r_kind = CLASS_FILL;
      end else if (!fill_orphan || !fill_granted) begin
        r_kind = CLASS_WAIT;
      end else begin
        r_kind = fill_supplied ? CLASS_REDIRECT : CLASS_ABSORB;
      end
    end
  end

  // A write beat leaves stage R for the write queue whenever the queue has a free place,
  // so through beats never wait behind a write whose MEM_WR is not yet issued.
  assign r_write = r_kind == CLASS_WRITE;
  assign r_to_cluster = r_kind == CLASS_FILL;
  assign r_through = r_kind == CLASS_PASS || r_kind == CLASS_REDIRECT;
  assign r_advance = r_valid && r_kind != CLASS_WAIT
                  && (r_to_cluster ? cdout_ready : r_through ? m_ready : r_write ? w_room : 1'b1);
  assign i_pop = i_valid && (!r_valid || r_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_class <= CLASS_PASS;
      r_flit <= '0;
      r_write_index <= '0;
    end else if (!r_valid || r_advance) begin
      r_valid <= i_valid;
      if (i_valid) begin
        r_class <= i_class;
        r_flit <= i_flit;
        r_write_index <= write_match_index;
      end
    end
  end

  // Write queue, two beats in arrival order. The head asks for its MEM_WR, waits until
  // the MEM_WR has a command entry and then goes to the cluster, and is dropped while the
  // link is down or once its write has been given up. The MEM_WR and the given-up flag
  // are looked up from the head and registered, so a new head waits at least one cycle.
  logic [1:0]           w_valid;
  logic [DAT_W-1:0]     w_flit [2];
  logic [TRK_IDX_W-1:0] w_index [2];
  logic                 w_fresh;
  logic                 w_open;
  logic                 w_closed;
  logic [CMD_IDX_W-1:0] w_command;
  logic                 w_push;
  logic                 w_send;
  logic                 w_drop;
  logic                 w_pop;
  logic                 w_shift;

  assign w_room = !w_valid[1];
  assign w_push = r_advance && r_write;
  // A write loses both beats or none: once a beat is lost in a link reset, its partner
  // finds the write given up and is dropped too, whenever it comes.
  assign w_drop = w_valid[0] && (!link_ok || (!w_fresh && w_closed));
  assign w_send = w_valid[0] && link_ok && !w_fresh && w_open && !w_closed && cdout_ready && !r_entry;
  assign w_pop = w_send || w_drop;
  assign w_shift = !w_valid[0] || w_pop;
  assign write_index = w_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= '0;
      w_flit[0] <= '0;
      w_flit[1] <= '0;
      w_index[0] <= '0;
      w_index[1] <= '0;
      w_fresh <= 1'b0;
    end else if (w_shift) begin
      w_valid[0] <= w_valid[1] || w_push;
      w_valid[1] <= 1'b0;
      w_fresh <= w_valid[1] || w_push;
      if (w_valid[1]) begin
        w_flit[0] <= w_flit[1];
        w_index[0] <= w_index[1];
      end else if (w_push) begin
        w_flit[0] <= r_flit;
        w_index[0] <= r_write_index;
      end
    end else begin
      w_fresh <= 1'b0;
      if (w_push) begin
        w_valid[1] <= 1'b1;
        w_flit[1] <= r_flit;
        w_index[1] <= r_write_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_open <= 1'b0;
      w_closed <= 1'b0;
      w_command <= '0;
    end else begin
      w_open <= write_open;
      w_closed <= write_given_up;
      w_command <= write_command;
    end
  end

  // To the cluster. A beat in stage R that may be a fill goes first, and the choice comes
  // from its registered class rather than from the fill lookup, to keep that lookup off
  // the select of the wide data multiplexer.
  assign r_entry = r_valid && r_class == CLASS_ENTRY;
  assign cdout_valid = (r_valid && r_to_cluster) || w_send;

  always_comb begin
    cdout_data = '0;
    if (r_entry) begin
      cdout_data[CDAT_DATA_HI:CDAT_DATA_LO] = r_flit[DAT_DATA_HI:DAT_DATA_LO];
      cdout_data[CDAT_BEAT] = r_flit[DAT_BEAT];
      cdout_data[CDAT_TAG_HI:CDAT_TAG_LO] = fill_cluster_tag;
      cdout_data[CDAT_KIND_HI:CDAT_KIND_LO] = KIND_FILL;
    end else begin
      cdout_data[CDAT_DATA_HI:CDAT_DATA_LO] = w_flit[0][DAT_DATA_HI:DAT_DATA_LO];
      cdout_data[CDAT_BEAT] = w_flit[0][DAT_BEAT];
      cdout_data[CDAT_TAG_HI:CDAT_TAG_LO] = w_command;
      cdout_data[CDAT_KIND_HI:CDAT_KIND_LO] = KIND_MEM_WR;
    end
  end

  // Fill and write notices
  assign fill_beat_valid = r_advance && (r_kind == CLASS_FILL || r_kind == CLASS_REDIRECT || r_kind == CLASS_ABSORB);
  assign fill_beat_index = r_flit[DAT_TAG_HI:DAT_TAG_LO];
  assign fill_beat = r_flit[DAT_BEAT];
  assign fill_redirected = r_kind == CLASS_REDIRECT;
  assign write_seen = w_valid[0] && link_ok && !w_open;
  assign write_lost = w_valid[0] && !link_ok;
  assign write_taken = w_pop;
  assign write_beat = w_flit[0][DAT_BEAT];

  // An orphan's fill goes back to the home as write data
  always_comb begin
    r_through_flit = r_flit;
    if (r_kind == CLASS_REDIRECT) begin
      r_through_flit[DAT_DEST_HI:DAT_DEST_LO] = fill_home;
      r_through_flit[DAT_SRC_HI:DAT_SRC_LO] = stop_id;
      r_through_flit[DAT_WRITE] = 1'b1;
    end
  end

  // Middle of the die
  skid_buffer #(
    .WIDTH(DAT_W)
  ) u_middle (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (r_valid && r_through),
    .in_ready (m_ready),
    .in_data  (r_through_flit),
    .out_valid(through_valid),
    .out_ready(through_ready),
    .out_data (through_data)
  );

  // Cluster beats: captured first, then routed by their command index. A line leaves
  // whole or not at all. Beat 0 waits in stage C until beat 1 has been captured behind
  // it, and while the link is down a beat 0 that has not left is dropped with its beat 1,
  // so a cluster reset between the two beats loses both. A beat 1 whose beat 0 has left
  // is committed and leaves even across a link reset, and its command index is kept out
  // of use until then.
  logic              raw_valid;
  logic [CDAT_W-1:0] raw_beat;
  logic              raw_move;
  logic              raw_partner;
  logic              c_valid;
  logic [DAT_W-1:0]  c_flit;
  logic              c_known;
  logic [CMD_IDX_W-1:0] c_index;
  logic              c_beat;
  logic              c_committed;
  logic              c_carried;
  logic              c_send;
  logic              c_drop;
  logic              c_move;
  logic              link_down;

  assign link_down = !link_ok;
  assign raw_partner = raw_valid && raw_beat[CDAT_BEAT] && raw_beat[CDAT_TAG_HI:CDAT_TAG_LO] == c_index;
  assign local_valid = c_valid && c_known && (c_beat ? (c_committed || !link_down) : (raw_partner && !link_down));
  assign c_send = local_valid && local_ready;
  assign c_drop = link_down && c_valid && !(c_beat && c_committed);
  assign c_move = !c_valid || !c_known || c_send || c_drop;
  assign raw_move = !raw_valid || c_move;
  assign cdin_ready = raw_move;
  assign command_index = raw_beat[CDAT_TAG_HI:CDAT_TAG_LO];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_beat <= '0;
    end else if (raw_move) begin
      raw_valid <= cdin_valid;
      if (cdin_valid) begin
        raw_beat <= cdin_data;
      end
    end else if (link_down) begin
      raw_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_flit <= '0;
      c_known <= 1'b0;
      c_index <= '0;
      c_beat <= 1'b0;
      c_committed <= 1'b0;
    end else if (c_move) begin
      c_valid <= raw_valid;
      if (raw_valid) begin
        // The partner of a beat 0 that leaves now stays known after its entry is freed
        c_known <= command_known || (c_send && raw_partner);
        c_index <= command_index;
        c_beat <= raw_beat[CDAT_BEAT];
        c_committed <= c_send && raw_partner;
        c_flit <= {raw_beat[CDAT_DATA_HI:CDAT_DATA_LO], command_destination, command_tag,
                   raw_beat[CDAT_BEAT], stop_id, command_write};
      end
    end
  end

  // A committed beat 1 still waiting while the link is down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_carried <= 1'b0;
    end else if (c_move) begin
      c_carried <= 1'b0;
    end else if (link_down && c_valid && c_beat && c_committed) begin
      c_carried <= 1'b1;
    end
  end

  // The hold on memory commands lasts one cycle past the carried beat, until the done
  // notice that the beat raises has reached its tracker entry. A read completed by the
  // beat would otherwise be picked for its resend in that cycle.
  logic c_carried_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_carried_sent <= 1'b0;
    end else begin
      c_carried_sent <= c_carried && c_send;
    end
  end

  assign data_carried = c_carried;
  assign data_carried_index = c_index;
  assign memory_hold = c_carried || c_carried_sent;
  assign local_data = c_flit;
  assign command_sent = c_send;
  assign command_sent_index = c_index;
  assign command_sent_beat = c_beat;

  assign error_unexpected = (r_advance && r_kind == CLASS_DROP) || (c_valid && !c_known);

endmodule
