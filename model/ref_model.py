"""Transaction-level reference model of one Bayamo-RS stop.

The model takes the flits that enter the stop, in the order in which they are
taken, and gives the flits that the stop must send, following doc/interface.rst.
It knows no cycles, so where the specification leaves the order free it
compares outputs per channel as multisets.
"""

from collections import Counter, defaultdict
import sys

STOPS = 24

# Ring request opcodes
RDS, RDX, UPG, WB = 1, 2, 3, 4
# Ring response opcodes
REC, RETRY, GNT_S, GNT_E, GNT_U, WB_GO, WB_DROP, ACK, ACK_W, NODATA, WR_DONE, NODATA_HOME = \
    range(1, 13)
# Cluster request opcodes
C_RDS, C_RDX, C_UPG, C_WB, C_EVICT = 1, 2, 3, 4, 5
# Snoop and memory command opcodes
S_INV, S_SHARE, S_TAKE, S_WBBUF, S_MEM_RD, S_MEM_WR = 1, 2, 3, 4, 5, 6
# Cluster responses and completions
SNOOP_ACK, FILL_DONE, MEM_ACK = 1, 2, 3
GRANT, WB_DONE = 1, 2
# Data kinds
K_FILL, K_SUPPLY, K_MEM_RD, K_MEM_WR = 0, 1, 2, 3
# Line states
ST_I, ST_S, ST_E, ST_O = 0, 1, 2, 3


def home_of(line):
    return 8 * ((line >> 3) % 3) + ((line & 7) ^ ((line >> 3) & 7))


def predictor_index(line):
    return (line & 0xFF) ^ ((line >> 8) & 0xFF)


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# Flit packing

def pack_req(op, line, stop, tag, retry=0, leg=0, attached=0, record=0, stale=0):
    return (op << 60) | (line << 22) | (stop << 17) | (tag << 13) | (retry << 11) \
        | (leg << 10) | (attached << 9) | (record << 1) | stale


def unpack_req(v):
    return dict(op=bits(v, 63, 60), line=bits(v, 59, 22), stop=bits(v, 21, 17),
                tag=bits(v, 16, 13), retry=bits(v, 12, 11), leg=bits(v, 10, 10),
                attached=bits(v, 9, 9), record=bits(v, 8, 1), stale=bits(v, 0, 0))


def pack_rsp(op, stop, tag=0, index=0, record=0, source=0):
    return (op << 28) | (stop << 23) | (tag << 19) | (index << 13) | (record << 5) | source


def unpack_rsp(v):
    return dict(op=bits(v, 31, 28), stop=bits(v, 27, 23), tag=bits(v, 22, 19),
                index=bits(v, 18, 13), record=bits(v, 12, 5), source=bits(v, 4, 0))


def pack_dat(data, dest, tag, beat, source, write):
    return (data << 16) | (dest << 11) | (tag << 7) | (beat << 6) | (source << 1) | write


def unpack_dat(v):
    return dict(data=v >> 16, dest=bits(v, 15, 11), tag=bits(v, 10, 7), beat=bits(v, 6, 6),
                source=bits(v, 5, 1), write=bits(v, 0, 0))


def pack_creq(op, line, tag):
    return (op << 43) | (line << 5) | tag


def unpack_creq(v):
    return dict(op=bits(v, 45, 43), line=bits(v, 42, 5), tag=bits(v, 4, 0))


def pack_crsp(op, tag, way=0, state=0, beats=0):
    return (op << 21) | (tag << 16) | (way << 13) | (state << 11) | (beats << 9)


def unpack_crsp(v):
    return dict(op=bits(v, 23, 21), tag=bits(v, 20, 16), way=bits(v, 15, 13),
                state=bits(v, 12, 11), beats=bits(v, 10, 9))


def pack_cdat(data, tag, beat, kind):
    return (data << 8) | (tag << 3) | (beat << 2) | kind


def unpack_cdat(v):
    return dict(data=v >> 8, tag=bits(v, 7, 3), beat=bits(v, 2, 2), kind=bits(v, 1, 0))


# Outcome record

def pack_record(supplied=0, supplier=0, shared=0, wbhit=0):
    return (supplied << 7) | (supplier << 2) | (shared << 1) | wbhit


