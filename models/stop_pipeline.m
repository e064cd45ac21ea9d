-- Bayamo-RS request pipeline of one stop, cycle by cycle

const
  SKID: 2;
  EGRESS: 2;
  CREDITS: 3;
  QUEUE: 4;
  QUEUE_HOLD: 3;
  TRACKER: 2;
  MAX_AGE: 7;
  FORWARD_BOUND: 4;
  HELD_BOUND: 6;
  ARRIVALS: 4;
  FILLS: 1;
  RESENDS: 1;
  EVICTIONS: 0;

  FIX_TAG_BYPASS: true;
  FIX_FREE_SEARCH: true;
  FIX_JOIN_LOOKUP: true;
  FIX_JOIN_ENDS: true;
  FIX_FILL_HOLD: true;

type
  Line: 0..1;
  Way: 0..1;
  Row: 0..0;
  Bank: 0..1;
  TagState: enum { I, E };
  Kind: enum { ORDER, WB_HOME, SNOOP_X, SNOOP_HOME, SNOOP_OWN };
  LocalKind: enum { TAG_WRITE, RESEND, WB_CHECK, EVICT_CHECK };
  Age: 0..MAX_AGE;
  Entry: 0..TRACKER-1;
  Credit: 0..CREDITS;

  TagRow: array[Way] of TagState;

  Request: record
    kind: Kind;
    line: Line;
    held: boolean;
    probe: boolean;
  end;

  RingJob: record
    valid: boolean;
    kind: Kind;
    line: Line;
    held: boolean;
    probe: boolean;
  end;

  LocalOp: record
    valid: boolean;
    kind: LocalKind;
    line: Line;
  end;

  Update: record
    row: Row;
    value: TagRow;
  end;

var
  skid: array[0..SKID-1] of Request;
  skid_count: 0..SKID;
  stage_d: Request;
  d_valid: boolean;
  d_local: LocalOp;
  l1: RingJob;
  l1_local: LocalOp;
  l1_row: TagRow;
  l2: RingJob;
  l2_local: LocalOp;
  l2_row: TagRow;
  egress: array[0..EGRESS-1] of boolean;
  egress_count: 0..EGRESS;
  out_valid: boolean;
  out_probe: boolean;

  credits: Credit;
  return_early: boolean;
  return_late: boolean;

  tags: array[Row] of TagRow;
  golden: array[Row] of TagRow;
  queue: array[0..QUEUE-1] of Update;
  queue_count: 0..QUEUE;

  busy: array[Entry] of boolean;
  entry_line: array[Entry] of Line;
  free_next: 0..TRACKER;

  operation: LocalOp;
  cluster: array[Line] of boolean;
  lost: array[Line] of boolean;
  fill_granted: boolean;
  fill_line: Line;
  fills_left: 0..FILLS;
  resends_left: 0..RESENDS;
  evictions_left: 0..EVICTIONS;

  wb_pending: boolean;
  wb_line: Line;
  wb_stale: boolean;
  wb_checked: boolean;

  probe_live: boolean;
  probe_held: boolean;
  probe_age: Age;
  arrivals_left: 0..ARRIVALS;

-- Lines P (way 0) and Q (way 1) share one row of bank 0. Lookups of other lines leave bank 0 free.
-- The cluster starts with P in E and without Q.

function line_row(l: Line): Row;
begin
  return 0;
end;

function line_way(l: Line): Way;
begin
  if l = 1 then
    return 1;
  end;
  return 0;
end;

function row_bank(r: Row): Bank;
begin
  return 0;
end;

-- Request classes as stage I sees them

function ring_looks_up(k: Kind): boolean;
begin
  return k = SNOOP_X | k = SNOOP_HOME;
end;

function ring_leg(k: Kind): boolean;
begin
  return k = SNOOP_X | k = SNOOP_HOME | k = SNOOP_OWN;
end;

function ring_ends(k: Kind): boolean;
begin
  return k = SNOOP_HOME | k = WB_HOME;
end;

