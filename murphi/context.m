-- Context pipeline, cycle by cycle

const
  ROWS: 2;
  MSN_LIMIT: 4;
  LOAD_LIMIT: 3;

type
  -- Model QP 0 and 1 stand for QP 0 and 4 (bank 0), model QP 2 for QP 1 (bank 1)
  qp_t: 0..2;
  bank_t: 0..1;
  row_t: 0..ROWS - 1;
  msn_t: 0..MSN_LIMIT - 1;
  op_t: enum { send, read_response, ring_read, ring_write };
  part_t: enum { enable_part, msn_part };
  ring_state_t: enum { ring_idle, ring_waiting, ring_issued };

  context: record
    enabled: boolean;
    msn: msn_t;
  end;

  -- One access in a pipeline register. A ring write's part and value stay
  -- in the ring register, since only one ring access is outstanding.
  access: record
    valid: boolean;
    op: op_t;
    qp: qp_t;
    word: context;
    writes: boolean;
  end;

  request: record
    valid: boolean;
    qp: qp_t;
  end;

  ring_access: record
    state: ring_state_t;
    op: op_t;
    qp: qp_t;
    part: part_t;
    value: msn_t;
  end;

var
  bank_word: array [qp_t] of context;
  stage1: array [bank_t] of access;
  stage2: array [bank_t] of access;
  stage3: array [bank_t] of access;
  bypass: array [bank_t] of access;
  wr_request: request;
  rr_request: request;
  ring: ring_access;
  clear_row: 0..ROWS;
  rr_first: boolean;

  -- Reference model, stepped at S2 in issue order
  reference: array [qp_t] of context;

-- Address map

function bank_of(q: qp_t): bank_t;
begin
  if q = 2 then
    return 1;
  end;
  return 0;
end;

function row_of(q: qp_t): row_t;
begin
  if q = 1 then
    return 1;
  end;
  return 0;
end;

-- Sequential model of one access

function apply(word: context; op: op_t): context;
var result: context;
begin
  result := word;
  if op = send & word.enabled then
    result.msn := (word.msn + 1) % MSN_LIMIT;
  elsif op = ring_write then
    if ring.part = enable_part then
      result.enabled := ring.value != 0;
    else
      result.msn := ring.value;
    end;
  end;
  return result;
end;

function in_flight(q: qp_t): boolean;
var b: bank_t;
begin
  b := bank_of(q);
  return (stage1[b].valid & stage1[b].qp = q)
         | (stage2[b].valid & stage2[b].qp = q)
         | (stage3[b].valid & stage3[b].qp = q);
end;

procedure clear_access(var a: access);
begin
  undefine a;
  a.valid := false;
end;

-- Accesses in the pipelines plus requests waiting to issue
function load(): 0..9;
var n: 0..9;
begin
  n := 0;
  for b: bank_t do
    if stage1[b].valid then n := n + 1; end;
    if stage2[b].valid then n := n + 1; end;
    if stage3[b].valid then n := n + 1; end;
  end;
  if wr_request.valid then n := n + 1; end;
  if rr_request.valid then n := n + 1; end;
  if ring.state = ring_waiting then n := n + 1; end;
  return n;
end;

-- Reset the core and start the clear
procedure core_reset();
begin
  for b: bank_t do
    clear_access(stage1[b]);
    clear_access(stage2[b]);
    clear_access(stage3[b]);
    clear_access(bypass[b]);
  end;
  undefine wr_request;
  wr_request.valid := false;
  undefine rr_request;
  rr_request.valid := false;
  undefine ring;
  ring.state := ring_idle;
  clear_row := 0;
  rr_first := false;
  for q: qp_t do
    reference[q].enabled := false;
    reference[q].msn := 0;
  end;
end;

startstate
begin
  undefine bank_word;
  core_reset();
end;

-- One core_clk cycle with the requests that arrive in it

