-- Link-level retry between two endpoints, beat by beat.
-- Every frame is two beats (preamble and body). Frames carry a ghost number,
-- kept relative to the next frame that the receiving host expects, so that
-- the checks below need no unbounded counter.

const
  SEQS: 4;
  WINDOW: 2;
  WIRE: 1;
  TAGS: 2;
  RESETS: 2;
  GHOST_LOW: -4;
  GHOST_HIGH: 7;

  -- rule variants; false gives the rule as first written
  APPLY_EVERY_REQUEST: true;
  QUIET_DURING_INIT: true;
  CANCEL_ON_APPLY: true;

type
  side_t: 0..1;
  seq_t: 0..SEQS-1;
  count_t: 0..WINDOW;
  ghost_t: GHOST_LOW..GHOST_HIGH;
  tag_t: 0..TAGS-1;
  kind_t: enum { PRE, BODY, ACK, NACK, REQUEST, ANSWER };
  mode_t: enum { BETWEEN, INFRAME, LOST };

  beat_t: record
    kind: kind_t;
    seq: seq_t;
    ghost: ghost_t;
    tag: tag_t;
  end;

  wire_t: record
    beats: array [0..WIRE-1] of beat_t;
    used: 0..WIRE;
  end;

  endpoint_t: record
    up: boolean;
    tag: tag_t;
    applied: tag_t;
    requestPending: boolean;
    answerPending: boolean;
    answerTag: tag_t;

    tail: seq_t;
    count: count_t;
    sent: count_t;
    onLine: boolean;
    tailGhost: ghost_t;
    nackReplay: boolean;
    nackSeq: seq_t;
    replayEnd: seq_t;

    expected: seq_t;
    errorState: boolean;
    repeatDue: boolean;
    nackPending: boolean;
    nackValue: seq_t;
    ackOwed: boolean;
    ackPending: boolean;
    mode: mode_t;
    admitted: boolean;
    marked: boolean;
    frameGhost: ghost_t;
  end;

  -- delivery check for the frames sent by one side
  checker_t: record
    cursor: ghost_t;
    epoch: array [1..RESETS] of ghost_t;
  end;

var
  node: array [side_t] of endpoint_t;
  wire: array [side_t] of wire_t;
  check: array [side_t] of checker_t;
  resets: 0..RESETS;

function Offset(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + SEQS) % SEQS;
end;

function Below(a: seq_t; b: seq_t): boolean;
begin
  return Offset(b, a) >= 1 & Offset(b, a) <= SEQS / 2;
end;

function Other(s: side_t): side_t;
begin
  return 1 - s;
end;

procedure Push(s: side_t; b: beat_t);
begin
  wire[s].beats[wire[s].used] := b;
  wire[s].used := wire[s].used + 1;
end;

procedure Pop(s: side_t);
begin
  for i: 0..WIRE-1 do
    if i + 1 < wire[s].used then
      wire[s].beats[i] := wire[s].beats[i + 1];
    endif;
  endfor;
  undefine wire[s].beats[WIRE - 1];
  wire[s].used := wire[s].used - 1;
end;

-- ghost bookkeeping

procedure Shift(s: side_t; amount: ghost_t);
begin
  node[s].tailGhost := node[s].tailGhost - amount;
  for i: 0..WIRE-1 do
    if i < wire[s].used & wire[s].beats[i].kind = PRE then
      wire[s].beats[i].ghost := wire[s].beats[i].ghost - amount;
    endif;
  endfor;
  if !isundefined(node[Other(s)].frameGhost) then
    node[Other(s)].frameGhost := node[Other(s)].frameGhost - amount;
  endif;
  if !isundefined(check[s].cursor) then
    check[s].cursor := check[s].cursor - amount;
  endif;
  for i: 1..RESETS do
    if !isundefined(check[s].epoch[i]) then
      check[s].epoch[i] := check[s].epoch[i] - amount;
    endif;
  endfor;
end;

procedure Deliver(s: side_t; g: ghost_t);
var
  jump: boolean;
