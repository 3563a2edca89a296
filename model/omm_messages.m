const
  REQUESTS: 2;
  ENTRIES: 2;
  BLOCKS: 2;
  BEATS: 4;
  FIFO_DEPTH: 2;
  OWED_LIMIT: 2;

  -- the epoch counts core resets modulo EPOCHS (8 in the design)
  EPOCHS: 3;

  -- the l1 answers a request before this many core resets have begun since it took it
  ANSWER_WITHIN: EPOCHS - 1;

  -- the l1 drops every answer owed at a fill reset
  L1_DROPS_AT_FILL_RESET: true;

  -- the top empties its fill request buffer when the core sees a fill reset
  FLUSH_REQUEST_BUFFER: true;

  -- a side clears its pointer only after seeing the other side in hold
  CLEAR_AFTER_OTHER_HOLD: true;

  -- a reset is released only after both sides have cleared and every
  -- synchronized control has caught up with it
  RESET_COVERS_ROUND_TRIP: true;

  -- a side leaves hold only when its copy of the other side's pointer reads zero
  POINTER_ZERO_TO_RUN: true;

type
  RequestIndex: 0..REQUESTS-1;
  EntryIndex: 0..ENTRIES-1;
  Block: 0..BLOCKS-1;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  Epoch: 0..EPOCHS-1;
  Age: 0..ANSWER_WITHIN;
  OwedIndex: 0..OWED_LIMIT-1;
  Pointer: 0..2*FIFO_DEPTH-1;
  SlotIndex: 0..FIFO_DEPTH-1;

  SideState: enum { Run, Hold, Cleared };
  RequestState: enum { Idle, Lookup, Parked };
  EntryState: enum { Free, ToSend, Sent, Assembling };

  Request: record
    state: RequestState;
    block: Block;
    entry: EntryIndex;
  end;

  MissEntry: record
    state: EntryState;
    block: Block;
    beats: BeatCount;
    clean: boolean;
  end;

  FillRequest: record
    valid: boolean;
    block: Block;
    entry: EntryIndex;
    epoch: Epoch;
  end;

  Answer: record
    valid: boolean;
    block: Block;
    entry: EntryIndex;
    epoch: Epoch;
    age: Age;
    beats: BeatCount;
  end;

  FifoSlot: record
    fresh: boolean;
    entry: EntryIndex;
    beat: Beat;
    data: Block;
  end;

var
  -- core domain
  coreReset: boolean;
  readSide: SideState;
  readPointer: Pointer;
  coreSeesFillReset: boolean;
  coreSeesWriteHold: boolean;
  coreSeesFillUp: boolean;
  coreSeesWritePointer: Pointer;
  linkUp: boolean;
  coreEpoch: Epoch;
  requests: array [RequestIndex] of Request;
  entries: array [EntryIndex] of MissEntry;
  setValid: boolean;
  setTag: Block;
  setClean: boolean;
  buffer: FillRequest;

  -- fill domain
  fillReset: boolean;
  writeSide: SideState;
  writePointer: Pointer;
  fillSeesCoreReset: boolean;
  fillSeesReadHold: boolean;
  fillSeesReadPointer: Pointer;
  epoch: Epoch;
  fifo: array [SlotIndex] of FifoSlot;

  -- l1
  owed: array [OwedIndex] of Answer;
  answering: boolean;
  current: OwedIndex;

function ReadHold(): boolean;
begin
  return coreReset | coreSeesFillReset;
end;

function WriteHold(): boolean;
begin
  return fillReset | fillSeesCoreReset;
end;

function Settled(): boolean;
begin
  return !RESET_COVERS_ROUND_TRIP
       | (writeSide != Hold & readSide != Hold
          & fillSeesCoreReset = coreReset
          & fillSeesReadHold = ReadHold()
          & coreSeesFillReset = fillReset
          & coreSeesWriteHold = WriteHold()
          & coreSeesFillUp = (writeSide = Run));
end;

function Used(): Pointer;
begin
  return (writePointer + 2*FIFO_DEPTH - fillSeesReadPointer) % (2*FIFO_DEPTH);
end;

procedure ClearEntry(var entry: MissEntry);
begin
  undefine entry;
  entry.state := Free;
end;

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.state := Idle;
end;

procedure ClearBuffer();
begin
  undefine buffer;
  buffer.valid := false;
end;

procedure ClearAnswer(var answer: Answer);
begin
  undefine answer;
  answer.valid := false;
end;

procedure StopAnswering();
begin
  answering := false;
  undefine current;
end;

procedure WriteSet(e: EntryIndex);
begin
  setValid := true;
  setTag := entries[e].block;
  setClean := entries[e].clean;
  for r: RequestIndex do
    if requests[r].state = Parked & requests[r].entry = e then
      requests[r].state := Lookup;
      undefine requests[r].entry;
    end;
  end;
  ClearEntry(entries[e]);
end;

