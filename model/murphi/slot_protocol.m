-- ==================================================================
-- slot_protocol.m : slot, row buffer and egress message model
-- ==================================================================

-- One slot and two keys that hash to it, so every pair of pushes
-- meets on the slot. The partial sum is abstracted to the round it
-- belongs to (a one-bit tag) and the number of pushes added.

const
  KEY_COUNT:        2;
  SUBSCRIBER_COUNT: 2;
  WORKER_MAX:       3;
  ENTRY_COUNT:      3;
  HEADER_DEPTH:     1;
  OPERATION_DEPTH:  1;
  HOST:             SUBSCRIBER_COUNT;

type
  Key:        0..KEY_COUNT-1;
  Subscriber: 0..SUBSCRIBER_COUNT-1;
  Dest:       0..SUBSCRIBER_COUNT;
  Workers:    1..WORKER_MAX;
  Count:      0..WORKER_MAX;
  Entry:      scalarset(ENTRY_COUNT);
  Position:   0..ENTRY_COUNT-1;
  Round:      0..1;
  Bitmap:     array [Subscriber] of boolean;
  Copies:     array [Dest] of boolean;

  PacketKind: enum { PUSH, FLUSH, SET_WORKERS, SET_BITMAP };
  RowKind:    enum { RESULT, FLUSHED, COLLISION };
  EntryState: enum { FREE, WAITING, ROW };

  -- workers and bitmap carry the value written by a configuration
  -- packet, or for a push or flush row the values in force when it
  -- was accepted (the reference for stream order)
  Header: record
    kind:    PacketKind;
    key:     Key;
    entry:   Entry;
    workers: Workers;
    bitmap:  Bitmap;
  end;

  Operation: record
    add:      boolean;
    newRound: boolean;
    round:    Round;
    count:    Count;
    row:      boolean;
    bypass:   boolean;
    entry:    Entry;
  end;

  RowEntry: record
    state:   EntryState;
    kind:    RowKind;
    copies:  Copies;
    fill:    0..2;
    sending: boolean;
  end;

  Expected: record
    entry:  Entry;
    kind:   RowKind;
    copies: Copies;
  end;

var
  -- ingress
  headers:       array [0..HEADER_DEPTH-1] of Header;
  headerCount:   0..HEADER_DEPTH;
  flushRequest:  boolean;
  acceptWorkers: Workers;
  acceptBitmap:  Bitmap;

  -- configuration registers
  workers: Workers;
  bitmap:  Bitmap;

  -- directory entry of the slot
  live:       boolean;
  liveKey:    Key;
  liveCount:  Count;
  liveRound:  Round;
  expired:    boolean;
  lastRound: Round;

  -- bank pipeline and partial sum
  operations:     array [0..OPERATION_DEPTH-1] of Operation;
  operationCount: 0..OPERATION_DEPTH;
  sumRound:       Round;
  sumCount:       Count;
  filling:        boolean;
  fillEntry:      Entry;

  -- row buffer and replicator
  rows:          array [Entry] of RowEntry;
  order:         array [Position] of Entry;
  orderCount:    0..ENTRY_COUNT;
  expected:      array [Position] of Expected;
  expectedCount: 0..ENTRY_COUNT;

-- ==================================================================
-- helpers
-- ==================================================================

function FreeEntry(): Entry;
begin
  for e: Entry do
    if rows[e].state = FREE then
      return e;
    end;
  end;
  error "no free entry";
end;

function AnyFree(): boolean;
begin
  for e: Entry do
    if rows[e].state = FREE then
      return true;
    end;
  end;
  return false;
end;

function AnyCopy(copies: Copies): boolean;
begin
  for d: Dest do
    if copies[d] then
      return true;
    end;
  end;
  return false;
end;

function FirstCopy(copies: Copies): Dest;
begin
  for d: Dest do
    if copies[d] then
      return d;
    end;
  end;
  error "no copy left";
end;

function SubscriberCopies(map: Bitmap): Copies;
var copies: Copies;
begin
  for d: Dest do
    copies[d] := false;
  end;
  for s: Subscriber do
    copies[s] := map[s];
  end;
  return copies;
end;

function HostCopy(): Copies;
var copies: Copies;
begin
  for d: Dest do
    copies[d] := d = HOST;
  end;
  return copies;
end;

procedure Release(e: Entry);
begin
  undefine rows[e];
  rows[e].state := FREE;
end;

procedure Accept(kind: PacketKind; key: Key; value: Workers; map: Bitmap);
var header: Header;
begin
  undefine header;
  header.kind := kind;
  if kind = PUSH | kind = FLUSH then
    header.key := key;
    header.entry := FreeEntry();
    rows[header.entry].state := WAITING;
    header.workers := acceptWorkers;
    header.bitmap := acceptBitmap;
  elsif kind = SET_WORKERS then
    header.workers := value;
    acceptWorkers := value;
  else
    header.bitmap := map;
    acceptBitmap := map;
  end;
  headers[headerCount] := header;
  headerCount := headerCount + 1;
