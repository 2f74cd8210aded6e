-- Message ordering through dispatcher and lanes

const
  QP_COUNT: 2;
  LANE_COUNT: 3;
  WQE_SLOTS: 2;
  RRQ_SLOTS: 2;
  MESSAGE_COUNT: 3;
  WAIT_DEPTH: 1;
  STAGE_DEPTH: 2;
  MAX_SEGMENTS: 2;

type
  qp_t: scalarset(QP_COUNT);
  lane_t: scalarset(LANE_COUNT);
  message_t: scalarset(MESSAGE_COUNT);
  port_t: scalarset(2);
  kind_t: enum { work_request, read_response };
  route_t: enum { stay, to_lane, to_list };
  segment_t: 0..MAX_SEGMENTS - 1;
  progress_t: 0..MAX_SEGMENTS;
  place_count_t: 0..MESSAGE_COUNT * (LANE_COUNT + 3);

  -- Message as carried by the intake and dispatcher. A slot is named by the
  -- message that holds it, since a slot number stands for one message from
  -- the intake's write until the slot is freed.
  message: record
    live: boolean;
    stored: boolean;
    holds_slot: boolean;
    qp: qp_t;
    port: port_t;
    kind: kind_t;
    segments: 1..MAX_SEGMENTS;
    cut: progress_t;
    sent: progress_t;
  end;

  message_queue: record
    count: 0..MESSAGE_COUNT;
    entries: array [0..MESSAGE_COUNT - 1] of message_t;
  end;

  -- Linked list over the handle table
  handle_list: record
    valid: boolean;
    head: message_t;
    tail: message_t;
  end;

  descriptor: record
    message: message_t;
    segment: segment_t;
    last: boolean;
    contents: message_t;
  end;

  lane: record
    cutting: boolean;
    current: message_t;
    wait_count: 0..WAIT_DEPTH;
    wait: array [0..WAIT_DEPTH - 1] of message_t;
    list: handle_list;
    list_qp: qp_t;
    list_port: port_t;
    response: message_t;
    output_valid: boolean;
    output: descriptor;
  end;

  port_stage: record
    count: 0..STAGE_DEPTH;
    entries: array [0..STAGE_DEPTH - 1] of descriptor;
  end;

var
  qp_port: array [qp_t] of port_t;
  messages: array [message_t] of message;
  link: array [message_t] of message_t;
  port_lists: array [port_t] of handle_list;
  lanes: array [lane_t] of lane;
  stages: array [port_t] of port_stage;
  completions: message_queue;
  stalled: array [port_t] of boolean;
  moved: boolean;

  -- Reference order, per QP, in acceptance order
  accepted: array [qp_t] of message_queue;

-- Queue helpers

procedure push(var queue: message_queue; m: message_t);
begin
  assert queue.count < MESSAGE_COUNT "queue overflow";
  queue.entries[queue.count] := m;
  queue.count := queue.count + 1;
end;

procedure remove(var queue: message_queue; position: 0..MESSAGE_COUNT - 1);
begin
  for i := 0 to MESSAGE_COUNT - 2 do
    if i >= position then
      if i + 1 < queue.count then
        queue.entries[i] := queue.entries[i + 1];
      else
        undefine queue.entries[i];
      end;
    end;
  end;
  undefine queue.entries[MESSAGE_COUNT - 1];
  queue.count := queue.count - 1;
end;

-- List helpers

procedure list_push(var list: handle_list; m: message_t);
begin
  assert isundefined(link[m]) "handle pushed while it still links to another";
  if list.valid then
    assert isundefined(link[list.tail]) "list tail links to another handle";
    link[list.tail] := m;
  else
    list.valid := true;
    list.head := m;
  end;
  list.tail := m;
end;

procedure list_pop(var list: handle_list; var m: message_t);
begin
  assert list.valid "pop from an empty list";
  m := list.head;
  if list.head = list.tail then
    undefine list;
    list.valid := false;
  else
    assert !isundefined(link[m]) "list ends before its tail";
    list.head := link[m];
    undefine link[m];
  end;