startstate "power-up"
begin
  coreReset := true;
  readSide := Hold;
  readPointer := 0;
  coreSeesFillReset := false;
  coreSeesWriteHold := false;
  coreSeesFillUp := false;
  coreSeesWritePointer := 0;
  linkUp := false;
  undefine coreEpoch;
  for r: RequestIndex do
    ClearRequest(requests[r]);
  end;
  for e: EntryIndex do
    ClearEntry(entries[e]);
  end;
  setValid := false;
  undefine setTag;
  undefine setClean;
  ClearBuffer();

  fillReset := true;
  writeSide := Hold;
  writePointer := 0;
  fillSeesCoreReset := false;
  fillSeesReadHold := false;
  fillSeesReadPointer := 0;
  epoch := 0;
  for s: SlotIndex do
    undefine fifo[s];
    fifo[s].fresh := false;
  end;

  for o: OwedIndex do
    ClearAnswer(owed[o]);
  end;
  StopAnswering();
end;

-- resets

rule "core reset asserted"
  !coreReset
  & forall o: OwedIndex do !owed[o].valid | owed[o].age < ANSWER_WITHIN endforall
==>
begin
  coreReset := true;
  readSide := Hold;
  linkUp := false;
  undefine coreEpoch;
  for r: RequestIndex do
    ClearRequest(requests[r]);
  end;
  for e: EntryIndex do
    ClearEntry(entries[e]);
  end;
  setValid := false;
  undefine setTag;
  undefine setClean;
  ClearBuffer();
end;

-- the reset outlasts the handshake round trip
rule "core reset released"
  coreReset & fillSeesCoreReset & Settled()
==>
begin
  coreReset := false;
end;

rule "fill reset asserted"
  !fillReset
==>
begin
  fillReset := true;
  writeSide := Hold;
  epoch := 0;
  if L1_DROPS_AT_FILL_RESET then
    for o: OwedIndex do
      ClearAnswer(owed[o]);
    end;
    StopAnswering();
  end;
end;

rule "fill reset released"
  fillReset & coreSeesFillReset & Settled()
==>
begin
  fillReset := false;
end;

-- synchronizers, each a sample of the other domain's registers

rule "core samples fill controls"
  coreSeesFillReset != fillReset
  | coreSeesWriteHold != WriteHold()
  | coreSeesFillUp != (writeSide = Run)
==>
var
  hold: boolean;
begin
  hold := ReadHold();
  coreSeesFillReset := fillReset;
  coreSeesWriteHold := WriteHold();
  coreSeesFillUp := writeSide = Run;

  -- fill reset seen: stop, return sent entries, drop the request on offer
  if !hold & ReadHold() then
    readSide := Hold;
    linkUp := false;
    undefine coreEpoch;
    for e: EntryIndex do
      if entries[e].state = Sent | entries[e].state = Assembling then
        entries[e].state := ToSend;
        entries[e].beats := 0;
        entries[e].clean := true;
      end;
    end;
    if FLUSH_REQUEST_BUFFER & buffer.valid then
      entries[buffer.entry].state := ToSend;
      ClearBuffer();
    end;
  end;
end;

rule "core samples write pointer"
  coreSeesWritePointer != writePointer
==>
begin
  coreSeesWritePointer := writePointer;
end;

rule "fill samples core controls"
  fillSeesCoreReset != coreReset
  | fillSeesReadHold != ReadHold()
==>
begin
  if !fillSeesCoreReset & coreReset then
    writeSide := Hold;
    if !fillReset then
      epoch := (epoch + 1) % EPOCHS;
    end;
    for o: OwedIndex do
      if owed[o].valid then
        owed[o].age := owed[o].age + 1;
      end;
    end;
  end;
  fillSeesCoreReset := coreReset;
  fillSeesReadHold := ReadHold();
end;

rule "fill samples read pointer"
  fillSeesReadPointer != readPointer
==>
begin
  fillSeesReadPointer := readPointer;
end;

-- fifo reset handshake

rule "write side clears"
  writeSide = Hold & (fillSeesReadHold | !CLEAR_AFTER_OTHER_HOLD)
==>
begin
  writePointer := 0;
  writeSide := Cleared;
  for s: SlotIndex do
    undefine fifo[s];
    fifo[s].fresh := false;
  end;
end;

rule "write side leaves hold"
  writeSide = Cleared & !WriteHold() & (!fillSeesReadHold | !CLEAR_AFTER_OTHER_HOLD)
  & (fillSeesReadPointer = 0 | !POINTER_ZERO_TO_RUN)
==>
begin
  writeSide := Run;
end;

rule "read side clears"
  readSide = Hold & (coreSeesWriteHold | !CLEAR_AFTER_OTHER_HOLD)
==>
begin
  readPointer := 0;
  readSide := Cleared;
end;

rule "read side leaves hold"
  readSide = Cleared & !ReadHold() & (!coreSeesWriteHold | !CLEAR_AFTER_OTHER_HOLD)
  & (coreSeesWritePointer = 0 | !POINTER_ZERO_TO_RUN)
==>
begin
  readSide := Run;
end;

-- epoch load: a stale view of fill up reads the epoch while it may change
ruleset value: Epoch do
rule "core loads epoch"
  readSide = Run & !linkUp & coreSeesFillUp
  & (value = epoch | writeSide != Run)
==>
begin
  coreEpoch := value;
  linkUp := true;
end;
end;