begin
  jump := false;
  for i: 1..RESETS do
    if !isundefined(check[s].epoch[i]) then
      if check[s].epoch[i] = g then
        jump := true;
      endif;
    endif;
  endfor;

  if isundefined(check[s].cursor) then
    -- the receiver was reset, so frames it delivered before may come again
    assert g <= 0 | jump "order: first frame after a receiver reset skips frames";
  elsif g < check[s].cursor then
    error "data: frame delivered twice";
  elsif g > check[s].cursor & !jump then
    error "order: frame delivered ahead of an earlier one";
  endif;

  for i: 1..RESETS do
    if !isundefined(check[s].epoch[i]) then
      if check[s].epoch[i] <= g then
        undefine check[s].epoch[i];
      endif;
    endif;
  endfor;

  check[s].cursor := g + 1;
  if g + 1 > 0 then
    Shift(s, g + 1);
  endif;
end;

-- transmitter

procedure Release(s: side_t; n: count_t);
begin
  if n > 0 then
    assert node[s].tailGhost + n <= 0 "ownership: frame released before the far end accepted it";
    if node[s].nackReplay then
      if n >= Offset(node[s].replayEnd, node[s].tail) then
        node[s].nackReplay := false;
        undefine node[s].nackSeq;
        undefine node[s].replayEnd;
      endif;
    endif;
    node[s].tail := (node[s].tail + n) % SEQS;
    node[s].count := node[s].count - n;
    node[s].tailGhost := node[s].tailGhost + n;
    if node[s].sent > n then
      node[s].sent := node[s].sent - n;
    else
      node[s].sent := 0;
    endif;
  endif;
end;

procedure ReplayFromTail(s: side_t);
begin
  node[s].sent := 0;
  node[s].nackReplay := false;
  undefine node[s].nackSeq;
  undefine node[s].replayEnd;
end;

procedure TakeAck(s: side_t; value: seq_t);
var
  offset: seq_t;
begin
  offset := Offset(value, node[s].tail);
  if offset < node[s].count then
    Release(s, offset + 1);
  elsif offset = SEQS - 1 then
    -- repeated ACK of the frame before the tail
  else
    error "unexpected ACK outside the window";
  endif;
end;

procedure TakeNack(s: side_t; value: seq_t);
var
  offset: seq_t;
begin
  offset := Offset(value, node[s].tail);
  if offset > node[s].count then
    error "unexpected NACK outside the window";
  elsif node[s].nackReplay & node[s].nackSeq = value then
    -- repeats the replay in progress
  else
    Release(s, offset);
    if node[s].count > 0 then
      node[s].sent := 0;
      node[s].nackReplay := true;
      node[s].nackSeq := value;
      node[s].replayEnd := (node[s].tail + node[s].count) % SEQS;
    endif;
  endif;
end;

-- receiver

procedure ErrorEvent(r: side_t);
begin
  if node[r].up | !QUIET_DURING_INIT then
    if !node[r].errorState then
      node[r].errorState := true;
      node[r].nackPending := true;
      node[r].nackValue := node[r].expected;
      node[r].repeatDue := false;
    elsif node[r].repeatDue then
      node[r].nackPending := true;
      node[r].nackValue := node[r].expected;
      node[r].repeatDue := false;
    endif;
  endif;
end;

procedure EndFrame(r: side_t);
begin
  node[r].mode := BETWEEN;
  undefine node[r].admitted;
  undefine node[r].marked;
  undefine node[r].frameGhost;
end;

procedure Accept(r: side_t);
begin
  Deliver(Other(r), node[r].frameGhost);
  node[r].expected := (node[r].expected + 1) % SEQS;
  node[r].errorState := false;
  node[r].repeatDue := false;
  node[r].ackOwed := true;
end;

procedure TakeRequest(r: side_t; b: beat_t);
var
  apply: boolean;
