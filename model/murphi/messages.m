-- Daventry-RFE cache messages

const
  LANES : 2;
  SLOTS : 2;
  DEPTH : 2;
  OUTSTANDING : 2;
  ROWS : 2;
  LINES : 3;
  EDGES : 1;
  BEATS : 2;
  OLDEST : 2;

  -- planted fault, 0 for none; the Makefile's faults target sets it
  FAULT : 0;

type
  lane_t : scalarset(LANES);
  slot_t : 0..SLOTS-1;
  line_t : 0..LINES-1;
  edge_t : 0..EDGES-1;
  age_t : 0..OLDEST;
  row_t : 0..ROWS-1;
  pin_t : 0..DEPTH;
  count_t : 0..DEPTH;
  beat_t : 0..BEATS;
  kind_t : enum { CACHE, EDGE };

  request_t : record
    kind : kind_t;
    line : array [row_t] of line_t;
    edge : edge_t;
    age : age_t;
    looked : 0..ROWS;
    edge_sent : boolean;
    row : row_t;
  end;

  slot_state_t : enum { INVALID, PENDING, VALID };

  cache_slot_t : record
    state : slot_state_t;
    tag : line_t;
    sent : boolean;
    beats : beat_t;
    age : age_t;
    pins : pin_t;
  end;

  hold_state_t : enum { FREE, WAITING, FULL };

  hold_t : record
    state : hold_state_t;
    address : edge_t;
    age : age_t;
  end;

  lane_state_t : record
    queue : array [0..DEPTH-1] of request_t;
    count : count_t;
    slot : array [slot_t] of cache_slot_t;
    hold : hold_t;
    expect_row : row_t;
  end;

  store_state_t : enum { IDLE, MISS, SENT };

  edge_store_t : record
    state : store_state_t;
    want : edge_t;
    valid : boolean;
    tag : edge_t;
    age : age_t;
  end;

  id_t : record
    edge : boolean;
    lane : lane_t;
  end;

  read_t : record
    id : id_t;
    slot : slot_t;
    address : line_t;
    age : age_t;
    beats : beat_t;
  end;

  invalidate_t : enum { NONE, DRAIN, RESPONSE, LATE_CLEAR };

var
  lane : array [lane_t] of lane_state_t;
  store : array [lane_t] of edge_store_t;
  read : array [0..OUTSTANDING-1] of read_t;
  reads : 0..OUTSTANDING;
  enable : boolean;
  flushing : boolean;
  invalidate : invalidate_t;

-- picture age, saturating at OLDEST

function older(age : age_t; step : age_t) : age_t;
begin
  if age + step < OLDEST then
    return age + step;
  end;
  return OLDEST;
end;

procedure age_everything(step : age_t);
begin
  for l : lane_t do
    for i := 0 to DEPTH-1 do
      if i < lane[l].count then
        lane[l].queue[i].age := older(lane[l].queue[i].age, step);
      end;
    end;
    for s : slot_t do
      if lane[l].slot[s].state = VALID then
        lane[l].slot[s].age := older(lane[l].slot[s].age, step);
      end;
    end;
    if lane[l].hold.state = FULL then
      lane[l].hold.age := older(lane[l].hold.age, step);
    end;
    if store[l].valid then
      store[l].age := older(store[l].age, step);
    end;
  end;
  for i := 0 to OUTSTANDING-1 do
    if i < reads then
      read[i].age := older(read[i].age, step);
    end;
  end;
end;

-- idle as the lane reports it on ctl_idle

function lane_idle(l : lane_t) : boolean;
begin
  if lane[l].count != 0 | lane[l].hold.state != FREE then
    return false;
  end;
  for s : slot_t do
    if lane[l].slot[s].state = PENDING then
      return false;
    end;
  end;
  return true;
end;

function drained() : boolean;
begin
  if FAULT = 3 then
    return reads = 0;
  end;
  for l : lane_t do
    if !lane_idle(l) | store[l].state != IDLE then
      return false;
    end;
  end;
  return reads = 0;
end;

function request_ready() : boolean;
begin
  return enable & !flushing & (invalidate = NONE | invalidate = LATE_CLEAR);
end;