end;

procedure Issue(add: boolean; newRound: boolean; row: boolean; bypass: boolean; e: Entry);
var operation: Operation;
begin
  undefine operation;
  operation.add := add;
  operation.newRound := newRound;
  operation.row := row;
  operation.bypass := bypass;
  if !bypass then
    operation.round := liveRound;
    operation.count := liveCount;
  end;
  if row then
    operation.entry := e;
  end;
  operations[operationCount] := operation;
  operationCount := operationCount + 1;
end;

-- The replicator keeps its own order queue, written at the directory
-- access and only for rows that have a copy to send. An entry released
-- at its outcome is never in the queue, so a reassigned entry cannot be
-- mistaken for the packet that held it before.
procedure MakeRow(e: Entry; kind: RowKind; copies: Copies; reference: Copies);
begin
  if rows[e].state != WAITING then
    error "outcome for an entry that no packet holds";
  end;
  if kind = FLUSHED & !expired then
    error "flush row took a round that a later push had joined";
  end;
  rows[e].state := ROW;
  rows[e].kind := kind;
  rows[e].fill := 0;
  rows[e].sending := false;
  rows[e].copies := copies;
  if AnyCopy(copies) then
    order[orderCount] := e;
    orderCount := orderCount + 1;
  end;
  if AnyCopy(reference) then
    expected[expectedCount].entry := e;
    expected[expectedCount].kind := kind;
    expected[expectedCount].copies := reference;
    expectedCount := expectedCount + 1;
  end;
end;

procedure FreeSlot();
begin
  live := false;
  undefine liveKey;
  undefine liveCount;
  undefine liveRound;
  undefine expired;
end;

-- ==================================================================
-- ingress
-- ==================================================================

ruleset key: Key do
  rule "push accepted"
    headerCount < HEADER_DEPTH & AnyFree() & !flushRequest
  ==>
  begin
    Accept(PUSH, key, 1, acceptBitmap);
  end;
end;

ruleset value: Workers do
  rule "worker count write accepted"
    headerCount < HEADER_DEPTH & !(flushRequest & AnyFree())
  ==>
  begin
    Accept(SET_WORKERS, 0, value, acceptBitmap);
  end;
end;

ruleset low: boolean; high: boolean do
  rule "bitmap write accepted"
    headerCount < HEADER_DEPTH & !(flushRequest & AnyFree())
  ==>
  var map: Bitmap;
  begin
    map[0] := low;
    map[1] := high;
    Accept(SET_BITMAP, 0, 1, map);
  end;
end;

rule "flush row inserted"
  flushRequest & headerCount < HEADER_DEPTH & AnyFree()
==>
begin
  Accept(FLUSH, 0, 1, acceptBitmap);
  flushRequest := false;
end;

-- ==================================================================
-- timeout
-- ==================================================================

rule "tick expires the slot"
  live & !expired
==>
begin
  expired := true;
end;

rule "scanner finds the slot expired"
  live & expired & !flushRequest
==>
begin
  flushRequest := true;
end;

-- ==================================================================
-- directory access
-- ==================================================================

rule "directory access"
  headerCount > 0
  & (operationCount < OPERATION_DEPTH | headers[0].kind = SET_WORKERS | headers[0].kind = SET_BITMAP)
==>
var header: Header;
begin
  header := headers[0];
  for i: 0..HEADER_DEPTH-1 do
    if i + 1 < headerCount then
      headers[i] := headers[i+1];
    end;
  end;
  headerCount := headerCount - 1;
  undefine headers[headerCount];

  switch header.kind

  case SET_WORKERS:
    workers := header.workers;

  case SET_BITMAP:
    bitmap := header.bitmap;

  case PUSH:
    if workers != header.workers then
      error "worker count applied out of stream order";
    end;

    if !live then
      live := true;
      liveKey := header.key;
      liveCount := 1;
      lastRound := 1 - lastRound;
      liveRound := lastRound;
      expired := false;
      if liveCount >= workers then
        Issue(true, true, true, false, header.entry);
        MakeRow(header.entry, RESULT, SubscriberCopies(bitmap), SubscriberCopies(header.bitmap));
        FreeSlot();
      else
        Issue(true, true, false, false, header.entry);
        Release(header.entry);
      end;

    elsif liveKey = header.key then
      if liveCount = WORKER_MAX then
        error "round passed the worker count without completing";
      end;
      liveCount := liveCount + 1;
      expired := false;
      if liveCount >= workers then
        Issue(true, false, true, false, header.entry);
        MakeRow(header.entry, RESULT, SubscriberCopies(bitmap), SubscriberCopies(header.bitmap));
        FreeSlot();
      else
        Issue(true, false, false, false, header.entry);
        Release(header.entry);
      end;

    else
      Issue(false, false, true, true, header.entry);
      MakeRow(header.entry, COLLISION, HostCopy(), HostCopy());
    end;

  case FLUSH:
    if live & expired then
      Issue(false, false, true, false, header.entry);
      MakeRow(header.entry, FLUSHED, SubscriberCopies(bitmap), SubscriberCopies(header.bitmap));
      FreeSlot();
    else
      Release(header.entry);
    end;

  end;
