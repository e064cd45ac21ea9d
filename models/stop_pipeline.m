-- Bayamo-RS request pipeline of one stop, cycle by cycle

const
  SKID: 2;
  EGRESS: 2;
  QUEUE: 4;
  QUEUE_HOLD: 3;
  TRACKER: 2;
  MAX_AGE: 7;
  FORWARD_BOUND: 4;
  HELD_BOUND: 6;
  FILLS: 1;
  ARRIVALS: 4;

  FIX_TAG_BYPASS: true;
  FIX_FREE_SEARCH: true;

type
  Line: 0..1;
  Way: 0..1;
  Row: 0..0;
  Bank: 0..1;
  TagState: enum { I, E };
  Kind: enum { ORDER, SNOOP_X, LOCAL_WB };
  Age: 0..MAX_AGE;
  Entry: 0..TRACKER-1;

  TagRow: array[Way] of TagState;

  Request: record
    kind: Kind;
    line: Line;
    held: boolean;
    probe: boolean;
  end;

  Lookup: record
    valid: boolean;
    kind: Kind;
    line: Line;
    held: boolean;
    probe: boolean;
    row: TagRow;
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
  l1: Lookup;
  l2: Lookup;
  egress: array[0..EGRESS-1] of Request;
  egress_count: 0..EGRESS;
  out_reg: Request;
  out_valid: boolean;

  tags: array[Row] of TagRow;
  golden: array[Row] of TagRow;
  queue: array[0..QUEUE-1] of Update;
  queue_count: 0..QUEUE;

  busy: array[Entry] of boolean;
  entry_line: array[Entry] of Line;
  free_next: 0..TRACKER;

  wb_pending: boolean;
  wb_line: Line;
  wb_stale: boolean;
  wb_checked: boolean;

  probe_live: boolean;
  probe_age: Age;
  fills_left: 0..FILLS;
  arrivals_left: 0..ARRIVALS;

-- Lines P (way 0) and Q (way 1) share one row of bank 0. Lookups of other lines leave bank 0 free.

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

function has_lookup(k: Kind): boolean;
begin
  return k = SNOOP_X | k = LOCAL_WB;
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

function requests_inside(): 0..SKID + EGRESS + 4;
var n: 0..SKID + EGRESS + 4;
begin
  n := skid_count + egress_count;
  if d_valid then n := n + 1; end;
  if l1.valid then n := n + 1; end;
  if l2.valid then n := n + 1; end;
  if out_valid then n := n + 1; end;
  return n;
end;

-- Newest row for a lookup at L2

function newest_row(x: Lookup): TagRow;
var value: TagRow;
begin
  value := x.row;
  for i: 0..QUEUE-1 do
    if i < queue_count then
      if queue[i].row = line_row(x.line) then
        value := queue[i].value;
      end;
    end;
  end;
  return value;
end;

startstate
begin
  undefine skid;
  skid_count := 0;
  undefine stage_d;
  d_valid := false;
  undefine l1;
  l1.valid := false;
  undefine l2;
  l2.valid := false;
  undefine egress;
  egress_count := 0;
  undefine out_reg;
  out_valid := false;
  for r: Row do
    for w: Way do
      tags[r][w] := E;
      golden[r][w] := E;
    end;
  end;
  undefine queue;
  queue_count := 0;
  for e: Entry do
    busy[e] := false;
    undefine entry_line[e];
  end;
  free_next := 0;
  wb_pending := false;
  undefine wb_line;
  wb_stale := false;
  wb_checked := false;
  probe_live := false;
  probe_age := 0;
  fills_left := FILLS;
  arrivals_left := ARRIVALS;
end;

-- One ring clock cycle
--   arrival: 0 none, 1..2 order, 3..6 exclusive snoop (line, held)
--   local: 0 none, 1..2 writeback of a line, 3..4 fill of a line, 5 writeback retires
--   ack: 0..TRACKER-1 frees that entry, TRACKER none