procedure clear_lane(l : lane_t);
begin
  assert lane_idle(l) "ctl_clear while the lane is busy";
  for s : slot_t do
    assert lane[l].slot[s].pins = 0 "ctl_clear with a pinned slot";
    lane[l].slot[s].state := INVALID;
    undefine lane[l].slot[s].tag;
    undefine lane[l].slot[s].age;
    lane[l].slot[s].sent := false;
    lane[l].slot[s].beats := 0;
  end;
end;

procedure clear_store(l : lane_t);
begin
  assert store[l].state = IDLE "edge store cleared with a read in flight";
  store[l].valid := false;
  undefine store[l].tag;
  undefine store[l].age;
end;

procedure pop_request(l : lane_t);
begin
  for i := 0 to DEPTH-2 do
    lane[l].queue[i] := lane[l].queue[i+1];
  end;
  undefine lane[l].queue[DEPTH-1];
  lane[l].count := lane[l].count - 1;
end;

procedure push_request(l : lane_t; request : request_t);
begin
  assert lane[l].count < DEPTH "dispatch without a credit";
  lane[l].queue[lane[l].count] := request;
  lane[l].count := lane[l].count + 1;
end;

procedure pop_read(i : 0..OUTSTANDING-1);
begin
  for j := 0 to OUTSTANDING-2 do
    if j >= i then
      read[j] := read[j+1];
    end;
  end;
  undefine read[OUTSTANDING-1];
  reads := reads - 1;
end;

procedure deliver_row(l : lane_t; row : row_t);
begin
  assert row = lane[l].expect_row "row out of order";
  if row = ROWS-1 then
    lane[l].expect_row := 0;
  else
    lane[l].expect_row := row + 1;
  end;
end;

startstate "reset"
begin
  for l : lane_t do
    undefine lane[l].queue;
    lane[l].count := 0;
    for s : slot_t do
      lane[l].slot[s].state := INVALID;
      undefine lane[l].slot[s].tag;
      undefine lane[l].slot[s].age;
      lane[l].slot[s].sent := false;
      lane[l].slot[s].beats := 0;
      lane[l].slot[s].pins := 0;
    end;
    lane[l].hold.state := FREE;
    undefine lane[l].hold.address;
    undefine lane[l].hold.age;
    lane[l].expect_row := 0;
    store[l].state := IDLE;
    undefine store[l].want;
    store[l].valid := false;
    undefine store[l].tag;
    undefine store[l].age;
  end;
  undefine read;
  reads := 0;
  enable := true;
  flushing := false;
  invalidate := NONE;
end;

-- request source and dispatch

ruleset l : lane_t; even : 0..1 do
  rule "accept cache request"
    request_ready() & lane[l].count < DEPTH
  ==>
  var request : request_t;
  begin
    request.kind := CACHE;
    request.line[0] := 2 * even;
    request.line[1] := 1;
    undefine request.edge;
    request.age := 0;
    request.looked := 0;
    request.edge_sent := false;
    request.row := 0;
    push_request(l, request);
  end;
end;

ruleset l : lane_t; e : edge_t do
  rule "accept edge request"
    request_ready() & lane[l].count < DEPTH
  ==>
  var request : request_t;
  begin
    request.kind := EDGE;
    undefine request.line;
    request.edge := e;
    request.age := 0;
    request.looked := ROWS;
    request.edge_sent := false;
    request.row := 0;
    push_request(l, request);
  end;
end;

-- lane lookahead: the oldest request with a line still to look up

function lookup_index(l : lane_t) : 0..DEPTH;
begin
  for i := 0 to DEPTH-1 do
    if i < lane[l].count & lane[l].queue[i].looked < ROWS then
      return i;
    end;
  end;
  return DEPTH;
end;

function lookup_possible(l : lane_t) : boolean;
var i : 0..DEPTH;
    r : row_t;
begin
  i := lookup_index(l);
  if i = DEPTH then
    return false;
  end;
  r := lane[l].queue[i].looked;
  alias slot : lane[l].slot[r] do
    return slot.state != INVALID & slot.tag = lane[l].queue[i].line[r]
      | slot.pins = 0 & slot.state != PENDING & (FAULT != 5 | slot.state = INVALID);
  end;