end;

-- A walk from the head must reach the tail, and the tail links nowhere.
function list_linked(list: handle_list): boolean;
var h: message_t;
    found: boolean;
begin
  if !list.valid then
    return isundefined(list.head) & isundefined(list.tail);
  end;
  if isundefined(list.head) | isundefined(list.tail) then
    return false;
  end;
  h := list.head;
  found := false;
  for i := 0 to MESSAGE_COUNT - 1 do
    if !found then
      if h = list.tail then
        found := true;
      elsif isundefined(link[h]) then
        return false;
      else
        h := link[h];
      end;
    end;
  end;
  return found & isundefined(link[list.tail]);
end;

-- Every handle of a lane list is of the list's QP and port.
function list_pure(l: lane_t): boolean;
var h: message_t;
    done: boolean;
begin
  if !lanes[l].list.valid then
    return true;
  end;
  h := lanes[l].list.head;
  done := false;
  for i := 0 to MESSAGE_COUNT - 1 do
    if !done then
      if messages[h].qp != lanes[l].list_qp | messages[h].port != lanes[l].list_port then
        return false;
      end;
      if h = lanes[l].list.tail | isundefined(link[h]) then
        done := true;
      else
        h := link[h];
      end;
    end;
  end;
  return true;
end;

-- Lane queries

function lane_cuts(l: lane_t; q: qp_t; p: port_t): boolean;
begin
  return lanes[l].cutting
         & messages[lanes[l].current].qp = q
         & messages[lanes[l].current].port = p;
end;

function lane_waits(l: lane_t; q: qp_t; p: port_t): boolean;
begin
  for i := 0 to WAIT_DEPTH - 1 do
    if i < lanes[l].wait_count then
      if messages[lanes[l].wait[i]].qp = q & messages[lanes[l].wait[i]].port = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function lane_lists(l: lane_t; q: qp_t; p: port_t): boolean;
begin
  return lanes[l].list.valid & lanes[l].list_qp = q & lanes[l].list_port = p;
end;

-- A lane owns a QP on a port while it cuts, waits for or lists its messages.
function lane_owns(l: lane_t; q: qp_t; p: port_t): boolean;
begin
  return lane_cuts(l, q, p) | lane_waits(l, q, p) | lane_lists(l, q, p);
end;

function lane_has_descriptor(l: lane_t; q: qp_t; p: port_t): boolean;
begin
  return lanes[l].output_valid
         & messages[lanes[l].output.message].qp = q
         & messages[lanes[l].output.message].port = p;
end;

function same_stream(a: message_t; b: message_t): boolean;
begin
  return messages[a].qp = messages[b].qp & messages[a].port = messages[b].port;
end;

function lane_owning(l: lane_t): boolean;
begin
  return lanes[l].cutting | lanes[l].wait_count > 0 | lanes[l].list.valid;
end;

-- Oldest handle of the owned QP
function owner(l: lane_t): message_t;
begin
  if lanes[l].cutting then
    return lanes[l].current;
  end;
  if lanes[l].wait_count > 0 then
    return lanes[l].wait[0];
  end;
  return lanes[l].list.head;
end;

function lane_busy(l: lane_t): boolean;
begin
  return lane_owning(l) | lanes[l].output_valid;
end;

function lane_port(l: lane_t): port_t;
begin
  if lanes[l].cutting then
    return messages[lanes[l].current].port;
  end;
  if lanes[l].wait_count > 0 then
    return messages[lanes[l].wait[0]].port;
  end;
  if lanes[l].list.valid then
    return lanes[l].list_port;
  end;
  return messages[lanes[l].output.message].port;
end;

