-- Node cache lookup pipeline, one rule firing per core_clk edge

-- Keys 1 and 2 share set 0 and key 3 sits in set 1, so lookups meet on one line, one set and one way.
const
  KEYS: 3;
  WAYS: 2;
  WALKS: 3;
  OUTSTANDING: 2;
  LIST: OUTSTANDING;
  INCS: 2;
  BOUND: 7;
  DELAY_CAP: 3;

  -- Adopted rules. Clearing one shows the case it closes.
  INC_HOLD: true;
  AHEAD_COMPARE: true;
  FORWARD: true;

  -- Start with keys 1 and 3 valid in way 0, to reach long hit sequences sooner
  PRELOAD: false;

type
  KeyT: 1..KEYS;
  SetT: 0..1;
  WayT: 0..WAYS-1;
  WalkT: 1..WALKS;
  WalkRef: 0..WALKS;
  ValT: 0..INCS;
  DelayT: 0..DELAY_CAP;
  OpT: enum { FETCH, INC };
  ClaimT: enum { C_NONE, C_RESERVE, C_FILL, C_LANE };
  KindT: enum { EMPTY, LOOKUP, BUBBLE };
  WalkStateT: enum { W_IDLE, W_RESERVE, W_READ, W_FILL, W_LANE, W_VERIFY, W_REPLAY };

  RequestT: record
    key: KeyT;
    op: OpT;
    expect: ValT;
    delay: DelayT;
    first: boolean;
  end;

  ItemT: record
    kind: KindT;
    request: RequestT;
    replay: boolean;
    follow: WalkRef;
    way: WayT;
    data: ValT;
    claim: ClaimT;
    walk: WalkRef;
  end;

  TagT: record
    used: boolean;
    key: KeyT;
    valid: boolean;
    pending: boolean;
    owner: WalkRef;
  end;

  WalkRecT: record
    state: WalkStateT;
    key: KeyT;
    way: WayT;
    count: 0..LIST;
    list: array [0..LIST-1] of RequestT;
    inflight: 0..LIST;
  end;

var
  lk: ItemT;
  tg: ItemT;
  da: ItemT;
  se: ItemT;
  rs: ItemT;
  skid: ItemT;
  tags: array [SetT] of array [WayT] of TagT;
  data: array [SetT] of array [WayT] of ValT;
  walks: array [WalkT] of WalkRecT;
  golden: array [KeyT] of ValT;
  incs: 0..INCS;
  outstanding: 0..OUTSTANDING;
  shadow: 0..2;
  owner_next: WalkRef;

function set_of(key: KeyT): SetT;
begin
  if key = 3 then
    return 1;
  end;
  return 0;
end;

procedure clear_item(var item: ItemT);
begin
  undefine item;
  item.kind := EMPTY;
end;

procedure clear_walk(var walk: WalkRecT);
begin
  undefine walk;
  walk.state := W_IDLE;
  walk.count := 0;
  walk.inflight := 0;
end;

function wants_slot(walk: WalkRecT): boolean;
begin
  return walk.state = W_RESERVE | walk.state = W_FILL | walk.state = W_LANE
         | (walk.state = W_REPLAY & walk.count > 0);
end;

function find_walk(key: KeyT): WalkRef;
begin
  for w: WalkT do
    if walks[w].state != W_IDLE & walks[w].key = key then
      return w;
    end;
  end;
  return 0;
end;

procedure delay_item(var item: ItemT);
begin
  if item.kind = LOOKUP & item.request.first & item.request.delay < DELAY_CAP then
    item.request.delay := item.request.delay + 1;
  end;
end;

procedure join_list(w: WalkT; request: RequestT);
var r: RequestT;
begin
  assert walks[w].count < LIST "wait list overflow";
  r := request;
  r.first := false;
  undefine r.delay;
  walks[w].list[walks[w].count] := r;
  walks[w].count := walks[w].count + 1;
end;

-- Result of the TG stage: the walk the lookup was handed to, 0 for a hit
procedure resolve_tag(var item: ItemT; var handed: WalkRef);
var
  s: SetT;
  hit: boolean;
  hw: WayT;
  w: WalkRef;
