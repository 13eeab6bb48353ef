const
  WAY_COUNT: 2;             -- one set
  LINE_COUNT: 3;
  MISS_DEPTH: 2;
  PENDING_DEPTH: 2;         -- pending-snoop FIFO (16 in hardware)
  STORE_DEPTH: 1;           -- E to M tag writes
  QUEUE_DEPTH: 5;           -- PENDING_DEPTH + MISS_DEPTH + STORE_DEPTH
  HIGH_WATER: 2;            -- ready tag writes that make the next snoop retry
  WRITE_WAIT_LIMIT: 2;      -- cycles a ready write waits before the next snoop is retried
  WAIT_BOUND: 3;            -- longest wait of a ready write for its slot
  CRESP_DELAY: 2;           -- bank input register to combined response (12 in hardware)

  -- Each switch below enables one rule of the pipeline. Set it to false to get
  -- the counterexample that the rule prevents.
  FIX_SNOOP_OVERLAY: true;        -- snoop compare sees queued tag writes of its set
  FIX_VICTIM_COMPARE: true;       -- snoops compared with the victims of own misses
  FIX_SAME_CYCLE_CRESP: true;     -- overlay includes a write made by this cycle's cresp
  FIX_WRITE_BYPASS: true;         -- in-flight writes merge later commits
  FIX_LOOKUP_SEES_WRITES: true;   -- lookups compared with queued tag writes, not only pending snoops
  FIX_WRITE_WAIT: true;           -- age limit on ready writes besides the high-water mark
  FIX_FIFO_RESERVE: true;         -- FIFO full test counts the snoop in cycle 2
  FIX_VICTIM_IN_CYCLE_2: true;    -- victim compare repeated in cycle 2

type
  Way: scalarset(WAY_COUNT);
  Line: scalarset(LINE_COUNT);
  MissIndex: scalarset(MISS_DEPTH);
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  CrespIndex: 0..CRESP_DELAY - 2;
  WriteStage: 0..3;         -- not started, row read, row registered, merged row ready
  WaitCount: 0..WAIT_BOUND;

  State: enum { MESI_I, MESI_S, MESI_E, MESI_M };
  Operation: enum { FOP_READ, FOP_RFO, FOP_UPGRADE };
  Response: enum { RESP_NULL, RESP_SHARED, RESP_MODIFIED, RESP_RETRY };
  Slot: enum { SLOT_NONE, SLOT_SNOOP, SLOT_WRITE, SLOT_LOOKUP };
  MissPhase: enum { MISS_IDLE, MISS_WAITING, MISS_ISSUED, MISS_FILLING, MISS_INSTALLING };
  QueueKind: enum { SNOOP_WAIT, SNOOP_WRITE, INSTALL_WRITE, STORE_WRITE };

  TagEntry: record
    line: Line;
    state: State;
  end;

  Row: array [Way] of TagEntry;

  Miss: record
    phase: MissPhase;
    operation: Operation;
    line: Line;
    way: Way;                 -- install way
    grant: State;
    victimValid: boolean;
    victimLine: Line;
    victimDirty: boolean;
    castoutLeft: boolean;
    lost: boolean;
  end;

  QueueEntry: record
    kind: QueueKind;
    way: Way;
    line: Line;
    state: State;
    miss: MissIndex;
    stage: WriteStage;
    copy: Row;
    fresh: boolean;           -- turned into a write by this cycle's cresp
  end;

  SnoopStage: record
    valid: boolean;
    own: boolean;
    operation: Operation;
    line: Line;
    miss: MissIndex;
    early: boolean;           -- retried without an SRAM read
    inFlight: boolean;        -- cycle 1 miss-buffer compare
    victim: boolean;
    victimRetry: boolean;
  end;

  Cresp: record
    valid: boolean;
    own: boolean;
    miss: MissIndex;
    retried: boolean;         -- this bank answered retry
    entry: boolean;           -- holds a pending-snoop FIFO entry
  end;

  Lookup: record
    valid: boolean;
    operation: Operation;
    line: Line;
  end;

var
  sram: Row;
  misses: array [MissIndex] of Miss;
  queue: array [QueueIndex] of QueueEntry;
  queueCount: QueueCount;
  snoop: SnoopStage;         -- snoop in cycle 2
  cresps: array [CrespIndex] of Cresp;
  slot: Slot;
  lookup: Lookup;
  writeWait: WaitCount;
  reference: array [Line] of State;  -- the agent's state as the message model sees it