end;

-- pin a hit, or take the unpinned slot and raise a miss
ruleset l : lane_t do
  rule "lookup line"
    lookup_possible(l)
  ==>
  var i : 0..DEPTH-1;
      r : row_t;
      line : line_t;
  begin
    i := lookup_index(l);
    r := lane[l].queue[i].looked;
    line := lane[l].queue[i].line[r];
    alias slot : lane[l].slot[r] do
      if slot.state != INVALID & slot.tag = line then
        assert slot.pins < DEPTH "pin count overflow";
        slot.pins := slot.pins + 1;
      else
        slot.state := PENDING;
        slot.tag := line;
        slot.sent := false;
        slot.beats := 0;
        undefine slot.age;
        slot.pins := 1;
      end;
    end;
    lane[l].queue[i].looked := r + 1;
  end;
end;

-- edge request: one outstanding, for the oldest edge request not yet sent

function edge_index(l : lane_t) : 0..DEPTH;
begin
  for i := 0 to DEPTH-1 do
    if i < lane[l].count & lane[l].queue[i].kind = EDGE & !lane[l].queue[i].edge_sent then
      return i;
    end;
  end;
  return DEPTH;
end;

function edge_possible(l : lane_t) : boolean;
begin
  return edge_index(l) != DEPTH & lane[l].hold.state = FREE;
end;

ruleset l : lane_t do
  rule "send edge request"
    edge_possible(l)
  ==>
  var i : 0..DEPTH-1;
  begin
    i := edge_index(l);
    assert store[l].state = IDLE "edge request while the store is busy";
    lane[l].queue[i].edge_sent := true;
    lane[l].hold.state := WAITING;
    lane[l].hold.address := lane[l].queue[i].edge;
    if store[l].valid & store[l].tag = lane[l].queue[i].edge then
      lane[l].hold.state := FULL;
      lane[l].hold.age := store[l].age;
    else
      store[l].state := MISS;
      store[l].want := lane[l].queue[i].edge;
    end;
  end;
end;

-- row stream: one row of the head request

function row_possible(l : lane_t) : boolean;
begin
  if lane[l].count = 0 then
    return false;
  end;
  if lane[l].queue[0].kind = EDGE then
    return lane[l].hold.state = FULL;
  end;
  return lane[l].queue[0].looked > lane[l].queue[0].row
    & lane[l].slot[lane[l].queue[0].row].state = VALID;
end;

ruleset l : lane_t do
  rule "send row"
    row_possible(l)
  ==>
  var r : row_t;
  begin
    alias head : lane[l].queue[0] do
      r := head.row;
      if head.kind = CACHE then
        alias slot : lane[l].slot[r] do
          assert slot.tag = head.line[r] "row reads a slot that another line has taken";
          assert flushing | slot.age = head.age "row reads a line of another picture";
          assert slot.pins > 0 "pin count underflow";
          slot.pins := slot.pins - 1;
        end;
      else
        assert head.edge_sent & lane[l].hold.address = head.edge "hold register of another request";
        assert flushing | lane[l].hold.age = head.age "row reads an edge word of another picture";
      end;
      deliver_row(l, r);
      if r < ROWS-1 then
        head.row := r + 1;
      else
        if head.kind = EDGE then
          lane[l].hold.state := FREE;
          undefine lane[l].hold.address;
          undefine lane[l].hold.age;
        end;
        pop_request(l);
      end;
    end;
  end;
end;

-- AXI read master: arbitration under the shared outstanding limit

ruleset l : lane_t; s : slot_t do
  rule "issue line read"
    reads < OUTSTANDING
    & lane[l].slot[s].state = PENDING
    & !lane[l].slot[s].sent
  ==>
  begin
    lane[l].slot[s].sent := true;
    read[reads].id.edge := false;
    read[reads].id.lane := l;
    read[reads].slot := s;
    read[reads].address := lane[l].slot[s].tag;
    read[reads].age := flushing ? OLDEST : 0;
    read[reads].beats := 0;
    reads := reads + 1;
  end;
end;

