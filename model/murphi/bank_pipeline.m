-- ==================================================================
-- bank_pipeline.m : bank read-modify-write pipeline, cycle model
-- ==================================================================

-- One rule firing is one rising edge of clk. Keys 0 and 1 are two hot
-- rows in slots 0 and 1, key 2 collides with key 0 in slot 0. A bank
-- word holds the number of pushes added in its round, or GARBAGE.

const
  KEY_COUNT:     3;
  SLOT_COUNT:    2;
  BANK_COUNT:    4;
  BEAT_COUNT:    8;
  WORKER_MAX:    2;
  GARBAGE:       WORKER_MAX + 1;

  -- edges after the header's ingress edge
  DIRECTORY_READ:    1;
  DIRECTORY_OUTCOME: 3;
  DIRECTORY_WRITE:   5;
  FIRST_BEAT_READ:   2;
  PUSH_LENGTH:       9;

  -- pipeline stages, loaded at the edge e-1 + index
  RD: 0;
  BR: 1;
  RQ: 2;
  OS: 3;
  A1: 4;
  A2: 5;
  A3: 6;
  WB: 7;

  -- the sum is written at edge e7, and stages past WB are transport
  -- registers in front of the bank port
  WRITE_EDGE:  7;
  STAGE_COUNT: WRITE_EDGE + 1;
  LAST:        STAGE_COUNT - 1;

type
  Key:       0..KEY_COUNT-1;
  Slot:      0..SLOT_COUNT-1;
  Bank:      0..BANK_COUNT-1;
  BeatIndex: 0..BEAT_COUNT-1;
  Half:      0..1;
  Workers:   1..WORKER_MAX;
  Count:     0..WORKER_MAX;
  Value:     0..GARBAGE;
  Stage:     0..STAGE_COUNT-1;
  Age:       0..PUSH_LENGTH+DIRECTORY_WRITE;
  Tag:       0..1;

  Entry: record
    live:  boolean;
    key:   Key;
    count: Count;
  end;

  -- flags are undefined until the directory outcome of the packet
  Beat: record
    valid:    boolean;
    tag:      Tag;
    slot:     Slot;
    beat:     BeatIndex;
    known:    boolean;
    newRound: boolean;
    write:    boolean;
    check:    boolean;
    add:      0..1;
    expect:   Count;
    value:    Value;
  end;

  Outcome: record
    newRound: boolean;
    write:    boolean;
    check:    boolean;
    add:      0..1;
    expect:   Count;
    entry:    Entry;
  end;

  Write: record
    valid: boolean;
    slot:  Slot;
    half:  Half;
    value: Value;
  end;

var
  -- ingress
  busy:     0..PUSH_LENGTH-1;
  age:      Age;
  tag:      Tag;
  isFlush:  boolean;
  expired:  boolean;
  slot:     Slot;
  key:      Key;
  pendingWorkers: 0..WORKER_MAX;

  -- directory
  directory:     array [Slot] of Entry;
  directoryRead: Entry;
  directoryWrite: Write;
  writeEntry:    Entry;
  writeDelay:    0..PUSH_LENGTH+DIRECTORY_WRITE;
  workers:       Workers;
  outcome:       Outcome;

  -- reference in ingress order
  reference:        array [Slot] of Entry;
  referenceWorkers: Workers;
  expectedOutcome:  Outcome;

  -- pipeline, hazard tracker and banks
  stages: array [Stage] of Beat;
  buffer: array [Bank] of Write;
  banks:  array [Bank] of array [Slot] of array [Half] of Value;

-- ==================================================================
-- helpers
-- ==================================================================

function SlotOf(k: Key): Slot;
begin
  if k = 1 then
    return 1;
  end;
  return 0;
end;

function BankOf(b: Beat): Bank;
begin
  return b.beat % BANK_COUNT;
end;

function HalfOf(b: Beat): Half;
begin
  return b.beat / BANK_COUNT;
end;

function Idle(): Beat;
var b: Beat;
begin
  undefine b;
  b.valid := false;
  return b;
end;

function NoWrite(): Write;
var w: Write;
begin
  undefine w;
  w.valid := false;
  return w;
end;