function lanes_of_port(p: port_t): 0..LANE_COUNT;
var n: 0..LANE_COUNT;
begin
  n := 0;
  for l: lane_t do
    if lane_busy(l) then
      if lane_port(l) = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- An idle lane cuts nothing and holds at most a descriptor of the same port.
-- The lane that builds its last segment is covered by the state after its
-- last cut, because the model cuts and starts the next message in one step.
function lane_idle(l: lane_t; p: port_t): boolean;
begin
  if lanes[l].cutting | lanes[l].wait_count > 0 | lanes[l].list.valid then
    return false;
  end;
  if lanes[l].output_valid then
    return messages[lanes[l].output.message].port = p;
  end;
  return lanes_of_port(p) < LANE_COUNT - 1;
end;

-- Where the head of port p goes, if lane l is the target
function route(p: port_t; l: lane_t): route_t;
var q: qp_t;
begin
  q := messages[port_lists[p].head].qp;

  -- Case 1, the QP's lane list
  if exists k: lane_t do lane_lists(k, q, p) end then
    if lane_lists(l, q, p) then
      return to_list;
    end;
    return stay;
  end;

  -- Case 2, the lane that owns the QP
  if exists k: lane_t do lane_owns(k, q, p) end then
    if !lane_owns(l, q, p) then
      return stay;
    end;
    if lanes[l].wait_count < WAIT_DEPTH then
      return to_lane;
    end;
    return to_list;
  end;

  -- Case 3, the lane with the QP's last descriptor
  if exists k: lane_t do lane_has_descriptor(k, q, p) end then
    if lane_has_descriptor(l, q, p) & !lanes[l].cutting
       & lanes[l].wait_count = 0 & !lanes[l].list.valid then
      return to_lane;
    end;
    return stay;
  end;

  -- Case 4, an idle lane of the port
  if lane_idle(l, p) then
    return to_lane;
  end;
  return stay;
end;

-- A lane that cuts nothing starts a handle at once, else the handle waits.
procedure hand_to_lane(l: lane_t; m: message_t);
begin
  if lanes[l].cutting then
    assert lanes[l].wait_count < WAIT_DEPTH "wait entries overflow";
    lanes[l].wait[lanes[l].wait_count] := m;
    lanes[l].wait_count := lanes[l].wait_count + 1;
  else
    assert lanes[l].wait_count = 0 "lane cuts nothing while a handle waits";
    lanes[l].cutting := true;
    lanes[l].current := m;
  end;
end;

-- Handle places

procedure count_list(list: handle_list; var count: array [message_t] of place_count_t);
var h: message_t;
    done: boolean;
begin
  if list.valid then
    h := list.head;
    done := false;
    for i := 0 to MESSAGE_COUNT - 1 do
      if !done then
        count[h] := count[h] + 1;
        if h = list.tail | isundefined(link[h]) then
          done := true;
        else
          h := link[h];
        end;
      end;
    end;
  end;
end;

-- A stored message is in one list, wait entry or lane until its last cut.
function places_agree(): boolean;
var count: array [message_t] of place_count_t;
begin
  for m: message_t do
    count[m] := 0;
  end;
  for p: port_t do
    count_list(port_lists[p], count);
  end;
  for l: lane_t do
    count_list(lanes[l].list, count);
    for i := 0 to WAIT_DEPTH - 1 do
      if i < lanes[l].wait_count then
        count[lanes[l].wait[i]] := count[lanes[l].wait[i]] + 1;
      end;
    end;
    if lanes[l].cutting then
      count[lanes[l].current] := count[lanes[l].current] + 1;
    end;
  end;
  return forall m: message_t do
    count[m] = (messages[m].live & messages[m].stored
                & messages[m].cut < messages[m].segments ? 1 : 0)
  end;
end;

function intake_waits(): boolean;
begin
  return exists m: message_t do messages[m].live & !messages[m].stored end;
end;

-- Reference order queries