-- HELPERS

function IsWrite(kind: QueueKind): boolean;
begin
  return kind != SNOOP_WAIT;
end;

function ReadyWrites(): QueueCount;
var
  count: QueueCount;
begin
  count := 0;
  for i: QueueIndex do
    if i < queueCount then
      if IsWrite(queue[i].kind) then count := count + 1; endif;
    endif;
  end;
  return count;
end;

function PendingSnoops(): QueueCount;
var
  count: QueueCount;
begin
  count := 0;
  for i: QueueIndex do
    if i < queueCount then
      if queue[i].kind = SNOOP_WAIT | queue[i].kind = SNOOP_WRITE then count := count + 1; endif;
    endif;
  end;
  return count;
end;

function StoreWrites(): QueueCount;
var
  count: QueueCount;
begin
  count := 0;
  for i: QueueIndex do
    if i < queueCount then
      if queue[i].kind = STORE_WRITE then count := count + 1; endif;
    endif;
  end;
  return count;
end;

function QueueHoldsWay(way: Way; pendingOnly: boolean): boolean;
begin
  for i: QueueIndex do
    if i < queueCount then
      if queue[i].way = way & (!pendingOnly | queue[i].kind = SNOOP_WAIT) then return true; endif;
    endif;
  end;
  return false;
end;

function WayHeld(way: Way): boolean;
begin
  for m: MissIndex do
    if misses[m].phase != MISS_IDLE & misses[m].way = way then return true; endif;
  end;
  return false;
end;

function MissForLine(line: Line): boolean;
begin
  for m: MissIndex do
    if misses[m].phase != MISS_IDLE & misses[m].line = line then return true; endif;
  end;
  return false;
end;

function VictimOf(line: Line): boolean;
begin
  for m: MissIndex do
    if misses[m].phase != MISS_IDLE & misses[m].victimValid then
      if misses[m].victimLine = line then return true; endif;
    endif;
  end;
  return false;
end;

function VictimRetry(line: Line): boolean;
begin
  for m: MissIndex do
    if misses[m].phase != MISS_IDLE & misses[m].victimValid then
      if misses[m].victimLine = line & misses[m].victimDirty & !misses[m].castoutLeft then return true; endif;
    endif;
  end;
  return false;
end;

-- A lost upgrade is answered retry by its own snoop and retries nobody.
function InFlight(line: Line): boolean;
begin
  for m: MissIndex do
    if misses[m].phase = MISS_ISSUED | misses[m].phase = MISS_FILLING | misses[m].phase = MISS_INSTALLING then
      if misses[m].line = line & !(misses[m].operation = FOP_UPGRADE & misses[m].lost) then return true; endif;
    endif;
  end;
  return false;
end;

function FreeMiss(): boolean;
begin
  for m: MissIndex do
    if misses[m].phase = MISS_IDLE then return true; endif;
  end;
  return false;
end;

function Find(row: Row; line: Line): State;
begin
  for w: Way do
    if row[w].state != MESI_I then
      if row[w].line = line then return row[w].state; endif;
    endif;
  end;
  return MESI_I;
end;

function FindWay(row: Row; line: Line): Way;
begin
  for w: Way do
    if row[w].state != MESI_I then
      if row[w].line = line then return w; endif;
    endif;
  end;
  error "line not in row";
end;

function SnoopResponse(state: State): Response;
begin
  switch state
  case MESI_M:
    return RESP_MODIFIED;
  case MESI_E, MESI_S:
    return RESP_SHARED;
  else
    return RESP_NULL;
  endswitch;
end;

function SnoopNewState(operation: Operation; state: State): State;
begin
  if state = MESI_I then return MESI_I; endif;
  if operation = FOP_READ then return MESI_S; endif;
  return MESI_I;
end;

procedure Append(kind: QueueKind; way: Way; line: Line; state: State);
begin
  assert queueCount < QUEUE_DEPTH "tag write queue overflow";
  queue[queueCount].kind := kind;
  queue[queueCount].way := way;
  queue[queueCount].line := line;
  queue[queueCount].state := state;
  queue[queueCount].stage := 0;
  queue[queueCount].fresh := false;
  undefine queue[queueCount].miss;
  undefine queue[queueCount].copy;
  queueCount := queueCount + 1;
