"""Checks of the reference model against the worked examples of the specification."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import ref_model as rm


def test_home_function_covers_every_stop():
    homes = {rm.home_of(line) for line in range(4096)}
    assert homes == set(range(24))


def test_read_shared_from_memory():
    # Stop 2 is home of line 0x90; stop 5 reads it and nobody holds it
    line = 0x90
    assert rm.home_of(line) == 2
    home = rm.Stop(stop_id=2)
    request = rm.pack_req(rm.RDS, line, 5, 3)
    home.ring_req(request)
    snoop_leg = rm.pack_req(rm.RDS, line, 5, 3, leg=1, attached=1)
    assert home.out["ring_out_req"] == [snoop_leg]
    home.ring_req(snoop_leg)
    grant = rm.unpack_rsp(home.out["ring_out_rsp"][0])
    assert grant["op"] == rm.GNT_E
    assert (grant["stop"], grant["tag"], grant["index"], grant["source"]) == (5, 3, 0, 2)
    command = rm.unpack_creq(home.out["clu_out_snp"][0])
    assert (command["op"], command["line"]) == (rm.S_MEM_RD, line)


def test_race_is_first_come_first_served_with_rotating_reservation():
    line = 0x90
    home = rm.Stop(stop_id=2)
    home.ring_req(rm.pack_req(rm.RDX, line, 5, 1))
    home.ring_req(rm.pack_req(rm.RDX, line, 9, 2))
    home.ring_req(rm.pack_req(rm.RDX, line, 7, 4))
    retries = [rm.unpack_rsp(v) for v in home.out["ring_out_rsp"]]
    assert [(r["op"], r["stop"]) for r in retries] == [(rm.RETRY, 9), (rm.RETRY, 7)]
    home.ring_rsp(rm.pack_rsp(rm.ACK, 2, 1, 0, 0, 5))
    # The first waiting stop after winner 5 is 7, so 9 is retried again
    home.out.clear()
    home.ring_req(rm.pack_req(rm.RDX, line, 9, 2, retry=1))
    home.ring_req(rm.pack_req(rm.RDX, line, 7, 4, retry=1))
    ops = [rm.unpack_rsp(v)["op"] for v in home.out["ring_out_rsp"]]
    assert ops == [rm.RETRY]
    assert rm.unpack_req(home.out["ring_out_req"][0])["stop"] == 7


def test_exclusive_snoop_takes_owned_line_and_supplies():
    line = 0x40
    stop = rm.Stop(stop_id=11)
    stop.set_tag(line, 3, rm.ST_E)
    stop.pred_mode = 2
    stop.ring_req(rm.pack_req(rm.RDX, line, 4, 6, leg=1, attached=1))
    out = rm.unpack_req(stop.out["ring_out_req"][0])
    assert out["attached"] == 1
    assert out["record"] == rm.pack_record(1, 11, 0, 0)
    assert rm.unpack_creq(stop.out["clu_out_snp"][0])["op"] == rm.S_TAKE
    assert stop.tag_state(line) == (None, rm.ST_I)


def test_forwarded_request_sends_trailing_record():
    line = 0x40
    stop = rm.Stop(stop_id=11, pred_mode=1)
    stop.set_tag(line, 0, rm.ST_S)
    stop.ring_req(rm.pack_req(rm.RDS, line, 4, 6, leg=1, attached=1))
    out = rm.unpack_req(stop.out["ring_out_req"][0])
    assert (out["attached"], out["record"]) == (0, 0)
    record = rm.unpack_rsp(stop.out["ring_out_rsp"][0])
    assert (record["op"], record["record"], record["source"]) == (rm.REC, rm.pack_record(shared=1), 11)


def test_stale_writeback_is_dropped_at_home():
    home = rm.Stop(stop_id=2)
    home.ring_req(rm.pack_req(rm.WB, 0x90, 5, 3, stale=1))
    assert rm.unpack_rsp(home.out["ring_out_rsp"][0])["op"] == rm.WB_DROP
    assert all(not entry.active for entry in home.tracker)


def granted_read(stop, line, cluster_tag, grant):
    stop.clu_req(rm.pack_creq(rm.C_RDX, line, cluster_tag))
    table_tag = rm.unpack_req(stop.out["ring_out_req"][-1])["tag"]
    stop.ring_rsp(rm.pack_rsp(grant, stop.stop_id, table_tag, 4, 0, rm.home_of(line)))
    for beat in (0, 1):
        stop.ring_dat(rm.pack_dat(beat + 1, stop.stop_id, table_tag, beat, rm.home_of(line), 0))
    return table_tag


def test_writeback_right_after_fill_is_sent():
    # The cluster writes a line back as soon as it has sent its FILL_DONE
    line = 0x90
    stop = rm.Stop(stop_id=5)
    granted_read(stop, line, 9, rm.GNT_E)
    stop.clu_rsp(rm.pack_crsp(rm.FILL_DONE, 9, way=4, state=rm.ST_E))
    stop.clu_req(rm.pack_creq(rm.C_WB, line, 10))
    sent = rm.unpack_req(stop.out["ring_out_req"][-1])
    assert (sent["op"], sent["line"]) == (rm.WB, line)
    assert not any(rm.unpack_crsp(v)["op"] == rm.WB_DONE for v in stop.out["clu_out_cmp"])
    assert stop.tag_state(line) == (None, rm.ST_I)


def test_cluster_line_leaves_whole():
    # A supplied line goes onto the ring only once both beats have come from the cluster
    line = 0x40
    stop = rm.Stop(stop_id=11, pred_mode=2)
    stop.set_tag(line, 0, rm.ST_E)
    stop.ring_req(rm.pack_req(rm.RDS, line, 4, 6, leg=1, attached=1))
    command = rm.unpack_creq(stop.out["clu_out_snp"][0])
    assert command["op"] == rm.S_SHARE
    stop.clu_rsp(rm.pack_crsp(rm.SNOOP_ACK, command["tag"], beats=2))
    stop.clu_dat(rm.pack_cdat(7, command["tag"], 0, rm.K_SUPPLY))
    assert stop.out["ring_out_dat"] == []
    stop.clu_dat(rm.pack_cdat(8, command["tag"], 1, rm.K_SUPPLY))
    beats = [rm.unpack_dat(v) for v in stop.out["ring_out_dat"]]
    assert [(b["beat"], b["data"], b["dest"]) for b in beats] == [(0, 7, 4), (1, 8, 4)]