begin
  handed := 0;
  s := set_of(item.request.key);
  hit := false;
  for x: WayT do
    if tags[s][x].used & tags[s][x].key = item.request.key then
      assert !hit "one key held in two ways of a set";
      hit := true;
      hw := x;
    end;
  end;

  if hit then
    if tags[s][hw].valid & !tags[s][hw].pending then
      item.way := hw;
    elsif item.replay & tags[s][hw].valid & tags[s][hw].owner = item.walk then
      item.way := hw;
      walks[item.walk].inflight := walks[item.walk].inflight - 1;
    else
      assert !item.replay "replay found its line not valid";
      w := tags[s][hw].owner;
      assert w != 0 & walks[w].key = item.request.key "pending way without its walk";
      join_list(w, item.request);
      handed := w;
    end;
  else
    assert !item.replay "replay found no line";
    w := item.follow;
    if w != 0 then
      assert walks[w].state != W_IDLE & walks[w].key = item.request.key "followed walk went away";
    else
      for x: WalkT do
        if w = 0 & walks[x].state = W_IDLE then
          w := x;
        end;
      end;
      assert w != 0 "no free walk";
      walks[w].state := W_RESERVE;
      walks[w].key := item.request.key;
      walks[w].count := 0;
      walks[w].inflight := 0;
    end;
    join_list(w, item.request);
    handed := w;
  end;
end;

function event_walk(event: 1..3*WALKS): WalkT;
begin
  return (event - 1) % WALKS + 1;
end;

function event_state(event: 1..3*WALKS): WalkStateT;
begin
  if event <= WALKS then
    return W_READ;
  elsif event <= 2 * WALKS then
    return W_VERIFY;
  end;
  return W_LANE;
end;

procedure respond(item: ItemT);
begin
  outstanding := outstanding - 1;
  assert item.data = item.request.expect "response value differs from the reference";
  if item.request.first then
    assert 5 + item.request.delay <= BOUND "hit answered later than the bound";
  end;
end;

procedure start_lookup(var item: ItemT; request: RequestT; replay: boolean; walk: WalkRef);
begin
  clear_item(item);
  item.kind := LOOKUP;
  item.request := request;
  item.replay := replay;
  item.follow := 0;
  item.walk := walk;
  if INC_HOLD & request.op = INC then
    shadow := 2;
  end;
end;

startstate
begin
  clear_item(lk);
  clear_item(tg);
  clear_item(da);
  clear_item(se);
  clear_item(rs);
  clear_item(skid);
  for s: SetT do
    for x: WayT do
      undefine tags[s][x];
      tags[s][x].used := false;
      undefine data[s][x];
    end;
  end;
  for w: WalkT do
    clear_walk(walks[w]);
  end;
  if PRELOAD then
    for s: SetT do
      tags[s][0].used := true;
      tags[s][0].key := 1 + 2 * s;
      tags[s][0].valid := true;
      tags[s][0].pending := false;
      tags[s][0].owner := 0;
      data[s][0] := 0;
    end;
  end;
  for k: KeyT do
    golden[k] := 0;
  end;
  incs := 0;
  outstanding := 0;
  shadow := 0;
  owner_next := 0;
end;

-- choice 0 presents no request, 1..2*KEYS present FETCH or INC to a key.
-- event names one walk and what happens to it at this edge: its read data arrives (1),
-- its MAC result arrives (2), or its lane reads the line in a cycle where that way's port is idle (3).
-- pick is the walk given the LK slot after next (req_ready low in between).
ruleset choice: 0..2*KEYS; event: 0..3*WALKS; pick: WalkRef do
rule "clock"
  (choice = 0 | outstanding < OUTSTANDING)
  & (choice <= KEYS | incs < INCS)
  & (event = 0 | walks[event_walk(event)].state = event_state(event))
  & (pick = 0 | wants_slot(walks[pick]))
==>
var
  stall: boolean;
  collide: boolean;
  value: ValT;
  handed: WalkRef;
  cam: WalkRef;
  request: RequestT;
  s: SetT;
  moving: ItemT;
  slot: WalkRef;
  accepted: boolean;
  memory: WalkRef;
  lane: WalkRef;
  steal: WalkRef;
