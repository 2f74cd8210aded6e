-- Message ordering through dispatcher and lanes

const
  QP_COUNT: 2;
  LANE_COUNT: 2;
  WQE_SLOTS: 2;
  RRQ_SLOTS: 2;
  MESSAGE_COUNT: 3;
  LANE_DEPTH: 2;
  STAGE_DEPTH: 2;
  MAX_SEGMENTS: 2;

type
  qp_t: scalarset(QP_COUNT);
  lane_t: scalarset(LANE_COUNT);
  wqe_t: scalarset(WQE_SLOTS);
  rrq_t: scalarset(RRQ_SLOTS);
  message_t: scalarset(MESSAGE_COUNT);
  port_t: scalarset(2);
  kind_t: enum { work_request, read_response };
  segment_t: 0..MAX_SEGMENTS - 1;
  progress_t: 0..MAX_SEGMENTS;

  -- Message as carried by the intake and dispatcher
  message: record
    live: boolean;
    qp: qp_t;
    port: port_t;
    kind: kind_t;
    segments: 1..MAX_SEGMENTS;
    wqe: wqe_t;
    rrq: rrq_t;
    cut: progress_t;
    sent: progress_t;
  end;

  -- The slot contents stand for the message's own header, SGEs or STag.
  wqe_slot: record
    owner: message_t;
    contents: message_t;
  end;

  rrq_slot: record
    owner: message_t;
    contents: message_t;
  end;

  message_queue: record
    count: 0..MESSAGE_COUNT;
    entries: array [0..MESSAGE_COUNT - 1] of message_t;
  end;

  descriptor: record
    message: message_t;
    segment: segment_t;
    last: boolean;
    contents: message_t;
  end;

  lane: record
    count: 0..LANE_DEPTH;
    queue: array [0..LANE_DEPTH - 1] of message_t;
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
  wqe: array [wqe_t] of wqe_slot;
  rrq: array [rrq_t] of rrq_slot;
  order: array [port_t] of message_queue;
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

-- Lane queries

function lane_busy(l: lane_t): boolean;
begin
  return lanes[l].count > 0 | lanes[l].output_valid;
end;

function lane_port(l: lane_t): port_t;
begin
  if lanes[l].count > 0 then
    return messages[lanes[l].queue[0]].port;
  end;
  return messages[lanes[l].output.message].port;
end;

-- A lane belongs to a QP and a port from its first message until the
-- arbiter has taken its last descriptor.
function lane_holds(l: lane_t; q: qp_t; p: port_t): boolean;
begin
  if lanes[l].output_valid then
    if messages[lanes[l].output.message].qp = q
       & messages[lanes[l].output.message].port = p then
      return true;
    end;
  end;
  for i := 0 to LANE_DEPTH - 1 do
    if i < lanes[l].count then
      if messages[lanes[l].queue[i]].qp = q
         & messages[lanes[l].queue[i]].port = p then
        return true;
      end;
    end;
  end;
  return false;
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

function lane_of_qp_exists(q: qp_t; p: port_t): boolean;
begin
  return exists l: lane_t do lane_busy(l) & lane_holds(l, q, p) end;
end;

-- Take the lane that holds the QP, else an idle lane within the port's share
function lane_accepts(p: port_t; l: lane_t): boolean;
var m: message_t;
begin
  m := order[p].entries[0];
  if lane_of_qp_exists(messages[m].qp, p) then
    return lane_busy(l) & lane_holds(l, messages[m].qp, p) & lanes[l].count < LANE_DEPTH;
  end;
  return !lane_busy(l) & lanes_of_port(p) < LANE_COUNT - 1;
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

-- Slot release

procedure free_wqe(w: wqe_t; m: message_t);
begin
  assert !isundefined(wqe[w].owner) "WQE slot freed twice";
  assert wqe[w].owner = m "WQE slot freed by a message that does not hold it";
  undefine wqe[w];
end;

procedure free_rrq(r: rrq_t; m: message_t);
begin
  assert !isundefined(rrq[r].owner) "read-request slot freed twice";
  assert rrq[r].owner = m "read-request slot freed by a message that does not hold it";
  undefine rrq[r];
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
  end;
  undefine wqe;
  undefine rrq;
  for p: port_t do
    order[p].count := 0;
    undefine order[p].entries;
    stages[p].count := 0;
    undefine stages[p].entries;
    stalled[p] := false;
  end;
  for l: lane_t do
    undefine lanes[l];
    lanes[l].count := 0;
    lanes[l].output_valid := false;
  end;
  completions.count := 0;
  undefine completions.entries;
  moved := false;
end; end;

-- Intake acceptance

ruleset q: qp_t; segments: 1..MAX_SEGMENTS; w: wqe_t; m: message_t do
  rule "accept work request"
    isundefined(wqe[w].owner) & !messages[m].live
  ==>
  begin
    messages[m].live := true;
    messages[m].qp := q;
    messages[m].port := qp_port[q];
    messages[m].kind := work_request;
    messages[m].segments := segments;
    messages[m].wqe := w;
    messages[m].cut := 0;
    messages[m].sent := 0;
    wqe[w].owner := m;
    wqe[w].contents := m;
    push(order[qp_port[q]], m);
    push(accepted[q], m);
  end;
end;