function position_of(q: qp_t; m: message_t): 0..MESSAGE_COUNT;
begin
  for i := 0 to MESSAGE_COUNT - 1 do
    if i < accepted[q].count then
      if accepted[q].entries[i] = m then
        return i;
      end;
    end;
  end;
  return MESSAGE_COUNT;
end;

-- Per QP and port, every older message has left completely.
function older_messages_sent(m: message_t): boolean;
var q: qp_t;
    other: message_t;
begin
  q := messages[m].qp;
  for i := 0 to MESSAGE_COUNT - 1 do
    if i < position_of(q, m) then
      other := accepted[q].entries[i];
      if messages[other].port = messages[m].port
         & messages[other].sent < messages[other].segments then
        return false;
      end;
    end;
  end;
  return true;
end;

function older_messages_completed(m: message_t): boolean;
var q: qp_t;
    other: message_t;
begin
  q := messages[m].qp;
  for i := 0 to MESSAGE_COUNT - 1 do
    if i < position_of(q, m) then
      other := accepted[q].entries[i];
      if messages[other].port = messages[m].port then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Slot queries

function slots_of(k: kind_t): 0..WQE_SLOTS + RRQ_SLOTS;
begin
  if k = work_request then
    return WQE_SLOTS;
  end;
  return RRQ_SLOTS;
end;

function slots_held(k: kind_t): 0..MESSAGE_COUNT;
var n: 0..MESSAGE_COUNT;
begin
  n := 0;
  for m: message_t do
    if messages[m].holds_slot & messages[m].kind = k then
      n := n + 1;
    end;
  end;
  return n;
end;

function store_full(k: kind_t): boolean;
begin
  return slots_held(k) >= slots_of(k);
end;

-- The stalled port's messages hold every slot of the kind and keep them.
function store_stuck(k: kind_t): boolean;
begin
  return store_full(k)
         & forall m: message_t do
             !(messages[m].holds_slot & messages[m].kind = k) | stalled[messages[m].port]
           end;
end;

-- Slot release

procedure free_slot(m: message_t);
begin
  assert messages[m].holds_slot "slot freed twice or by a message that does not hold it";
  messages[m].holds_slot := false;
end;

ruleset first_port: port_t do startstate
begin
  for q: qp_t do
    qp_port[q] := first_port;
    accepted[q].count := 0;
    undefine accepted[q].entries;
  end;
  for m: message_t do
    undefine messages[m];
    messages[m].live := false;
    messages[m].stored := false;
    messages[m].holds_slot := false;
  end;
  undefine link;
  for p: port_t do
    undefine port_lists[p];
    port_lists[p].valid := false;
    stages[p].count := 0;
    undefine stages[p].entries;
    stalled[p] := false;
  end;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].cutting := false;
    lanes[l].wait_count := 0;
    lanes[l].list.valid := false;
    lanes[l].output_valid := false;
  end;
  completions.count := 0;
  undefine completions.entries;
  moved := false;
end; end;

-- Intake acceptance

procedure accept(m: message_t; q: qp_t; k: kind_t; segments: 1..MAX_SEGMENTS);
begin
  messages[m].live := true;
  messages[m].stored := false;
  messages[m].qp := q;
  messages[m].port := qp_port[q];
  messages[m].kind := k;
  messages[m].segments := segments;
  messages[m].cut := 0;
  messages[m].sent := 0;
  push(accepted[q], m);
end;

procedure store(m: message_t);
begin
  assert !store_full(messages[m].kind) "store overflow";
  messages[m].stored := true;
  messages[m].holds_slot := true;
  list_push(port_lists[messages[m].port], m);
end;

ruleset q: qp_t; k: kind_t; segments: 1..MAX_SEGMENTS; m: message_t do
  rule "accept message"
    !messages[m].live & !intake_waits() & !store_full(k)
  ==>
  begin
    accept(m, q, k, segments);
    store(m);
  end;

  rule "accept message, store full"
    !messages[m].live & !intake_waits() & store_full(k)
  ==>
  begin
    accept(m, q, k, segments);
  end;
