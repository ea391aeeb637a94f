-- Replay pipeline of one channel, one rule firing per core cycle.
-- Ring of four entries with three-bit pointers, replay buffer of four beats,
-- frames of one or two beats. Every descriptor and every beat carries the
-- sequence that wrote it, so that a read of the wrong entry is seen.

const
  RING: 4;
  POINTERS: 8;
  DEPTH: 4;
  LONGEST: 2;

  -- rule variants; false gives the pipeline as first drawn
  WRITE_BYPASS: true;
  HOLD_LINE_SPACE: true;

type
  pointer_t: 0..POINTERS-1;
  slot_t: 0..RING-1;
  address_t: 0..DEPTH-1;
  length_t: 1..LONGEST;
  index_t: 0..LONGEST-1;
  beats_t: 0..DEPTH;
  read_t: enum { ACK_READ, NACK_READ, TX_READ, TAIL_READ };
  osets_t: enum { NONE, ACK, NACK };

  descriptor_t: record
    start: address_t;
    length: length_t;
    seq: pointer_t;
  end;

  cell_t: record
    seq: pointer_t;
    index: index_t;
  end;

var
  -- tables
  ring: array [slot_t] of descriptor_t;
  data: array [address_t] of cell_t;

  -- ring pointers
  head: pointer_t;
  tail: pointer_t;
  sendPointer: pointer_t;

  -- replay buffer space, held from the start of frame spaceTail
  spaceTail: pointer_t;
  freeAddress: address_t;
  held: beats_t;
  writeAddress: address_t;

  -- framer
  filling: boolean;
  fillSeq: pointer_t;
  fillIndex: index_t;
  fillLength: length_t;
  writeBuffer: boolean;
  bufferedSeq: pointer_t;
  buffered: descriptor_t;

  -- ring port requests and registered output
  nackRequest: boolean;
  nackSeq: pointer_t;
  ackRequest: boolean;
  ackSeq: pointer_t;
  tailRequest: boolean;
  tailReadSeq: pointer_t;
  txRequested: boolean;
  readValid: boolean;
  readKind: read_t;
  readSeq: pointer_t;
  readWord: descriptor_t;

  -- transmitter
  loaded: boolean;
  next: descriptor_t;
  sending: boolean;
  skipped: boolean;
  line: descriptor_t;
  lineIndex: index_t;
  lineBeforeRedirect: boolean;
  nackReplay: boolean;
  replaySeq: pointer_t;
  replayEnd: pointer_t;

  -- replay in progress as the interface specification defines it
  ruleReplay: boolean;
  ruleSeq: pointer_t;
  ruleNext: pointer_t;
  ruleEnd: pointer_t;
  lineAfterNack: boolean;

  -- receive decode register and far end
  decoded: osets_t;
  decodedSeq: pointer_t;
  farExpected: pointer_t;

function Distance(a: pointer_t; b: pointer_t): pointer_t;
begin
  return (a + POINTERS - b) % POINTERS;
end;

function Outstanding(x: pointer_t): boolean;
begin
  return Distance(x, tail) < Distance(head, tail);
end;

function BelowTail(x: pointer_t): boolean;
begin
  return Distance(x, tail) > Distance(head, tail);
end;

function SkipPending(): boolean;
begin
  return (tailRequest & tailReadSeq = tail)
       | (readValid & readKind = TAIL_READ & readSeq = tail);
end;

procedure ClearRead();
begin
  readValid := false;
  undefine readKind;
  undefine readSeq;
  undefine readWord;
end;

procedure Unload();
begin
  loaded := false;
  undefine next;
end;

procedure EndReplay();
begin
  nackReplay := false;
  undefine replaySeq;
  undefine replayEnd;
end;

procedure EndRuleReplay();
begin
  ruleReplay := false;
  undefine ruleSeq;
  undefine ruleNext;
  undefine ruleEnd;
end;

procedure EndTailRead();
begin
  tailRequest := false;
  undefine tailReadSeq;