def merge_record(a, b):
    """Merge two records: one supplier at most, shared and writeback hit ORed."""
    supplied = (a >> 7) | (b >> 7)
    supplier = bits(a, 6, 2) if a >> 7 else bits(b, 6, 2)
    return pack_record(supplied & 1, supplier if supplied else 0,
                       (bits(a, 1, 1) | bits(b, 1, 1)), (a | b) & 1)


class TrackerEntry:
    def __init__(self):
        self.active = False
        self.reserved = False
        self.line = 0
        self.op = 0
        self.stop = 0
        self.tag = 0
        self.waiting = set()
        self.reserved_stop = 0
        self.record = None
        self.own_done = False
        self.supplied = False
        self.wait_write = False
        self.write_beats = {}


class LocalEntry:
    def __init__(self, op, line, cluster_tag):
        self.op = op
        self.line = line
        self.cluster_tag = cluster_tag
        self.retry = 0
        self.stale = False
        self.orphan = False
        self.lost = False
        self.nodata = False
        self.granted = None
        self.index = 0
        self.record = 0
        self.beats = {}
        self.filled = False


class Stop:
    """One stop. Outputs are appended to self.out[channel] as packed payloads."""

    def __init__(self, stop_id=0, tracker_depth=32, pred_mode=0, enable=1):
        self.stop_id = stop_id
        self.enable = enable
        self.pred_mode = pred_mode
        self.hold = False
        self.link_up = True
        self.tracker = [TrackerEntry() for _ in range(tracker_depth)]
        self.local = [None] * 16
        self.tags = defaultdict(lambda: [(0, ST_I)] * 8)
        self.predictor = [0] * 256
        self.pending_records = {}
        self.commands = {}
        self.next_command = 0
        self.snoops_unanswered = 0
        self.grants_waiting = []
        self.errors = Counter()
        self.out = defaultdict(list)

    # Helpers

    def emit(self, channel, value):
        self.out[channel].append(value)

    def tag_state(self, line):
        row = self.tags[(line & 1, (line >> 1) & 0xFF)]
        for way, (tag, state) in enumerate(row):
            if state != ST_I and tag == line >> 9:
                return way, state
        return None, ST_I

    def set_tag(self, line, way, state):
        key = (line & 1, (line >> 1) & 0xFF)
        row = list(self.tags[key])
        row[way] = (line >> 9, state)
        self.tags[key] = row

    def command(self, op, line, answer):
        index = self.next_command
        self.next_command = (self.next_command + 1) % 32
        self.commands[index] = dict(op=op, line=line, **answer)
        if op in (S_INV, S_SHARE, S_TAKE, S_WBBUF):
            self.snoops_unanswered += 1
        self.emit("clu_out_snp", pack_creq(op, line, index))
        return index

    def pending_writeback(self, line):
        for entry in self.local:
            if entry and entry.op == WB and entry.line == line and not entry.stale:
                return entry
        return None

    # Ring request input

    def ring_req(self, value):
        f = unpack_req(value)
        if not self.enable:
            self.emit("ring_out_req", value)
            return
        home = home_of(f["line"])
        if f["leg"] == 0:
            if home != self.stop_id:
                self.emit("ring_out_req", value)
            else:
                self.order(f)
            return
        if home == self.stop_id:
            self.end_snoop_leg(f)
            return
        outcome = self.snoop(f)
        self.pass_snoop_leg(f, outcome)

    def snoop(self, f):
        """Look a snoop-leg request up here; return this stop's record."""
        line, op = f["line"], f["op"]
        if f["stop"] == self.stop_id:
            return self.writeback_check(f)
        way, state = self.tag_state(line)
        record = 0
        index = predictor_index(line)
        supplied = False
        if state == ST_I:
            record = self.writeback_check(f)
            supplied = bool(record >> 7)
        elif op == RDS:
            if state == ST_S:
                record = pack_record(shared=1)
            else:
                self.set_tag(line, way, ST_O)
                self.command(S_SHARE, line, dict(dest=f["stop"], tag=f["tag"], write=0))
                record = pack_record(1, self.stop_id, 1, 0)
                supplied = True
        elif op == RDX:
            self.set_tag(line, way, ST_I)
            if state == ST_S:
                self.command(S_INV, line, dict(dest=f["stop"], tag=f["tag"], write=0))
            else:
                self.command(S_TAKE, line, dict(dest=f["stop"], tag=f["tag"], write=0))
                record = pack_record(1, self.stop_id, 0, 0)
                supplied = True
        elif op == UPG:
            self.set_tag(line, way, ST_I)
            if state == ST_S:
                self.command(S_INV, line, dict(dest=f["stop"], tag=f["tag"], write=0))
            else:
                self.command(S_TAKE, line, dict(dest=f["stop"], tag=f["tag"], write=0))
                record = pack_record(1, self.stop_id, 0, 0)
                supplied = True
        if op in (RDX, UPG):
            for entry in self.local:
                if entry and entry.op == UPG and entry.line == line and entry.granted is None:
                    entry.lost = True
        count = self.predictor[index]
        self.predictor[index] = min(3, count + 1) if supplied else max(0, count - 1)
        return record

    def writeback_check(self, f):
        entry = self.pending_writeback(f["line"])
        if entry is None:
            return 0
        if f["op"] in (RDX, UPG):
            entry.stale = True
        self.command(S_WBBUF, f["line"], dict(dest=f["stop"], tag=f["tag"], write=0))
        return pack_record(1, self.stop_id, 0, 1)

    def hold_for_lookup(self, f):
        if not f["attached"] or f["stop"] == self.stop_id:
            return False
        if self.pred_mode == 1:
            return False
        if self.pred_mode == 2:
            return True
        return self.predictor[predictor_index(f["line"])] >= 2

    def pass_snoop_leg(self, f, outcome):
        if f["stop"] == self.stop_id and f["op"] == UPG:
            entry = self.local[f["tag"]]
            if entry is not None and entry.lost:
                f = dict(f, op=RDX)
                entry.op = RDX
        held = self.hold_for_lookup(f) if f["stop"] != self.stop_id else bool(f["attached"])
        key = (f["stop"], f["tag"])
        if f["attached"] and held:
            out = dict(f, record=merge_record(f["record"], outcome))
            self.emit("ring_out_req", pack_req(**out))
        elif f["attached"]:
            out = dict(f, attached=0, record=0)
            self.emit("ring_out_req", pack_req(**out))
            record = merge_record(f["record"], outcome)
            self.emit("ring_out_rsp", pack_rsp(REC, f["stop"], f["tag"], 0, record, self.stop_id))
        else:
            self.emit("ring_out_req", pack_req(**f))
            self.pending_records[key] = outcome

    # Home

    def order(self, f):
        line = f["line"]
        if f["op"] == WB and f["stale"]:
            self.emit("ring_out_rsp", pack_rsp(WB_DROP, f["stop"], f["tag"], 0, 0, self.stop_id))
            for index, entry in enumerate(self.tracker):
                if (entry.active or entry.reserved) and entry.line == line:
                    entry.waiting.discard(f["stop"])
                    if entry.reserved and not entry.active and entry.reserved_stop == f["stop"]:
                        entry.stop = f["stop"]
                        self.free(index)
            return
        if self.hold or not self.link_up:
            for entry in self.tracker:
                if (entry.active or entry.reserved) and entry.line == line:
                    entry.waiting.add(f["stop"])
            self.retry(f)
            return
        for index, entry in enumerate(self.tracker):
            if (entry.active or entry.reserved) and entry.line == line:
                if entry.reserved and not entry.active and entry.reserved_stop == f["stop"]:
                    self.start(index, f)
                else:
                    entry.waiting.add(f["stop"])
                    self.retry(f)
                return
        for index, entry in enumerate(self.tracker):
            if not entry.active and not entry.reserved:
                self.start(index, f)
                return
        self.retry(f)

    def retry(self, f):
        self.emit("ring_out_rsp", pack_rsp(RETRY, f["stop"], f["tag"], 0, 0, self.stop_id))

    def start(self, index, f):
        entry = self.tracker[index]
        entry.active = True
        entry.reserved = False
        entry.line = f["line"]
        entry.op = f["op"]
        entry.stop = f["stop"]
        entry.tag = f["tag"]
        entry.record = None
        entry.own_done = False
        entry.supplied = False
        entry.wait_write = False
        entry.write_beats = {}
        if f["op"] == WB:
            entry.wait_write = True
            self.emit("ring_out_rsp", pack_rsp(WB_GO, f["stop"], f["tag"], index, 0, self.stop_id))
        else:
            out = dict(f, leg=1, attached=1, record=0, stale=0)
            self.emit("ring_out_req", pack_req(**out))

    def entry_for(self, stop, tag):
        for index, entry in enumerate(self.tracker):
            if entry.active and entry.stop == stop and entry.tag == tag:
                return index, entry
        raise AssertionError(f"no tracker entry for stop {stop} tag {tag}")

    def end_snoop_leg(self, f):
        outcome = self.snoop(f)
        index, entry = self.entry_for(f["stop"], f["tag"])
        entry.own_done = True
        if f["attached"]:
            entry.record = merge_record(f["record"], outcome)
            self.grant(index, entry)
        else:
            self.pending_records[(f["stop"], f["tag"])] = outcome

    def grant(self, index, entry):
        record = entry.record
        supplied = bool(record >> 7)
        shared = bool(record & 2)
        entry.supplied = supplied
        if entry.op == UPG and not supplied:
            op = GNT_U
        elif entry.op == RDS and (supplied or shared):
            op = GNT_S
        else:
            op = GNT_E
        self.emit("ring_out_rsp", pack_rsp(op, entry.stop, entry.tag, index, record, self.stop_id))
        if op != GNT_U and not supplied:
            self.command(S_MEM_RD, entry.line, dict(dest=entry.stop, tag=entry.tag, write=0))

    def free(self, index):
        entry = self.tracker[index]
        entry.active = False
        if entry.waiting:
            winner = entry.stop
            for step in range(1, STOPS + 1):
                candidate = (winner + step) % STOPS
                if candidate in entry.waiting:
                    entry.waiting.discard(candidate)
                    entry.reserved = True
                    entry.reserved_stop = candidate
                    return
        entry.reserved = False

    # Ring response input

    def ring_rsp(self, value):
        f = unpack_rsp(value)
        if not self.enable:
            self.emit("ring_out_rsp", value)
            return
        op = f["op"]
        if op == REC:
            key = (f["stop"], f["tag"])
            own = self.pending_records.pop(key)
            record = merge_record(f["record"], own)
            try:
                index, entry = self.entry_for(f["stop"], f["tag"])
            except AssertionError:
                entry = None
            if entry is not None and entry.own_done and home_of(entry.line) == self.stop_id:
                entry.record = record
                self.grant(index, entry)
            else:
                self.emit("ring_out_rsp", pack_rsp(REC, f["stop"], f["tag"], 0, record, self.stop_id))
            return
        if f["stop"] != self.stop_id:
            self.emit("ring_out_rsp", value)
            return
        if op in (RETRY, GNT_S, GNT_E, GNT_U, WB_GO, WB_DROP, WR_DONE):
            self.local_response(f)
        elif op in (ACK, ACK_W):
            entry = self.tracker[f["index"]]
            if op == ACK:
                self.free(f["index"])
            else:
                entry.wait_write = True
                self.try_home_write(f["index"])
        elif op == NODATA_HOME:
            self.home_nodata(f)
        elif op == NODATA:
            self.local_nodata(f)


    def home_nodata(self, f):
        index = f["index"]
        entry = self.tracker[index]
        if f["record"] & 1:
            self.emit("ring_out_rsp", pack_rsp(WR_DONE, entry.stop, entry.tag, index, 0,
                                               self.stop_id))
            self.free(index)
        else:
            self.command(S_MEM_RD, entry.line, dict(dest=entry.stop, tag=entry.tag, write=0))

    def local_nodata(self, f):
        entry = self.local[f["tag"]]
        entry.nodata = True
        self.forward_nodata(f["tag"])

    def forward_nodata(self, tag):
        entry = self.local[tag]
        if entry.nodata and entry.granted is not None:
            entry.nodata = False
            self.emit("ring_out_rsp", pack_rsp(NODATA_HOME, home_of(entry.line), tag, entry.index,
                                               0, self.stop_id))

    def local_response(self, f):
        entry = self.local[f["tag"]]
        op = f["op"]
        if op == RETRY:
            entry.retry = min(3, entry.retry + 1)
            self.send_local(f["tag"])
        elif op == WB_GO:
            entry.index = f["index"]
            if entry.stale or entry.orphan:
                self.emit("ring_out_rsp", pack_rsp(NODATA_HOME, home_of(entry.line), f["tag"],
                                                   f["index"], 1, self.stop_id))
            else:
                self.command(S_WBBUF, entry.line, dict(dest=home_of(entry.line), tag=f["tag"],
                                                       write=1))
        elif op == WR_DONE:
            self.local[f["tag"]] = None
        elif op == WB_DROP:
            self.emit("clu_out_cmp", pack_crsp(WB_DONE, entry.cluster_tag))
            self.local[f["tag"]] = None
        else:
            entry.granted = op
            entry.index = f["index"]
            entry.record = f["record"]
            self.forward_nodata(f["tag"])
            self.try_complete(f["tag"])

    def send_local(self, tag):
        entry = self.local[tag]
        if entry.op == UPG and entry.lost:
            entry.op = RDX
        self.emit("ring_out_req", pack_req(entry.op, entry.line, self.stop_id, tag, entry.retry,
                                           0, 0, 0, int(entry.stale)))

    def try_complete(self, tag):
        entry = self.local[tag]
        if entry.granted is None:
            return
        needs_data = entry.granted != GNT_U
        if needs_data and len(entry.beats) < 2:
            return
        if entry.orphan:
            home = home_of(entry.line)
            if entry.record >> 7:
                for beat in (0, 1):
                    self.emit("ring_out_dat", pack_dat(entry.beats[beat], home, tag, beat,
                                                       self.stop_id, 1))
                self.emit("ring_out_rsp", pack_rsp(ACK_W, home, tag, entry.index, 0, self.stop_id))
                entry.granted = None
                return
            self.emit("ring_out_rsp", pack_rsp(ACK, home, tag, entry.index, 0, self.stop_id))
            self.local[tag] = None
            return
        state = ST_S if entry.granted == GNT_S else ST_E
        self.emit("clu_out_cmp", pack_crsp(GRANT, entry.cluster_tag, 0, state, 2 if needs_data else 0))

    # Ring data input

    def ring_dat(self, value):
        f = unpack_dat(value)
        if not self.enable or f["dest"] != self.stop_id:
            self.emit("ring_out_dat", value)
            return
        if f["write"]:
            index, entry = self.entry_for(f["source"], f["tag"])
            entry.write_beats[f["beat"]] = f["data"]
            self.try_home_write(index)
        else:
            entry = self.local[f["tag"]]
            entry.beats[f["beat"]] = f["data"]
            if not entry.orphan:
                self.emit("clu_out_dat", pack_cdat(f["data"], entry.cluster_tag, f["beat"], K_FILL))
            self.try_complete(f["tag"])

    def try_home_write(self, index):
        entry = self.tracker[index]
        if entry.wait_write and len(entry.write_beats) == 2:
            command = self.command(S_MEM_WR, entry.line, dict(index=index))
            for beat in (0, 1):
                self.emit("clu_out_dat", pack_cdat(entry.write_beats[beat], command, beat, K_MEM_WR))
            entry.write_beats = {}
            entry.wait_write = False

    # Cluster inputs

    def clu_req(self, value):
        # Cluster inputs are taken in the order of the cluster's ports, so a FILL_DONE sent
        # before this request has already written its tag, as the stop guarantees
        f = unpack_creq(value)
        op, line = f["op"], f["line"]
        way, state = self.tag_state(line)
        if op == C_EVICT:
            if way is not None:
                self.set_tag(line, way, ST_I)
            return
        if op == C_WB:
            if state not in (ST_E, ST_O):
                self.emit("clu_out_cmp", pack_crsp(WB_DONE, f["tag"]))
                return
            self.set_tag(line, way, ST_I)
        tag = self.local.index(None)
        ring_op = {C_RDS: RDS, C_RDX: RDX, C_UPG: UPG, C_WB: WB}[op]
        if ring_op == UPG and state not in (ST_S, ST_O):
            ring_op = RDX
        entry = LocalEntry(ring_op, line, f["tag"])
        self.local[tag] = entry
        self.send_local(tag)

    def clu_rsp(self, value):
        f = unpack_crsp(value)
        if f["op"] == SNOOP_ACK:
            self.snoops_unanswered -= 1
        elif f["op"] == FILL_DONE:
            for tag, entry in enumerate(self.local):
                if entry and entry.cluster_tag == f["tag"] and entry.granted:
                    self.set_tag(entry.line, f["way"], f["state"])
                    home = home_of(entry.line)
                    self.emit("ring_out_rsp", pack_rsp(ACK, home, tag, entry.index, 0, self.stop_id))
                    self.local[tag] = None
                    return
            raise AssertionError("FILL_DONE without a granted request")
        elif f["op"] == MEM_ACK:
            command = self.commands.pop(f["tag"])
            entry = self.tracker[command["index"]]
            self.emit("ring_out_rsp", pack_rsp(WR_DONE, entry.stop, entry.tag, command["index"], 0,
                                               self.stop_id))
            self.free(command["index"])

    def clu_dat(self, value):
        # A line leaves whole: beat 0 is kept until beat 1 of the same command has come
        f = unpack_cdat(value)
        command = self.commands[f["tag"]]
        source = self.stop_id
        if f["beat"] == 0:
            command["first_beat"] = f["data"]
            return
        if "first_beat" not in command:
            raise AssertionError("beat 1 from the cluster without its beat 0")
        for beat, data in ((0, command.pop("first_beat")), (1, f["data"])):
            self.emit("ring_out_dat", pack_dat(data, command["dest"], command["tag"], beat,
                                               source, command["write"]))
        if f["beat"] == 1:
            self.commands.pop(f["tag"])
            if command["write"]:
                entry = self.local[command["tag"]]
                self.emit("clu_out_cmp", pack_crsp(WB_DONE, entry.cluster_tag))


