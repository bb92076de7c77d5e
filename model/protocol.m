-- Walk, fill, verify, eviction, write-back and REPARENT messages of the node cache

-- Nodes 1 (S), 2 and 3 (leaves) form domain A, node 4 is domain B. Sets 0 and 1 have one way each.
const
  OUTSTANDING: 2;
  INCS: 2;
  WALKS: 2;
  ROOT_MAX: 4;

  -- Adopted rules. Clearing one shows the case it closes.
  READ_AFTER_WRITE: true;
  EVICT_DESCENDANTS: true;
  QUEUE_COMPARE: true;
  REGISTER_AFTER_DRAIN: true;
  LATE_ROOT_CHECK: true;
  B0: true;

type
  NodeT: 1..4;
  NodeRef: 0..4;
  SetT: 0..1;
  DomainT: enum { DOM_A, DOM_B };
  WalkT: 1..WALKS;
  WalkRef: 0..WALKS;
  CountT: 0..ROOT_MAX;
  OpT: enum { FETCH, INC };
  LineStateT: enum { L_FREE, L_PENDING, L_FILLED, L_VALID };
  PhaseT: enum { RP_IDLE, RP_FETCH, RP_DRAIN, RP_WRITE, RP_SEAL, RP_COMMIT };

  RequestT: record
    node: NodeT;
    op: OpT;
    expect: CountT;
  end;

  ImageT: record
    c0: CountT;
    c1: CountT;
    seal: CountT;
  end;

  LineT: record
    state: LineStateT;
    node: NodeT;
    owner: WalkRef;
    dirty: boolean;
    pinned: boolean;
    read: boolean;
    image: ImageT;
  end;

  WalkRecT: record
    busy: boolean;
    target: NodeT;
    count: 0..OUTSTANDING;
    list: array [0..OUTSTANDING-1] of RequestT;
  end;

  -- writes of one node stay in order (one AXI write ID), so two can be in flight
  WriteT: record
    count: 0..2;
    committed: 0..2;
    images: array [0..1] of ImageT;
  end;

var
  lines: array [SetT] of LineT;
  walks: array [WalkT] of WalkRecT;
  queue: array [0..OUTSTANDING-1] of RequestT;
  queued: 0..OUTSTANDING;
  memory: array [NodeT] of ImageT;
  writes: array [NodeT] of WriteT;
  reads: array [NodeT] of boolean;
  root: array [DomainT] of CountT;
  golden: array [NodeT] of CountT;
  outstanding: 0..OUTSTANDING;
  incs: 0..INCS;
  phase: PhaseT;
  new_root: CountT;
  reparent_used: boolean;
  register_live: boolean;

function set_of(n: NodeT): SetT;
begin
  if n = 2 | n = 3 then
    return 1;
  end;
  return 0;
end;

function domain_of(n: NodeT): DomainT;
begin
  if n = 4 then
    return DOM_B;
  end;
  return DOM_A;
end;

-- parent node, 0 when the parent counter is the domain root
function parent_of(n: NodeT): NodeRef;
begin
  if n = 2 | n = 3 then
    return 1;
  end;
  return 0;
end;

function is_target(n: NodeT): boolean;
begin
  return n != 1;
end;

function cached(n: NodeT): boolean;
begin
  return lines[set_of(n)].state != L_FREE & lines[set_of(n)].node = n;
end;

function valid(n: NodeT): boolean;
begin
  return cached(n) & lines[set_of(n)].state = L_VALID & lines[set_of(n)].owner = 0;
end;

function has_cached_child(n: NodeT): boolean;
begin
  return n = 1 & (cached(2) | cached(3));
end;

-- parent counter of a node, read from the root store or the cached parent
function parent_counter(n: NodeT): CountT;
begin
  if parent_of(n) = 0 then
    return root[domain_of(n)];
  elsif n = 2 then
    return lines[0].image.c0;
  else
    return lines[0].image.c1;
  end;
end;

function parent_ready(n: NodeT): boolean;
begin
  return parent_of(n) = 0 | valid(1);
end;

function held(n: NodeT): boolean;
begin
  return domain_of(n) = DOM_A & phase != RP_IDLE & phase != RP_FETCH;
end;

function walk_of(n: NodeT): WalkRef;
begin
  for w: WalkT do
    if walks[w].busy & walks[w].target = n then
      return w;
    end;
  end;
  return 0;
end;

function free_walk(): WalkRef;
begin
  for w: WalkT do
    if !walks[w].busy then
      return w;
    end;
  end;
  return 0;
