--- a/rtl/bayamo_rs.sv
+++ b/rtl/bayamo_rs.sv
@@ -144,9 +144,11 @@
 
   assign cfg_ack = cfg_ack_raw && cfg_rst_sync_n;
 
-  // The reserved status bit reads a kept tie, for the flag of stepping B
+  // The tie that STATUS[3] read in the base stays in place, unloaded
+  logic status_tie_low;
+
   eco_tie_low u_status_reserved_tie (
-    .low(status_reserved)
+    .low(status_tie_low)
   );
 
   cfg_regs #(
@@ -333,6 +335,7 @@
   logic                 held_valid;
   logic [REQ_W-1:0]     held_flit;
   logic [REQ_W-1:0]     d_load_flit;
+  logic [1:0]           stage_d_retry_count;
   logic                 d_order_valid;
   logic                 d_home_snoop_valid;
   logic                 d_ordered;
@@ -433,6 +436,7 @@
     .held_valid           (held_valid),
     .held_flit            (held_flit),
     .d_load_flit          (d_load_flit),
+    .d_flit_retry_count   (stage_d_retry_count),
     .d_order_valid        (d_order_valid),
     .d_home_snoop_valid   (d_home_snoop_valid),
     .d_ordered            (d_ordered),
@@ -578,6 +582,15 @@
   logic                 tracker_idle;
   logic                 tracker_lost_write;
 
+  // Retry override. The count comes from the request pipeline's stage D register, because
+  // the tracker's own copy has no load in the base and is gone from its netlist.
+  logic retry_three;
+  logic override_enable;
+  logic take_reserved;
+
+  assign retry_three = &stage_d_retry_count;
+  assign override_enable = retry_three && !hold && link_ok;
+
   eco_tie_low u_reservation_hook_tie (
     .low(reservation_hook_low)
   );
@@ -587,7 +600,7 @@
   // back into its waiting set. The release state arrives with the reservation check, so
   // its gate is kept here rather than built from spare cells on the tracker loop.
   eco_and2 u_release_hook_and (
-    .a(reservation_hook_low),
+    .a(override_enable),
     .b(!match_releasing),
     .y(override_hook)
   );
@@ -630,6 +643,7 @@
     .match_releasing            (match_releasing),
     .reserved_match             (reserved_match),
     .may_take_reserved          (may_take_reserved),
+    .take_reserved              (take_reserved),
     .response_space             (response_space),
     .final_valid                (final_valid),
     .final_index                (final_index),
@@ -666,6 +680,21 @@
     .error_lost_write           (tracker_lost_write)
   );
 
+  // Override flag for STATUS[3]. The register holds the flag inverted and has no reset,
+  // as the QN-only spare flop that carries it in the routed base. The synchronized ring
+  // reset clears it through its D input, so cluster and configuration resets keep it.
+  logic reserved_other;
+  logic override_flag;
+  logic override_flag_n;
+
+  assign reserved_other = take_reserved && !reserved_for_this_requester;
+  assign override_flag = !override_flag_n;
+  assign status_reserved = override_flag;
+
+  always_ff @(posedge ring_clk) begin
+    override_flag_n <= !(ring_rst_sync_n && (override_flag || (d_ordered && reserved_other)));
+  end
+
   // Local request table
   logic                 table_response_valid;
   logic [RSP_W-1:0]     table_response_data;
--- a/rtl/home_tracker.sv
+++ b/rtl/home_tracker.sv
@@ -38,6 +38,7 @@
   output logic                 match_releasing,
   output logic                 reserved_match,
   input  logic                 may_take_reserved,
+  output logic                 take_reserved,
   output logic                 response_space,
 
   // Final record at the end of the snoop leg
@@ -275,7 +276,6 @@
   logic blocked;
   logic join_allowed;
   logic decide;
-  logic take_reserved;
   logic take_free;
 
   assign any_match = |match;
--- a/rtl/req_pipeline.sv
+++ b/rtl/req_pipeline.sv
@@ -46,6 +46,7 @@
 
   // Home tracker
   output logic [REQ_W-1:0]     d_load_flit,
+  output logic [1:0]           d_flit_retry_count,
   output logic                 d_order_valid,
   output logic                 d_home_snoop_valid,
   input  logic                 d_ordered,
@@ -285,6 +286,7 @@
   logic              d_keep_attached;
 
   assign d_opcode = d_flit[REQ_OP_HI:REQ_OP_LO];
+  assign d_flit_retry_count = d_flit[REQ_RETRY_HI:REQ_RETRY_LO];
   assign d_line = d_flit[REQ_ADDR_HI:REQ_ADDR_LO];
   assign d_requester = d_flit[REQ_STOP_HI:REQ_STOP_LO];
   assign d_mine = d_requester == stop_id;
