-- Bayamo-RS ring message protocol, smallest colliding size

const
  STOPS: 3;
  HOME: 0;
  LINES: 2;
  TRACKER: 2;
  LRT_DEPTH: 1;
  RING_SLOTS: 1;
  RECORD_SLOTS: 1;
  LINK_DEPTH: 3;
  MEM_DEPTH: 3;
  MAX_VALUE: 1;
  MAX_RETRY: 3;
  DRAIN_RESET: false;
  ORPHAN_RESET: false;
  READER_WRITER: false;

  FIX_WB_OWNER: true;
  FIX_STALE_WB: true;
  FIX_STALE_GO: true;
  FIX_ENTRY_CHECK: true;
  FIX_S_INV: true;
  FIX_CMP_ORDER: true;
  FIX_DATA_SOURCE: true;
  FIX_HOLD_RETRY: true;
  FIX_ORPHAN_WB: true;
  FIX_NODATA_PATH: true;
  FIX_TAG_REUSE: true;
  STEPPING_B: false;

type
  Stop: 0..STOPS-1;
  Cluster: 1..STOPS-1;
  Hop: 1..STOPS;
  Line: scalarset(LINES);
  Entry: scalarset(TRACKER);
  Tag: 0..LRT_DEPTH-1;
  Value: 0..MAX_VALUE;
  Retry: 0..MAX_RETRY;

  Op: enum { RDS, RDX, UPG, WB };
  TagState: enum { I, S, E, O };
  RingRsp: enum { R_NONE, R_RETRY, R_GNT_S, R_GNT_E, R_GNT_U, R_WB_GO, R_WB_DROP, R_WR_DONE };
  HomeRsp: enum { H_NONE, H_ACK, H_ACK_W, H_NODATA };
  TrackerState: enum { T_FREE, T_SNOOP, T_FINAL, T_WB_DATA, T_ACK_W, T_MEM_WR, T_RESERVED };
  LinkKind: enum { K_INV, K_SHARE, K_TAKE, K_WBBUF, K_GNT_S, K_GNT_E, K_GNT_U, K_WB_DONE };
  MemKind: enum { M_RD, M_WR };
  Decision: enum { D_RETRY, D_RESERVED, D_OVERRIDE, D_FREE };

  LrtEntry: record
    busy: boolean;
    op: Op;
    line: Line;
    retry: Retry;
    stale: boolean;
    lost: boolean;
    orphan: boolean;
    awaiting_write: boolean;
    sending: boolean;
    in_ring: boolean;
    at: Stop;
    flit_stale: boolean;
    entry: Entry;
    response: RingRsp;
    supplied: boolean;
    no_data: boolean;
    has_data: boolean;
    data: Value;
    data_line: Line;
  end;

  TrackerEntry: record
    state: TrackerState;
    line: Line;
    op: Op;
    requester: Stop;
    tag: Tag;
    waiting: array[Stop] of boolean;
    reserved: Stop;
    hop: Hop;
    in_ring: boolean;
    attached: boolean;
    record_hop: Hop;
    looked: array[Stop] of boolean;
    supplied: boolean;
    shared: boolean;
    no_data: boolean;
    home_in: HomeRsp;
  end;

  LinkItem: record
    kind: LinkKind;
    line: Line;
    dest: Stop;
    tag: Tag;
    data: Value;
  end;

  MemItem: record
    kind: MemKind;
    line: Line;
    data: Value;
    data_line: Line;
    dest: Stop;
    tag: Tag;
    has_entry: boolean;
    entry: Entry;
    held: boolean;
  end;

  ClusterReq: record
    valid: boolean;
    op: Op;
    line: Line;
  end;

  WriteData: record
    valid: boolean;
    data: Value;
    data_line: Line;
  end;

var
  tags: array[Stop] of array[Line] of TagState;
  lrt: array[Stop] of array[Tag] of LrtEntry;
  tracker: array[Entry] of TrackerEntry;
  write_data: array[Stop] of array[Tag] of WriteData;
  posted_write: array[Stop] of WriteData;

  l2: array[Stop] of array[Line] of TagState;
  l2_data: array[Stop] of array[Line] of Value;
  wb_valid: array[Stop] of array[Line] of boolean;
  wb_data: array[Stop] of array[Line] of Value;
  pending: array[Stop] of array[Line] of boolean;
  cluster_req: array[Stop] of ClusterReq;
  link: array[Stop] of array[0..LINK_DEPTH-1] of LinkItem;
  link_count: array[Stop] of 0..LINK_DEPTH;

  mem: array[Line] of Value;
  mem_queue: array[0..MEM_DEPTH-1] of MemItem;
  mem_count: 0..MEM_DEPTH;

  latest: array[Line] of Value;
  poisoned: array[Line] of boolean;
  hold: boolean;
  drained: boolean;
  home_reset_done: boolean;
  orphan_reset_done: boolean;