end;

function queued_for(n: NodeT): boolean;
begin
  for i: 0..OUTSTANDING-1 do
    if i < queued & queue[i].node = n then
      return true;
    end;
  end;
  return false;
end;

function walks_of_a(): boolean;
begin
  for w: WalkT do
    if walks[w].busy & domain_of(walks[w].target) = DOM_A then
      return true;
    end;
  end;
  return false;
end;

procedure clear_line(s: SetT);
begin
  undefine lines[s];
  lines[s].state := L_FREE;
end;

procedure clear_walk(w: WalkT);
begin
  undefine walks[w];
  walks[w].busy := false;
  walks[w].count := 0;
end;

procedure send_write(n: NodeT; image: ImageT);
begin
  if writes[n].count = 2 then
    error "third write-back of a node before its B response";
  end;
  writes[n].images[writes[n].count] := image;
  writes[n].count := writes[n].count + 1;
end;

-- write-back of a dirty line: bump its parent counter, then seal the node under it
procedure write_back(s: SetT);
var
  n: NodeT;
  image: ImageT;
begin
  n := lines[s].node;
  image := lines[s].image;
  if parent_of(n) = 0 then
    assert root[domain_of(n)] < ROOT_MAX "root counter bound";
    root[domain_of(n)] := root[domain_of(n)] + 1;
  else
    assert valid(1) "write-back found its parent uncached";
    if n = 2 then
      lines[0].image.c0 := lines[0].image.c0 + 1;
    else
      lines[0].image.c1 := lines[0].image.c1 + 1;
    end;
    lines[0].dirty := true;
  end;
  image.seal := parent_counter(n);
  send_write(n, image);
  lines[s].dirty := false;
end;

procedure evict(s: SetT);
begin
  assert !has_cached_child(lines[s].node) "victim with cached children";
  if lines[s].dirty then
    write_back(s);
  end;
  clear_line(s);
end;

function plain_victim(s: SetT): boolean;
begin
  return lines[s].state = L_VALID & lines[s].owner = 0 & !lines[s].pinned
         & !has_cached_child(lines[s].node);
end;

-- S with idle cached children can go once its children have been evicted
function deep_victim(s: SetT; keep: NodeT): boolean;
begin
  return EVICT_DESCENDANTS & s = 0 & lines[0].state = L_VALID & lines[0].node = 1
         & lines[0].owner = 0 & !lines[0].pinned
         & plain_victim(1) & lines[1].node != keep;
end;

function way_for(n: NodeT): boolean;
var s: SetT;
begin
  s := set_of(n);
  return lines[s].state = L_FREE | plain_victim(s) | deep_victim(s, n);
end;

procedure reserve(n: NodeT; w: WalkT);
var s: SetT;
begin
  s := set_of(n);
  if lines[s].state != L_FREE then
    if deep_victim(s, n) then
      evict(1);
    end;
    evict(s);
  end;
  lines[s].state := L_PENDING;
  lines[s].node := n;
  lines[s].owner := w;
  lines[s].dirty := false;
  lines[s].pinned := false;
  lines[s].read := false;
end;

procedure answer(var request: RequestT);
var s: SetT;
begin
  s := set_of(request.node);
  assert valid(request.node) "answer from a line that is not valid";
  if request.op = INC then
    lines[s].image.c0 := lines[s].image.c0 + 1;
    lines[s].dirty := true;
  end;
  assert lines[s].image.c0 = request.expect "counter differs from the reference";
  outstanding := outstanding - 1;
end;

-- lookup of a new or queued request; taken false sends it to the queue
procedure lookup(request: RequestT; var taken: boolean);
var
  w: WalkRef;
  r: RequestT;
begin
  r := request;
  taken := false;
  if held(r.node) then
    return;
  end;
  if valid(r.node) then
    answer(r);
    taken := true;
    return;
  end;
  w := walk_of(r.node);
  if w = 0 then
    w := free_walk();
    if w = 0 then
      return;
    end;
    walks[w].busy := true;
    walks[w].target := r.node;
    walks[w].count := 0;
  end;
  walks[w].list[walks[w].count] := r;
  walks[w].count := walks[w].count + 1;
  taken := true;
end;

procedure enqueue(request: RequestT);
begin
  queue[queued] := request;
  queued := queued + 1;
end;