-- directory action on one entry
procedure Decide(e: Entry; flush: boolean; expiredNow: boolean; count: Workers; var result: Outcome);
begin
  undefine result;
  result.entry := e;
  if flush then
    result.add := 0;
    result.newRound := false;
    if e.live & expiredNow then
      result.write := true;
      result.check := true;
      result.expect := e.count;
      result.entry.live := false;
      undefine result.entry.key;
      undefine result.entry.count;
    else
      result.write := false;
      result.check := false;
    end;
  elsif !e.live then
    result.add := 1;
    result.newRound := true;
    result.write := true;
    result.check := true;
    result.expect := 0;
    result.entry.live := true;
    result.entry.key := key;
    result.entry.count := 1;
  elsif e.key = key then
    result.add := 1;
    result.newRound := false;
    result.write := true;
    result.check := true;
    result.expect := e.count;
    result.entry.count := e.count + 1;
  else
    result.add := 1;
    result.newRound := false;
    result.write := false;
    result.check := false;
  end;
  if !flush & result.write & result.entry.count >= count then
    result.entry.live := false;
    undefine result.entry.key;
    undefine result.entry.count;
  end;
end;

procedure Apply(var b: Beat; o: Outcome);
begin
  b.known := true;
  b.newRound := o.newRound;
  b.write := o.write;
  b.check := o.check;
  b.add := o.add;
  if o.check then
    b.expect := o.expect;
  end;
end;

-- ==================================================================
-- one clock edge
-- ==================================================================

procedure Edge(header: boolean; flush: boolean; headerKey: Key; headerSlot: Slot; headerExpired: boolean; setWorkers: 0..WORKER_MAX);
var old:      array [Stage] of Beat;
    oldBuffer: array [Bank] of Write;
    reading:  array [Bank] of boolean;
    b:        Beat;
    w:        Write;
begin
  old := stages;
  oldBuffer := buffer;

  -- configuration register, one edge after its header
  if pendingWorkers != 0 then
    workers := pendingWorkers;
  end;
  pendingWorkers := setWorkers;

  -- bank reads: the beat leaving RD is sampled by the SRAM
  for k: Bank do
    reading[k] := false;
  end;
  if old[RD].valid then
    b := old[RD];
    reading[BankOf(b)] := true;
    for s: Stage do
      if s != RD & old[s].valid & old[s].known then
        if old[s].write & old[s].slot = b.slot & old[s].beat = b.beat then
          error "word read before its pending write lands";
        end;
      end;
    end;
    if oldBuffer[BankOf(b)].valid & oldBuffer[BankOf(b)].slot = b.slot & oldBuffer[BankOf(b)].half = HalfOf(b) then
      error "word read while its write waits in the write buffer";
    end;
  end;

  -- deferred writes land one edge late
  for k: Bank do
    if oldBuffer[k].valid then
      if reading[k] then
        error "deferred write waited a second cycle";
      end;
      banks[k][oldBuffer[k].slot][oldBuffer[k].half] := oldBuffer[k].value;
      buffer[k] := NoWrite();
    end;
  end;

  -- sums written from the last stage
  if old[LAST].valid then
    b := old[LAST];
    if b.write then
      if reading[BankOf(b)] | oldBuffer[BankOf(b)].valid then
        if buffer[BankOf(b)].valid then
          error "write buffer holds two writes";
        end;
        buffer[BankOf(b)].valid := true;
        buffer[BankOf(b)].slot := b.slot;
        buffer[BankOf(b)].half := HalfOf(b);
        buffer[BankOf(b)].value := b.value;
      else
        banks[BankOf(b)][b.slot][HalfOf(b)] := b.value;
      end;
    end;
  end;

  -- shift
  for s: Stage do
    if s = RD then
      stages[s] := Idle();
    else
      stages[s] := old[s-1];
    end;
  end;

  if stages[BR].valid then
    b := stages[BR];
    stages[BR].value := banks[BankOf(b)][b.slot][HalfOf(b)];
  end;

  if stages[OS].valid then
    b := stages[OS];
    if !b.known then
      error "operand select before the directory outcome";
    end;
    if b.newRound then
      stages[OS].value := 0;
    end;
    if b.check & stages[OS].value != b.expect then
      error "operand is not the sum left by the round's previous push";
    end;
  end;

  if stages[WB].valid then
    b := stages[WB];
    if b.write then
      stages[WB].value := b.value + b.add;
    end;
  end;

  -- ingress beats into RD
  if age < PUSH_LENGTH + DIRECTORY_WRITE then
    age := age + 1;
  end;
  if age >= FIRST_BEAT_READ & age < FIRST_BEAT_READ + BEAT_COUNT then
    stages[RD].valid := true;
    stages[RD].tag := tag;
    stages[RD].slot := slot;
    stages[RD].beat := age - FIRST_BEAT_READ;
    if age > DIRECTORY_OUTCOME then
      Apply(stages[RD], outcome);
    else
      stages[RD].known := false;
    end;
  end;

  -- directory read, outcome and write-back
  if age = DIRECTORY_READ then
    if directoryWrite.valid & writeDelay = 0 then
      error "directory read and write on one edge";
    end;
    directoryRead := directory[slot];
  end;

  if directoryWrite.valid then
    if writeDelay = 0 then
      directory[directoryWrite.slot] := writeEntry;
      directoryWrite := NoWrite();
      undefine writeEntry;
    else
      writeDelay := writeDelay - 1;
    end;
  end;

  if age = DIRECTORY_OUTCOME then
    Decide(directoryRead, isFlush, expired, workers, outcome);
    if outcome.newRound != expectedOutcome.newRound then
      error "new-round operand not selected exactly on a round's first push";
    end;
    if outcome.write != expectedOutcome.write | outcome.entry.live != expectedOutcome.entry.live then
      error "directory outcome differs from ingress order";
    end;
    for s: Stage do
      if stages[s].valid & stages[s].tag = tag & !stages[s].known then
        Apply(stages[s], outcome);
      end;
    end;
    if directoryWrite.valid then
      error "directory write-back still pending at the next outcome";
    end;
    directoryWrite.valid := true;
    directoryWrite.slot := slot;
    writeEntry := outcome.entry;
    writeDelay := DIRECTORY_WRITE - DIRECTORY_OUTCOME - 1;
    undefine directoryRead;
  end;

  if age = FIRST_BEAT_READ + BEAT_COUNT then
    undefine outcome;
    undefine expectedOutcome;
  end;

  -- ingress header
  if busy > 0 then
    busy := busy - 1;
  end;
  if header then
    busy := PUSH_LENGTH - 1;
    age := 0;
    tag := 1 - tag;
    isFlush := flush;
    slot := headerSlot;
    expired := headerExpired;
    if flush then
      undefine key;
    else
      key := headerKey;
    end;
    Decide(reference[slot], isFlush, headerExpired, referenceWorkers, expectedOutcome);
    reference[slot] := expectedOutcome.entry;
  end;
  if setWorkers != 0 then
    referenceWorkers := setWorkers;
  end;

  if age = PUSH_LENGTH + DIRECTORY_WRITE then
    undefine isFlush;
    undefine expired;
    undefine key;
  end;