end;

procedure Remove(index: QueueIndex);
begin
  for i: QueueIndex do
    if i >= index & i < queueCount - 1 then
      queue[i] := queue[i + 1];
    endif;
  end;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
end;

procedure ClearMiss(m: MissIndex);
begin
  misses[m].phase := MISS_IDLE;
  undefine misses[m].operation;
  undefine misses[m].line;
  undefine misses[m].way;
  undefine misses[m].grant;
  undefine misses[m].victimValid;
  undefine misses[m].victimLine;
  undefine misses[m].victimDirty;
  undefine misses[m].castoutLeft;
  undefine misses[m].lost;
end;

procedure ClearSnoop(var stage: SnoopStage);
begin
  stage.valid := false;
  undefine stage.own;
  undefine stage.operation;
  undefine stage.line;
  undefine stage.miss;
  undefine stage.early;
  undefine stage.inFlight;
  undefine stage.victim;
  undefine stage.victimRetry;
end;

-- CYCLE STEPS

-- outcomes of the combined response that arrives this cycle
function Choices(): 1..3;
begin
  if !cresps[0].valid then return 1; endif;
  if cresps[0].own then
    if misses[cresps[0].miss].operation = FOP_READ then return 3; endif;
    return 2;
  endif;
  if cresps[0].entry & !cresps[0].retried then return 2; endif;
  return 1;
end;

-- choice 0 is retry, else own READ grant 1 E or 2 S
procedure CombinedResponse(choice: 0..2);
var
  head: Cresp;
  first: QueueIndex;
  found: boolean;
begin
  head := cresps[0];
  for i: CrespIndex do
    if i < CRESP_DELAY - 2 then
      cresps[i] := cresps[i + 1];
    endif;
  end;
  cresps[CRESP_DELAY - 2].valid := false;
  undefine cresps[CRESP_DELAY - 2].own;
  undefine cresps[CRESP_DELAY - 2].miss;
  undefine cresps[CRESP_DELAY - 2].retried;
  undefine cresps[CRESP_DELAY - 2].entry;

  if !head.valid then return; endif;

  if head.own then
    alias miss: misses[head.miss] do
      assert miss.phase = MISS_ISSUED "combined response for a miss that is not issued";
      if choice = 0 | (miss.operation = FOP_UPGRADE & miss.lost) then
        if miss.operation = FOP_UPGRADE & miss.lost then
          miss.operation := FOP_RFO;
          miss.lost := false;
        endif;
        miss.phase := MISS_WAITING;
      elsif miss.operation = FOP_UPGRADE then
        assert reference[miss.line] = MESI_S "upgrade granted without a shared copy";
        miss.grant := MESI_M;
        miss.phase := MISS_INSTALLING;
        Append(INSTALL_WRITE, miss.way, miss.line, MESI_M);
        queue[queueCount - 1].miss := head.miss;
        reference[miss.line] := MESI_M;
      else
        if miss.operation = FOP_RFO then
          miss.grant := MESI_M;
        elsif choice = 1 then
          miss.grant := MESI_E;
        else
          miss.grant := MESI_S;
        endif;
        miss.phase := MISS_FILLING;
      endif;
    end;
    return;
  endif;

  if !head.entry then return; endif;

  -- oldest pending-snoop FIFO entry
  found := false;
  for i: QueueIndex do
    if !found & i < queueCount then
      if queue[i].kind = SNOOP_WAIT then
        first := i;
        found := true;
      endif;
    endif;
  end;
  assert found "combined response without its pending snoop";

  if head.retried | choice = 0 then
    Remove(first);
  else
    queue[first].kind := SNOOP_WRITE;
    queue[first].fresh := true;
    reference[queue[first].line] := queue[first].state;
    for m: MissIndex do
      if misses[m].phase != MISS_IDLE & misses[m].operation = FOP_UPGRADE & queue[first].state = MESI_I then
        if misses[m].line = queue[first].line then
          misses[m].lost := true;
        endif;
      endif;
    end;
  endif;
end;

procedure WriteStep();
var
  done: boolean;
  row: Row;
  way: Way;