-- hits

ruleset r: RequestIndex; b: Block do
rule "request"
  !coreReset & requests[r].state = Idle
==>
begin
  requests[r].state := Lookup;
  requests[r].block := b;
end;
end;

ruleset r: RequestIndex do
rule "lookup"
  requests[r].state = Lookup
  & ((setValid & setTag = requests[r].block)
     | exists e: EntryIndex do entries[e].state = Free | entries[e].block = requests[r].block endexists)
==>
var
  found: boolean;
begin
  if setValid & setTag = requests[r].block then
    assert setClean "hit on a block installed with another block's data";
    ClearRequest(requests[r]);
  else
    found := false;
    for e: EntryIndex do
      if !found & entries[e].state != Free & entries[e].block = requests[r].block then
        found := true;
        requests[r].state := Parked;
        requests[r].entry := e;
      end;
    end;
    for e: EntryIndex do
      if !found & entries[e].state = Free then
        found := true;
        entries[e].state := ToSend;
        entries[e].block := requests[r].block;
        entries[e].beats := 0;
        entries[e].clean := true;
        requests[r].state := Parked;
        requests[r].entry := e;
      end;
    end;
  end;
end;
end;

-- invalidate takes effect only once the evaluator has drained
rule "invalidate"
  !coreReset & setValid
  & forall r: RequestIndex do requests[r].state = Idle endforall
  & forall e: EntryIndex do entries[e].state = Free endforall
==>
begin
  setValid := false;
  undefine setTag;
  undefine setClean;
end;

-- fill requests

ruleset e: EntryIndex do
rule "send fill request"
  !coreReset & linkUp & !buffer.valid & entries[e].state = ToSend
==>
begin
  buffer.valid := true;
  buffer.block := entries[e].block;
  buffer.entry := e;
  buffer.epoch := coreEpoch;
  entries[e].state := Sent;
end;
end;

-- a request taken while the l1's return path is in reset is never answered
ruleset o: OwedIndex do
rule "l1 takes fill request"
  buffer.valid & !owed[o].valid
==>
begin
  if !(fillReset & L1_DROPS_AT_FILL_RESET) then
    owed[o].valid := true;
    owed[o].block := buffer.block;
    owed[o].entry := buffer.entry;
    owed[o].epoch := buffer.epoch;
    owed[o].age := 0;
    owed[o].beats := 0;
  end;
  ClearBuffer();
end;
end;

-- answer beats, one answer at a time
ruleset o: OwedIndex do
rule "l1 offers beat, taken"
  owed[o].valid & (!answering | current = o)
  & writeSide = Run & Used() < FIFO_DEPTH
==>
var
  slot: SlotIndex;
begin
  if owed[o].epoch = epoch then
    slot := writePointer % FIFO_DEPTH;
    assert !fifo[slot].fresh "fifo overwrites an unread beat";
    fifo[slot].fresh := true;
    fifo[slot].entry := owed[o].entry;
    fifo[slot].beat := owed[o].beats;
    fifo[slot].data := owed[o].block;
    writePointer := (writePointer + 1) % (2*FIFO_DEPTH);
  end;
  owed[o].beats := owed[o].beats + 1;
  if owed[o].beats = BEATS then
    ClearAnswer(owed[o]);
    StopAnswering();
  else
    answering := true;
    current := o;
  end;
end;
end;

rule "core pops beat"
  readSide = Run & readPointer != coreSeesWritePointer
==>
var
  slot: SlotIndex;
  e: EntryIndex;
begin
  slot := readPointer % FIFO_DEPTH;
  assert fifo[slot].fresh "fifo delivers a beat that was never written";
  e := fifo[slot].entry;
  assert (entries[e].state = Sent | entries[e].state = Assembling)
         "beat for a miss entry that is not waiting";
  assert entries[e].beats = fifo[slot].beat "beat out of order";
  if fifo[slot].data != entries[e].block then
    entries[e].clean := false;
  end;
  entries[e].beats := entries[e].beats + 1;
  entries[e].state := Assembling;
  undefine fifo[slot];
  fifo[slot].fresh := false;
  readPointer := (readPointer + 1) % (2*FIFO_DEPTH);
  if entries[e].beats = BEATS then
    assert entries[e].clean "answer carries another block's data";
    WriteSet(e);
  end;
end;

invariant "one live miss entry per block"
  forall e: EntryIndex do forall f: EntryIndex do
    (e != f & entries[e].state != Free & entries[f].state != Free)
    -> entries[e].block != entries[f].block
  endforall endforall;

invariant "parked on a live entry of its own block"
  forall r: RequestIndex do
    requests[r].state = Parked
    -> (entries[requests[r].entry].state != Free & entries[requests[r].entry].block = requests[r].block)
  endforall;

invariant "fifo holds at most its depth"
  (readSide = Run & writeSide = Run)
  -> ((writePointer + 2*FIFO_DEPTH - readPointer) % (2*FIFO_DEPTH)) <= FIFO_DEPTH;

liveness "every request answered"
  forall r: RequestIndex do requests[r].state = Idle endforall;

liveness "link comes up"
  linkUp | coreReset | fillReset;