begin
  node[r].answerPending := true;
  node[r].answerTag := b.tag;

  apply := APPLY_EVERY_REQUEST | isundefined(node[r].applied);
  if !apply then
    apply := node[r].applied != b.tag;
  endif;

  if apply then
    node[r].applied := b.tag;
    node[r].expected := b.seq;
    node[r].errorState := false;
    node[r].repeatDue := false;
    if CANCEL_ON_APPLY then
      node[r].nackPending := false;
      undefine node[r].nackValue;
      node[r].ackPending := false;
      node[r].ackOwed := false;
    endif;
    ReplayFromTail(r);
  endif;
end;

procedure TakeAnswer(r: side_t; b: beat_t);
begin
  if !node[r].up & b.tag = node[r].tag then
    node[r].up := true;
    node[r].requestPending := false;
    node[r].expected := b.seq;
    node[r].errorState := false;
    node[r].repeatDue := false;
  endif;
end;

procedure TakeControl(r: side_t; b: beat_t; refuse: boolean);
begin
  switch b.kind
  case PRE:
    node[r].mode := INFRAME;
    node[r].admitted := false;
    node[r].marked := false;
    node[r].frameGhost := b.ghost;
    if node[r].up then
      if b.seq = node[r].expected then
        if refuse then
          ErrorEvent(r);
        else
          node[r].admitted := true;
        endif;
      elsif Below(b.seq, node[r].expected) then
        node[r].ackPending := true;
      elsif !node[r].errorState then
        ErrorEvent(r);
      endif;
    endif;
  case ACK:
    if node[r].up then
      TakeAck(r, b.seq);
    endif;
  case NACK:
    if node[r].up then
      TakeNack(r, b.seq);
    endif;
  else
    error "control beat of unexpected kind";
  endswitch;
end;

procedure Receive(r: side_t; b: beat_t; flagged: boolean; refuse: boolean);
begin
  -- an INIT is recognized at any beat, inside a frame too
  if !flagged & (b.kind = REQUEST | b.kind = ANSWER) then
    EndFrame(r);
    if b.kind = REQUEST then
      TakeRequest(r, b);
    else
      TakeAnswer(r, b);
    endif;
    return;
  endif;

  switch node[r].mode
  case LOST:
    if !flagged & b.kind != BODY then
      node[r].mode := BETWEEN;
      TakeControl(r, b, refuse);
    endif;
  case BETWEEN:
    if flagged | b.kind = BODY then
      node[r].mode := LOST;
      ErrorEvent(r);
    else
      TakeControl(r, b, refuse);
    endif;
  case INFRAME:
    if flagged & !node[r].marked then
      node[r].marked := true;
      ErrorEvent(r);
    endif;
    if node[r].admitted & !node[r].marked then
      assert b.kind = BODY "data: frame completed by a beat that is not its own";
      Accept(r);
    endif;
    EndFrame(r);
  endswitch;
end;

procedure Send(s: side_t);
var
  b: beat_t;
begin
  undefine b;
  if node[s].onLine then
    b.kind := BODY;
    node[s].onLine := false;
  elsif node[s].requestPending then
    b.kind := REQUEST;
    b.seq := (node[s].tail + node[s].count) % SEQS;
    b.tag := node[s].tag;
    node[s].requestPending := false;
  elsif node[s].answerPending then
    b.kind := ANSWER;
    b.seq := node[s].tail;
    b.tag := node[s].answerTag;
    node[s].answerPending := false;
    undefine node[s].answerTag;
  elsif node[s].nackPending then
    b.kind := NACK;
    b.seq := node[s].nackValue;
    node[s].nackPending := false;
    undefine node[s].nackValue;
  elsif node[s].ackPending then
    b.kind := ACK;
    b.seq := (node[s].expected + SEQS - 1) % SEQS;
    node[s].ackPending := false;
    node[s].ackOwed := false;
  else
    b.kind := PRE;
    b.seq := (node[s].tail + node[s].sent) % SEQS;
    b.ghost := node[s].tailGhost + node[s].sent;
    node[s].sent := node[s].sent + 1;
    node[s].onLine := true;
    if node[s].nackReplay then
      if node[s].sent >= Offset(node[s].replayEnd, node[s].tail) then
        node[s].nackReplay := false;
        undefine node[s].nackSeq;
        undefine node[s].replayEnd;
      endif;
    endif;
  endif;
  Push(s, b);