# Trace replay

INPUTS = {
    "ring_in_req": Stop.ring_req, "ring_in_rsp": Stop.ring_rsp, "ring_in_dat": Stop.ring_dat,
    "clu_in_req": Stop.clu_req, "clu_in_rsp": Stop.clu_rsp, "clu_in_dat": Stop.clu_dat,
}
OUTPUTS = ("ring_out_req", "ring_out_rsp", "ring_out_dat", "clu_out_snp", "clu_out_cmp",
           "clu_out_dat")

# Command indexes are the stop's own choice, so they are masked before comparing
MASKS = {"clu_out_snp": ~0x1F, "clu_out_dat": ~(0x1F << 3)}


def replay(lines, stop=None):
    """Replay a bench trace; return (model outputs, design outputs) per channel."""
    stop = stop or Stop(enable=0)
    seen = defaultdict(list)
    for text in lines:
        words = text.split()
        if not words:
            continue
        if words[0] == "CFG" and words[2] == "W" and int(words[3], 16) == 1:
            value = int(words[4], 16)
            stop.stop_id = value & 0x1F
            stop.enable = (value >> 8) & 1
            stop.pred_mode = (value >> 9) & 3
            stop.hold = bool((value >> 12) & 1)
        if words[0] != "XFER":
            continue
        channel, value = words[2], int(words[3], 16)
        if channel in INPUTS:
            INPUTS[channel](stop, value)
        else:
            seen[channel].append(value)
    return stop.out, seen


def compare(model, design):
    faults = []
    for channel in OUTPUTS:
        mask = MASKS.get(channel, -1)
        expected = Counter(v & mask for v in model.get(channel, []))
        got = Counter(v & mask for v in design.get(channel, []))
        for value, count in (expected - got).items():
            faults.append(f"{channel}: missing {value:x} x{count}")
        for value, count in (got - expected).items():
            faults.append(f"{channel}: unexpected {value:x} x{count}")
    return faults


def main(argv):
    if len(argv) != 2:
        print("usage: ref_model.py TRACE")
        return 2
    with open(argv[1]) as trace:
        model, design = replay(trace)
    faults = compare(model, design)
    for fault in faults[:40]:
        print(fault)
    print(f"{0 if faults else 1} passed, {1 if faults else 0} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