ruleset arrival: 0..6; out_ready: boolean; local: 0..5; ack: 0..TRACKER do

  rule "cycle"
    (arrival != 0 -> (arrivals_left > 0 & skid_count < SKID))
    & (local >= 1 & local <= 2 -> (!wb_pending & golden[line_row(local - 1)][line_way(local - 1)] = E))
    & (local >= 3 & local <= 4 -> (golden[line_row(local - 3)][line_way(local - 3)] = I & fills_left > 0 & queue_count < QUEUE_HOLD))
    & (local = 5 -> wb_pending & wb_checked)
    & (ack < TRACKER -> busy[ack])
  ==>
  var incoming: Request;
  var take_input: boolean;
  var hold_input: boolean;
  var read_bank: 0..2;
  var row: TagRow;
  var update: boolean;
  var old: TagState;
  var way: Way;
  var to_egress_l2: boolean;
  var to_egress_d: boolean;
  var d_moves: boolean;
  var l1_moves: boolean;
  var l2_moves: boolean;
  var free_room: 0..EGRESS;
  var early: 0..TRACKER;
  var hit: boolean;
  var probe_left: boolean;
  var probe: boolean;
  var moved: boolean;
  var idle_input: boolean;
  var was_busy: boolean;
  var queued_before: 0..QUEUE;
  begin
    probe_left := false;
    probe := arrival != 0 & !probe_live & requests_inside() = 0;
    idle_input := out_ready & arrival = 0 & local = 0;
    was_busy := requests_inside() > 0 | queue_count > 0;
    moved := false;
    hold_input := queue_count >= QUEUE_HOLD;
    early := first_free();
    queued_before := queue_count;

    -- output register
    if out_valid & out_ready then
      if out_reg.probe & probe_live then
        probe_left := true;
        if out_reg.held then
          assert probe_age + 1 <= HELD_BOUND "held request late without contention";
        else
          assert probe_age + 1 <= FORWARD_BOUND "forwarded request late without contention";
        end;
      end;
      out_valid := false;
      undefine out_reg;
      moved := true;
    end;
    if !out_valid & egress_count > 0 then
      out_reg := egress[0];
      out_valid := true;
      for i: 0..EGRESS-2 do
        egress[i] := egress[i + 1];
      end;
      egress_count := egress_count - 1;
      undefine egress[egress_count];
      moved := true;
    end;

    -- L2 compare and update
    free_room := EGRESS - egress_count;
    l2_moves := false;
    to_egress_l2 := false;
    if l2.valid then
      if !l2.held | free_room > 0 then
        l2_moves := true;
        if l2.held then
          to_egress_l2 := true;
          free_room := free_room - 1;
        end;
      end;
    end;
    if l2_moves then
      row := newest_row(l2);
      assert row = golden[line_row(l2.line)] "lookup compares against an old row";
      way := line_way(l2.line);
      old := row[way];
      update := false;
      switch l2.kind
      case SNOOP_X:
        if old != I then
          row[way] := I;
          update := true;
        end;
        if wb_pending & wb_line = l2.line & wb_checked then
          assert wb_stale "writeback escaped an exclusive snoop";
        end;
      case LOCAL_WB:
        wb_checked := true;
        if old = E then
          row[way] := I;
          update := true;
        else
          wb_stale := true;
        end;
      endswitch;
      if update then
        assert queue_count < QUEUE "tag update queue overflow";
        queue[queue_count].row := line_row(l2.line);
        queue[queue_count].value := row;
        queue_count := queue_count + 1;
        golden[line_row(l2.line)] := row;
      end;
      if to_egress_l2 then
        egress[egress_count].held := true;
        egress[egress_count].probe := l2.probe;
        egress_count := egress_count + 1;
      end;
      undefine l2;
      l2.valid := false;
    end;

    -- L1 to L2
    l1_moves := false;
    if l1.valid & !l2.valid then
      l2 := l1;
      undefine l1;
      l1.valid := false;
      l1_moves := true;
    end;

    -- D: tracker, local request table, bank read
    d_moves := false;
    read_bank := 2;
    if d_valid then
      to_egress_d := stage_d.kind = ORDER | (stage_d.kind = SNOOP_X & !stage_d.held);
      if (!has_lookup(stage_d.kind) | !l1.valid) & (!to_egress_d | free_room > 0) then
        d_moves := true;
        if stage_d.kind = ORDER then
          hit := false;
          for e: Entry do
            if busy[e] & entry_line[e] = stage_d.line then
              hit := true;
            end;
          end;
          if !hit & free_next < TRACKER then
            assert !busy[free_next] "allocation into a busy tracker entry";
            busy[free_next] := true;
            entry_line[free_next] := stage_d.line;
          end;
        end;
        if stage_d.kind = SNOOP_X & wb_pending & wb_line = stage_d.line then
          wb_stale := true;
        end;
        if has_lookup(stage_d.kind) then
          l1.valid := true;
          l1.kind := stage_d.kind;
          l1.line := stage_d.line;
          l1.held := stage_d.held;
          l1.probe := stage_d.probe & stage_d.held;
          l1.row := tags[line_row(stage_d.line)];
          read_bank := row_bank(line_row(stage_d.line));
        end;
        if to_egress_d then
          egress[egress_count].held := false;
          egress[egress_count].probe := stage_d.probe;
          egress_count := egress_count + 1;
          free_room := free_room - 1;
        end;
        undefine stage_d;
        d_valid := false;
      end;
    end;

    -- tracker free search for the next cycle
    if ack < TRACKER then
      busy[ack] := false;
      undefine entry_line[ack];
    end;
    if FIX_FREE_SEARCH then
      free_next := first_free();
    end;

    -- tag update queue writes a bank that D does not read
    if queued_before > 0 then
      if row_bank(queue[0].row) != read_bank then
        tags[queue[0].row] := queue[0].value;
        if FIX_TAG_BYPASS then
          if l1.valid & line_row(l1.line) = queue[0].row then
            l1.row := queue[0].value;
          end;
          if l2.valid & line_row(l2.line) = queue[0].row then
            l2.row := queue[0].value;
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

    -- skid buffer to D, held while the queue is nearly full
    if !d_valid & skid_count > 0 & !hold_input then
      stage_d := skid[0];
      d_valid := true;
      for i: 0..SKID-2 do
        skid[i] := skid[i + 1];
      end;
      skid_count := skid_count - 1;
      undefine skid[skid_count];
      moved := true;
    end;

    -- local requests merge into an empty D slot
    if local >= 1 & local <= 2 & !d_valid & !hold_input then
      stage_d.kind := LOCAL_WB;
      stage_d.line := local - 1;
      wb_pending := true;
      wb_line := local - 1;
      wb_stale := false;
      wb_checked := false;
      stage_d.held := false;
      stage_d.probe := false;
      d_valid := true;
    end;
    if local >= 3 & local <= 4 then
      way := line_way(local - 3);
      row := golden[line_row(local - 3)];
      row[way] := E;
      assert queue_count < QUEUE "tag update queue overflow";
      queue[queue_count].row := line_row(local - 3);
      queue[queue_count].value := row;
      queue_count := queue_count + 1;
      golden[line_row(local - 3)] := row;
      fills_left := fills_left - 1;
    end;

    -- ring input
    if arrival != 0 & skid_count < SKID then
      incoming.probe := probe;
      if arrival <= 2 then
        incoming.kind := ORDER;
        incoming.line := arrival - 1;
        incoming.held := false;
      else
        incoming.line := (arrival - 3) / 2;
        incoming.kind := SNOOP_X;
        incoming.held := (arrival - 3) % 2 = 1;
      end;
      skid[skid_count] := incoming;
      skid_count := skid_count + 1;
      arrivals_left := arrivals_left - 1;
      if probe then
        probe_live := true;
        probe_age := 0;
      end;
    end;

    -- probe bookkeeping
    if probe_live & !(probe & arrival != 0) then
      if probe_left | !out_ready | requests_inside() > 1 | hold_input | probe_age = MAX_AGE then
        probe_live := false;
        probe_age := 0;
      else
        probe_age := probe_age + 1;
      end;
    end;

    if !FIX_FREE_SEARCH then
      free_next := early;
    end;

    -- progress with the output ready and no new input
    if idle_input & was_busy then
      assert moved | l2_moves | l1_moves | d_moves "pipeline stalls with the output ready";
    end;

    if local = 5 then
      wb_pending := false;
      undefine wb_line;
      wb_stale := false;
      wb_checked := false;
    end;
  end;

endruleset;

invariant "tags plus queue equal the newest rows"
  forall r: Row do
    (forall i: 0..QUEUE-1 do i < queue_count -> queue[i].row != r end) -> tags[r] = golden[r]
  end;