end;

-- ==================================================================
-- adder array and row buffer fill
-- ==================================================================

rule "array takes the next operation"
  operationCount > 0 & !filling
==>
var operation: Operation;
begin
  operation := operations[0];
  for i: 0..OPERATION_DEPTH-1 do
    if i + 1 < operationCount then
      operations[i] := operations[i+1];
    end;
  end;
  operationCount := operationCount - 1;
  undefine operations[operationCount];

  if !operation.bypass then
    if operation.newRound then
      sumRound := operation.round;
      sumCount := 0;
    elsif isundefined(sumRound) | sumRound != operation.round then
      error "push added into another round's sum";
    end;
    if operation.add then
      sumCount := sumCount + 1;
    end;
    if sumCount != operation.count then
      error "partial sum does not hold the round's pushes";
    end;
  end;

  if operation.row then
    if rows[operation.entry].state != ROW | rows[operation.entry].fill != 0 then
      error "row data for an entry that expects none";
    end;
    rows[operation.entry].fill := 1;
    filling := true;
    fillEntry := operation.entry;
  end;
end;

rule "row buffer takes the last beat"
  filling
==>
begin
  rows[fillEntry].fill := 2;
  if !AnyCopy(rows[fillEntry].copies) & !rows[fillEntry].sending then
    Release(fillEntry);
  end;
  filling := false;
  undefine fillEntry;
end;

-- ==================================================================
-- replicator and egress
-- ==================================================================

rule "copy starts"
  orderCount > 0
  & !rows[order[0]].sending
  & rows[order[0]].fill >= 1
  & AnyCopy(rows[order[0]].copies)
==>
var e: Entry;
    dest: Dest;
begin
  e := order[0];
  dest := FirstCopy(rows[e].copies);
  rows[e].copies[dest] := false;
  rows[e].sending := true;

  if expectedCount = 0 | expected[0].entry != e | expected[0].kind != rows[e].kind then
    error "copy out of ingress order";
  end;
  if FirstCopy(expected[0].copies) != dest then
    error "copy sent to a subscriber outside the bitmap in force at its header";
  end;
  expected[0].copies[dest] := false;
  if !AnyCopy(expected[0].copies) then
    for i: Position do
      if i + 1 < expectedCount then
        expected[i] := expected[i+1];
      end;
    end;
    expectedCount := expectedCount - 1;
    undefine expected[expectedCount];
  end;
end;

rule "copy ends"
  orderCount > 0
  & rows[order[0]].sending
  & rows[order[0]].fill = 2
==>
var e: Entry;
begin
  e := order[0];
  rows[e].sending := false;
  if !AnyCopy(rows[e].copies) then
    Release(e);
    for i: Position do
      if i + 1 < orderCount then
        order[i] := order[i+1];
      end;
    end;
    orderCount := orderCount - 1;
    undefine order[orderCount];
  end;
end;

-- ==================================================================
-- start state and properties
-- ==================================================================

startstate "after initialization"
begin
  undefine headers;
  headerCount := 0;
  flushRequest := false;
  acceptWorkers := 1;
  workers := 1;
  for s: Subscriber do
    acceptBitmap[s] := false;
    bitmap[s] := false;
  end;

  FreeSlot();
  lastRound := 0;

  undefine operations;
  operationCount := 0;
  undefine sumRound;
  undefine sumCount;
  filling := false;
  undefine fillEntry;

  for e: Entry do
    Release(e);
  end;
  undefine order;
  orderCount := 0;
  undefine expected;
  expectedCount := 0;
end;

invariant "queued rows are held"
  forall i: Position do
    i < orderCount -> rows[order[i]].state = ROW
  end;

liveness "row buffer drains"
  headerCount = 0 & operationCount = 0 & !filling & orderCount = 0
  & forall e: Entry do rows[e].state = FREE end;

cover "worker count lowered below a live round's count"
  live & liveCount > workers;

cover "every entry held and no copy to send"
  forall e: Entry do
    rows[e].state = WAITING
    | rows[e].state = ROW & !AnyCopy(rows[e].copies) & !rows[e].sending
  end;

cover "copy started before its row is complete"
  exists e: Entry do
    rows[e].state = ROW & rows[e].sending & rows[e].fill = 1
  end;