begin
  done := false;

  -- commit the oldest write whose row copy is ready
  for i: QueueIndex do
    if !done & i < queueCount then
      if IsWrite(queue[i].kind) & queue[i].stage = 3 then
        done := true;
        way := queue[i].way;
        row := queue[i].copy;
        row[way].line := queue[i].line;
        row[way].state := queue[i].state;
        if row[way].state = MESI_I then
          undefine row[way].line;
        endif;
        sram := row;
        if queue[i].kind = INSTALL_WRITE then
          ClearMiss(queue[i].miss);
        endif;
        Remove(i);
        if FIX_WRITE_BYPASS then
          for j: QueueIndex do
            if j < queueCount then
              if queue[j].stage != 0 then
                queue[j].copy[way] := row[way];
              endif;
            endif;
          end;
        endif;
      endif;
    endif;
  end;

  -- else read the row of the oldest write not started
  for i: QueueIndex do
    if !done & i < queueCount then
      if IsWrite(queue[i].kind) & queue[i].stage = 0 then
        done := true;
        queue[i].stage := 1;
        queue[i].copy := sram;
      endif;
    endif;
  end;
end;

procedure SnoopStep();
var
  response: Response;
  row: Row;
  state: State;
  newState: State;
  inFlight: boolean;
  victim: boolean;
  victimRetry: boolean;
  expected: State;
  index: CrespIndex;
  entry: boolean;
begin
  index := CRESP_DELAY - 2;
  entry := false;

  if snoop.own then
    cresps[index].valid := true;
    cresps[index].own := true;
    cresps[index].miss := snoop.miss;
    cresps[index].retried := false;
    cresps[index].entry := false;
    return;
  endif;

  response := RESP_NULL;
  inFlight := snoop.inFlight;
  if FIX_SAME_CYCLE_CRESP then
    inFlight := inFlight & InFlight(snoop.line);
  endif;
  victim := snoop.victim;
  victimRetry := snoop.victimRetry;
  if FIX_VICTIM_IN_CYCLE_2 then
    victim := victim | VictimOf(snoop.line);
    victimRetry := victimRetry | VictimRetry(snoop.line);
  endif;

  if snoop.early then
    response := RESP_RETRY;
  elsif inFlight then
    response := RESP_RETRY;
  elsif FIX_VICTIM_COMPARE & victim then
    if victimRetry then
      response := RESP_RETRY;
    endif;
  else
    assert slot = SLOT_SNOOP "snoop without an SRAM read";
    row := sram;
    if FIX_SNOOP_OVERLAY then
      for i: QueueIndex do
        if i < queueCount then
          if IsWrite(queue[i].kind) & (FIX_SAME_CYCLE_CRESP | !queue[i].fresh) then
            row[queue[i].way].line := queue[i].line;
            row[queue[i].way].state := queue[i].state;
            if queue[i].state = MESI_I then
              undefine row[queue[i].way].line;
            endif;
          endif;
        endif;
      end;
    endif;
    state := Find(row, snoop.line);
    response := SnoopResponse(state);
    newState := SnoopNewState(snoop.operation, state);

    -- answers given from the tags must be those of the message model
    expected := reference[snoop.line];
    assert state = expected "snoop sees a state the agent does not hold";

    if newState != state then
      assert PendingSnoops() < PENDING_DEPTH "pending-snoop FIFO overflow";
      Append(SNOOP_WAIT, FindWay(row, snoop.line), snoop.line, newState);
      entry := true;
    endif;
  endif;

  cresps[index].valid := true;
  cresps[index].own := false;
  undefine cresps[index].miss;
  cresps[index].retried := response = RESP_RETRY;
  cresps[index].entry := entry;
end;

-- victimChoice picks among two eligible ways
procedure LookupStep(victimChoice: 0..1);
var
  state: State;
  candidates: 0..WAY_COUNT;
  chosen: Way;
  found: boolean;
  m: MissIndex;
  replay: boolean;
  invalidFree: boolean;