startstate
begin
  for s: SetT do
    clear_line(s);
  end;
  for w: WalkT do
    clear_walk(w);
  end;
  undefine queue;
  queued := 0;
  for n: NodeT do
    memory[n].c0 := 0;
    memory[n].c1 := 0;
    memory[n].seal := 0;
    undefine writes[n];
    writes[n].count := 0;
    writes[n].committed := 0;
    reads[n] := false;
    golden[n] := 0;
  end;
  root[DOM_A] := 0;
  root[DOM_B] := 0;
  outstanding := 0;
  incs := 0;
  phase := RP_IDLE;
  undefine new_root;
  reparent_used := false;
  register_live := false;
end;

-- requests
ruleset n: NodeT; op: OpT do
rule "request"
  is_target(n) & outstanding < OUTSTANDING & (op = FETCH | (incs < INCS & golden[n] < ROOT_MAX))
==>
var
  request: RequestT;
  taken: boolean;
begin
  request.node := n;
  request.op := op;
  if op = INC then
    golden[n] := golden[n] + 1;
    incs := incs + 1;
  end;
  request.expect := golden[n];
  outstanding := outstanding + 1;
  if QUEUE_COMPARE & queued_for(n) then
    enqueue(request);
  else
    lookup(request, taken);
    if !taken then
      enqueue(request);
    end;
  end;
end;
end;

ruleset i: 0..OUTSTANDING-1 do
rule "queue retry"
  i < queued & !held(queue[i].node)
  & !(QUEUE_COMPARE & exists j: 0..OUTSTANDING-1 do j < i & queue[j].node = queue[i].node end)
==>
var
  request: RequestT;
  taken: boolean;
