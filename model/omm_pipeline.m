const
  QUEUE_SIZE: 3;
  ENTRIES: 2;
  BLOCKS: 3;
  SLOTS: 2;
  BEATS: 4;
  ATTEMPT_LIMIT: 2;

  -- replay of a request whose set is written between its read and its compare:
  -- 0 never, 1 after any write to the set, 2 after a write of its own block
  REPLAY_RULE: 2;

  -- a request that found every miss entry busy is granted only while an entry is free
  WAIT_FOR_FREE_ENTRY: true;

type
  QueueIndex: 0..QUEUE_SIZE-1;
  EntryIndex: 0..ENTRIES-1;
  Block: 0..BLOCKS-1;
  Slot: 0..SLOTS-1;
  BeatCount: 0..BEATS;
  Attempts: 0..ATTEMPT_LIMIT;

  RequestState: enum { Free, Queued, Released, Granted, Parked, WaitEntry };

  Request: record
    state: RequestState;
    block: Block;
    slot: Slot;
    entry: EntryIndex;
    age: QueueIndex;
    attempts: Attempts;
  end;

  EntryState: enum { Idle, Sent, Filling, Full };

  MissEntry: record
    state: EntryState;
    block: Block;
    beats: BeatCount;
  end;

  Stage: record
    valid: boolean;
    member: array [QueueIndex] of boolean;
    block: Block;
    readValid: boolean;
    readTag: Block;
    readData: Block;
    written: boolean;
  end;

var
  queue: array [QueueIndex] of Request;
  entries: array [EntryIndex] of MissEntry;
  setValid: boolean;
  setTag: Block;
  setData: Block;
  macroStage: Stage;
  readStage: Stage;

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.state := Free;
end;

procedure ClearEntry(var entry: MissEntry);
begin
  undefine entry;
  entry.state := Idle;
end;

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

function Occupied(request: Request): boolean;
begin
  return request.state != Free;
end;

function EntryFree(): boolean;
begin
  return exists e: EntryIndex do entries[e].state = Idle endexists;
end;

function Eligible(request: Request; entryFree: boolean): boolean;
begin
  return request.state = Queued
       | request.state = Released
       | (request.state = WaitEntry & (entryFree | !WAIT_FOR_FREE_ENTRY));
end;

function BeatAllowed(e: EntryIndex): boolean;
begin
  return (entries[e].state = Sent | entries[e].state = Filling)
       & !(exists f: EntryIndex do f != e & entries[f].state = Filling endexists);
end;

procedure CountAttempt(var request: Request);
begin
  assert request.attempts < ATTEMPT_LIMIT "request missed too often";
  request.attempts := request.attempts + 1;
end;

startstate "after tag walk"
begin
  for i: QueueIndex do
    ClearRequest(queue[i]);
  end;
  for e: EntryIndex do
    ClearEntry(entries[e]);
  end;
  setValid := false;
  undefine setTag;
  undefine setData;
  ClearStage(macroStage);
  ClearStage(readStage);
end;

ruleset arrival: 0..BLOCKS*SLOTS; beat: 0..ENTRIES do
rule "cycle"
  (arrival = 0 | exists i: QueueIndex do queue[i].state = Free endexists)
  & (beat = 0 | BeatAllowed(beat-1))
==>
var
  before: array [QueueIndex] of Request;
  beforeEntries: array [EntryIndex] of MissEntry;
  write: boolean;
  writeEntry: EntryIndex;
  writeBlock: Block;
  written: boolean;
  joined: boolean;
  target: EntryIndex;
  outcome: RequestState;
  entryFree: boolean;
  leader: QueueIndex;
  found: boolean;
  used: array [Slot] of boolean;
  grant: Stage;
  occupied: 0..QUEUE_SIZE;
  ages: array [QueueIndex] of QueueIndex;
  rank: 0..QUEUE_SIZE;