ruleset q: qp_t; segments: 1..MAX_SEGMENTS; r: rrq_t; m: message_t do
  rule "accept read response"
    isundefined(rrq[r].owner) & !messages[m].live
  ==>
  begin
    messages[m].live := true;
    messages[m].qp := q;
    messages[m].port := qp_port[q];
    messages[m].kind := read_response;
    messages[m].segments := segments;
    messages[m].rrq := r;
    messages[m].cut := 0;
    messages[m].sent := 0;
    rrq[r].owner := m;
    rrq[r].contents := m;
    push(order[qp_port[q]], m);
    push(accepted[q], m);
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

-- Dispatch of the oldest message of a port

ruleset p: port_t; l: lane_t do
  rule "dispatch message"
    order[p].count > 0 & lane_accepts(p, l)
  ==>
  var m: message_t;
  begin
    m := order[p].entries[0];
    assert messages[m].live "dispatcher holds a retired message";
    assert messages[m].port = p "message queued for the wrong port";
    remove(order[p], 0);
    assert lanes[l].count < LANE_DEPTH "lane queue overflow";
    lanes[l].queue[lanes[l].count] := m;
    lanes[l].count := lanes[l].count + 1;
  end;
end;

-- Lane cuts one segment into its descriptor register

ruleset l: lane_t do
  rule "lane cuts segment"
    lanes[l].count > 0 & !lanes[l].output_valid
  ==>
  var m: message_t;
      segment: segment_t;
      contents: message_t;
  begin
    m := lanes[l].queue[0];
    assert messages[m].live "lane holds a retired message";
    segment := messages[m].cut;

    -- Read the message's own data
    if messages[m].kind = work_request then
      assert !isundefined(wqe[messages[m].wqe].owner) "SGEs read from a free WQE slot";
      assert wqe[messages[m].wqe].owner = m "SGEs read from another message's WQE slot";
      contents := wqe[messages[m].wqe].contents;
    else
      if segment = 0 then
        assert !isundefined(rrq[messages[m].rrq].owner) "response read from a free slot";
        assert rrq[messages[m].rrq].owner = m "response read from another message's slot";
        lanes[l].response := rrq[messages[m].rrq].contents;
        free_rrq(messages[m].rrq, m);
      end;
      contents := lanes[l].response;
    end;

    lanes[l].output_valid := true;
    lanes[l].output.message := m;
    lanes[l].output.segment := segment;
    lanes[l].output.last := segment + 1 = messages[m].segments;
    lanes[l].output.contents := contents;
    messages[m].cut := segment + 1;

    -- Retire the message from the lane after its last cut
    if segment + 1 = messages[m].segments then
      if messages[m].kind = work_request then
        free_wqe(messages[m].wqe, m);
      end;
      for i := 0 to LANE_DEPTH - 2 do
        if i + 1 < lanes[l].count then
          lanes[l].queue[i] := lanes[l].queue[i + 1];
        else
          undefine lanes[l].queue[i];
        end;
      end;
      undefine lanes[l].queue[LANE_DEPTH - 1];
      lanes[l].count := lanes[l].count - 1;
      undefine lanes[l].response;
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

-- Ownership

invariant "a QP holds at most one lane per port"
  forall q: qp_t do forall p: port_t do forall a: lane_t do forall b: lane_t do
    a = b | !(lane_busy(a) & lane_busy(b) & lane_holds(a, q, p) & lane_holds(b, q, p))
  end end end end;

invariant "a lane holds one QP and one port"
  forall l: lane_t do forall i: 0..LANE_DEPTH - 1 do
    !(lane_busy(l) & i < lanes[l].count)
    | lane_holds(l, messages[lanes[l].queue[i]].qp, lane_port(l))
      & (lanes[l].output_valid -> messages[lanes[l].output.message].qp
                                  = messages[lanes[l].queue[i]].qp)
  end end;

invariant "a port holds at most LANES - 1 lanes"
  forall p: port_t do lanes_of_port(p) <= LANE_COUNT - 1 end;

invariant "a WQE slot is held until the last cut"
  forall m: message_t do
    !(messages[m].live & messages[m].kind = work_request
      & messages[m].cut < messages[m].segments)
    | (!isundefined(wqe[messages[m].wqe].owner) & wqe[messages[m].wqe].owner = m)
  end;

invariant "a read-request slot is held until the lane reads it"
  forall m: message_t do
    !(messages[m].live & messages[m].kind = read_response & messages[m].cut = 0)
    | (!isundefined(rrq[messages[m].rrq].owner) & rrq[messages[m].rrq].owner = m)
  end;

invariant "every held slot belongs to a live message"
  (forall w: wqe_t do
     isundefined(wqe[w].owner) | messages[wqe[w].owner].live
   end)
  & (forall r: rrq_t do
       isundefined(rrq[r].owner) | messages[rrq[r].owner].live
     end);

-- Progress

liveness "accepted messages complete unless their port stalls"
  forall m: message_t do
    !messages[m].live
    | (stalled[messages[m].port] & messages[m].sent < messages[m].segments)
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

cover "message queued behind its QP in a lane"
  exists l: lane_t do lanes[l].count = LANE_DEPTH end;

cover "skid buffer full"
  exists p: port_t do stages[p].count = STAGE_DEPTH end;

cover "other port drains while one port stalls"
  exists p: port_t do
    stalled[p] & lanes_of_port(p) > 0
    & (exists m: message_t do messages[m].live & messages[m].port != p & messages[m].sent = messages[m].segments end)
  end;