begin
  request := queue[i];
  lookup(request, taken);
  if taken then
    for j: 0..OUTSTANDING-2 do
      if j >= i & j + 1 < queued then
        queue[j] := queue[j + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
  end;
end;
end;

rule "reparent request"
  !reparent_used & root[DOM_A] < ROOT_MAX
==>
begin
  reparent_used := true;
  new_root := root[DOM_A] + 1;
  phase := RP_FETCH;
end;

-- walk reserves ways for every missing node of its path at once
ruleset w: WalkT do
rule "walk reserve"
  walks[w].busy & !cached(walks[w].target)
  & way_for(walks[w].target)
  & (parent_of(walks[w].target) = 0 | cached(1)
     | (set_of(1) != set_of(walks[w].target) & way_for(1)))
==>
var t: NodeT;
begin
  t := walks[w].target;
  if parent_of(t) != 0 & !cached(1) then
    reserve(1, w);
  end;
  reserve(t, w);
end;
end;

-- a walk without a way gives back its slot and its requests wait in the queue
ruleset w: WalkT do
rule "walk gives up"
  walks[w].busy & !cached(walks[w].target) & !way_for(walks[w].target)
  & queued + walks[w].count <= OUTSTANDING
==>
var
  merged: array [0..OUTSTANDING-1] of RequestT;
  total: 0..OUTSTANDING;
begin
  -- older than anything queued for the same node, so they go in front
  undefine merged;
  total := 0;
  for i: 0..OUTSTANDING-1 do
    if i < walks[w].count then
      merged[total] := walks[w].list[i];
      total := total + 1;
    end;
  end;
  for i: 0..OUTSTANDING-1 do
    if i < queued then
      merged[total] := queue[i];
      total := total + 1;
    end;
  end;
  queue := merged;
  queued := total;
  clear_walk(w);
end;
end;

-- memory port
ruleset n: NodeT do
rule "read request"
  cached(n) & lines[set_of(n)].state = L_PENDING & !lines[set_of(n)].read
  & !(parent_ready(n) & parent_counter(n) = 0)
  & (!READ_AFTER_WRITE | writes[n].count = 0)
==>
begin
  lines[set_of(n)].read := true;
  assert !reads[n] "second read of a node in flight";
  reads[n] := true;
end;

rule "read data"
  reads[n]
==>
var s: SetT;
begin
  s := set_of(n);
  if !(cached(n) & lines[s].state = L_PENDING & lines[s].read) then
    error "read data for a node that does not wait for it";
  end;
  reads[n] := false;
  lines[s].image := memory[n];
  lines[s].state := L_FILLED;
end;

rule "write commits"
  writes[n].committed < writes[n].count
==>
begin
  memory[n] := writes[n].images[writes[n].committed];
  writes[n].committed := writes[n].committed + 1;
end;

rule "write response"
  writes[n].committed > 0
==>
begin
  writes[n].images[0] := writes[n].images[1];
  undefine writes[n].images[1];
  writes[n].count := writes[n].count - 1;
  writes[n].committed := writes[n].committed - 1;
  if writes[n].count = 0 then
    undefine writes[n].images[0];
  end;
end;

-- verify top-down; a zero parent counter installs zeros without a read
rule "verify"
  cached(n) & parent_ready(n)
  & (lines[set_of(n)].state = L_FILLED
     | (lines[set_of(n)].state = L_PENDING & !lines[set_of(n)].read & parent_counter(n) = 0))
==>
var s: SetT;
begin
  s := set_of(n);
  if parent_counter(n) = 0 then
    lines[s].image.c0 := 0;
    lines[s].image.c1 := 0;
    lines[s].image.seal := 0;
  else
    assert lines[s].image.seal = parent_counter(n) "MAC check failed with no tampering";
  end;
  lines[s].state := L_VALID;
  if !is_target(n) | walk_of(n) = 0 then
    lines[s].owner := 0;
  end;
end;
end;

-- the walk's list replays in order once its target is valid
ruleset w: WalkT do
rule "walk replays"
  walks[w].busy & cached(walks[w].target)
  & lines[set_of(walks[w].target)].state = L_VALID
  & lines[set_of(walks[w].target)].owner = w
  & !(B0 & register_live & domain_of(walks[w].target) = DOM_A)
==>
var s: SetT;
begin
  s := set_of(walks[w].target);
  lines[s].owner := 0;
  for i: 0..OUTSTANDING-1 do
    if i < walks[w].count then
      answer(walks[w].list[i]);
    end;
  end;
  clear_walk(w);
end;
end;

-- REPARENT of domain A
rule "reparent fetches S"
  phase = RP_FETCH & !cached(1) & way_for(1) & free_walk() != 0 & walk_of(1) = 0
==>
var w: WalkRef;
begin
  w := free_walk();
  walks[w].busy := true;
  walks[w].target := 1;
  walks[w].count := 0;
  reserve(1, w);
end;

rule "reparent walk of S ends"
  walk_of(1) != 0 & valid(1)
==>
begin
  clear_walk(walk_of(1));
end;

rule "reparent pins S"
  phase = RP_FETCH & valid(1)
==>
begin
  lines[0].pinned := true;
  phase := RP_DRAIN;
  if !REGISTER_AFTER_DRAIN then
    register_live := true;
  end;
end;

rule "reparent loads register"
  phase = RP_DRAIN & !walks_of_a()
==>
begin
  if LATE_ROOT_CHECK & new_root <= root[DOM_A] then
    lines[0].pinned := false;
    register_live := false;
    phase := RP_IDLE;
  else
    register_live := true;
    phase := RP_WRITE;
  end;
end;

ruleset s: SetT do
rule "reparent writes back a dirty node"
  phase = RP_WRITE & s = 1 & lines[1].state = L_VALID & lines[1].dirty
==>
begin
  write_back(1);
end;
end;

rule "reparent seals S"
  phase = RP_WRITE & !(lines[1].state = L_VALID & lines[1].dirty)
==>
var image: ImageT;
begin
  image := lines[0].image;
  image.seal := new_root;
  send_write(1, image);
  lines[0].dirty := false;
  phase := RP_COMMIT;
end;

rule "reparent commits"
  phase = RP_COMMIT
==>
begin
  assert new_root > root[DOM_A] "root swap would lower the root";
  root[DOM_A] := new_root;
  register_live := false;
  lines[0].pinned := false;
  phase := RP_IDLE;
  undefine new_root;
end;

invariant "inclusion"
  (cached(2) | cached(3)) -> cached(1);

invariant "valid child has a valid parent"
  (valid(2) | valid(3)) -> valid(1);

invariant "pending way owned by a walk on its path"
  forall s: SetT do
    (lines[s].state = L_PENDING | lines[s].state = L_FILLED) ->
      (lines[s].owner != 0 & walks[lines[s].owner].busy
       & (walks[lines[s].owner].target = lines[s].node | lines[s].node = 1))
  end;

invariant "one walk per node"
  forall a: WalkT do forall b: WalkT do
    (a != b & walks[a].busy & walks[b].busy) -> walks[a].target != walks[b].target
  end end;

invariant "pinned only during a re-parent"
  (lines[0].state != L_FREE & lines[0].pinned) -> phase != RP_IDLE;

liveness "every request is answered and every re-parent commits"
  outstanding = 0 & phase = RP_IDLE;