begin
  before := queue;
  beforeEntries := entries;

  -- fill write
  write := false;
  for e: EntryIndex do
    if beforeEntries[e].state = Full then
      write := true;
      writeEntry := e;
      writeBlock := beforeEntries[e].block;
    end;
  end;

  -- tag compare
  if readStage.valid then
    written := readStage.written | (write & (REPLAY_RULE = 1 | writeBlock = readStage.block));
    if readStage.readValid & readStage.readTag = readStage.block then
      assert readStage.readData = readStage.block "hit returns another block's data";
      for i: QueueIndex do
        if readStage.member[i] then
          ClearRequest(queue[i]);
        end;
      end;
    elsif REPLAY_RULE != 0 & written then
      for i: QueueIndex do
        if readStage.member[i] then
          CountAttempt(queue[i]);
          queue[i].state := Queued;
        end;
      end;
    else
      joined := false;
      for e: EntryIndex do
        if beforeEntries[e].state != Idle & beforeEntries[e].block = readStage.block then
          joined := true;
          target := e;
        end;
      end;
      if joined then
        outcome := Parked;
      else
        outcome := WaitEntry;
        for e: EntryIndex do
          if outcome = WaitEntry & beforeEntries[e].state = Idle then
            assert !(setValid & setTag = readStage.block) "block requested while resident";
            outcome := Parked;
            target := e;
            entries[e].state := Sent;
            entries[e].block := readStage.block;
            entries[e].beats := 0;
          end;
        end;
      end;
      for i: QueueIndex do
        if readStage.member[i] then
          CountAttempt(queue[i]);
          queue[i].state := outcome;
          if outcome = Parked then
            queue[i].entry := target;
          end;
        end;
      end;
    end;
  end;

  -- write pair and tag, release waiters
  if write then
    setValid := true;
    setTag := beforeEntries[writeEntry].block;
    setData := beforeEntries[writeEntry].block;
    ClearEntry(entries[writeEntry]);
    for i: QueueIndex do
      if before[i].state = Parked & before[i].entry = writeEntry then
        queue[i].state := Released;
        undefine queue[i].entry;
      end;
    end;
  end;

  -- grant and read, unless the write holds the macros
  ClearStage(grant);
  if !write then
    entryFree := exists e: EntryIndex do beforeEntries[e].state = Idle endexists;
    found := false;
    for age: QueueIndex do
      for i: QueueIndex do
        if !found & Occupied(before[i]) & before[i].age = age & before[i].state = Released then
          found := true;
          leader := i;
        end;
      end;
    end;
    for age: QueueIndex do
      for i: QueueIndex do
        if !found & Occupied(before[i]) & before[i].age = age & Eligible(before[i], entryFree) then
          found := true;
          leader := i;
        end;
      end;
    end;
    if found then
      grant.valid := true;
      grant.block := before[leader].block;
      grant.readValid := setValid;
      if setValid then
        grant.readTag := setTag;
        grant.readData := setData;
      end;
      grant.written := false;
      for s: Slot do
        used[s] := false;
      end;
      for i: QueueIndex do
        grant.member[i] := false;
      end;
      grant.member[leader] := true;
      used[before[leader].slot] := true;
      for age: QueueIndex do
        for i: QueueIndex do
          if Occupied(before[i]) & before[i].age = age & i != leader
             & Eligible(before[i], entryFree)
             & before[i].block = grant.block & !used[before[i].slot] then
            grant.member[i] := true;
            used[before[i].slot] := true;
          end;
        end;
      end;
      for i: QueueIndex do
        if grant.member[i] then
          queue[i].state := Granted;
        end;
      end;
    end;
  end;

  -- advance the read pipeline
  readStage := macroStage;
  if readStage.valid & write & (REPLAY_RULE = 1 | writeBlock = readStage.block) then
    readStage.written := true;
  end;
  macroStage := grant;

  -- fill beat from the fill bus
  if beat > 0 then
    entries[beat-1].beats := beforeEntries[beat-1].beats + 1;
    if entries[beat-1].beats = BEATS then
      entries[beat-1].state := Full;
    else
      entries[beat-1].state := Filling;
    end;
  end;

  -- new request from the spine
  if arrival > 0 then
    occupied := 0;
    for i: QueueIndex do
      if Occupied(before[i]) then
        occupied := occupied + 1;
      end;
    end;
    found := false;
    for i: QueueIndex do
      if !found & !Occupied(before[i]) then
        found := true;
        queue[i].state := Queued;
        queue[i].block := (arrival - 1) / SLOTS;
        queue[i].slot := (arrival - 1) % SLOTS;
        queue[i].age := occupied;
        queue[i].attempts := 0;
        undefine queue[i].entry;
      end;
    end;
  end;

  -- renumber ages after frees
  for i: QueueIndex do
    if Occupied(queue[i]) then
      rank := 0;
      for j: QueueIndex do
        if Occupied(queue[j]) & queue[j].age < queue[i].age then
          rank := rank + 1;
        end;
      end;
      ages[i] := rank;
    end;
  end;
  for i: QueueIndex do
    if Occupied(queue[i]) then
      queue[i].age := ages[i];
    end;
  end;
end;
end;

invariant "one live miss entry per block"
  forall e: EntryIndex do forall f: EntryIndex do
    (e != f & entries[e].state != Idle & entries[f].state != Idle)
    -> entries[e].block != entries[f].block
  endforall endforall;

invariant "parked on a live entry of its own block"
  forall i: QueueIndex do
    queue[i].state = Parked
    -> (entries[queue[i].entry].state != Idle & entries[queue[i].entry].block = queue[i].block)
  endforall;

invariant "resident data matches its tag"
  setValid -> setData = setTag;

invariant "granted requests are in the read pipeline"
  forall i: QueueIndex do
    queue[i].state = Granted
    -> ((macroStage.valid & macroStage.member[i]) | (readStage.valid & readStage.member[i]))
  endforall;

liveness "queue drains"
  forall i: QueueIndex do queue[i].state = Free endforall;