-- The traffic bound keeps the state count down. Three accesses are enough
-- for a write-back, a distance 2 and a distance 1 update of one QP.
ruleset wr_choice: 0..3; rr_choice: 0..3; ring_choice: 0..7 do
  rule "cycle"
    (wr_choice = 0 | (!wr_request.valid & clear_row = ROWS))
    & (rr_choice = 0 | (!rr_request.valid & clear_row = ROWS))
    & (ring_choice = 0 | ring.state = ring_idle)
    & (wr_choice + rr_choice + ring_choice = 0
       | load() + (wr_choice != 0 ? 1 : 0) + (rr_choice != 0 ? 1 : 0)
         + (ring_choice != 0 ? 1 : 0) <= LOAD_LIMIT)
  ==>
  var next1: array [bank_t] of access;
      next3: array [bank_t] of access;
      issue: access;
      word: context;
      bank_uses: 0..2;
      wr_here: boolean;
      rr_here: boolean;
      take_rr: boolean;
      row_written: boolean;
      cleared: boolean;
  begin
    -- Take new requests
    if wr_choice != 0 then
      wr_request.valid := true;
      wr_request.qp := wr_choice - 1;
    end;
    if rr_choice != 0 then
      rr_request.valid := true;
      rr_request.qp := rr_choice - 1;
    end;

    -- Ring accesses reach bank 0 only, so model QP 2 stays disabled
    if ring_choice != 0 then
      ring.state := ring_waiting;
      if ring_choice <= 2 then
        ring.op := ring_read;
        ring.qp := ring_choice - 1;
      elsif ring_choice <= 6 then
        ring.op := ring_write;
        ring.qp := (ring_choice - 3) % 2;
        ring.part := enable_part;
        ring.value := (ring_choice - 3) / 2;
      else
        ring.op := ring_write;
        ring.qp := 0;
        ring.part := msn_part;
        ring.value := 0;
      end;
    end;

    cleared := true;
    for b: bank_t do

      -- Update in S2 from the newest word of the same QP
      clear_access(next3[b]);
      if stage2[b].valid then
        next3[b] := stage2[b];
        word := stage2[b].word;
        if bypass[b].valid & bypass[b].qp = stage2[b].qp then
          word := bypass[b].word;
        end;
        if stage3[b].valid & stage3[b].writes & stage3[b].qp = stage2[b].qp then
          word := stage3[b].word;
        end;
        assert word = reference[stage2[b].qp] "S2 word differs from the sequential model";

        next3[b].writes := false;
        if stage2[b].op = send & word.enabled then
          next3[b].writes := true;
        elsif stage2[b].op = ring_write then
          next3[b].writes := true;
        end;
        reference[stage2[b].qp] := apply(word, stage2[b].op);
        if next3[b].writes then
          next3[b].word := reference[stage2[b].qp];
        else
          undefine next3[b].word;
        end;
      end;

      -- Schedule the bank port
      bank_uses := 0;
      row_written := false;
      clear_access(issue);
      wr_here := wr_request.valid & bank_of(wr_request.qp) = b & clear_row = ROWS;
      rr_here := rr_request.valid & bank_of(rr_request.qp) = b & clear_row = ROWS;

      if stage3[b].valid & stage3[b].writes then
        bank_word[stage3[b].qp] := stage3[b].word;
        bank_uses := bank_uses + 1;
      elsif ring.state = ring_waiting & bank_of(ring.qp) = b & clear_row = ROWS then
        issue.valid := true;
        issue.op := ring.op;
        issue.qp := ring.qp;
        ring.state := ring_issued;
      elsif clear_row < ROWS then
        for q: qp_t do
          if bank_of(q) = b & row_of(q) = clear_row then
            bank_word[q].enabled := false;
            bank_word[q].msn := 0;
          end;
        end;
        row_written := true;
        bank_uses := bank_uses + 1;
      elsif wr_here | rr_here then
        take_rr := rr_here & (!wr_here | rr_first);
        if wr_here & rr_here then
          rr_first := !rr_first;
        end;
        issue.valid := true;
        if take_rr then
          issue.op := read_response;
          issue.qp := rr_request.qp;
          undefine rr_request;
          rr_request.valid := false;
        else
          issue.op := send;
          issue.qp := wr_request.qp;
          undefine wr_request;
          wr_request.valid := false;
        end;
      end;

      -- Read the bank
      if issue.valid then
        bank_uses := bank_uses + 1;
        issue.word := bank_word[issue.qp];
      end;
      assert bank_uses <= 1 "two accesses of one bank in one cycle";
      next1[b] := issue;
      if !row_written then
        cleared := false;
      end;

      -- Acknowledge a ring access as it leaves S3
      if stage3[b].valid & (stage3[b].op = ring_read | stage3[b].op = ring_write) then
        assert ring.state = ring_issued "acknowledge without a ring access";
        undefine ring;
        ring.state := ring_idle;
      end;
    end;

    -- Advance the pipeline
    for b: bank_t do
      clear_access(bypass[b]);
      if stage3[b].valid & stage3[b].writes then
        bypass[b].valid := true;
        bypass[b].qp := stage3[b].qp;
        bypass[b].word := stage3[b].word;
      end;
      stage3[b] := next3[b];
      stage2[b] := stage1[b];
      stage1[b] := next1[b];
    end;
    if clear_row < ROWS & cleared then
      clear_row := clear_row + 1;
    end;
  end;
end;


-- Core reset may come in any cycle
rule "core reset"
  true
==>
begin
  core_reset();
end;

-- Data

invariant "bank matches the sequential model when idle"
  clear_row < ROWS
  | forall q: qp_t do in_flight(q) | bank_word[q] = reference[q] end;

-- Progress

liveness "every request is served"
  clear_row = ROWS & !wr_request.valid & !rr_request.valid & ring.state = ring_idle;

-- Reachability of the collisions

cover "distance 1 bypass changes the word"
  exists b: bank_t do
    stage2[b].valid & stage3[b].valid & stage3[b].writes & stage2[b].qp = stage3[b].qp
    & stage2[b].word != stage3[b].word
  end;

cover "distance 2 bypass changes the word"
  exists b: bank_t do
    stage2[b].valid & bypass[b].valid & stage2[b].qp = bypass[b].qp
    & stage2[b].word != bypass[b].word
    & !(stage3[b].valid & stage3[b].writes & stage3[b].qp = stage2[b].qp)
  end;

cover "write-back holds a lookup"
  wr_request.valid & stage3[bank_of(wr_request.qp)].valid
  & stage3[bank_of(wr_request.qp)].writes;

cover "lookups collide in one bank"
  wr_request.valid & rr_request.valid & bank_of(wr_request.qp) = bank_of(rr_request.qp);

cover "ring write right behind a send of its QP"
  exists b: bank_t do
    stage2[b].valid & stage2[b].op = ring_write & stage3[b].valid & stage3[b].op = send
    & stage3[b].writes & stage2[b].qp = stage3[b].qp
  end;

cover "ring access held by the clear"
  ring.state = ring_waiting & clear_row < ROWS;