begin
  memory := 0;
  lane := 0;
  steal := 0;
  if event != 0 then
    if event_state(event) = W_READ then
      memory := event_walk(event);
    elsif event_state(event) = W_VERIFY then
      lane := event_walk(event);
    else
      steal := event_walk(event);
    end;
  end;

  -- walk CAM sees the walks that exist before this edge
  cam := 0;
  if lk.kind = LOOKUP then
    cam := find_walk(lk.request.key);
  end;

  -- write port of RS against the item in DA
  collide := false;
  if rs.kind = LOOKUP & rs.request.op = INC then
    if da.kind = LOOKUP & da.way = rs.way then
      collide := true;
    end;
    if da.kind = BUBBLE & da.claim != C_NONE & walks[da.walk].way = rs.way then
      collide := true;
    end;
  end;
  assert !(collide & INC_HOLD) "read and write of one way in one cycle";
  stall := collide;

  -- lane read in an idle cycle of the way
  if steal != 0 & !stall then
    if !(da.kind = LOOKUP & da.way = walks[steal].way)
       & !(da.kind = BUBBLE & da.claim != C_NONE & walks[da.walk].way = walks[steal].way)
       & !(rs.kind = LOOKUP & rs.request.op = INC & rs.way = walks[steal].way) then
      walks[steal].state := W_VERIFY;
    end;
  end;

  -- RS
  if rs.kind = LOOKUP then
    respond(rs);
    if rs.request.op = INC then
      data[set_of(rs.request.key)][rs.way] := rs.data;
    end;
  end;

  -- SE to RS with forwarding from RS
  if se.kind = LOOKUP then
    value := se.data;
    if FORWARD & rs.kind = LOOKUP & rs.request.op = INC & rs.request.key = se.request.key then
      value := rs.data;
    end;
    if se.request.op = INC then
      value := value + 1;
    end;
    moving := se;
    moving.data := value;
    rs := moving;
  else
    clear_item(rs);
  end;

  if stall then
    clear_item(se);
  else
    -- DA to SE
    if da.kind = LOOKUP then
      moving := da;
      moving.data := data[set_of(da.request.key)][da.way];
      se := moving;
    else
      if da.kind = BUBBLE & da.claim = C_FILL & walks[da.walk].state = W_FILL then
        s := set_of(walks[da.walk].key);
        data[s][walks[da.walk].way] := 0;
        walks[da.walk].state := W_LANE;
      elsif da.kind = BUBBLE & da.claim = C_LANE & walks[da.walk].state = W_LANE then
        s := set_of(walks[da.walk].key);
        assert !isundefined(data[s][walks[da.walk].way]) "lane read an unfilled line";
        walks[da.walk].state := W_VERIFY;
      end;
      clear_item(se);
    end;

    -- TG to DA
    handed := 0;
    if tg.kind = LOOKUP then
      moving := tg;
      resolve_tag(moving, handed);
      if handed = 0 then
        da := moving;
      else
        clear_item(da);
      end;
    else
      da := tg;
    end;

    -- LK to TG with the walk CAM and the compare one stage ahead
    if lk.kind = LOOKUP then
      moving := lk;
      if cam = 0 & AHEAD_COMPARE & handed != 0 & tg.request.key = lk.request.key then
        cam := handed;
      end;
      if cam != 0 & walks[cam].key = lk.request.key then
        moving.follow := cam;
      else
        moving.follow := 0;
      end;
      tg := moving;
    else
      if lk.kind = BUBBLE & lk.claim = C_RESERVE then
        s := set_of(walks[lk.walk].key);
        for x: WayT do
          if walks[lk.walk].state = W_RESERVE & !tags[s][x].used then
            tags[s][x].used := true;
            tags[s][x].key := walks[lk.walk].key;
            tags[s][x].valid := false;
            tags[s][x].pending := true;
            tags[s][x].owner := lk.walk;
            walks[lk.walk].way := x;
            walks[lk.walk].state := W_READ;
          end;
        end;
        assert walks[lk.walk].state = W_READ "no free way for a reservation";
      end;
      tg := lk;
    end;
  end;

  -- LK slot for the next cycle
  accepted := false;
  if !stall then
    if shadow > 0 then
      shadow := shadow - 1;
      clear_item(lk);
      lk.kind := BUBBLE;
      lk.claim := C_NONE;
    elsif skid.kind = LOOKUP then
      start_lookup(lk, skid.request, false, 0);
      clear_item(skid);
    elsif owner_next != 0 & wants_slot(walks[owner_next]) then
      slot := owner_next;
      clear_item(lk);
      if walks[slot].state = W_REPLAY then
        request := walks[slot].list[0];
        for i: 0..LIST-2 do
          if i + 1 < walks[slot].count then
            walks[slot].list[i] := walks[slot].list[i + 1];
          end;
        end;
        undefine walks[slot].list[walks[slot].count - 1];
        walks[slot].count := walks[slot].count - 1;
        walks[slot].inflight := walks[slot].inflight + 1;
        start_lookup(lk, request, true, slot);
      else
        lk.kind := BUBBLE;
        lk.walk := slot;
        if walks[slot].state = W_RESERVE then
          lk.claim := C_RESERVE;
        elsif walks[slot].state = W_FILL then
          lk.claim := C_FILL;
        else
          lk.claim := C_LANE;
        end;
      end;
    else
      clear_item(lk);
      if choice != 0 then
        accepted := true;
      end;
    end;
  elsif skid.kind = EMPTY & owner_next = 0 & choice != 0 then
    accepted := true;
  end;

  -- request handshake
  if accepted then
    undefine request;
    if choice <= KEYS then
      request.key := choice;
      request.op := FETCH;
      request.expect := golden[choice];
    else
      request.key := choice - KEYS;
      request.op := INC;
      golden[choice - KEYS] := golden[choice - KEYS] + 1;
      incs := incs + 1;
      request.expect := golden[choice - KEYS];
    end;
    request.delay := 0;
    request.first := true;
    outstanding := outstanding + 1;
    if stall then
      clear_item(skid);
      skid.kind := LOOKUP;
      skid.request := request;
      skid.request.delay := 1;
    else
      start_lookup(lk, request, false, 0);
    end;
  end;

  -- memory and lane events
  if memory != 0 then
    walks[memory].state := W_FILL;
  end;
  if lane != 0 then
    s := set_of(walks[lane].key);
    tags[s][walks[lane].way].valid := true;
    walks[lane].state := W_REPLAY;
  end;

  -- walk retires once its list has replayed
  for w: WalkT do
    if walks[w].state = W_REPLAY & walks[w].count = 0 & walks[w].inflight = 0 then
      s := set_of(walks[w].key);
      tags[s][walks[w].way].pending := false;
      tags[s][walks[w].way].owner := 0;
      clear_walk(walks[w]);
    end;
  end;

  -- a stalled or skidded lookup falls one cycle behind
  if stall then
    delay_item(lk);
    delay_item(tg);
    delay_item(da);
  end;
  if skid.kind = LOOKUP & !accepted then
    delay_item(skid);
  end;

  owner_next := pick;
end;
end;

invariant "one walk per key"
  forall a: WalkT do forall b: WalkT do
    (a != b & walks[a].state != W_IDLE & walks[b].state != W_IDLE) -> walks[a].key != walks[b].key
  end end;

invariant "pending way owned by a live walk of its key"
  forall s: SetT do forall x: WayT do
    (tags[s][x].used & tags[s][x].pending) ->
      (tags[s][x].owner != 0 & walks[tags[s][x].owner].state != W_IDLE
       & walks[tags[s][x].owner].key = tags[s][x].key & walks[tags[s][x].owner].way = x)
  end end;

invariant "one way per key in a set"
  forall s: SetT do forall a: WayT do forall b: WayT do
    (a != b & tags[s][a].used & tags[s][b].used) -> tags[s][a].key != tags[s][b].key
  end end end;

liveness "every accepted request is answered"
  lk.kind != LOOKUP & tg.kind != LOOKUP & da.kind != LOOKUP & se.kind != LOOKUP
  & rs.kind != LOOKUP & skid.kind != LOOKUP
  & forall w: WalkT do walks[w].state = W_IDLE end;
