--- a/models/ring_messages.m
+++ b/models/ring_messages.m
@@ -27,7 +27,9 @@
   FIX_ORPHAN_WB: true;
   FIX_NODATA_PATH: true;
   FIX_TAG_REUSE: true;
-  STEPPING_B: false;
+  STEPPING_B: true;
+  RELEASE_WINDOW: true;
+  RELEASE_GATE: true;
 
 type
   Stop: 0..STOPS-1;
@@ -43,7 +45,7 @@
   TagState: enum { I, S, E, O };
   RingRsp: enum { R_NONE, R_RETRY, R_GNT_S, R_GNT_E, R_GNT_U, R_WB_GO, R_WB_DROP, R_WR_DONE };
   HomeRsp: enum { H_NONE, H_ACK, H_ACK_W, H_NODATA };
-  TrackerState: enum { T_FREE, T_SNOOP, T_FINAL, T_WB_DATA, T_ACK_W, T_MEM_WR, T_RESERVED };
+  TrackerState: enum { T_FREE, T_SNOOP, T_FINAL, T_WB_DATA, T_ACK_W, T_MEM_WR, T_RESERVED, T_RELEASE };
   LinkKind: enum { K_INV, K_SHARE, K_TAKE, K_WBBUF, K_GNT_S, K_GNT_E, K_GNT_U, K_WB_DONE };
   MemKind: enum { M_RD, M_WR };
   Decision: enum { D_RETRY, D_RESERVED, D_OVERRIDE, D_FREE };
@@ -254,7 +256,10 @@
       if tracker[e].state = T_RESERVED & tracker[e].reserved = s then
         return D_RESERVED;
       end;
-      if STEPPING_B & tracker[e].state = T_RESERVED & lrt[s][t].retry = MAX_RETRY then
+      -- A reservation that a dropped writeback has given up is not taken
+      -- while it is handed on. The request is retried and joins the set.
+      if STEPPING_B & (tracker[e].state = T_RESERVED | (tracker[e].state = T_RELEASE & !RELEASE_GATE))
+         & lrt[s][t].retry = MAX_RETRY & !(lrt[s][t].op = WB & lrt[s][t].flit_stale) then
         return D_OVERRIDE;
       end;
       return D_RETRY;
@@ -748,7 +753,13 @@
     tracker[hit].home_in := H_NONE;
     lrt[s][t].entry := hit;
     if lrt[s][t].op = WB then
-      if lrt[s][t].flit_stale then
+      if lrt[s][t].flit_stale & RELEASE_WINDOW & decision = D_RESERVED then
+        lrt[s][t].response := R_WB_DROP;
+        tracker[hit].state := T_RELEASE;
+        tracker[hit].reserved := s;
+        undefine tracker[hit].op;
+        undefine tracker[hit].tag;
+      elsif lrt[s][t].flit_stale then
         lrt[s][t].response := R_WB_DROP;
         complete(hit);
       else
@@ -891,6 +902,20 @@
 
 endruleset;
 
+-- A reservation given up by a dropped writeback passes on
+
+ruleset e: Entry do
+
+  rule "home hands a released reservation on"
+    tracker[e].state = T_RELEASE
+  ==>
+  begin
+    undefine tracker[e].reserved;
+    complete(e);
+  end;
+
+endruleset;
+
 -- Requester takes its response
 
 ruleset s: Cluster; t: Tag do
@@ -1223,6 +1248,40 @@
     ring_count(p) <= RING_SLOTS & slot_count(p) <= RECORD_SLOTS
   end;
 
+function has_request(s: Stop; l: Line): boolean;
+begin
+  for t: Tag do
+    if lrt[s][t].busy then
+      if lrt[s][t].line = l then
+        return true;
+      end;
+    end;
+  end;
+  return false;
+end;
+
+function reservations_belong_to_requests(): boolean;
+begin
+  for e: Entry do
+    if tracker[e].state != T_FREE & tracker[e].state != T_RELEASE then
+      for s: Stop do
+        if tracker[e].waiting[s] & !has_request(s, tracker[e].line) then
+          return false;
+        end;
+      end;
+      if tracker[e].state = T_RESERVED then
+        if !has_request(tracker[e].reserved, tracker[e].line) then
+          return false;
+        end;
+      end;
+    end;
+  end;
+  return true;
+end;
+
+invariant "every reservation and waiting stop has a request for the line"
+  reservations_belong_to_requests();
+
 liveness "every transaction can complete"
   tracker_idle() & mem_count = 0
   & forall s: Stop do