end;

-- Waiting message takes a freed slot

ruleset m: message_t do
  rule "waiting message takes a slot"
    messages[m].live & !messages[m].stored & !store_full(messages[m].kind)
  ==>
  begin
    store(m);
  end;
end;

-- Ring moves a QP to the other port

-- One move per run keeps the state count down. Starting with both QPs on
-- one port, a single move also reaches every state of a split start.
ruleset q: qp_t; p: port_t do
  rule "ring changes QP port"
    !moved & qp_port[q] != p
  ==>
  begin
    qp_port[q] := p;
    moved := true;
  end;
end;

-- Dispatch of a port head, to a lane or to a lane list

ruleset p: port_t; l: lane_t do
  rule "dispatch port head"
    port_lists[p].valid & route(p, l) != stay
  ==>
  var m: message_t;
      where: route_t;
  begin
    where := route(p, l);
    list_pop(port_lists[p], m);
    assert messages[m].live & messages[m].stored "dispatcher holds a retired message";
    assert messages[m].port = p "message listed for the wrong port";

    if where = to_list then
      if !lanes[l].list.valid then
        lanes[l].list_qp := messages[m].qp;
        lanes[l].list_port := p;
      end;
      list_push(lanes[l].list, m);
    else
      cover "a port head moves past a blocked QP"
        exists k: lane_t do
          lanes[k].list.valid & lanes[k].list_port = p & lanes[k].list_qp != messages[m].qp
        end;
      hand_to_lane(l, m);
    end;
  end;
end;

-- Refill a lane's wait entries from its list

ruleset l: lane_t do
  rule "refill from lane list"
    lanes[l].list.valid & lanes[l].wait_count < WAIT_DEPTH
  ==>
  var m: message_t;
  begin
    list_pop(lanes[l].list, m);
    if !lanes[l].list.valid then
      undefine lanes[l].list_qp;
      undefine lanes[l].list_port;
    end;
    hand_to_lane(l, m);
  end;
end;

-- Lane cuts one segment into its descriptor register

ruleset l: lane_t do
  rule "lane cuts segment"
    lanes[l].cutting & !lanes[l].output_valid
  ==>
  var m: message_t;
      segment: segment_t;
      contents: message_t;
  begin
    m := lanes[l].current;
    assert messages[m].live "lane holds a retired message";
    segment := messages[m].cut;

    -- Read the message's own data
    if messages[m].kind = work_request then
      assert messages[m].holds_slot "SGEs read from a free WQE slot";
      contents := m;
    else
      if segment = 0 then
        assert messages[m].holds_slot "response read from a free slot";
        lanes[l].response := m;
        free_slot(m);
      end;
      contents := lanes[l].response;
    end;

    lanes[l].output_valid := true;
    lanes[l].output.message := m;
    lanes[l].output.segment := segment;
    lanes[l].output.last := segment + 1 = messages[m].segments;
    lanes[l].output.contents := contents;
    messages[m].cut := segment + 1;

    -- Retire the message and start the oldest waiting handle
    if segment + 1 = messages[m].segments then
      if messages[m].kind = work_request then
        free_slot(m);
      end;
      undefine lanes[l].response;
      if lanes[l].wait_count > 0 then
        lanes[l].current := lanes[l].wait[0];
        for i := 0 to WAIT_DEPTH - 1 do
          if i + 1 < lanes[l].wait_count then
            lanes[l].wait[i] := lanes[l].wait[i + 1];
          else
            undefine lanes[l].wait[i];
          end;
        end;
        lanes[l].wait_count := lanes[l].wait_count - 1;
      else
        lanes[l].cutting := false;
        undefine lanes[l].current;
      end;
    end;
  end;
end;

-- Arbiter moves a descriptor into the port's output register or skid buffer