end;

procedure WriteRing();
begin
  ring[bufferedSeq % RING] := buffered;
  writeBuffer := false;
  undefine bufferedSeq;
  undefine buffered;
end;

-- new place of the transmitter; a frame on the line keeps it there
procedure Redirect(x: pointer_t);
begin
  sendPointer := x;
  Unload();
  if sending then
    lineBeforeRedirect := true;
  endif;
end;

-- space release, never backwards

procedure ReleaseAll();
begin
  assert !filling "space released under a frame still being written";
  spaceTail := head;
  freeAddress := writeAddress;
  held := 0;
end;

procedure ReleaseTo(x: pointer_t; address: address_t);
var
  amount: beats_t;
begin
  if Distance(x, spaceTail) >= 1 & Distance(x, spaceTail) <= Distance(head, spaceTail) then
    -- space of the frame on the line stays until its last beat is read
    if HOLD_LINE_SPACE & sending then
      if Distance(line.seq, spaceTail) < Distance(x, spaceTail) then
        if !tailRequest then
          tailRequest := true;
          tailReadSeq := x;
        endif;
        return;
      endif;
    endif;
    if x = head then
      ReleaseAll();
    else
      amount := (address + DEPTH - freeAddress) % DEPTH;
      assert amount < held "space release crosses the write pointer";
      held := held - amount;
      freeAddress := address;
      spaceTail := x;
    endif;
  endif;
end;

-- skip released frames, only on a read of the current tail
procedure SkipTo(word: descriptor_t);
begin
  if word.seq = tail & BelowTail(sendPointer) then
    Redirect(tail);
    loaded := true;
    next := word;
    if nackReplay then
      if sendPointer = replayEnd then
        EndReplay();
      endif;
    endif;
  endif;
end;

-- ring pointers

procedure MoveTail(x: pointer_t);
begin
  if ruleReplay then
    if Distance(x, tail) >= Distance(ruleEnd, tail) then
      EndRuleReplay();
    elsif Distance(x, tail) > Distance(ruleNext, tail) then
      ruleNext := x;
    endif;
  endif;
  tail := x;

  -- a tail short of the head leaves the pointer below it until the ring
  -- read of the tail's descriptor, and no frame starts meanwhile
  if tail = head then
    if sendPointer != head then
      Redirect(head);
    endif;
    EndReplay();
  endif;
end;

procedure TakeAck(s: pointer_t);
begin
  if Outstanding(s) then
    MoveTail((s + 1) % POINTERS);
    if tail = head then
      EndTailRead();
      if !(HOLD_LINE_SPACE & sending) then
        ReleaseAll();
      else
        tailRequest := true;
        tailReadSeq := head;
      endif;
    else
      ackRequest := true;
      ackSeq := tail;
      tailRequest := true;
      tailReadSeq := tail;
    endif;
  endif;
end;

procedure TakeNack(s: pointer_t);
begin
  if Outstanding(s) | s = head then
    if !(nackReplay & replaySeq = s) then
      MoveTail(s);
      EndTailRead();
      if s = head then
        if !(HOLD_LINE_SPACE & sending) then
          ReleaseAll();
        else
          tailRequest := true;
          tailReadSeq := head;
        endif;
      else
        Redirect(s);
        nackRequest := true;
        nackSeq := s;
        nackReplay := true;
        replaySeq := s;
        replayEnd := head;
        ruleReplay := true;
        ruleSeq := s;
        ruleNext := s;
        ruleEnd := head;
        lineAfterNack := false;
      endif;
    endif;
  endif;
end;

function TxWanted(): boolean;
begin
  return !loaded & !txRequested & !nackRequest & Outstanding(sendPointer)
       & !(filling & fillSeq = sendPointer);
end;