-- Ring helpers

function next_stop(s: Stop): Stop;
begin
  return (s + 1) % STOPS;
end;

function hop_stop(h: Hop): Stop;
begin
  return (HOME + h) % STOPS;
end;

function stop_hop(s: Stop): Hop;
begin
  if s = HOME then
    return STOPS;
  end;
  return (s - HOME + STOPS) % STOPS;
end;

function exclusive(op: Op): boolean;
begin
  return op = RDX | op = UPG;
end;

function ring_count(p: Stop): 0..STOPS * LRT_DEPTH + TRACKER;
var n: 0..STOPS * LRT_DEPTH + TRACKER;
begin
  n := 0;
  for s: Stop do
    for t: Tag do
      if lrt[s][t].busy & lrt[s][t].in_ring & lrt[s][t].at = p then
        n := n + 1;
      end;
    end;
  end;
  for e: Entry do
    if tracker[e].state = T_SNOOP & tracker[e].in_ring & hop_stop(tracker[e].hop) = p then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A record slot is held from the request's acceptance until the record leaves.
function slot_count(k: Stop): 0..TRACKER;
var n: 0..TRACKER;
begin
  n := 0;
  if k != HOME then
    for e: Entry do
      if tracker[e].state = T_SNOOP & tracker[e].hop >= stop_hop(k) & tracker[e].record_hop <= stop_hop(k) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function can_accept(p: Stop; snoop_leg: boolean): boolean;
begin
  if ring_count(p) >= RING_SLOTS then
    return false;
  end;
  if snoop_leg & p != HOME & slot_count(p) >= RECORD_SLOTS then
    return false;
  end;
  return true;
end;

