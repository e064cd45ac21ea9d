// Bayamo-RS coherent ring stop, top level
module bayamo_rs
  import bayamo_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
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

  // Reset synchronizers
  logic ring_rst_sync_n;
  logic cfg_rst_sync_n;

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .rst_out_n(ring_rst_sync_n)
  );

  // The cluster domain's flops and ports sit in the bridge, which synchronizes its own
  // link resets. A second copy in the ring domain keeps the ring port gates away from
  // the reset tree of the flops.
  logic ring_port_rst_n;

  reset_sync u_ring_port_reset_sync (
    .clk      (ring_clk),
    .rst_in_n (ring_rst_n),
    .rst_out_n(ring_port_rst_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .rst_out_n(cfg_rst_sync_n)
  );

  // Configuration port and registers
  logic              access;
  logic              access_write;
  logic [7:0]        access_addr;
  logic [31:0]       access_wdata;
  logic [31:0]       access_rdata;
  logic              cfg_ack_raw;
  logic [STOP_W-1:0] stop_id;
  logic              enable;
  logic [1:0]        predictor_mode;
  logic              hold;
  logic              status_reserved;
  logic              drained;
  logic              walk_busy;
  logic              link_up;
  logic              link_in_reset;
  logic              link_ok;
  logic [15:0]       injection_wait;
  logic              event_forwarded;
  logic              event_held;
  logic              event_retry;
  logic              event_ordered;
  logic              event_parity;
  logic              event_command;
  logic              error_lost_write;
  logic              error_unexpected;

  cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_sync_n),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack_raw),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_sync_n),
    .access      (access),
    .access_write(access_write),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  assign cfg_ack = cfg_ack_raw && cfg_rst_sync_n;

  // The reserved status bit reads a kept tie, for the flag of stepping B
  eco_tie_low u_status_reserved_tie (
    .low(status_reserved)
  );

  cfg_regs #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_cfg_regs (
    .clk             (ring_clk),
    .rst_n           (ring_rst_sync_n),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .drained         (drained),
    .link_up         (link_ok),
    .tag_walk_busy   (walk_busy),
    .status_reserved (status_reserved),
    .error_tag_parity(event_parity),
    .error_lost_write(error_lost_write),
    .error_unexpected(error_unexpected),
    .event_forwarded (event_forwarded),
    .event_held      (event_held),
    .event_retry     (event_retry),
    .event_ordered   (event_ordered),
    .event_tag_parity(event_parity),
    .event_snoop_sent(event_command),
    .injection_wait  (injection_wait),
    .stop_id         (stop_id),
    .enable          (enable),
    .pred_mode       (predictor_mode),
    .hold            (hold)
  );

  // Cluster bridge
  logic              creq_valid;
  logic              creq_ready;
  logic [CREQ_W-1:0] creq_data;
  logic              snp_valid;
  logic              snp_ready;
  logic [CREQ_W-1:0] snp_data;
  logic              crsp_valid;
  logic [CRSP_W-1:0] crsp_data;
  logic              ccmp_valid;
  logic              ccmp_ready;
  logic [CRSP_W-1:0] ccmp_data;
  logic              cdin_valid;
  logic              cdin_ready;
  logic [CDAT_W-1:0] cdin_data;
  logic              cdout_valid;
  logic              cdout_ready;
  logic [CDAT_W-1:0] cdout_data;

  clu_bridge u_clu_bridge (
    .ring_clk         (ring_clk),
    .clu_clk          (clu_clk),
    .ring_rst_n       (ring_rst_n),
    .clu_rst_n        (clu_rst_n),
    .ring_rst_sync_n  (ring_rst_sync_n),
    .enable           (enable),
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
    .crsp_ready       (1'b1),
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

  assign link_ok = link_up && !link_in_reset;

  // Memory commands wait while a beat from before a link reset is still carried
  logic              data_carried;
  logic [CMD_IDX_W-1:0] data_carried_index;
  logic              memory_hold;

  // Ring ingress
  logic                 allow_req;
  logic                 slot_reserve;
  logic [STOP_W-1:0]    slot_requester;
  logic [RTAG_W-1:0]    slot_tag;
  logic [REC_IDX_W-1:0] slot_free_index;
  logic                 record_space;
  logic                 i_req_valid;
  logic                 i_req_pop;
  logic [REQ_W-1:0]     i_req_flit;
  logic                 i_req_has_slot;
  logic [REC_IDX_W-1:0] i_req_slot;
  logic [1:0]           i_residue_a;
  logic [1:0]           i_residue_b;
  logic [2:0]           i_fold;
  logic [7:0]           i_predictor_index;
  logic                 i_rsp_valid;
  logic                 i_rsp_pop;
  logic [RSP_W-1:0]     i_rsp_flit;
  logic                 i_dat_valid;
  logic                 i_dat_pop;
  logic [DAT_W-1:0]     i_dat_flit;
  logic [2:0]           input_has_free;
  logic                 ring_in_req_ready_raw;
  logic                 ring_in_rsp_ready_raw;
  logic                 ring_in_dat_ready_raw;

  ring_ingress u_ring_ingress (
    .clk              (ring_clk),
    .rst_n            (ring_rst_sync_n),
    .enable           (enable),
    .ring_in_req_valid(ring_in_req_valid),
    .ring_in_req_ready(ring_in_req_ready_raw),
    .ring_in_req_data (ring_in_req_data),
    .ring_in_rsp_valid(ring_in_rsp_valid),
    .ring_in_rsp_ready(ring_in_rsp_ready_raw),
    .ring_in_rsp_data (ring_in_rsp_data),
    .ring_in_dat_valid(ring_in_dat_valid),
    .ring_in_dat_ready(ring_in_dat_ready_raw),
    .ring_in_dat_data (ring_in_dat_data),
    .allow_req        (allow_req),
    .slot_reserve     (slot_reserve),
    .slot_requester   (slot_requester),
    .slot_tag         (slot_tag),
    .slot_free_index  (slot_free_index),
    .i_req_valid      (i_req_valid),
    .i_req_pop        (i_req_pop),
    .i_req_flit       (i_req_flit),
    .i_req_has_slot   (i_req_has_slot),
    .i_req_slot       (i_req_slot),
    .i_residue_a      (i_residue_a),
    .i_residue_b      (i_residue_b),
    .i_fold           (i_fold),
    .i_predictor_index(i_predictor_index),
    .i_rsp_valid      (i_rsp_valid),
    .i_rsp_pop        (i_rsp_pop),
    .i_rsp_flit       (i_rsp_flit),
    .i_dat_valid      (i_dat_valid),
    .i_dat_pop        (i_dat_pop),
    .i_dat_flit       (i_dat_flit),
    .has_free         (input_has_free)
  );

  assign ring_in_req_ready = ring_in_req_ready_raw && ring_port_rst_n;
  assign ring_in_rsp_ready = ring_in_rsp_ready_raw && ring_port_rst_n;
  assign ring_in_dat_ready = ring_in_dat_ready_raw && ring_port_rst_n;

  // Request pipeline
  logic                 credit_available;
  logic                 credit_want;
  logic                 credit_return;
  logic                 credit_return_late;
  logic                 response_space;
  logic                 command_space;
  logic                 queue_high;
  logic                 forward_valid;
  logic [REQ_W-1:0]     forward_flit;
  logic                 forward_has_slot;
  logic [REC_IDX_W-1:0] forward_slot;
  logic                 held_valid;
  logic [REQ_W-1:0]     held_flit;
  logic [REQ_W-1:0]     d_load_flit;
  logic                 d_order_valid;
  logic                 d_home_snoop_valid;
  logic                 d_ordered;
  logic                 d_consumed;
  logic                 d_home_found;
  logic [TRK_IDX_W-1:0] d_home_index;
  logic                 final_valid;
  logic [TRK_IDX_W-1:0] final_index;
  logic [REC_W-1:0]     final_record;
  logic                 table_final_valid;
  logic [TRK_IDX_W-1:0] table_final_index;
  logic [REC_W-1:0]     table_final_record;
  logic                 table_final_ready;
  logic                 local_valid;
  logic [1:0]           local_kind;
  logic [REQ_W-1:0]     local_flit;
  logic [RTAG_W-1:0]    local_index;
  logic [2:0]           local_way;
  logic [1:0]           local_state;
  logic                 local_take;
  logic                 req_local_pending;
  logic                 req_local_passed;
  logic                 req_local_first;
  logic [RTAG_W-1:0]    prefetch_index;
  logic                 check_valid;
  logic [RTAG_W-1:0]    check_index;
  logic                 check_hit;
  logic [1:0]           check_state;
  logic                 check_send;
  logic                 check_as_rdx;
  logic                 check_invalidate;
  logic                 d_snoop_valid;
  logic [3:0]           d_snoop_opcode;
  logic                 d_snoop_mine;
  logic                 d_snoop_stray;
  logic                 d_writeback_hit;
  logic                 l2_writeback_hit;
  logic                 d_own_upgrade;
  logic [RTAG_W-1:0]    d_own_tag;
  logic                 d_own_upgrade_lost;
  logic                 d_lost_upgrade;
  logic                 resolve_valid;
  logic [REC_IDX_W-1:0] resolve_slot;
  logic                 resolve_release;
  logic                 resolve_attached;
  logic [REC_W-1:0]     resolve_record;
  logic                 resolve_home;
  logic [TRK_IDX_W-1:0] resolve_tracker_index;
  logic                 own_valid;
  logic [REC_IDX_W-1:0] own_slot;
  logic [REC_W-1:0]     own_record;
  logic                 lookup_valid;
  logic [LINE_W-1:0]    lookup_line;
  logic                 result_valid;
  logic [LINE_W-1:0]    result_line;
  logic                 result_hit;
  logic [2:0]           result_way;
  logic [1:0]           result_state;
  logic                 result_parity_error;
  logic                 update_valid;
  logic [2:0]           update_way;
  logic [1:0]           update_state;
  logic                 walk_start;
  logic [1:0]           predictor_count;
  logic                 train_valid;
  logic [7:0]           train_index;
  logic                 train_supplied;
  logic                 snoop_valid;
  logic [2:0]           snoop_opcode;
  logic [LINE_W-1:0]    snoop_line;
  logic [STOP_W-1:0]    snoop_requester;
  logic [RTAG_W-1:0]    snoop_tag;
  logic                 pipeline_unexpected;

  req_pipeline u_req_pipeline (
    .clk                  (ring_clk),
    .rst_n                (ring_rst_sync_n),
    .stop_id              (stop_id),
    .enable               (enable),
    .predictor_mode       (predictor_mode),
    .i_req_valid          (i_req_valid),
    .i_req_pop            (i_req_pop),
    .i_req_flit           (i_req_flit),
    .i_req_has_slot       (i_req_has_slot),
    .i_req_slot           (i_req_slot),
    .i_residue_a          (i_residue_a),
    .i_residue_b          (i_residue_b),
    .i_fold               (i_fold),
    .credit_available     (credit_available),
    .response_space       (response_space),
    .command_space        (command_space),
    .queue_high           (queue_high),
    .credit_want          (credit_want),
    .credit_return        (credit_return),
    .credit_return_late   (credit_return_late),
    .forward_valid        (forward_valid),
    .forward_flit         (forward_flit),
    .forward_has_slot     (forward_has_slot),
    .forward_slot         (forward_slot),
    .held_valid           (held_valid),
    .held_flit            (held_flit),
    .d_load_flit          (d_load_flit),
    .d_order_valid        (d_order_valid),
    .d_home_snoop_valid   (d_home_snoop_valid),
    .d_ordered            (d_ordered),
    .d_consumed           (d_consumed),
    .d_home_found         (d_home_found),
    .d_home_index         (d_home_index),
    .final_valid          (final_valid),
    .final_index          (final_index),
    .final_record         (final_record),
    .table_final_valid    (table_final_valid),
    .table_final_index    (table_final_index),
    .table_final_record   (table_final_record),
    .table_final_ready    (table_final_ready),
    .local_valid          (local_valid),
    .local_kind           (local_kind),
    .local_flit           (local_flit),
    .local_index          (local_index),
    .local_way            (local_way),
    .local_state          (local_state),
    .local_take           (local_take),
    .local_pending        (req_local_pending),
    .local_passed         (req_local_passed),
    .local_first          (req_local_first),
    .prefetch_index       (prefetch_index),
    .check_valid          (check_valid),
    .check_index          (check_index),
    .check_hit            (check_hit),
    .check_state          (check_state),
    .check_send           (check_send),
    .check_as_rdx         (check_as_rdx),
    .check_invalidate     (check_invalidate),
    .d_snoop_valid        (d_snoop_valid),
    .d_snoop_opcode       (d_snoop_opcode),
    .d_snoop_mine         (d_snoop_mine),
    .d_snoop_stray        (d_snoop_stray),
    .d_writeback_hit      (d_writeback_hit),
    .l2_writeback_hit     (l2_writeback_hit),
    .d_own_upgrade        (d_own_upgrade),
    .d_own_tag            (d_own_tag),
    .d_own_upgrade_lost   (d_own_upgrade_lost),
    .d_lost_upgrade       (d_lost_upgrade),
    .resolve_valid        (resolve_valid),
    .resolve_slot         (resolve_slot),
    .resolve_release      (resolve_release),
    .resolve_attached     (resolve_attached),
    .resolve_record       (resolve_record),
    .resolve_home         (resolve_home),
    .resolve_tracker_index(resolve_tracker_index),
    .own_valid            (own_valid),
    .own_slot             (own_slot),
    .own_record           (own_record),
    .lookup_valid         (lookup_valid),
    .lookup_line          (lookup_line),
    .result_valid         (result_valid),
    .result_hit           (result_hit),
    .result_way           (result_way),
    .result_state         (result_state),
    .result_parity_error  (result_parity_error),
    .update_valid         (update_valid),
    .update_way           (update_way),
    .update_state         (update_state),
    .predictor_count      (predictor_count),
    .train_valid          (train_valid),
    .train_index          (train_index),
    .train_supplied       (train_supplied),
    .snoop_valid          (snoop_valid),
    .snoop_opcode         (snoop_opcode),
    .snoop_line           (snoop_line),
    .snoop_requester      (snoop_requester),
    .snoop_tag            (snoop_tag),
    .event_forwarded      (event_forwarded),
    .event_held           (event_held),
    .event_parity         (event_parity),
    .error_unexpected     (pipeline_unexpected)
  );

  // Snoop tags and predictor
  snoop_tags u_snoop_tags (
    .clk                (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .lookup_valid       (lookup_valid),
    .lookup_line        (lookup_line),
    .result_valid       (result_valid),
    .result_line        (result_line),
    .result_hit         (result_hit),
    .result_way         (result_way),
    .result_state       (result_state),
    .result_parity_error(result_parity_error),
    .update_valid       (update_valid),
    .update_way         (update_way),
    .update_state       (update_state),
    .queue_high         (queue_high),
    .walk_start         (walk_start),
    .walk_busy          (walk_busy)
  );

  predictor u_predictor (
    .clk           (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .test_enable   (scan_en),
    .read_index    (i_predictor_index),
    .read_count    (predictor_count),
    .train_valid   (train_valid),
    .train_index   (train_index),
    .train_supplied(train_supplied)
  );

  // Home tracker, with the stepping B hook on its reservation check
  logic                 reserved_for_this_requester;
  logic                 match_releasing;
  logic                 reserved_match;
  logic                 reserved_match_kept;
  logic                 reservation_hook_low;
  logic                 override_hook;
  logic                 may_take_reserved;
  logic [1:0]           d_retry_count;
  logic                 ack_valid;
  logic                 ack_write_valid;
  logic                 nodata_valid;
  logic [TRK_IDX_W-1:0] response_index;
  logic                 nodata_writeback;
  logic [STOP_W-1:0]    write_source;
  logic [RTAG_W-1:0]    write_tag;
  logic                 write_match;
  logic [TRK_IDX_W-1:0] write_match_index;
  logic [TRK_IDX_W-1:0] write_index;
  logic                 write_open;
  logic [CMD_IDX_W-1:0] write_command;
  logic                 write_seen;
  logic                 write_lost;
  logic                 write_taken;
  logic                 write_beat;
  logic                 write_given_up;
  logic                 memory_valid;
  logic                 memory_ready;
  logic [2:0]           memory_opcode;
  logic [LINE_W-1:0]    memory_line;
  logic [STOP_W-1:0]    memory_requester;
  logic [RTAG_W-1:0]    memory_tag;
  logic [TRK_IDX_W-1:0] memory_tracker_index;
  logic                 memory_read_done;
  logic                 memory_ack;
  logic [TRK_IDX_W-1:0] memory_read_index;
  logic [TRK_IDX_W-1:0] memory_ack_index;
  logic                 home_response_valid;
  logic                 home_response_ready;
  logic [RSP_W-1:0]     home_response_data;
  logic                 tracker_unexpected;
  logic                 tracker_idle;
  logic                 tracker_lost_write;

  eco_tie_low u_reservation_hook_tie (
    .low(reservation_hook_low)
  );

  // The override of stepping B enters at the tie. It never takes an entry whose
  // reservation a WB_DROP has given up, because that entry would put the dropped stop
  // back into its waiting set. The release state arrives with the reservation check, so
  // its gate is kept here rather than built from spare cells on the tracker loop.
  eco_and2 u_release_hook_and (
    .a(reservation_hook_low),
    .b(!match_releasing),
    .y(override_hook)
  );

  eco_or2 u_reservation_hook_or (
    .a(reserved_for_this_requester),
    .b(override_hook),
    .y(may_take_reserved)
  );

  // Synthesis spreads the reservation match over the entries' own order logic, so a
  // kept gate holds it on one net for the override flag of stepping B. Its output has
  // no load in the base.
  eco_and2 u_reserved_match_keep (
    .a(reserved_match),
    .b(1'b1),
    .y(reserved_match_kept)
  );

  home_tracker #(
    .DEPTH(TRACKER_DEPTH)
  ) u_home_tracker (
    .clk                        (ring_clk),
    .rst_n                      (ring_rst_sync_n),
    .test_enable                (scan_en),
    .stop_id                    (stop_id),
    .hold                       (hold),
    .link_ok                    (link_ok),
    .command_hold               (memory_hold),
    .link_reset                 (link_in_reset),
    .i_flit                     (d_load_flit),
    .d_order_valid              (d_order_valid),
    .d_lost_upgrade             (d_lost_upgrade),
    .d_home_snoop_valid         (d_home_snoop_valid),
    .d_ordered                  (d_ordered),
    .d_consumed                 (d_consumed),
    .d_home_found               (d_home_found),
    .d_home_index               (d_home_index),
    .d_retry_count              (d_retry_count),
    .reserved_for_this_requester(reserved_for_this_requester),
    .match_releasing            (match_releasing),
    .reserved_match             (reserved_match),
    .may_take_reserved          (may_take_reserved),
    .response_space             (response_space),
    .final_valid                (final_valid),
    .final_index                (final_index),
    .final_record               (final_record),
    .ack_valid                  (ack_valid),
    .ack_write_valid            (ack_write_valid),
    .nodata_valid               (nodata_valid),
    .nodata_writeback           (nodata_writeback),
    .response_index             (response_index),
    .write_source               (write_source),
    .write_tag                  (write_tag),
    .write_match                (write_match),
    .write_match_index          (write_match_index),
    .write_index                (write_index),
    .write_seen                 (write_seen),
    .write_lost                 (write_lost),
    .write_taken                (write_taken),
    .write_beat                 (write_beat),
    .write_given_up             (write_given_up),
    .command_valid              (memory_valid),
    .command_ready              (memory_ready),
    .command_opcode             (memory_opcode),
    .command_line               (memory_line),
    .command_requester          (memory_requester),
    .command_tag                (memory_tag),
    .command_tracker_index      (memory_tracker_index),
    .memory_read_done           (memory_read_done),
    .memory_read_index          (memory_read_index),
    .memory_ack                 (memory_ack),
    .memory_ack_index           (memory_ack_index),
    .response_valid             (home_response_valid),
    .response_ready             (home_response_ready),
    .response_data              (home_response_data),
    .idle                       (tracker_idle),
    .event_ordered              (event_ordered),
    .event_retry                (event_retry),
    .error_unexpected           (tracker_unexpected),
    .error_lost_write           (tracker_lost_write)
  );

  // Local request table
  logic                 table_response_valid;
  logic [RSP_W-1:0]     table_response_data;
  logic                 table_unexpected;
  logic [RTAG_W-1:0]    fill_index;
  logic                 fill_expected;
  logic                 fill_orphan;
  logic                 fill_granted;
  logic                 fill_supplied;
  logic [CTAG_W-1:0]    fill_cluster_tag;
  logic [STOP_W-1:0]    fill_home;
  logic                 fill_beat_valid;
  logic [RTAG_W-1:0]    fill_beat_index;
  logic                 fill_beat;
  logic                 fill_redirected;
  logic                 fill_done_valid;
  logic                 wbbuf_valid;
  logic                 wbbuf_ready;
  logic [LINE_W-1:0]    wbbuf_line;
  logic [RTAG_W-1:0]    wbbuf_index;
  logic [STOP_W-1:0]    wbbuf_home;
  logic                 wbbuf_sent_valid;
  logic [RTAG_W-1:0]    wbbuf_sent_index;
  logic                 wbbuf_held;
  logic [5:0]           snoops_sent;
  logic [5:0]           snoops_answered;
  logic                 table_ack_valid;
  logic                 table_ack_ready;
  logic [RSP_W-1:0]     table_ack_data;
  logic                 table_idle;
  logic                 table_lost_write;

  assign fill_done_valid = crsp_valid && crsp_data[CRSP_OP_HI:CRSP_OP_LO] == CRS_FILL_DONE;

  local_req_table u_local_req_table (
    .clk                (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .stop_id            (stop_id),
    .enable             (enable),
    .link_reset         (link_in_reset),
    .creq_valid         (creq_valid),
    .creq_ready         (creq_ready),
    .creq_data          (creq_data),
    .local_valid        (local_valid),
    .local_kind         (local_kind),
    .local_flit         (local_flit),
    .local_index        (local_index),
    .local_way          (local_way),
    .local_state        (local_state),
    .local_take         (local_take),
    .prefetch_index     (prefetch_index),
    .check_valid        (check_valid),
    .check_index        (check_index),
    .check_hit          (check_hit),
    .check_state        (check_state),
    .check_send         (check_send),
    .check_as_rdx       (check_as_rdx),
    .check_invalidate   (check_invalidate),
    .i_line             (d_load_flit[REQ_ADDR_HI:REQ_ADDR_LO]),
    .d_snoop_valid      (d_snoop_valid),
    .d_snoop_opcode     (d_snoop_opcode),
    .d_snoop_mine       (d_snoop_mine),
    .d_snoop_stray      (d_snoop_stray),
    .d_writeback_hit    (d_writeback_hit),
    .l2_writeback_hit   (l2_writeback_hit),
    .d_own_upgrade      (d_own_upgrade),
    .d_own_tag          (d_own_tag),
    .d_own_upgrade_lost (d_own_upgrade_lost),
    .response_valid     (table_response_valid),
    .response_data      (table_response_data),
    .response_unexpected(table_unexpected),
    .fill_index         (fill_index),
    .fill_expected      (fill_expected),
    .fill_orphan        (fill_orphan),
    .fill_granted       (fill_granted),
    .fill_supplied      (fill_supplied),
    .fill_cluster_tag   (fill_cluster_tag),
    .fill_home          (fill_home),
    .fill_beat_valid    (fill_beat_valid),
    .fill_beat_index    (fill_beat_index),
    .fill_beat          (fill_beat),
    .fill_redirected    (fill_redirected),
    .fill_done_valid    (fill_done_valid),
    .fill_done_tag      (crsp_data[CRSP_TAG_HI:CRSP_TAG_LO]),
    .fill_done_way      (crsp_data[CRSP_WAY_HI:CRSP_WAY_LO]),
    .fill_done_state    (crsp_data[CRSP_STATE_HI:CRSP_STATE_LO]),
    .wbbuf_valid        (wbbuf_valid),
    .wbbuf_ready        (wbbuf_ready),
    .wbbuf_line         (wbbuf_line),
    .wbbuf_index        (wbbuf_index),
    .wbbuf_home         (wbbuf_home),
    .wbbuf_sent_valid   (wbbuf_sent_valid),
    .wbbuf_sent_index   (wbbuf_sent_index),
    .wbbuf_held         (wbbuf_held),
    .data_carried       (data_carried),
    .snoops_sent        (snoops_sent),
    .snoops_answered    (snoops_answered),
    .completion_valid   (ccmp_valid),
    .completion_ready   (ccmp_ready),
    .completion_data    (ccmp_data),
    .ack_valid          (table_ack_valid),
    .ack_ready          (table_ack_ready),
    .ack_data           (table_ack_data),
    .idle               (table_idle),
    .error_lost_write   (table_lost_write)
  );

  // Record table
  logic                 record_upstream_valid;
  logic [STOP_W-1:0]    record_upstream_requester;
  logic [RTAG_W-1:0]    record_upstream_tag;
  logic [REC_W-1:0]     record_upstream_value;
  logic                 record_upstream_match;
  logic                 accepted_valid;
  logic [REC_IDX_W-1:0] accepted_slot;
  logic                 rec_valid;
  logic                 rec_ready;
  logic [RSP_W-1:0]     rec_data;

  record_table u_record_table (
    .clk                  (ring_clk),
    .rst_n                (ring_rst_sync_n),
    .stop_id              (stop_id),
    .reserve              (slot_reserve),
    .reserve_requester    (slot_requester),
    .reserve_tag          (slot_tag),
    .free_index           (slot_free_index),
    .space                (record_space),
    .resolve_valid        (resolve_valid),
    .resolve_slot         (resolve_slot),
    .resolve_release      (resolve_release),
    .resolve_attached     (resolve_attached),
    .resolve_record       (resolve_record),
    .resolve_home         (resolve_home),
    .resolve_tracker_index(resolve_tracker_index),
    .own_valid            (own_valid),
    .own_slot             (own_slot),
    .own_record           (own_record),
    .upstream_valid       (record_upstream_valid),
    .upstream_requester   (record_upstream_requester),
    .upstream_tag         (record_upstream_tag),
    .upstream_record      (record_upstream_value),
    .upstream_match       (record_upstream_match),
    .accepted_valid       (accepted_valid),
    .accepted_slot        (accepted_slot),
    .rec_valid            (rec_valid),
    .rec_ready            (rec_ready),
    .rec_data             (rec_data),
    .final_valid          (table_final_valid),
    .final_ready          (table_final_ready),
    .final_index          (table_final_index),
    .final_record         (table_final_record)
  );

  // Command table
  logic                 answer_valid;
  logic                 answer_unexpected;
  logic [CMD_IDX_W-1:0] data_command_index;
  logic                 data_command_known;
  logic [STOP_W-1:0]    data_command_destination;
  logic [RTAG_W-1:0]    data_command_tag;
  logic                 data_command_write;
  logic                 data_command_sent;
  logic [CMD_IDX_W-1:0] data_command_sent_index;
  logic                 data_command_sent_beat;
  logic                 nodata_response_valid;
  logic                 nodata_response_ready;
  logic [RSP_W-1:0]     nodata_response_data;
  logic                 command_idle;

  assign answer_valid = crsp_valid && crsp_data[CRSP_OP_HI:CRSP_OP_LO] != CRS_FILL_DONE;

  cmd_table u_cmd_table (
    .clk                 (ring_clk),
    .rst_n               (ring_rst_sync_n),
    .stop_id             (stop_id),
    .link_reset          (link_in_reset),
    .space               (command_space),
    .snoop_valid         (snoop_valid),
    .snoop_opcode        (snoop_opcode),
    .snoop_line          (snoop_line),
    .snoop_requester     (snoop_requester),
    .snoop_tag           (snoop_tag),
    .memory_valid        (memory_valid),
    .memory_ready        (memory_ready),
    .memory_opcode       (memory_opcode),
    .memory_line         (memory_line),
    .memory_requester    (memory_requester),
    .memory_tag          (memory_tag),
    .memory_tracker_index(memory_tracker_index),
    .memory_read_done    (memory_read_done),
    .memory_read_index   (memory_read_index),
    .memory_ack          (memory_ack),
    .memory_ack_index    (memory_ack_index),
    .write_index         (write_index),
    .write_known         (write_open),
    .write_command       (write_command),
    .wbbuf_valid         (wbbuf_valid),
    .wbbuf_ready         (wbbuf_ready),
    .wbbuf_line          (wbbuf_line),
    .wbbuf_index         (wbbuf_index),
    .wbbuf_home          (wbbuf_home),
    .wbbuf_sent_valid    (wbbuf_sent_valid),
    .wbbuf_sent_index    (wbbuf_sent_index),
    .wbbuf_held          (wbbuf_held),
    .snp_valid           (snp_valid),
    .snp_ready           (snp_ready),
    .snp_data            (snp_data),
    .answer_valid        (answer_valid),
    .answer_opcode       (crsp_data[CRSP_OP_HI:CRSP_OP_LO]),
    .answer_index        (crsp_data[CRSP_TAG_HI:CRSP_TAG_LO]),
    .answer_unexpected   (answer_unexpected),
    .data_index          (data_command_index),
    .data_known          (data_command_known),
    .data_destination    (data_command_destination),
    .data_tag            (data_command_tag),
    .data_write          (data_command_write),
    .data_sent           (data_command_sent),
    .data_sent_index     (data_command_sent_index),
    .data_sent_beat      (data_command_sent_beat),
    .data_carried        (data_carried),
    .data_carried_index  (data_carried_index),
    .nodata_valid        (nodata_response_valid),
    .nodata_ready        (nodata_response_ready),
    .nodata_data         (nodata_response_data),
    .snoops_sent         (snoops_sent),
    .snoops_answered     (snoops_answered),
    .idle                (command_idle),
    .event_command       (event_command)
  );

  // Response path
  logic                 rsp_through_valid;
  logic                 rsp_through_ready;
  logic [RSP_W-1:0]     rsp_through_data;
  logic                 rsp_local_valid;
  logic                 rsp_local_ready;
  logic [RSP_W-1:0]     rsp_local_data;
  logic                 rsp_starving;
  logic                 rsp_slot_taken;
  logic [15:0]          rsp_longest_wait;
  logic                 response_unexpected;

  resp_path u_resp_path (
    .clk               (ring_clk),
    .rst_n             (ring_rst_sync_n),
    .stop_id           (stop_id),
    .enable            (enable),
    .i_valid           (i_rsp_valid),
    .i_pop             (i_rsp_pop),
    .i_flit            (i_rsp_flit),
    .table_valid       (table_response_valid),
    .table_data        (table_response_data),
    .ack_valid         (ack_valid),
    .ack_write_valid   (ack_write_valid),
    .nodata_valid      (nodata_valid),
    .nodata_writeback  (nodata_writeback),
    .response_index    (response_index),
    .record_valid      (record_upstream_valid),
    .record_requester  (record_upstream_requester),
    .record_tag        (record_upstream_tag),
    .record_value      (record_upstream_value),
    .record_match      (record_upstream_match),
    .through_valid     (rsp_through_valid),
    .through_ready     (rsp_through_ready),
    .through_data      (rsp_through_data),
    .error_unexpected  (response_unexpected)
  );

  response_arbiter u_response_arbiter (
    .clk         (ring_clk),
    .rst_n       (ring_rst_sync_n),
    .record_valid(rec_valid),
    .record_ready(rec_ready),
    .record_data (rec_data),
    .home_valid  (home_response_valid),
    .home_ready  (home_response_ready),
    .home_data   (home_response_data),
    .table_valid (table_ack_valid),
    .table_ready (table_ack_ready),
    .table_data  (table_ack_data),
    .nodata_valid(nodata_response_valid),
    .nodata_ready(nodata_response_ready),
    .nodata_data (nodata_response_data),
    .out_valid   (rsp_local_valid),
    .out_ready   (rsp_local_ready),
    .out_data    (rsp_local_data),
    .slot_taken  (rsp_slot_taken),
    .starving    (rsp_starving),
    .longest_wait(rsp_longest_wait)
  );

  // Data path
  logic                 dat_through_valid;
  logic                 dat_through_ready;
  logic [DAT_W-1:0]     dat_through_data;
  logic                 dat_local_valid;
  logic                 dat_local_ready;
  logic [DAT_W-1:0]     dat_local_data;
  logic                 data_unexpected;

  data_path u_data_path (
    .clk                (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .stop_id            (stop_id),
    .enable             (enable),
    .link_ok            (link_ok),
    .i_valid            (i_dat_valid),
    .i_pop              (i_dat_pop),
    .i_flit             (i_dat_flit),
    .fill_index         (fill_index),
    .fill_expected      (fill_expected),
    .fill_orphan        (fill_orphan),
    .fill_granted       (fill_granted),
    .fill_supplied      (fill_supplied),
    .fill_cluster_tag   (fill_cluster_tag),
    .fill_home          (fill_home),
    .fill_beat_valid    (fill_beat_valid),
    .fill_beat_index    (fill_beat_index),
    .fill_beat          (fill_beat),
    .fill_redirected    (fill_redirected),
    .write_source       (write_source),
    .write_tag          (write_tag),
    .write_match        (write_match),
    .write_match_index  (write_match_index),
    .write_index        (write_index),
    .write_open         (write_open),
    .write_command      (write_command),
    .write_seen         (write_seen),
    .write_lost         (write_lost),
    .write_taken        (write_taken),
    .write_beat         (write_beat),
    .write_given_up     (write_given_up),
    .cdout_valid        (cdout_valid),
    .cdout_ready        (cdout_ready),
    .cdout_data         (cdout_data),
    .cdin_valid         (cdin_valid),
    .cdin_ready         (cdin_ready),
    .cdin_data          (cdin_data),
    .command_index      (data_command_index),
    .command_known      (data_command_known),
    .command_destination(data_command_destination),
    .command_tag        (data_command_tag),
    .command_write      (data_command_write),
    .command_sent       (data_command_sent),
    .command_sent_index (data_command_sent_index),
    .command_sent_beat  (data_command_sent_beat),
    .through_valid      (dat_through_valid),
    .through_ready      (dat_through_ready),
    .through_data       (dat_through_data),
    .local_valid        (dat_local_valid),
    .local_ready        (dat_local_ready),
    .local_data         (dat_local_data),
    .data_carried       (data_carried),
    .data_carried_index (data_carried_index),
    .memory_hold        (memory_hold),
    .error_unexpected   (data_unexpected)
  );

  // Ring egress
  logic        ring_out_req_valid_raw;
  logic        ring_out_rsp_valid_raw;
  logic        ring_out_dat_valid_raw;

  ring_egress u_ring_egress (
    .clk               (ring_clk),
    .rst_n             (ring_rst_sync_n),
    .forward_valid     (forward_valid),
    .forward_flit      (forward_flit),
    .forward_has_slot  (forward_has_slot),
    .forward_slot      (forward_slot),
    .held_valid        (held_valid),
    .held_flit         (held_flit),
    .credit_want       (credit_want),
    .credit_return     (credit_return),
    .credit_return_late(credit_return_late),
    .credit_available  (credit_available),
    .accepted_valid    (accepted_valid),
    .accepted_slot     (accepted_slot),
    .rsp_through_valid (rsp_through_valid),
    .rsp_through_ready (rsp_through_ready),
    .rsp_through_data  (rsp_through_data),
    .rsp_local_valid   (rsp_local_valid),
    .rsp_local_ready   (rsp_local_ready),
    .rsp_local_data    (rsp_local_data),
    .dat_through_valid (dat_through_valid),
    .dat_through_ready (dat_through_ready),
    .dat_through_data  (dat_through_data),
    .dat_local_valid   (dat_local_valid),
    .dat_local_ready   (dat_local_ready),
    .dat_local_data    (dat_local_data),
    .input_has_free    (input_has_free),
    .req_local_pending (req_local_pending),
    .req_local_passed  (req_local_passed),
    .rsp_starving      (rsp_starving),
    .rsp_slot_taken    (rsp_slot_taken),
    .rsp_longest_wait  (rsp_longest_wait),
    .req_local_first   (req_local_first),
    .injection_wait    (injection_wait),
    .ring_out_req_valid(ring_out_req_valid_raw),
    .ring_out_req_ready(ring_out_req_ready),
    .ring_out_req_data (ring_out_req_data),
    .ring_out_rsp_valid(ring_out_rsp_valid_raw),
    .ring_out_rsp_ready(ring_out_rsp_ready),
    .ring_out_rsp_data (ring_out_rsp_data),
    .ring_out_dat_valid(ring_out_dat_valid_raw),
    .ring_out_dat_ready(ring_out_dat_ready),
    .ring_out_dat_data (ring_out_dat_data)
  );

  assign ring_out_req_valid = ring_out_req_valid_raw && ring_port_rst_n;
  assign ring_out_rsp_valid = ring_out_rsp_valid_raw && ring_port_rst_n;
  assign ring_out_dat_valid = ring_out_dat_valid_raw && ring_port_rst_n;

  // Walks, input gates and status
  stop_control u_stop_control (
    .clk          (ring_clk),
    .rst_n        (ring_rst_sync_n),
    .link_in_reset(link_in_reset),
    .walk_busy    (walk_busy),
    .hold         (hold),
    .tracker_idle (tracker_idle),
    .table_idle   (table_idle),
    .command_idle (command_idle),
    .record_space (record_space),
    .walk_start   (walk_start),
    .allow_req    (allow_req),
    .drained      (drained)
  );

  assign error_lost_write = tracker_lost_write || table_lost_write;

  assign error_unexpected = pipeline_unexpected || table_unexpected || answer_unexpected
                         || response_unexpected || data_unexpected || tracker_unexpected;

  // Scan chains are stitched in layout
  assign scan_out = '0;

endmodule