function ring_owes(k: Kind): boolean;
begin
  return k = ORDER | k = SNOOP_X | k = SNOOP_OWN;
end;

function local_looks_up(k: LocalKind): boolean;
begin
  return k != RESEND;
end;

function local_credit(k: LocalKind): boolean;
begin
  return k != TAG_WRITE;
end;

function is_check(k: LocalKind): boolean;
begin
  return k = WB_CHECK | k = EVICT_CHECK;
end;

function first_free(): 0..TRACKER;
begin
  for e: Entry do
    if !busy[e] then
      return e;
    end;
  end;
  return TRACKER;
end;

-- Requests and operations that can take an output slot

function requests_inside(): 0..SKID + EGRESS + 8;
var n: 0..SKID + EGRESS + 8;
begin
  n := skid_count + egress_count;
  if d_valid then n := n + 1; end;
  if d_local.valid & local_credit(d_local.kind) then n := n + 1; end;
  if l1.valid & (l1.held | l1.kind = SNOOP_HOME) then n := n + 1; end;
  if l2.valid & (l2.held | l2.kind = SNOOP_HOME) then n := n + 1; end;
  if l1_local.valid & is_check(l1_local.kind) then n := n + 1; end;
  if l2_local.valid & is_check(l2_local.kind) then n := n + 1; end;
  if out_valid then n := n + 1; end;
  return n;
end;

-- Credits that the stop owes back to stage E, one for each request that will take an
-- output place or give its credit back

function credits_owed(): 0..CREDITS + 8;
var n: 0..CREDITS + 8;
begin
  n := egress_count;
  if out_valid then n := n + 1; end;
  if return_early then n := n + 1; end;
  if return_late then n := n + 1; end;
  if d_valid & ring_owes(stage_d.kind) then n := n + 1; end;
  if d_local.valid & local_credit(d_local.kind) then n := n + 1; end;
  if l1.valid & l1.held then n := n + 1; end;
  if l2.valid & l2.held then n := n + 1; end;
  if l1_local.valid & is_check(l1_local.kind) then n := n + 1; end;
  if l2_local.valid & is_check(l2_local.kind) then n := n + 1; end;
  return n;
end;

-- A tag write of the line that has not passed L2 yet

function tag_write_pending(l: Line): boolean;
begin
  return (fill_granted & fill_line = l)
       | (operation.valid & operation.kind = TAG_WRITE & operation.line = l)
       | (d_local.valid & d_local.kind = TAG_WRITE & d_local.line = l)
       | (l1_local.valid & l1_local.kind = TAG_WRITE & l1_local.line = l)
       | (l2_local.valid & l2_local.kind = TAG_WRITE & l2_local.line = l);
end;

-- A cluster request of the line that has not been checked at L2 yet

function request_pending(l: Line): boolean;
begin
  return (operation.valid & is_check(operation.kind) & operation.line = l)
       | (d_local.valid & is_check(d_local.kind) & d_local.line = l)
       | (l1_local.valid & is_check(l1_local.kind) & l1_local.line = l)
       | (l2_local.valid & is_check(l2_local.kind) & l2_local.line = l);
end;

function arrival_line(a: 4..9): Line;
begin
  if a <= 7 then
    return (a - 4) / 2;
  end;
  return a - 8;
end;

function snoop_inside(l: Line): boolean;
var found: boolean;
begin
  found := false;
  for i: 0..SKID-1 do
    if i < skid_count then
      if ring_looks_up(skid[i].kind) & skid[i].line = l then found := true; end;
    end;
  end;
  if d_valid & ring_looks_up(stage_d.kind) & stage_d.line = l then found := true; end;
  if l1.valid & ring_looks_up(l1.kind) & l1.line = l then found := true; end;
  if l2.valid & ring_looks_up(l2.kind) & l2.line = l then found := true; end;
  return found;
end;

-- Newest row for a lookup at L2