ruleset l : lane_t do
  rule "issue edge read"
    reads < OUTSTANDING & store[l].state = MISS
  ==>
  begin
    store[l].state := SENT;
    read[reads].id.edge := true;
    read[reads].id.lane := l;
    undefine read[reads].slot;
    read[reads].address := store[l].want;
    read[reads].age := flushing ? OLDEST : 0;
    read[reads].beats := 0;
    reads := reads + 1;
  end;
end;

-- memory: any order across IDs, in order within an ID

ruleset i : 0..OUTSTANDING-1 do
  rule "return beat"
    i < reads
    & forall j : 0..OUTSTANDING-1 do j >= i | read[j].id != read[i].id endforall
  ==>
  var route : 0..OUTSTANDING-1;
      l : lane_t;
      s : slot_t;
      last : boolean;
  begin
    -- route the beat by the head of its ID's queue
    route := i;
    if FAULT = 4 then
      route := 0;
    end;
    l := read[route].id.lane;
    read[i].beats := read[i].beats + 1;
    last := read[i].beats = BEATS | read[i].id.edge;
    if !read[route].id.edge then
      s := read[route].slot;
      alias slot : lane[l].slot[s] do
        assert slot.state = PENDING & slot.sent & slot.tag = read[i].address
          "fill lands in a slot that is not pending for it";
        slot.beats := slot.beats + 1;
        if last then
          slot.state := VALID;
          slot.age := read[i].age;
          slot.sent := false;
          slot.beats := 0;
        end;
      end;
    else
      assert store[l].state = SENT & store[l].want = read[i].address
        "edge word the store did not ask for";
      assert lane[l].hold.state = WAITING & lane[l].hold.address = read[i].address
        "edge word the lane did not ask for";
      store[l].state := IDLE;
      undefine store[l].want;
      store[l].valid := true;
      store[l].tag := read[i].address;
      store[l].age := read[i].age;
      lane[l].hold.state := FULL;
      lane[l].hold.age := read[i].age;
    end;
    if last then
      pop_read(i);
    end;
  end;
end;

-- invalidate and flush sequencer: drain, then clear, then respond

rule "write CTRL.invalidate"
  invalidate = NONE
==>
begin
  invalidate := DRAIN;
end;

rule "clear caches"
  (invalidate = DRAIN & FAULT != 2 | invalidate = LATE_CLEAR | flushing) & drained()
==>
begin
  for l : lane_t do
    clear_lane(l);
    if FAULT != 1 then
      clear_store(l);
    end;
  end;
  if invalidate = DRAIN then
    age_everything(1);
    invalidate := RESPONSE;
  elsif invalidate = LATE_CLEAR then
    invalidate := NONE;
  end;
  flushing := false;
end;

rule "B response"
  invalidate = RESPONSE
==>
begin
  invalidate := NONE;
end;

-- give the B response ahead of the clear, which follows a cycle later
rule "early B response"
  FAULT = 2 & invalidate = DRAIN & drained()
==>
begin
  age_everything(1);
  invalidate := LATE_CLEAR;
end;

-- register reset: the slave and config are cleared, the engine flushes

rule "register reset"
  enable
==>
begin
  enable := false;
  invalidate := NONE;
  flushing := true;
  age_everything(OLDEST);
end;

rule "write CTRL.enable"
  !enable
==>
begin
  enable := true;
  age_everything(1);
end;

-- properties

invariant "outstanding reads within the limit"
  reads <= OUTSTANDING;

invariant "a pending slot is pinned"
  forall l : lane_t do forall s : slot_t do
    lane[l].slot[s].state != PENDING | lane[l].slot[s].pins > 0
  endforall endforall;

-- every state short of idle has a step of the engine or the memory left
invariant "no deadlock"
  (invalidate = NONE & !flushing & reads = 0
   & forall l : lane_t do lane[l].count = 0 endforall)
  | exists l : lane_t do row_possible(l) | lookup_possible(l) | edge_possible(l) endexists
  | reads > 0
  | exists l : lane_t do
      store[l].state = MISS
      | exists s : slot_t do lane[l].slot[s].state = PENDING & !lane[l].slot[s].sent endexists
    endexists
  | invalidate = RESPONSE
  | (invalidate = DRAIN | invalidate = LATE_CLEAR | flushing) & drained();