begin
  replay := MissForLine(lookup.line) | VictimOf(lookup.line);
  for w: Way do
    if sram[w].state != MESI_I then
      if sram[w].line = lookup.line & QueueHoldsWay(w, !FIX_LOOKUP_SEES_WRITES) then
        replay := true;
      endif;
    endif;
  end;
  if replay then return; endif;

  state := Find(sram, lookup.line);
  assert state = reference[lookup.line] "lookup sees a state the agent does not hold";

  if state != MESI_I & (lookup.operation = FOP_READ | state = MESI_M) then
    lookup.valid := false;
    undefine lookup.operation;
    undefine lookup.line;
    return;
  endif;

  if state = MESI_E then
    if StoreWrites() >= STORE_DEPTH then return; endif;
    Append(STORE_WRITE, FindWay(sram, lookup.line), lookup.line, MESI_M);
    reference[lookup.line] := MESI_M;
    lookup.valid := false;
    undefine lookup.operation;
    undefine lookup.line;
    return;
  endif;

  if !FreeMiss() then return; endif;
  found := false;
  for i: MissIndex do
    if !found & misses[i].phase = MISS_IDLE then
      m := i;
      found := true;
    endif;
  end;

  if state = MESI_S then
    misses[m].phase := MISS_WAITING;
    misses[m].operation := FOP_UPGRADE;
    misses[m].line := lookup.line;
    misses[m].way := FindWay(sram, lookup.line);
    misses[m].victimValid := false;
    misses[m].lost := false;
  else
    -- victim: an invalid way first, never a way held by a miss or a queued write
    invalidFree := false;
    for w: Way do
      if sram[w].state = MESI_I & !WayHeld(w) & !QueueHoldsWay(w, false) then invalidFree := true; endif;
    end;
    candidates := 0;
    found := false;
    for w: Way do
      if !WayHeld(w) & !QueueHoldsWay(w, false) & (!invalidFree | sram[w].state = MESI_I) then
        if !found & candidates = victimChoice then
          chosen := w;
          found := true;
        endif;
        candidates := candidates + 1;
      endif;
    end;
    if !found then return; endif;

    misses[m].phase := MISS_WAITING;
    misses[m].operation := lookup.operation;
    misses[m].line := lookup.line;
    misses[m].way := chosen;
    misses[m].lost := false;
    misses[m].victimValid := sram[chosen].state != MESI_I;
    if sram[chosen].state != MESI_I then
      misses[m].victimLine := sram[chosen].line;
      misses[m].victimDirty := sram[chosen].state = MESI_M;
      misses[m].castoutLeft := false;
      if sram[chosen].state != MESI_M then
        reference[sram[chosen].line] := MESI_I;
      endif;
    endif;
  endif;
  lookup.valid := false;
  undefine lookup.operation;
  undefine lookup.line;
end;

-- CLOCK

procedure Clock(incoming: SnoopStage; choice: 0..2; victimChoice: 0..1);
var
  writeSlot: boolean;
begin
  CombinedResponse(choice);

  -- SRAM slot of this cycle
  writeSlot := slot = SLOT_WRITE;
  if writeSlot then
    WriteStep();
  endif;
  if snoop.valid then
    SnoopStep();
  endif;
  if slot = SLOT_LOOKUP then
    LookupStep(victimChoice);
  endif;

  for i: QueueIndex do
    if i < queueCount then
      queue[i].fresh := false;
    endif;
  end;

  -- row read in cycle t is merged in t + 1 and written from t + 2
  for i: QueueIndex do
    if i < queueCount then
      if queue[i].stage = 1 | queue[i].stage = 2 then
        queue[i].stage := queue[i].stage + 1;
      endif;
    endif;
  end;

  -- ready writes waiting for a slot
  if ReadyWrites() > 0 & !writeSlot then
    assert writeWait < WAIT_BOUND "tag write starved";
    writeWait := writeWait + 1;
  else
    writeWait := 0;
  endif;

  snoop := incoming;

  -- slot arbiter for the next cycle: snoop, then tag write, then lookup
  if snoop.valid & !snoop.own & !snoop.early then
    slot := SLOT_SNOOP;
  elsif ReadyWrites() > 0 then
    slot := SLOT_WRITE;
  elsif lookup.valid then
    slot := SLOT_LOOKUP;
  else
    slot := SLOT_NONE;
  endif;
end;

-- Bank input register and miss-buffer compare use the state at the start of the cycle.
function Foreign(operation: Operation; line: Line): SnoopStage;
var
  incoming: SnoopStage;