function newest_row(base: TagRow; r: Row): TagRow;
var value: TagRow;
begin
  value := base;
  for i: 0..QUEUE-1 do
    if i < queue_count then
      if queue[i].row = r then
        value := queue[i].value;
      end;
    end;
  end;
  return value;
end;

-- A probe that meets contention is followed no further

procedure drop_probe();
begin
  for i: 0..SKID-1 do
    if i < skid_count then
      skid[i].probe := false;
    end;
  end;
  if d_valid then stage_d.probe := false; end;
  if l1.valid then l1.probe := false; end;
  if l2.valid then l2.probe := false; end;
  for i: 0..EGRESS-1 do
    if i < egress_count then
      egress[i] := false;
    end;
  end;
  out_probe := false;
  probe_live := false;
  probe_held := false;
  probe_age := 0;
end;

startstate
begin
  undefine skid;
  skid_count := 0;
  undefine stage_d;
  d_valid := false;
  undefine d_local;
  d_local.valid := false;
  undefine l1;
  l1.valid := false;
  undefine l1_local;
  l1_local.valid := false;
  undefine l1_row;
  undefine l2;
  l2.valid := false;
  undefine l2_local;
  l2_local.valid := false;
  undefine l2_row;
  undefine egress;
  egress_count := 0;
  out_valid := false;
  out_probe := false;
  credits := CREDITS;
  return_early := false;
  return_late := false;
  for r: Row do
    tags[r][0] := E;
    tags[r][1] := I;
    golden[r] := tags[r];
  end;
  undefine queue;
  queue_count := 0;
  for e: Entry do
    busy[e] := false;
    undefine entry_line[e];
  end;
  free_next := 0;
  undefine operation;
  operation.valid := false;
  cluster[0] := true;
  cluster[1] := false;
  lost[0] := false;
  lost[1] := false;
  fill_granted := false;
  undefine fill_line;
  fills_left := FILLS;
  resends_left := RESENDS;
  evictions_left := EVICTIONS;
  wb_pending := false;
  undefine wb_line;
  wb_stale := false;
  wb_checked := false;
  probe_live := false;
  probe_held := false;
  probe_age := 0;
  arrivals_left := ARRIVALS;
end;

-- One ring clock cycle
--   arrival: 0 none, 1..2 ordering-leg request of a line, 3 writeback of P for this home,
--     4..7 exclusive snoop passing (line, held), 8..9 exclusive snoop of a line back at its
--     home, 10 held snoop at its own requester
--   local: 0 none, 1 FILL_DONE puts the tag write into the operation register, 2 resend
--     to the register, 3..4 cluster writeback of a line, 5..6 cluster EVICT of a line,
--     7..8 fill data of a line reach the cluster, 9 writeback retires, 10 the operation
--     has been passed over too often and goes first
--   ack: 0..TRACKER-1 frees that entry, TRACKER none