ruleset p: port_t; l: lane_t do
  rule "arbiter takes descriptor"
    lanes[l].output_valid
    & messages[lanes[l].output.message].port = p
    & stages[p].count < STAGE_DEPTH
  ==>
  begin
    stages[p].entries[stages[p].count] := lanes[l].output;
    stages[p].count := stages[p].count + 1;
    lanes[l].output_valid := false;
    undefine lanes[l].output;
  end;
end;

-- Port accepts a descriptor

ruleset p: port_t do
  rule "port accepts descriptor"
    !stalled[p] & stages[p].count > 0
  ==>
  var d: descriptor;
      m: message_t;
  begin
    d := stages[p].entries[0];
    for i := 0 to STAGE_DEPTH - 2 do
      if i + 1 < stages[p].count then
        stages[p].entries[i] := stages[p].entries[i + 1];
      else
        undefine stages[p].entries[i];
      end;
    end;
    undefine stages[p].entries[STAGE_DEPTH - 1];
    stages[p].count := stages[p].count - 1;

    m := d.message;
    assert messages[m].live "descriptor of a retired message";
    assert d.contents = m "descriptor carries another message's data";
    assert messages[m].port = p "descriptor left on the wrong port";
    assert d.segment = messages[m].sent "segment left out of order";
    assert older_messages_sent(m) "message left ahead of an older message of its QP";
    messages[m].sent := messages[m].sent + 1;
    assert d.last = (messages[m].sent = messages[m].segments) "last flag disagrees with the segment count";

    if d.last then
      push(completions, m);
    end;
  end;
end;

-- Completion leaves

rule "completion leaves"
  completions.count > 0
==>
var m: message_t;
begin
  m := completions.entries[0];
  remove(completions, 0);
  assert messages[m].live "completion for a retired message";
  assert messages[m].sent = messages[m].segments "completion before the last descriptor";
  assert older_messages_completed(m) "completion ahead of an older message of its QP";
  remove(accepted[messages[m].qp], position_of(messages[m].qp, m));
  undefine messages[m];
  messages[m].live := false;
  messages[m].stored := false;
  messages[m].holds_slot := false;
end;

-- One port's ready stays low for ever

ruleset p: port_t do
  rule "port stalls"
    forall other: port_t do !stalled[other] end
  ==>
  begin
    stalled[p] := true;
  end;
end;

-- Handle places

invariant "every list is linked from its head to its tail"
  (forall p: port_t do list_linked(port_lists[p]) end)
  & (forall l: lane_t do list_linked(lanes[l].list) end);

invariant "every handle is in exactly one place"
  places_agree();

invariant "a lane list only holds the lane's QP and port"
  forall l: lane_t do list_pure(l) end;

invariant "a handle waits in a lane only while the lane cuts"
  forall l: lane_t do lanes[l].cutting | lanes[l].wait_count = 0 end;

-- Ownership

invariant "a QP holds at most one lane per port"
  forall a: lane_t do forall b: lane_t do
    a = b
    | (!(lane_owning(a) & lane_owning(b) & same_stream(owner(a), owner(b)))
       & !(lane_owning(a) & lanes[b].output_valid
           & same_stream(owner(a), lanes[b].output.message))
       & !(lanes[a].output_valid & lanes[b].output_valid
           & same_stream(lanes[a].output.message, lanes[b].output.message)))
  end end;

invariant "a lane holds one QP and one port"
  forall l: lane_t do
    !lanes[l].cutting
    | ((forall i: 0..WAIT_DEPTH - 1 do
          i >= lanes[l].wait_count
          | (messages[lanes[l].wait[i]].qp = messages[lanes[l].current].qp
             & messages[lanes[l].wait[i]].port = messages[lanes[l].current].port)
        end)
       & (!lanes[l].list.valid
          | (lanes[l].list_qp = messages[lanes[l].current].qp
             & lanes[l].list_port = messages[lanes[l].current].port))
       & (!lanes[l].output_valid
          | messages[lanes[l].output.message].port = messages[lanes[l].current].port))
  end;