begin
  incoming.valid := true;
  incoming.own := false;
  incoming.operation := operation;
  incoming.line := line;
  undefine incoming.miss;
  incoming.inFlight := InFlight(line);
  incoming.victim := VictimOf(line);
  incoming.victimRetry := VictimRetry(line);
  incoming.early := ReadyWrites() >= HIGH_WATER
                  | (FIX_WRITE_WAIT & writeWait >= WRITE_WAIT_LIMIT)
                  | PendingSnoops() + (FIX_FIFO_RESERVE & snoop.valid & !snoop.own & !snoop.early ? 1 : 0) >= PENDING_DEPTH;
  return incoming;
end;

ruleset choice: 0..2; victimChoice: 0..1 do

  rule "cycle"
    choice < Choices() & (victimChoice = 0 | slot = SLOT_LOOKUP)
  ==>
  var
    incoming: SnoopStage;
  begin
    ClearSnoop(incoming);
    Clock(incoming, choice, victimChoice);
  end;

  ruleset m: MissIndex do
    rule "cycle with own snoop"
      choice < Choices() & (victimChoice = 0 | slot = SLOT_LOOKUP)
      & misses[m].phase = MISS_WAITING
    ==>
    var
      incoming: SnoopStage;
    begin
      ClearSnoop(incoming);
      incoming.valid := true;
      incoming.own := true;
      incoming.miss := m;
      incoming.line := misses[m].line;
      misses[m].phase := MISS_ISSUED;
      Clock(incoming, choice, victimChoice);
    end;
  end;

  ruleset line: Line do
    rule "cycle with foreign read"
      choice < Choices() & (victimChoice = 0 | slot = SLOT_LOOKUP)
    ==>
    begin
      Clock(Foreign(FOP_READ, line), choice, victimChoice);
    end;

    rule "cycle with foreign RFO"
      choice < Choices() & (victimChoice = 0 | slot = SLOT_LOOKUP)
    ==>
    begin
      Clock(Foreign(FOP_RFO, line), choice, victimChoice);
    end;
  end;

end;

-- CORE AND BUS-INTERFACE INPUTS

-- Inputs between two clock steps take effect in the next cycle.
ruleset line: Line do
  rule "core read"
    !lookup.valid
  ==>
  begin
    lookup.valid := true;
    lookup.operation := FOP_READ;
    lookup.line := line;
  end;

  rule "core store"
    !lookup.valid
  ==>
  begin
    lookup.valid := true;
    lookup.operation := FOP_RFO;
    lookup.line := line;
  end;
end;

ruleset m: MissIndex do
  rule "fill done"
    misses[m].phase = MISS_FILLING
    & (!misses[m].victimValid | !misses[m].victimDirty | misses[m].castoutLeft)
  ==>
  begin
    misses[m].phase := MISS_INSTALLING;
    Append(INSTALL_WRITE, misses[m].way, misses[m].line, misses[m].grant);
    queue[queueCount - 1].miss := m;
    reference[misses[m].line] := misses[m].grant;
  end;

  rule "castout data left"
    misses[m].phase != MISS_IDLE & misses[m].victimValid & misses[m].victimDirty & !misses[m].castoutLeft
  ==>
  begin
    misses[m].castoutLeft := true;
    reference[misses[m].victimLine] := MESI_I;
  end;
end;

-- START

startstate "tags cleared"
begin
  for w: Way do
    sram[w].state := MESI_I;
    undefine sram[w].line;
  end;
  for m: MissIndex do
    ClearMiss(m);
  end;
  undefine queue;
  queueCount := 0;
  ClearSnoop(snoop);
  for i: CrespIndex do
    cresps[i].valid := false;
  end;
  slot := SLOT_NONE;
  lookup.valid := false;
  writeWait := 0;
  for l: Line do
    reference[l] := MESI_I;
  end;
end;

-- PROPERTIES

invariant "one way per line"
  forall v: Way do forall w: Way do
    (v != w & sram[v].state != MESI_I & sram[w].state != MESI_I) -> sram[v].line != sram[w].line
  end end;

invariant "tags match the reference once written"
  queueCount = 0
  ->
  forall w: Way do
    (sram[w].state != MESI_I & !VictimOf(sram[w].line) & !MissForLine(sram[w].line))
    -> sram[w].state = reference[sram[w].line]
  end;

invariant "lines held are in the tags"
  queueCount = 0
  ->
  forall l: Line do
    (reference[l] != MESI_I & !VictimOf(l) & !MissForLine(l)) -> Find(sram, l) = reference[l]
  end;