ruleset arrival: 0..10; out_ready: boolean; local: 0..10; ack: 0..TRACKER do

  -- The home orders no other transaction of a line before the ACK of its fill, which
  -- follows the tag write into stage D, so no snoop of the line arrives before then and
  -- none is inside when the fill data reach the cluster.

  rule "cycle"
    (arrival != 0 -> (arrivals_left > 0 & skid_count < SKID))
    & (arrival >= 4 & arrival <= 9 -> !(fill_granted & fill_line = arrival_line(arrival))
                                       & !(operation.valid & operation.kind = TAG_WRITE
                                           & operation.line = arrival_line(arrival)))
    & (local >= 1 & local <= 8 -> !operation.valid)
    & (local = 1 -> fill_granted)
    & (local = 2 -> resends_left > 0)
    & (local >= 3 & local <= 6 -> evictions_left > 0)
    & (local >= 3 & local <= 4 -> cluster[local - 3] & !wb_pending
                                  & (FIX_FILL_HOLD -> !(fill_granted & fill_line = local - 3)))
    & (local >= 5 & local <= 6 -> cluster[local - 5]
                                  & (FIX_FILL_HOLD -> !(fill_granted & fill_line = local - 5)))
    & (local >= 7 & local <= 8 -> fills_left > 0 & !fill_granted & !cluster[local - 7]
                                  & !request_pending(local - 7) & !snoop_inside(local - 7)
                                  & !(arrival >= 4 & arrival <= 9 & arrival_line(arrival) = local - 7)
                                  & golden[line_row(local - 7)][line_way(local - 7)] = I)
    & (local = 9 -> wb_pending & wb_checked)
    & (local = 10 -> operation.valid & skid_count > 0)
    & (ack < TRACKER -> busy[ack])
  ==>
  var incoming: Request;
  var transfer: boolean;
  var out_load: boolean;
  var available: boolean;
  var queue_high: boolean;
  var queued_before: 0..QUEUE;
  var early: 0..TRACKER;
  var probe: boolean;
  var idle_input: boolean;
  var was_busy: boolean;
  var moved: boolean;
  var probe_left: boolean;
  var row: TagRow;
  var way: Way;
  var update: boolean;
  var update_row: Row;
  var update_value: TagRow;
  var held_ring: boolean;
  var held_local: boolean;
  var held_probe: boolean;
  var forward_ring: boolean;
  var forward_local: boolean;
  var forward_probe: boolean;
  var late_return: boolean;
  var early_return: boolean;
  var lookup_ring: boolean;
  var lookup_local: boolean;
  var read_bank: 0..2;
  var hit: boolean;
  var ordered: boolean;
  var next_l1: RingJob;
  var next_l1_local: LocalOp;
  var next_row: TagRow;
  var i_valid: boolean;
  var i_ready: boolean;
  var i_ends: boolean;
  var i_reads: boolean;
  var local_ready: boolean;
  var local_first: boolean;
  var i_through: boolean;
  var ring_take: boolean;
  var join_allowed: boolean;
  var local_join: boolean;
  var local_alone: boolean;
  var credit_want: boolean;
  var consumed: boolean;
  var credit_sum: 0..CREDITS + 3;
  begin
    queue_high := queue_count >= QUEUE_HOLD;
    queued_before := queue_count;
    transfer := out_valid & out_ready;
    out_load := !out_valid | out_ready;
    available := credits != 0 | transfer;
    early := first_free();
    probe := arrival != 0 & !probe_live & requests_inside() = 0;
    idle_input := out_ready & arrival = 0 & local = 0;
    was_busy := requests_inside() > 0 | queue_count > 0 | operation.valid
                | d_local.valid | l1_local.valid | l2_local.valid | l1.valid | l2.valid;
    moved := false;
    probe_left := false;
    local_first := local = 10;

    -- L2: compare, outcome and the one row update
    update := false;
    undefine update_row;
    undefine update_value;
    held_ring := false;
    held_local := false;
    held_probe := false;
    late_return := false;
    if l2.valid then
      if ring_looks_up(l2.kind) then
        row := newest_row(l2_row, line_row(l2.line));
        assert row = golden[line_row(l2.line)] "lookup compares against an old row";
        way := line_way(l2.line);
        if cluster[l2.line] then
          assert row[way] = E "snoop misses a line that the cluster holds";
        end;
        if row[way] = E then
          assert cluster[l2.line] | request_pending(l2.line) "snoop hits a stale tag";
          row[way] := I;
          update := true;
          update_row := line_row(l2.line);
          update_value := row;
          cluster[l2.line] := false;
          if request_pending(l2.line) then
            lost[l2.line] := true;
          end;
        end;
        if wb_pending & wb_line = l2.line & wb_checked then
          assert wb_stale "writeback escaped an exclusive snoop";
        end;
      end;
      if l2.held then
        held_ring := true;
        held_probe := l2.probe;
      end;
      moved := true;
    end;
    if l2_local.valid then
      row := newest_row(l2_row, line_row(l2_local.line));
      assert row = golden[line_row(l2_local.line)] "lookup compares against an old row";
      way := line_way(l2_local.line);
      assert !update "two tag updates in one cycle";
      switch l2_local.kind
      case TAG_WRITE:
        row[way] := E;
        update := true;
      case WB_CHECK:
        assert !tag_write_pending(l2_local.line) "writeback checked ahead of the tag write of its line";
        assert row[way] = E | lost[l2_local.line] "writeback check misses a line that the cluster held";
        wb_checked := true;
        if row[way] = E then
          row[way] := I;
          update := true;
          held_local := true;
        else
          wb_stale := true;
          late_return := true;
        end;
        lost[l2_local.line] := false;
      case EVICT_CHECK:
        assert !tag_write_pending(l2_local.line) "EVICT checked ahead of the tag write of its line";
        assert row[way] = E | lost[l2_local.line] "EVICT check misses a line that the cluster held";
        if row[way] = E then
          row[way] := I;
          update := true;
        end;
        late_return := true;
        lost[l2_local.line] := false;
      endswitch;
      if update then
        update_row := line_row(l2_local.line);
        update_value := row;
      end;
      moved := true;
    end;
    if update then
      golden[update_row] := update_value;
    end;
    assert !(held_ring & held_local) "two held requests leave L2 in one cycle";

    -- D: ring lane
    forward_ring := false;
    forward_probe := false;
    early_return := false;
    lookup_ring := false;
    undefine next_l1;
    next_l1.valid := false;
    if d_valid then
      switch stage_d.kind
      case ORDER, WB_HOME:
        hit := false;
        for e: Entry do
          if busy[e] & entry_line[e] = stage_d.line then
            hit := true;
          end;
        end;
        ordered := !hit & free_next < TRACKER;
        if ordered then
          assert !busy[free_next] "allocation into a busy tracker entry";
          busy[free_next] := true;
          entry_line[free_next] := stage_d.line;
        end;
        if stage_d.kind = ORDER then
          if ordered then
            forward_ring := true;
            forward_probe := stage_d.probe;
          else
            early_return := true;
          end;
        end;
      case SNOOP_X, SNOOP_HOME:
        if wb_pending & wb_line = stage_d.line then
          wb_stale := true;
        end;
        lookup_ring := true;
        next_l1.valid := true;
        next_l1.kind := stage_d.kind;
        next_l1.line := stage_d.line;
        next_l1.held := stage_d.kind = SNOOP_X & stage_d.held;
        next_l1.probe := next_l1.held & stage_d.probe;
        if stage_d.kind = SNOOP_X & !stage_d.held then
          forward_ring := true;
          forward_probe := stage_d.probe;
        end;
      case SNOOP_OWN:
        next_l1.valid := true;
        next_l1.kind := SNOOP_OWN;
        next_l1.line := stage_d.line;
        next_l1.held := true;
        next_l1.probe := stage_d.probe;
      endswitch;
      moved := true;
    end;

    -- D: local lane
    forward_local := false;
    lookup_local := false;
    undefine next_l1_local;
    next_l1_local.valid := false;
    if d_local.valid then
      if d_local.kind = RESEND then
        forward_local := true;
      else
        lookup_local := true;
        next_l1_local := d_local;
      end;
      moved := true;
    end;

    -- D: the one tag lookup port
    assert !(lookup_ring & lookup_local) "two tag lookups in one cycle";
    assert !(forward_ring & forward_local) "two forwarded requests in one cycle";
    read_bank := 2;
    undefine next_row;
    if lookup_ring then
      read_bank := row_bank(line_row(stage_d.line));
      next_row := tags[line_row(stage_d.line)];
    elsif lookup_local then
      read_bank := row_bank(line_row(d_local.line));
      next_row := tags[line_row(d_local.line)];
    end;

    -- Stage E and the output register
    assert egress_count + (forward_ring | forward_local ? 1 : 0) + (held_ring | held_local ? 1 : 0)
           <= EGRESS + (out_load ? 1 : 0) "stage E overflow";
    if transfer then
      if out_probe & probe_live then
        probe_left := true;
        if probe_held then
          assert probe_age + 1 <= HELD_BOUND "held request late without contention";
        else
          assert probe_age + 1 <= FORWARD_BOUND "forwarded request late without contention";
        end;
      end;
      out_valid := false;
      out_probe := false;
      moved := true;
    end;
    if out_load & egress_count > 0 then
      out_valid := true;
      out_probe := egress[0];
      for i: 0..EGRESS-2 do
        if i + 1 < egress_count then
          egress[i] := egress[i + 1];
        end;
      end;
      egress_count := egress_count - 1;
      undefine egress[egress_count];
      moved := true;
    end;
    if forward_ring | forward_local then
      egress[egress_count] := forward_probe;
      egress_count := egress_count + 1;
    end;
    if held_ring | held_local then
      egress[egress_count] := held_probe;
      egress_count := egress_count + 1;
    end;

    -- L1 to L2, D to L1
    if l1.valid | l1_local.valid then
      moved := true;
    end;
    l2 := l1;
    l2_local := l1_local;
    l2_row := l1_row;
    l1 := next_l1;
    l1_local := next_l1_local;
    l1_row := next_row;

    -- tracker free search for the next cycle
    if ack < TRACKER then
      busy[ack] := false;
      undefine entry_line[ack];
    end;
    if FIX_FREE_SEARCH then
      free_next := first_free();
    else
      free_next := early;
    end;

    -- tag update queue writes a bank that D does not read, then takes the new update
    if queued_before > 0 then
      if row_bank(queue[0].row) != read_bank then
        tags[queue[0].row] := queue[0].value;
        if FIX_TAG_BYPASS then
          if (l1.valid & ring_looks_up(l1.kind)) | l1_local.valid then
            if line_row(l1_local.valid ? l1_local.line : l1.line) = queue[0].row then
              l1_row := queue[0].value;
            end;
          end;
          if (l2.valid & ring_looks_up(l2.kind)) | l2_local.valid then
            if line_row(l2_local.valid ? l2_local.line : l2.line) = queue[0].row then
              l2_row := queue[0].value;
            end;
          end;
        end;
        for i: 0..QUEUE-2 do
          if i + 1 < queue_count then
            queue[i] := queue[i + 1];
          end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
        moved := true;
      end;
    end;
    if update then
      assert queue_count < QUEUE "tag update queue overflow";
      queue[queue_count].row := update_row;
      queue[queue_count].value := update_value;
      queue_count := queue_count + 1;
    end;

    -- Admission into the two lanes of stage D
    i_valid := skid_count > 0;
    i_ends := false;
    i_reads := false;
    i_ready := true;
    if i_valid then
      i_ends := ring_ends(skid[0].kind);
      i_reads := ring_looks_up(skid[0].kind);
      i_ready := !(ring_leg(skid[0].kind) & queue_high);
    end;
    local_ready := operation.valid;
    if operation.valid then
      local_ready := !(local_looks_up(operation.kind) & queue_high);
    end;
    i_through := i_valid & !(local_first & operation.valid & local_ready);
    ring_take := i_through & i_ready & (i_ends | available);
    join_allowed := operation.valid & local_ready;
    if operation.valid then
      if FIX_JOIN_LOOKUP then
        join_allowed := join_allowed & !(local_looks_up(operation.kind) & i_reads);
      end;
      if FIX_JOIN_ENDS then
        join_allowed := join_allowed & (!local_credit(operation.kind) | i_ends);
      end;
    end;
    local_join := ring_take & join_allowed;
    local_alone := !i_through & operation.valid & local_ready;
    if operation.valid then
      local_join := local_join & (!local_credit(operation.kind) | available);
      local_alone := local_alone & (!local_credit(operation.kind) | available);
    end;
    if i_through then
      credit_want := i_ready & (!i_ends | (join_allowed & local_credit(operation.kind)));
    else
      credit_want := operation.valid & local_ready;
      if operation.valid then
        credit_want := credit_want & local_credit(operation.kind);
      end;
    end;
    consumed := credit_want & available;

    undefine stage_d;
    d_valid := false;
    if ring_take then
      stage_d := skid[0];
      d_valid := true;
      for i: 0..SKID-2 do
        skid[i] := skid[i + 1];
      end;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
      moved := true;
    end;
    undefine d_local;
    d_local.valid := false;
    if local_join | local_alone then
      d_local := operation;
      if operation.kind = WB_CHECK then
        wb_pending := true;
        wb_line := operation.line;
        wb_stale := false;
        wb_checked := false;
      end;
      undefine operation;
      operation.valid := false;
      moved := true;
    end;

    -- Credits. A credit is free again in the cycle in which its request leaves O, and a
    -- credit given back at D or L2 is free a cycle later.
    assert !consumed | credits > 0 | transfer "credit count below zero";
    credit_sum := credits + (transfer ? 1 : 0) + (return_early ? 1 : 0) + (return_late ? 1 : 0);
    if consumed then
      credit_sum := credit_sum - 1;
    end;
    assert credit_sum <= CREDITS "more credits than stage E places";
    credits := credit_sum;
    return_early := early_return;
    return_late := late_return;

    -- Local request table and cluster
    switch local
    case 1:
      operation.valid := true;
      operation.kind := TAG_WRITE;
      operation.line := fill_line;
      fill_granted := false;
      undefine fill_line;
    case 2:
      operation.valid := true;
      operation.kind := RESEND;
      undefine operation.line;
      resends_left := resends_left - 1;
    case 3, 4:
      operation.valid := true;
      operation.kind := WB_CHECK;
      operation.line := local - 3;
      -- a snoop took the line in this cycle, after the cluster had sent the request
      lost[local - 3] := !cluster[local - 3];
      cluster[local - 3] := false;
      evictions_left := evictions_left - 1;
    case 5, 6:
      operation.valid := true;
      operation.kind := EVICT_CHECK;
      operation.line := local - 5;
      lost[local - 5] := !cluster[local - 5];
      cluster[local - 5] := false;
      evictions_left := evictions_left - 1;
    case 7, 8:
      fill_granted := true;
      fill_line := local - 7;
      cluster[local - 7] := true;
      fills_left := fills_left - 1;
    case 9:
      wb_pending := false;
      undefine wb_line;
      wb_stale := false;
      wb_checked := false;
    else
    endswitch;

    -- ring input
    if arrival != 0 then
      incoming.probe := probe;
      incoming.held := false;
      if arrival <= 2 then
        incoming.kind := ORDER;
        incoming.line := arrival - 1;
      elsif arrival = 3 then
        incoming.kind := WB_HOME;
        incoming.line := 0;
      elsif arrival <= 7 then
        incoming.kind := SNOOP_X;
        incoming.line := (arrival - 4) / 2;
        incoming.held := (arrival - 4) % 2 = 1;
      elsif arrival <= 9 then
        incoming.kind := SNOOP_HOME;
        incoming.line := arrival - 8;
      else
        incoming.kind := SNOOP_OWN;
        incoming.line := 0;
        incoming.held := true;
      end;
      skid[skid_count] := incoming;
      skid_count := skid_count + 1;
      arrivals_left := arrivals_left - 1;
      if probe then
        probe_live := true;
        probe_held := incoming.held;
        probe_age := 0;
      end;
    end;

    -- probe bookkeeping
    if probe_live & !(probe & arrival != 0) then
      if probe_left | !out_ready | requests_inside() > 1 | queue_high | local_first | probe_age = MAX_AGE then
        drop_probe();
      else
        probe_age := probe_age + 1;
      end;
    end;

    -- progress with the output ready and no new input
    if idle_input & was_busy then
      assert moved "pipeline stalls with the output ready";
    end;
  end;

endruleset;

invariant "tags plus queue equal the newest rows"
  forall r: Row do
    (forall i: 0..QUEUE-1 do i < queue_count -> queue[i].row != r end) -> tags[r] = golden[r]
  end;

invariant "every credit is free or owed by one request"
  credits + credits_owed() = CREDITS;