end;

-- ==================================================================
-- rules
-- ==================================================================

rule "edge, no header"
  true
==>
begin
  Edge(false, false, 0, 0, false, 0);
end;

ruleset k: Key do
  rule "edge, push header"
    busy = 0
  ==>
  begin
    Edge(true, false, k, SlotOf(k), false, 0);
  end;
end;

ruleset s: Slot; e: boolean do
  rule "edge, flush row header"
    busy = 0
  ==>
  begin
    Edge(true, true, 0, s, e, 0);
  end;
end;

ruleset value: Workers do
  rule "edge, worker count write"
    busy = 0
  ==>
  begin
    Edge(false, false, 0, 0, false, value);
  end;
end;

startstate "after initialization"
begin
  busy := 0;
  age := PUSH_LENGTH + DIRECTORY_WRITE;
  tag := 0;
  undefine isFlush;
  undefine expired;
  undefine slot;
  undefine key;
  pendingWorkers := 0;

  for s: Slot do
    directory[s].live := false;
    undefine directory[s].key;
    undefine directory[s].count;
  end;
  undefine directoryRead;
  directoryWrite := NoWrite();
  undefine writeEntry;
  writeDelay := 0;
  workers := 1;
  undefine outcome;

  reference := directory;
  referenceWorkers := 1;
  undefine expectedOutcome;

  for s: Stage do
    stages[s] := Idle();
  end;
  for k: Bank do
    buffer[k] := NoWrite();
    for s: Slot do
      for h: Half do
        banks[k][s][h] := GARBAGE;
      end;
    end;
  end;
end;

cover "write deferred to the write buffer"
  exists k: Bank do buffer[k].valid end;

cover "new round selected while the previous round's write is in flight"
  stages[OS].valid & stages[OS].known & stages[OS].newRound
  & exists s: Stage do
      s > OS & stages[s].valid & stages[s].known & stages[s].write
      & stages[s].slot = stages[OS].slot
    end;

cover "collision beat beside a pending write of its slot"
  exists s: Stage do
    stages[s].valid & stages[s].known & !stages[s].write & !isundefined(key)
    & exists t: Stage do
        t > s & stages[t].valid & stages[t].known & stages[t].write & stages[t].slot = stages[s].slot
      end
  end;
