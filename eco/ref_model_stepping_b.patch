--- a/model/ref_model.py
+++ b/model/ref_model.py
@@ -154,6 +154,7 @@
         self.pred_mode = pred_mode
         self.hold = False
         self.link_up = True
+        self.override_flag = False
         self.tracker = [TrackerEntry() for _ in range(tracker_depth)]
         self.local = [None] * 16
         self.tags = defaultdict(lambda: [(0, ST_I)] * 8)
@@ -317,13 +318,20 @@
         if self.hold or not self.link_up:
             for entry in self.tracker:
                 if (entry.active or entry.reserved) and entry.line == line:
-                    entry.waiting.add(f["stop"])
+                    if entry.active or entry.reserved_stop != f["stop"]:
+                        entry.waiting.add(f["stop"])
             self.retry(f)
             return
         for index, entry in enumerate(self.tracker):
             if (entry.active or entry.reserved) and entry.line == line:
                 if entry.reserved and not entry.active and entry.reserved_stop == f["stop"]:
                     self.start(index, f)
+                elif entry.reserved and not entry.active and f["retry"] == 3:
+                    # Override: the displaced stop waits again, and STATUS[3] records it
+                    entry.waiting.add(entry.reserved_stop)
+                    entry.waiting.discard(f["stop"])
+                    self.override_flag = True
+                    self.start(index, f)
                 else:
                     entry.waiting.add(f["stop"])
                     self.retry(f)
--- a/tests/test_ref_model.py
+++ b/tests/test_ref_model.py
@@ -115,3 +115,68 @@
     stop.clu_dat(rm.pack_cdat(8, command["tag"], 1, rm.K_SUPPLY))
     beats = [rm.unpack_dat(v) for v in stop.out["ring_out_dat"]]
     assert [(b["beat"], b["data"], b["dest"]) for b in beats] == [(0, 7, 4), (1, 8, 4)]
+
+
+def reserved_for_seven(home, line):
+    # Stop 5 holds the line while 9 and 7 are retried, and 5's ACK reserves the entry for 7
+    home.ring_req(rm.pack_req(rm.RDX, line, 5, 1))
+    home.ring_req(rm.pack_req(rm.RDX, line, 9, 2))
+    home.ring_req(rm.pack_req(rm.RDX, line, 7, 4))
+    home.ring_rsp(rm.pack_rsp(rm.ACK, 2, 1, 0, 0, 5))
+    home.out.clear()
+    entry = home.tracker[0]
+    assert (entry.reserved, entry.reserved_stop, entry.waiting) == (True, 7, {9})
+    return entry
+
+
+def test_count_three_takes_reservation_of_another_stop():
+    line = 0x90
+    home = rm.Stop(stop_id=2)
+    entry = reserved_for_seven(home, line)
+    assert not home.override_flag
+    home.ring_req(rm.pack_req(rm.RDX, line, 9, 2, retry=3))
+    assert rm.unpack_req(home.out["ring_out_req"][0])["stop"] == 9
+    assert home.override_flag
+    # The displaced stop waits again, and the winner's own bit is gone
+    assert entry.active and entry.waiting == {7}
+    home.ring_req(rm.pack_req(rm.RDX, line, 7, 4, retry=2))
+    assert [rm.unpack_rsp(v)["op"] for v in home.out["ring_out_rsp"]] == [rm.RETRY]
+    home.ring_rsp(rm.pack_rsp(rm.ACK, 2, 2, 0, 0, 9))
+    assert (entry.reserved, entry.reserved_stop, entry.waiting) == (True, 7, set())
+    home.ring_req(rm.pack_req(rm.RDX, line, 7, 4, retry=3))
+    assert rm.unpack_req(home.out["ring_out_req"][-1])["stop"] == 7
+    home.ring_rsp(rm.pack_rsp(rm.ACK, 2, 4, 0, 0, 7))
+    assert not entry.active and not entry.reserved
+
+
+def test_two_count_three_requests_first_compared_wins():
+    line = 0x90
+    home = rm.Stop(stop_id=2)
+    entry = reserved_for_seven(home, line)
+    home.ring_req(rm.pack_req(rm.RDS, line, 11, 3, retry=3))
+    home.ring_req(rm.pack_req(rm.RDX, line, 9, 2, retry=3))
+    assert rm.unpack_req(home.out["ring_out_req"][0])["stop"] == 11
+    assert [rm.unpack_rsp(v)["op"] for v in home.out["ring_out_rsp"]] == [rm.RETRY]
+    assert entry.waiting == {7, 9}
+
+
+def test_count_three_under_hold_joins_and_reservation_stays():
+    line = 0x90
+    home = rm.Stop(stop_id=2)
+    entry = reserved_for_seven(home, line)
+    home.hold = True
+    home.ring_req(rm.pack_req(rm.RDX, line, 11, 3, retry=3))
+    home.ring_req(rm.pack_req(rm.RDX, line, 7, 4, retry=1))
+    assert [rm.unpack_rsp(v)["op"] for v in home.out["ring_out_rsp"]] == [rm.RETRY, rm.RETRY]
+    assert (entry.reserved, entry.reserved_stop, entry.waiting) == (True, 7, {9, 11})
+    assert not home.override_flag
+
+
+def test_stale_writeback_with_count_three_is_dropped():
+    line = 0x90
+    home = rm.Stop(stop_id=2)
+    entry = reserved_for_seven(home, line)
+    home.ring_req(rm.pack_req(rm.WB, line, 11, 3, retry=3, stale=1))
+    assert rm.unpack_rsp(home.out["ring_out_rsp"][0])["op"] == rm.WB_DROP
+    assert (entry.reserved, entry.reserved_stop, entry.waiting) == (True, 7, {9})
+    assert not home.override_flag