end;

function HasBeat(s: side_t): boolean;
begin
  return node[s].onLine | node[s].requestPending | node[s].answerPending
       | node[s].nackPending | node[s].ackPending | node[s].sent < node[s].count;
end;

procedure ResetNode(s: side_t);
begin
  undefine node[s];
  node[s].up := false;
  node[s].requestPending := true;
  node[s].answerPending := false;
  node[s].tail := 0;
  node[s].count := 0;
  node[s].sent := 0;
  node[s].onLine := false;
  node[s].nackReplay := false;
  node[s].expected := 0;
  node[s].errorState := false;
  node[s].repeatDue := false;
  node[s].nackPending := false;
  node[s].ackOwed := false;
  node[s].ackPending := false;
  node[s].mode := LOST;
end;

startstate
begin
  undefine node;
  undefine wire;
  undefine check;
  for s: side_t do
    ResetNode(s);
    node[s].up := true;
    node[s].requestPending := false;
    node[s].mode := BETWEEN;
    node[s].tag := 0;
    node[s].applied := 0;
    node[s].tailGhost := 0;
    wire[s].used := 0;
    check[s].cursor := 0;
  endfor;
  resets := 0;
end;

ruleset s: side_t do

  -- frames flow from side 0 only, side 1 returns control beats
  rule "host offers a frame"
    s = 0 & node[s].up & node[s].count < WINDOW
  ==>
  begin
    node[s].count := node[s].count + 1;
  endrule;

  rule "transmit a beat"
    wire[s].used < WIRE & HasBeat(s)
  ==>
  begin
    Send(s);
  endrule;

  ruleset flagged: boolean; refuse: boolean do
    rule "receive a beat"
      wire[s].used > 0
      & (!refuse | wire[s].beats[0].kind = PRE)
    ==>
    var
      b: beat_t;
    begin
      b := wire[s].beats[0];
      Pop(s);
      Receive(Other(s), b, flagged, refuse);
    endrule;
  endruleset;

  -- the PCS never drops a body beat without flagging it
  rule "lose a beat"
    wire[s].used > 0 & wire[s].beats[0].kind != BODY
  ==>
  begin
    Pop(s);
  endrule;

  rule "replay timer expires"
    node[s].count > 0 & (node[s].sent > 0 | node[s].nackReplay)
  ==>
  begin
    ReplayFromTail(s);
  endrule;

  rule "ACK delay or coalescing count reached"
    node[s].ackOwed & !node[s].ackPending
  ==>
  begin
    node[s].ackPending := true;
  endrule;

  rule "NACK repeat interval passes"
    node[s].errorState & !node[s].repeatDue
  ==>
  begin
    node[s].repeatDue := true;
  endrule;

  rule "INIT interval passes"
    !node[s].up & !node[s].requestPending
  ==>
  begin
    node[s].requestPending := true;
  endrule;

  rule "core reset"
    resets < RESETS
  ==>
  var
    tag: tag_t;
    slot: 0..RESETS;
    host: ghost_t;
  begin
    tag := (node[s].tag + 1) % TAGS;
    host := node[s].tailGhost + node[s].count;
    ResetNode(s);
    node[s].tag := tag;
    node[s].tailGhost := host;

    -- frames taken and not accepted are lost, the next epoch may follow
    slot := 0;
    for i: 1..RESETS do
      if slot = 0 & isundefined(check[s].epoch[i]) then
        slot := i;
      endif;
    endfor;
    check[s].epoch[slot] := host;

    -- frames already delivered may be delivered again
    undefine check[Other(s)].cursor;
    resets := resets + 1;
  endrule;

endruleset;

invariant "sequence window"
  forall s: side_t do
    node[s].sent <= node[s].count
  endforall;

liveness "every frame taken is acknowledged"
  forall s: side_t do
    node[s].up & node[s].count = 0 & wire[s].used = 0
  endforall;