invariant "a lane list keeps to the port of the lane's descriptor"
  forall l: lane_t do
    !(lanes[l].list.valid & lanes[l].output_valid)
    | messages[lanes[l].output.message].port = lanes[l].list_port
  end;

invariant "a port holds at most LANES - 1 lanes"
  forall p: port_t do lanes_of_port(p) <= LANE_COUNT - 1 end;

invariant "a WQE slot is held until the last cut"
  forall m: message_t do
    !(messages[m].live & messages[m].stored & messages[m].kind = work_request
      & messages[m].cut < messages[m].segments)
    | messages[m].holds_slot
  end;

invariant "a read-request slot is held until the lane reads it"
  forall m: message_t do
    !(messages[m].live & messages[m].stored & messages[m].kind = read_response
      & messages[m].cut = 0)
    | messages[m].holds_slot
  end;

invariant "every held slot belongs to a live message"
  forall m: message_t do !messages[m].holds_slot | messages[m].live end;

invariant "a store never holds more messages than its slots"
  slots_held(work_request) <= WQE_SLOTS & slots_held(read_response) <= RRQ_SLOTS;

-- Progress

-- A message that waits for a slot is excused only while every slot of its
-- kind is held by the stalled port's messages.
liveness "accepted messages complete unless their port stalls"
  forall m: message_t do
    !messages[m].live
    | (stalled[messages[m].port] & messages[m].sent < messages[m].segments)
    | (!messages[m].stored
       & store_stuck(messages[m].kind))
  end;

-- Reachability of the collisions

cover "both QPs queued on one port"
  exists a: message_t do exists b: message_t do
    messages[a].live & messages[b].live & messages[a].qp != messages[b].qp
    & messages[a].port = messages[b].port & messages[a].cut = 0 & messages[b].cut = 0
  end end;

cover "a QP on both ports at once"
  exists a: message_t do exists b: message_t do
    messages[a].live & messages[b].live & messages[a].qp = messages[b].qp
    & messages[a].port != messages[b].port
    & messages[a].sent < messages[a].segments & messages[b].cut > 0
  end end;

cover "wait entries full behind a message of their QP"
  exists l: lane_t do lanes[l].cutting & lanes[l].wait_count = WAIT_DEPTH end;

cover "a lane list holds a handle"
  exists l: lane_t do lanes[l].list.valid end;

cover "WQE store full with a work request waiting"
  store_full(work_request)
  & (exists m: message_t do
       messages[m].live & !messages[m].stored & messages[m].kind = work_request
     end);

cover "a lane counts for its port with only a list"
  exists l: lane_t do
    lanes[l].list.valid & !lanes[l].cutting & !lanes[l].output_valid
  end;

cover "a port head waits for its QP's last descriptor"
  exists p: port_t do exists l: lane_t do
    port_lists[p].valid & lanes[l].cutting
    & lane_has_descriptor(l, messages[port_lists[p].head].qp, p)
    & messages[lanes[l].current].qp != messages[port_lists[p].head].qp
  end end;

cover "a lane starts another QP behind a descriptor"
  exists l: lane_t do
    lanes[l].cutting & lanes[l].output_valid
    & messages[lanes[l].output.message].qp != messages[lanes[l].current].qp
  end;

cover "two lanes of one port hold descriptors"
  exists a: lane_t do exists b: lane_t do
    a != b & lanes[a].output_valid & lanes[b].output_valid
    & messages[lanes[a].output.message].port = messages[lanes[b].output.message].port
  end end;

cover "skid buffer full"
  exists p: port_t do stages[p].count = STAGE_DEPTH end;

cover "other port drains while one port stalls"
  exists p: port_t do
    stalled[p] & lanes_of_port(p) > 0
    & (exists m: message_t do messages[m].live & messages[m].port != p & messages[m].sent = messages[m].segments end)
  end;