startstate
begin
  undefine ring;
  undefine data;
  head := 0;
  tail := 0;
  sendPointer := 0;
  spaceTail := 0;
  freeAddress := 0;
  held := 0;
  writeAddress := 0;
  filling := false;
  undefine fillSeq;
  undefine fillIndex;
  undefine fillLength;
  writeBuffer := false;
  undefine bufferedSeq;
  undefine buffered;
  nackRequest := false;
  undefine nackSeq;
  ackRequest := false;
  undefine ackSeq;
  EndTailRead();
  txRequested := false;
  ClearRead();
  Unload();
  sending := false;
  skipped := false;
  undefine line;
  undefine lineIndex;
  lineBeforeRedirect := false;
  EndReplay();
  EndRuleReplay();
  lineAfterNack := false;
  decoded := NONE;
  undefine decodedSeq;
  farExpected := 0;
end;

ruleset offer: 0..LONGEST; reply: osets_t; lineFree: boolean; accepted: boolean; timeout: boolean do
  rule "core cycle"
    (offer = 0 | (!filling & held + offer <= DEPTH & Distance(head, tail) < RING))
    & (!accepted | sending | loaded | readValid)
    & (lineFree | sending | loaded | readValid)
    & (lineFree | !sending | !skipped)
    & (!timeout | (tail != head & (sendPointer != tail | loaded | nackReplay)))
    & (reply != ACK | farExpected != tail)
  ==>
  var
    grant: read_t;
    granted: boolean;
    word: descriptor_t;
    cell: cell_t;
    address: address_t;
  begin
    -- registered ring output
    if readValid then
      assert !isundefined(readWord.seq) "ring read of an entry that was never written";
      word := readWord;
      switch readKind
      case ACK_READ:
        assert word.seq = readSeq "ACK read returned another frame's descriptor";
        SkipTo(word);
      case NACK_READ:
        assert word.seq = readSeq "NACK read returned another frame's descriptor";
        ReleaseTo(readSeq, word.start);
        if sendPointer = readSeq & !loaded then
          loaded := true;
          next := word;
        endif;
      case TX_READ:
        txRequested := false;
        if sendPointer = readSeq & !loaded then
          assert word.seq = readSeq "transmit read returned another frame's descriptor";
          loaded := true;
          next := word;
        endif;
      case TAIL_READ:
        assert word.seq = readSeq "tail read returned another frame's descriptor";
        SkipTo(word);
        ReleaseTo(readSeq, word.start);
      endswitch;
      ClearRead();
    endif;

    -- ring port: ACK read, NACK read, transmit read, buffered write, tail read
    granted := false;
    undefine grant;
    if writeBuffer & offer > 0 then
      -- the write buffer holds one descriptor, so a first beat in this cycle
      -- forces the buffered write ahead of every read
      WriteRing();
    elsif ackRequest then
      grant := ACK_READ;
      granted := true;
      readSeq := ackSeq;
    elsif nackRequest then
      grant := NACK_READ;
      granted := true;
      readSeq := nackSeq;
      nackRequest := false;
      undefine nackSeq;
    elsif TxWanted() then
      grant := TX_READ;
      granted := true;
      readSeq := sendPointer;
      txRequested := true;
    elsif writeBuffer then
      WriteRing();
    elsif tailRequest then
      if tailReadSeq = head then
        -- the frame on the line has ended since the ACK
        if !sending then
          ReleaseAll();
          EndTailRead();
        endif;
      else
        grant := TAIL_READ;
        granted := true;
        readSeq := tailReadSeq;
        EndTailRead();
      endif;
    endif;
    if granted then
      readValid := true;
      readKind := grant;
      readWord := ring[readSeq % RING];
      if WRITE_BYPASS & writeBuffer then
        if bufferedSeq = readSeq then
          readWord := buffered;
        endif;
      endif;
    endif;

    -- an ACK read that lost the port is dropped, and the tail read stands in
    ackRequest := false;
    undefine ackSeq;

    -- transmit, one beat per valid cycle, never two invalid cycles in a frame
    skipped := sending & !lineFree;
    if lineFree then
      if !sending & loaded & !(filling & fillSeq = next.seq) & !BelowTail(next.seq) then
        sending := true;
        line := next;
        lineIndex := 0;
        lineAfterNack := true;
        assert Outstanding(line.seq) "a frame below the tail starts";
        sendPointer := (next.seq + 1) % POINTERS;
        Unload();
      endif;
      if sending then
        address := (line.start + lineIndex) % DEPTH;
        cell := data[address];
        assert !isundefined(cell.seq) "replay read an empty beat";
        assert cell.seq = line.seq & cell.index = lineIndex "replay read a beat of another frame";
        if lineIndex + 1 = line.length then
          if accepted & farExpected = line.seq then
            farExpected := (farExpected + 1) % POINTERS;
          endif;
          -- the replay ends when its own sending of frame replayEnd - 1 is read
          if nackReplay & !lineBeforeRedirect then
            if (line.seq + 1) % POINTERS = replayEnd then
              EndReplay();
            endif;
          endif;

          if ruleReplay & lineAfterNack then
            if line.seq = ruleNext then
              ruleNext := (ruleNext + 1) % POINTERS;
              if ruleNext = ruleEnd then
                EndRuleReplay();
              endif;
            endif;
          endif;

          sending := false;
          undefine line;
          undefine lineIndex;
          lineBeforeRedirect := false;
          lineAfterNack := false;
        else
          lineIndex := lineIndex + 1;
        endif;
      endif;
    endif;

    -- decoded ACK or NACK, then the next ordered set from the far end
    switch decoded
    case ACK:
      TakeAck(decodedSeq);
    case NACK:
      TakeNack(decodedSeq);
    else
    endswitch;
    decoded := reply;
    switch reply
    case ACK:
      decodedSeq := (farExpected + POINTERS - 1) % POINTERS;
    case NACK:
      decodedSeq := farExpected;
    else
      undefine decodedSeq;
    endswitch;

    -- replay timer
    if timeout & tail != head then
      Redirect(tail);
      EndReplay();
      EndRuleReplay();
    endif;

    -- framer writes one beat a cycle
    if filling then
      assert held > 0 "write without space";
      if !isundefined(data[writeAddress].seq) then
        assert !Outstanding(data[writeAddress].seq) | data[writeAddress].seq = fillSeq
          "write over a beat of an unacknowledged frame";
        if sending then
          assert !(data[writeAddress].seq = line.seq) | !HOLD_LINE_SPACE
            "write over a beat of the frame on the line";
        endif;
      endif;
      data[writeAddress].seq := fillSeq;
      data[writeAddress].index := fillIndex;
      writeAddress := (writeAddress + 1) % DEPTH;
      if fillIndex + 1 = fillLength then
        filling := false;
        undefine fillSeq;
        undefine fillIndex;
        undefine fillLength;
      else
        fillIndex := fillIndex + 1;
      endif;
    endif;

    -- host frame taken at its first beat
    if offer > 0 then
      filling := true;
      fillSeq := head;
      fillIndex := 0;
      fillLength := offer;
      writeBuffer := true;
      bufferedSeq := head;
      buffered.start := (freeAddress + held) % DEPTH;
      buffered.length := offer;
      buffered.seq := head;
      held := held + offer;
      head := (head + 1) % POINTERS;
    endif;
  endrule;
endruleset;

invariant "pointers in order"
  Distance(head, tail) <= RING
  & (Distance(sendPointer, tail) <= Distance(head, tail)
     | (SkipPending() & Distance(tail, sendPointer) <= RING))
  & Distance(tail, spaceTail) <= Distance(head, spaceTail)
  & Distance(head, spaceTail) <= RING;

invariant "far end never ahead of the head"
  Distance(farExpected, tail) <= Distance(head, tail);

invariant "a NACK(s) during its own replay is ignored"
  ruleReplay -> (nackReplay & replaySeq = ruleSeq);

liveness "transmitter drains"
  tail = head & !sending & held = 0;