function invalidation_queued(c: Stop; l: Line): boolean;
begin
  for i: 0..LINK_DEPTH-1 do
    if i < link_count[c] then
      if (link[c][i].kind = K_INV | link[c][i].kind = K_TAKE) & link[c][i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function tracker_idle(): boolean;
begin
  for e: Entry do
    if tracker[e].state != T_FREE & tracker[e].state != T_RESERVED then
      return false;
    end;
  end;
  return true;
end;

-- Home order decision

function order_decision(s: Stop; t: Tag): Decision;
var l: Line;
begin
  l := lrt[s][t].line;
  if FIX_HOLD_RETRY & hold then
    return D_RETRY;
  end;
  for e: Entry do
    if tracker[e].state != T_FREE & tracker[e].line = l then
      if tracker[e].state = T_RESERVED & tracker[e].reserved = s then
        return D_RESERVED;
      end;
      if STEPPING_B & tracker[e].state = T_RESERVED & lrt[s][t].retry = MAX_RETRY then
        return D_OVERRIDE;
      end;
      return D_RETRY;
    end;
  end;
  for e: Entry do
    if tracker[e].state = T_FREE then
      return D_FREE;
    end;
  end;
  return D_RETRY;
end;

-- Queues

procedure link_push(c: Stop; k: LinkKind; l: Line; d: Stop; t: Tag; v: Value);
begin
  assert link_count[c] < LINK_DEPTH "cluster link queue overflow";
  link[c][link_count[c]].kind := k;
  link[c][link_count[c]].line := l;
  link[c][link_count[c]].dest := d;
  link[c][link_count[c]].tag := t;
  link[c][link_count[c]].data := v;
  link_count[c] := link_count[c] + 1;
end;

procedure link_pop(c: Stop; i: 0..LINK_DEPTH-1);
begin
  for j: 0..LINK_DEPTH-2 do
    if j >= i & j + 1 < link_count[c] then
      link[c][j] := link[c][j + 1];
    end;
  end;
  link_count[c] := link_count[c] - 1;
  undefine link[c][link_count[c]];
end;

procedure mem_read(l: Line; d: Stop; t: Tag);
begin
  assert mem_count < MEM_DEPTH "memory command queue overflow";
  mem_queue[mem_count].kind := M_RD;
  mem_queue[mem_count].line := l;
  mem_queue[mem_count].dest := d;
  mem_queue[mem_count].tag := t;
  mem_queue[mem_count].has_entry := false;
  mem_queue[mem_count].held := hold & !FIX_HOLD_RETRY;
  mem_count := mem_count + 1;
end;

procedure mem_write(l: Line; v: Value; vl: Line);
begin
  assert mem_count < MEM_DEPTH "memory command queue overflow";
  mem_queue[mem_count].kind := M_WR;
  mem_queue[mem_count].line := l;
  mem_queue[mem_count].data := v;
  mem_queue[mem_count].data_line := vl;
  mem_queue[mem_count].has_entry := false;
  mem_queue[mem_count].held := hold & !FIX_HOLD_RETRY;
  mem_count := mem_count + 1;
end;

procedure mem_pop();
begin
  for j: 0..MEM_DEPTH-2 do
    if j + 1 < mem_count then
      mem_queue[j] := mem_queue[j + 1];
    end;
  end;
  mem_count := mem_count - 1;
  undefine mem_queue[mem_count];
end;

procedure deliver_data(d: Stop; t: Tag; v: Value; l: Line);
begin
  assert lrt[d][t].busy & lrt[d][t].op != WB & !lrt[d][t].has_data "data for a requester that expects none";
  lrt[d][t].has_data := true;
  lrt[d][t].data := v;
  lrt[d][t].data_line := l;
end;

-- Tracker entry release with rotating reservation

procedure complete(e: Entry);
var w: Stop;
var found: boolean;
begin
  found := false;
  w := tracker[e].requester;
  for i: 1..STOPS do
    if !found & tracker[e].waiting[(tracker[e].requester + i) % STOPS] then
      w := (tracker[e].requester + i) % STOPS;
      found := true;
    end;
  end;
  if found then
    tracker[e].waiting[w] := false;
    tracker[e].state := T_RESERVED;
    tracker[e].reserved := w;
    undefine tracker[e].op;
    undefine tracker[e].requester;
    undefine tracker[e].tag;
    undefine tracker[e].hop;
    undefine tracker[e].in_ring;
    undefine tracker[e].attached;
    undefine tracker[e].record_hop;
    undefine tracker[e].looked;
    undefine tracker[e].supplied;
    undefine tracker[e].shared;
    undefine tracker[e].no_data;
    tracker[e].home_in := H_NONE;
  else
    undefine tracker[e];
    tracker[e].state := T_FREE;
  end;
end;

procedure free_lrt(s: Stop; t: Tag);
begin
  undefine lrt[s][t];
  lrt[s][t].busy := false;
end;

-- Snoop lookup at one stop

procedure lookup(k: Stop; e: Entry);
var l: Line;
var r: Stop;
var t: Tag;
var op: Op;
begin
  l := tracker[e].line;
  r := tracker[e].requester;
  t := tracker[e].tag;
  op := tracker[e].op;
  tracker[e].looked[k] := true;

  if k = HOME then
    return;
  end;

  if k = r then
    if op = UPG & lrt[r][t].lost then
      tracker[e].op := RDX;
    end;
    return;
  end;

  for u: Tag do
    if lrt[k][u].busy & lrt[k][u].line = l then
      if lrt[k][u].op = UPG & exclusive(op) then
        lrt[k][u].lost := true;
      end;
    end;
  end;

  switch tags[k][l]
  case I:
    for u: Tag do
      if FIX_WB_OWNER & lrt[k][u].busy & lrt[k][u].line = l & lrt[k][u].op = WB & !lrt[k][u].stale & !lrt[k][u].orphan & !lrt[k][u].awaiting_write then
        link_push(k, K_WBBUF, l, r, t, 0);
        tracker[e].supplied := true;
        if exclusive(op) then
          if FIX_STALE_WB then
            lrt[k][u].stale := true;
          end;
        else
          tracker[e].shared := true;
        end;
      end;
    end;
  case S:
    if exclusive(op) then
      tags[k][l] := I;
      if FIX_S_INV then
        link_push(k, K_INV, l, r, t, 0);
      end;
    else
      tracker[e].shared := true;
    end;
  case E, O:
    tracker[e].supplied := true;
    if exclusive(op) then
      link_push(k, K_TAKE, l, r, t, 0);
      tags[k][l] := I;
    else
      link_push(k, K_SHARE, l, r, t, 0);
      tags[k][l] := O;
      tracker[e].shared := true;
    end;
  endswitch;
end;

-- Start

startstate
begin
  for s: Stop do
    for l: Line do
      tags[s][l] := I;
      l2[s][l] := I;
      undefine l2_data[s][l];
      wb_valid[s][l] := false;
      undefine wb_data[s][l];
      pending[s][l] := false;
    end;
    for t: Tag do
      undefine lrt[s][t];
      lrt[s][t].busy := false;
      write_data[s][t].valid := false;
      undefine write_data[s][t].data;
      undefine write_data[s][t].data_line;
    end;
    posted_write[s].valid := false;
    undefine posted_write[s].data;
    undefine posted_write[s].data_line;
    undefine cluster_req[s];
    cluster_req[s].valid := false;
    undefine link[s];
    link_count[s] := 0;
  end;
  for e: Entry do
    undefine tracker[e];
    tracker[e].state := T_FREE;
  end;
  for l: Line do
    mem[l] := 0;
    latest[l] := 0;
    poisoned[l] := false;
  end;
  undefine mem_queue;
  mem_count := 0;
  hold := false;
  drained := false;
  home_reset_done := false;
  orphan_reset_done := false;
end;

-- Cluster cores and L2

ruleset c: Cluster; l: Line do

  rule "core read miss"
    (READER_WRITER -> c = 1)
    & l2[c][l] = I & !pending[c][l] & !wb_valid[c][l] & !cluster_req[c].valid
  ==>
  begin
    cluster_req[c].valid := true;
    cluster_req[c].op := RDS;
    cluster_req[c].line := l;
    pending[c][l] := true;
  end;

  rule "core write miss"
    (READER_WRITER -> c = 2)
    & l2[c][l] != E & !pending[c][l] & !wb_valid[c][l] & !cluster_req[c].valid
  ==>
  begin
    cluster_req[c].valid := true;
    if l2[c][l] = I then
      cluster_req[c].op := RDX;
    else
      cluster_req[c].op := UPG;
    end;
    cluster_req[c].line := l;
    pending[c][l] := true;
  end;

  rule "core write hit"
    l2[c][l] = E & latest[l] < MAX_VALUE
  ==>
  begin
    l2_data[c][l] := latest[l] + 1;
    latest[l] := latest[l] + 1;
  end;

  rule "evict dirty line"
    (l2[c][l] = E | l2[c][l] = O) & !pending[c][l] & !cluster_req[c].valid
  ==>
  begin
    wb_valid[c][l] := true;
    wb_data[c][l] := l2_data[c][l];
    l2[c][l] := I;
    undefine l2_data[c][l];
    cluster_req[c].valid := true;
    cluster_req[c].op := WB;
    cluster_req[c].line := l;
    pending[c][l] := true;
  end;

endruleset;

-- Cluster takes snoops and completions

ruleset c: Cluster; i: 0..LINK_DEPTH-1 do

  rule "cluster takes link item"
    i < link_count[c]
    & (FIX_CMP_ORDER -> i = 0)
    & (!FIX_CMP_ORDER ->
         forall j: 0..LINK_DEPTH-1 do
           j < i -> ((link[c][j].kind = K_INV | link[c][j].kind = K_SHARE | link[c][j].kind = K_TAKE | link[c][j].kind = K_WBBUF)
                     != (link[c][i].kind = K_INV | link[c][i].kind = K_SHARE | link[c][i].kind = K_TAKE | link[c][i].kind = K_WBBUF))
                    & link[c][j].line != link[c][i].line
         end)
  ==>
  var item: LinkItem;
  begin
    item := link[c][i];

    -- completion overtaking an older invalidation
    if item.kind = K_GNT_S | item.kind = K_GNT_E | item.kind = K_GNT_U | item.kind = K_WB_DONE then
      for j: 0..LINK_DEPTH-1 do
        if j < i then
          if (link[c][j].kind = K_INV | link[c][j].kind = K_TAKE) & l2[c][link[c][j].line] != I & !poisoned[link[c][j].line] then
            assert l2_data[c][link[c][j].line] = latest[link[c][j].line] "completion overtook the invalidation of a stale copy";
          end;
        end;
      end;
    end;

    switch item.kind
    case K_INV:
      assert l2[c][item.line] = S "invalidation of a line the L2 does not hold shared";
      l2[c][item.line] := I;
      undefine l2_data[c][item.line];
    case K_SHARE, K_TAKE:
      if l2[c][item.line] = E | l2[c][item.line] = O then
        deliver_data(item.dest, item.tag, l2_data[c][item.line], item.line);
        if item.kind = K_TAKE then
          l2[c][item.line] := I;
          undefine l2_data[c][item.line];
        else
          l2[c][item.line] := O;
        end;
      else
        assert l2[c][item.line] = I & wb_valid[c][item.line] "supply snoop finds no owner copy";
        deliver_data(item.dest, item.tag, wb_data[c][item.line], item.line);
      end;
    case K_WBBUF:
      assert wb_valid[c][item.line] "writeback buffer snoop finds no buffer";
      deliver_data(item.dest, item.tag, wb_data[c][item.line], item.line);
    case K_GNT_S, K_GNT_E:
      assert pending[c][item.line] "fill without a request";
      if item.kind = K_GNT_S then
        l2[c][item.line] := S;
      else
        l2[c][item.line] := E;
      end;
      l2_data[c][item.line] := item.data;
      pending[c][item.line] := false;
    case K_GNT_U:
      assert pending[c][item.line] "upgrade grant without a request";
      assert l2[c][item.line] = S | l2[c][item.line] = O "upgrade granted without data to a cluster that lost its copy";
      l2[c][item.line] := E;
      pending[c][item.line] := false;
    case K_WB_DONE:
      assert wb_valid[c][item.line] & pending[c][item.line] "writeback done without a writeback";
      wb_valid[c][item.line] := false;
      undefine wb_data[c][item.line];
      pending[c][item.line] := false;
    endswitch;

    link_pop(c, i);
  end;

endruleset;

-- Stop takes a cluster request into the local request table

ruleset c: Cluster; t: Tag do

  rule "enter local request table"
    cluster_req[c].valid & !lrt[c][t].busy
  ==>
  var l: Line;
  begin
    l := cluster_req[c].line;
    lrt[c][t].busy := true;
    lrt[c][t].op := cluster_req[c].op;
    lrt[c][t].line := l;
    lrt[c][t].retry := 0;
    lrt[c][t].stale := false;
    lrt[c][t].lost := false;
    lrt[c][t].orphan := false;
    lrt[c][t].awaiting_write := false;
    lrt[c][t].sending := true;
    lrt[c][t].in_ring := false;
    lrt[c][t].response := R_NONE;
    lrt[c][t].supplied := false;
    lrt[c][t].no_data := false;
    lrt[c][t].has_data := false;
    if cluster_req[c].op = WB then
      if FIX_ENTRY_CHECK & tags[c][l] != E & tags[c][l] != O then
        lrt[c][t].stale := true;
      end;
      tags[c][l] := I;
    end;
    if cluster_req[c].op = UPG then
      if FIX_ENTRY_CHECK & tags[c][l] != S & tags[c][l] != O then
        lrt[c][t].lost := true;
      end;
    end;
    undefine cluster_req[c];
    cluster_req[c].valid := false;
  end;

endruleset;

-- Ordering leg

ruleset s: Cluster; t: Tag do

  rule "inject request"
    lrt[s][t].busy & lrt[s][t].sending
    & can_accept(next_stop(s), false)
    & ring_count(s) < RING_SLOTS
  ==>
  begin
    if lrt[s][t].op = UPG & lrt[s][t].lost then
      lrt[s][t].op := RDX;
    end;
    lrt[s][t].sending := false;
    lrt[s][t].in_ring := true;
    lrt[s][t].at := next_stop(s);
    lrt[s][t].flit_stale := lrt[s][t].stale;
  end;

  rule "pass request toward home"
    lrt[s][t].busy & lrt[s][t].in_ring & lrt[s][t].at != HOME
    & can_accept(next_stop(lrt[s][t].at), false)
  ==>
  begin
    lrt[s][t].at := next_stop(lrt[s][t].at);
  end;

  rule "home orders or retries"
    lrt[s][t].busy & lrt[s][t].in_ring & lrt[s][t].at = HOME
    & !(order_decision(s, t) != D_RETRY & lrt[s][t].op != WB & !can_accept(hop_stop(1), true))
  ==>
  var l: Line;
  var decision: Decision;
  var hit: Entry;
  var have_hit: boolean;
  begin
    l := lrt[s][t].line;
    decision := order_decision(s, t);
    have_hit := false;
    for e: Entry do
      if tracker[e].state != T_FREE & tracker[e].line = l then
        hit := e;
        have_hit := true;
      end;
    end;
    if decision = D_FREE then
      for e: Entry do
        if !have_hit & tracker[e].state = T_FREE then
          hit := e;
          have_hit := true;
        end;
      end;
    end;

    lrt[s][t].in_ring := false;
    undefine lrt[s][t].at;

    if decision = D_RETRY then
      lrt[s][t].response := R_RETRY;
      if have_hit then
        if !(tracker[hit].state = T_RESERVED & tracker[hit].reserved = s) then
          tracker[hit].waiting[s] := true;
        end;
      end;
      return;
    end;

    if decision = D_FREE then
      tracker[hit].line := l;
      for x: Stop do
        tracker[hit].waiting[x] := false;
      end;
    end;
    if decision = D_OVERRIDE then
      tracker[hit].waiting[tracker[hit].reserved] := true;
      tracker[hit].waiting[s] := false;
    end;

    tracker[hit].op := lrt[s][t].op;
    tracker[hit].requester := s;
    tracker[hit].tag := t;
    undefine tracker[hit].reserved;
    tracker[hit].home_in := H_NONE;
    lrt[s][t].entry := hit;
    if lrt[s][t].op = WB then
      if lrt[s][t].flit_stale then
        lrt[s][t].response := R_WB_DROP;
        complete(hit);
      else
        lrt[s][t].response := R_WB_GO;
        tracker[hit].state := T_WB_DATA;
      end;
    else
      tracker[hit].state := T_SNOOP;
      tracker[hit].hop := 1;
      tracker[hit].in_ring := true;
      tracker[hit].attached := true;
      tracker[hit].record_hop := 1;
      for x: Stop do
        tracker[hit].looked[x] := false;
      end;
      tracker[hit].supplied := false;
      tracker[hit].shared := false;
      tracker[hit].no_data := false;
    end;
  end;

endruleset;

-- Snoop leg

ruleset e: Entry; k: Stop do

  rule "snoop lookup"
    tracker[e].state = T_SNOOP & k != HOME & link_count[k] < LINK_DEPTH
    & stop_hop(k) <= tracker[e].hop & !tracker[e].looked[k]
  ==>
  begin
    lookup(k, e);
  end;

endruleset;

ruleset e: Entry do

  rule "snoop request moves on"
    tracker[e].state = T_SNOOP & tracker[e].in_ring & tracker[e].hop < STOPS
    & can_accept(hop_stop(tracker[e].hop + 1), true)
  ==>
  begin
    if tracker[e].attached & !tracker[e].looked[hop_stop(tracker[e].hop)] then
      tracker[e].attached := false;
    end;
    tracker[e].hop := tracker[e].hop + 1;
    if tracker[e].attached then
      tracker[e].record_hop := tracker[e].hop;
    end;
  end;

  rule "home absorbs snoop request"
    tracker[e].state = T_SNOOP & tracker[e].in_ring & tracker[e].hop = STOPS
  ==>
  begin
    tracker[e].in_ring := false;
  end;

  rule "record moves on"
    tracker[e].state = T_SNOOP & !tracker[e].attached
    & tracker[e].record_hop < STOPS
    & tracker[e].looked[hop_stop(tracker[e].record_hop)]
    & tracker[e].hop > tracker[e].record_hop
  ==>
  begin
    tracker[e].record_hop := tracker[e].record_hop + 1;
  end;

  rule "home completes snoop leg"
    tracker[e].state = T_SNOOP & !tracker[e].in_ring & tracker[e].hop = STOPS
    & tracker[e].record_hop = STOPS
  ==>
  var r: Stop;
  var t: Tag;
  var op: Op;
  begin
    lookup(HOME, e);
    for k: Stop do
      assert tracker[e].looked[k] "record complete before every lookup";
    end;
    r := tracker[e].requester;
    t := tracker[e].tag;
    op := tracker[e].op;
    assert lrt[r][t].busy & lrt[r][t].response = R_NONE "final response without a waiting requester";
    lrt[r][t].supplied := tracker[e].supplied;
    if op = RDS then
      if tracker[e].shared then
        lrt[r][t].response := R_GNT_S;
      else
        lrt[r][t].response := R_GNT_E;
      end;
    elsif op = RDX | tracker[e].supplied then
      lrt[r][t].response := R_GNT_E;
    else
      lrt[r][t].response := R_GNT_U;
    end;
    if op != UPG | tracker[e].supplied then
      if !tracker[e].supplied | tracker[e].no_data then
        mem_read(tracker[e].line, r, t);
      end;
    end;
    tracker[e].state := T_FINAL;
    undefine tracker[e].hop;
    undefine tracker[e].in_ring;
    undefine tracker[e].attached;
    undefine tracker[e].record_hop;
    undefine tracker[e].looked;
  end;

  rule "home takes response"
    tracker[e].state != T_FREE & tracker[e].home_in != H_NONE
  ==>
  begin
    switch tracker[e].home_in
    case H_ACK:
      assert tracker[e].state = T_FINAL "acknowledgement for an entry not waiting";
      complete(e);
    case H_ACK_W:
      assert tracker[e].state = T_FINAL "acknowledgement for an entry not waiting";
      tracker[e].state := T_ACK_W;
      tracker[e].home_in := H_NONE;
    case H_NODATA:
      if tracker[e].state = T_WB_DATA then
        if FIX_TAG_REUSE then
          lrt[tracker[e].requester][tracker[e].tag].response := R_WR_DONE;
        end;
        complete(e);
      elsif tracker[e].state = T_SNOOP then
        tracker[e].no_data := true;
        tracker[e].home_in := H_NONE;
      else
        assert tracker[e].state = T_FINAL "no-data response for an entry not waiting";
        mem_read(tracker[e].line, tracker[e].requester, tracker[e].tag);
        tracker[e].home_in := H_NONE;
      end;
    endswitch;
  end;

endruleset;

-- Requester takes its response

ruleset s: Cluster; t: Tag do

  rule "requester takes retry"
    lrt[s][t].busy & lrt[s][t].response = R_RETRY
  ==>
  begin
    lrt[s][t].response := R_NONE;
    if STEPPING_B & lrt[s][t].retry < MAX_RETRY then
      lrt[s][t].retry := lrt[s][t].retry + 1;
    end;
    lrt[s][t].sending := true;
    undefine lrt[s][t].flit_stale;
  end;

  rule "requester takes writeback answer"
    lrt[s][t].busy & (lrt[s][t].response = R_WB_GO | lrt[s][t].response = R_WB_DROP)
    & link_count[s] < LINK_DEPTH
  ==>
  var e: Entry;
  var l: Line;
  begin
    e := lrt[s][t].entry;
    l := lrt[s][t].line;
    if lrt[s][t].response = R_WB_GO then
      if lrt[s][t].stale & (FIX_STALE_GO | !wb_valid[s][l]) then
        tracker[e].home_in := H_NODATA;
        if FIX_TAG_REUSE then
          lrt[s][t].response := R_NONE;
          lrt[s][t].awaiting_write := true;
          return;
        end;
      else
        assert wb_valid[s][l] "writeback go without buffered data";
        write_data[s][t].valid := true;
        write_data[s][t].data := wb_data[s][l];
        write_data[s][t].data_line := l;
        if FIX_TAG_REUSE then
          lrt[s][t].response := R_NONE;
          lrt[s][t].awaiting_write := true;
          return;
        end;
      end;
    end;
    if !lrt[s][t].orphan then
      link_push(s, K_WB_DONE, l, s, t, 0);
    end;
    free_lrt(s, t);
  end;

  rule "requester takes write done"
    lrt[s][t].busy & lrt[s][t].response = R_WR_DONE
    & link_count[s] < LINK_DEPTH
  ==>
  begin
    assert lrt[s][t].awaiting_write "write done without a write";
    if !lrt[s][t].orphan & lrt[s][t].op = WB then
      link_push(s, K_WB_DONE, lrt[s][t].line, s, t, 0);
    end;
    free_lrt(s, t);
  end;

  rule "requester passes no-data to home"
    lrt[s][t].busy & lrt[s][t].no_data & !lrt[s][t].has_data
    & (lrt[s][t].response = R_GNT_S | lrt[s][t].response = R_GNT_E | lrt[s][t].response = R_GNT_U)
  ==>
  begin
    assert tracker[lrt[s][t].entry].home_in = H_NONE "two responses to one entry";
    tracker[lrt[s][t].entry].home_in := H_NODATA;
    lrt[s][t].no_data := false;
  end;

  rule "requester completes"
    lrt[s][t].busy
    & (lrt[s][t].response = R_GNT_S | lrt[s][t].response = R_GNT_E | lrt[s][t].response = R_GNT_U)
    & (lrt[s][t].response = R_GNT_U | lrt[s][t].has_data)
    & link_count[s] < LINK_DEPTH
  ==>
  var e: Entry;
  var l: Line;
  begin
    e := lrt[s][t].entry;
    l := lrt[s][t].line;
    if lrt[s][t].has_data then
      assert lrt[s][t].data_line = l "fill carries another line";
      if !poisoned[l] then
        assert lrt[s][t].data = latest[l] "read returns stale data";
      end;
    end;

    if lrt[s][t].orphan then
      if lrt[s][t].supplied & lrt[s][t].response = R_GNT_E & lrt[s][t].has_data then
        if FIX_ORPHAN_WB then
          tracker[e].home_in := H_ACK_W;
          write_data[s][t].valid := true;
          write_data[s][t].data := lrt[s][t].data;
          write_data[s][t].data_line := l;
          if FIX_TAG_REUSE then
            lrt[s][t].response := R_NONE;
            lrt[s][t].awaiting_write := true;
            return;
          end;
        else
          tracker[e].home_in := H_ACK;
          posted_write[s].valid := true;
          posted_write[s].data := lrt[s][t].data;
          posted_write[s].data_line := l;
        end;
      else
        tracker[e].home_in := H_ACK;
      end;
    else
      switch lrt[s][t].response
      case R_GNT_S:
        tags[s][l] := S;
        link_push(s, K_GNT_S, l, s, t, lrt[s][t].data);
      case R_GNT_E:
        tags[s][l] := E;
        link_push(s, K_GNT_E, l, s, t, lrt[s][t].data);
      case R_GNT_U:
        tags[s][l] := E;
        link_push(s, K_GNT_U, l, s, t, 0);
      endswitch;
      tracker[e].home_in := H_ACK;
    end;
    free_lrt(s, t);
  end;

endruleset;

-- Write data reaches the home

ruleset s: Cluster; t: Tag; e: Entry do

  rule "home takes write data"
    write_data[s][t].valid
    & (tracker[e].state = T_WB_DATA | tracker[e].state = T_ACK_W)
    & tracker[e].tag = t
    & (FIX_DATA_SOURCE -> tracker[e].requester = s)
  ==>
  begin
    mem_write(tracker[e].line, write_data[s][t].data, write_data[s][t].data_line);
    mem_queue[mem_count - 1].has_entry := true;
    mem_queue[mem_count - 1].entry := e;
    tracker[e].state := T_MEM_WR;
    write_data[s][t].valid := false;
    undefine write_data[s][t].data;
    undefine write_data[s][t].data_line;
  end;

endruleset;

ruleset s: Cluster do

  rule "home takes posted write"
    posted_write[s].valid
  ==>
  begin
    mem_write(posted_write[s].data_line, posted_write[s].data, posted_write[s].data_line);
    posted_write[s].valid := false;
    undefine posted_write[s].data;
    undefine posted_write[s].data_line;
  end;

endruleset;

-- Home cluster serves memory

rule "memory command"
  mem_count > 0 & !mem_queue[0].held
==>
var item: MemItem;
begin
  item := mem_queue[0];
  if item.kind = M_RD then
    deliver_data(item.dest, item.tag, mem[item.line], item.line);
  else
    assert item.data_line = item.line "memory write carries another line";
    if !poisoned[item.line] then
      assert item.data = latest[item.line] "stale data written to memory";
    end;
    mem[item.line] := item.data;
    if item.has_entry then
      assert tracker[item.entry].state = T_MEM_WR "memory write for an entry not waiting";
      if FIX_TAG_REUSE then
        assert lrt[tracker[item.entry].requester][tracker[item.entry].tag].awaiting_write "write done for a requester not waiting";
        lrt[tracker[item.entry].requester][tracker[item.entry].tag].response := R_WR_DONE;
      end;
      complete(item.entry);
    end;
  end;
  mem_pop();
end;

-- Drained reset of the home cluster

rule "set hold"
  DRAIN_RESET & !hold & !home_reset_done
==>
begin
  hold := true;
end;

rule "report drained"
  hold & !drained & mem_count = 0
  & (FIX_HOLD_RETRY -> tracker_idle())
==>
begin
  drained := true;
end;

rule "reset home cluster"
  drained
==>
begin
  for i: 0..MEM_DEPTH-1 do
    if i < mem_count then
      assert mem_queue[i].kind != M_WR "memory write lost in a drained reset";
    end;
  end;
  for i: 0..MEM_DEPTH-1 do
    if i < mem_count then
      mem_queue[i].held := false;
    end;
  end;
  hold := false;
  drained := false;
  home_reset_done := true;
end;

-- Cluster reset without drain

ruleset c: Cluster do

  rule "reset cluster without drain"
    ORPHAN_RESET & !orphan_reset_done & c = 1
  ==>
  var e: Entry;
  begin
    orphan_reset_done := true;

    for l: Line do
      if tags[c][l] = E | tags[c][l] = O | l2[c][l] = E | l2[c][l] = O | wb_valid[c][l] then
        poisoned[l] := true;
      end;
      l2[c][l] := I;
      undefine l2_data[c][l];
      wb_valid[c][l] := false;
      undefine wb_data[c][l];
      pending[c][l] := false;
      tags[c][l] := I;
    end;
    undefine cluster_req[c];
    cluster_req[c].valid := false;

    -- dirty data lost with the link queue
    for i: 0..LINK_DEPTH-1 do
      if i < link_count[c] then
        if link[c][i].kind = K_GNT_E then
          poisoned[link[c][i].line] := true;
        end;
      end;
    end;

    -- answer owed supply snoops
    for i: 0..LINK_DEPTH-1 do
      if i < link_count[c] then
        if link[c][i].kind = K_SHARE | link[c][i].kind = K_TAKE | link[c][i].kind = K_WBBUF then
          if FIX_NODATA_PATH then
            assert lrt[link[c][i].dest][link[c][i].tag].busy "no-data response without a requester";
            lrt[link[c][i].dest][link[c][i].tag].no_data := true;
          else
            for x: Entry do
              if tracker[x].state != T_FREE & tracker[x].state != T_RESERVED then
                if tracker[x].requester = link[c][i].dest & tracker[x].tag = link[c][i].tag then
                  assert tracker[x].home_in = H_NONE "no-data response matches two entries";
                  tracker[x].home_in := H_NODATA;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
    undefine link[c];
    link_count[c] := 0;

    for t: Tag do
      if lrt[c][t].busy then
        lrt[c][t].orphan := true;
        if lrt[c][t].op = WB then
          lrt[c][t].stale := true;
        end;
      end;
    end;
  end;

endruleset;

-- Properties

invariant "single writer in the L2s"
  forall l: Line do
    forall a: Cluster do
      forall b: Cluster do
        (a != b & l2[a][l] = E) -> (l2[b][l] = I | invalidation_queued(b, l))
      end
    end
  end;

invariant "single owner in the snoop tags"
  forall l: Line do
    forall a: Stop do
      forall b: Stop do
        (a != b & (tags[a][l] = E | tags[a][l] = O)) -> (tags[b][l] = I | (tags[a][l] = O & tags[b][l] = S))
      end
    end
  end;

invariant "every valid copy is current or being invalidated"
  forall l: Line do
    forall c: Cluster do
      (l2[c][l] != I & !poisoned[l]) -> (l2_data[c][l] = latest[l] | invalidation_queued(c, l))
    end
  end;

invariant "ring buffers within bounds"
  forall p: Stop do
    ring_count(p) <= RING_SLOTS & slot_count(p) <= RECORD_SLOTS
  end;

liveness "every transaction can complete"
  tracker_idle() & mem_count = 0
  & forall s: Stop do
      forall t: Tag do
        !lrt[s][t].busy
      end
    end;
