const
  AGENT_COUNT: 3;
  VALUE_COUNT: 3;           -- data values 0..2, VALUE_COUNT stands for another line's data
  RETRY_LIMIT: 2;           -- retries before the priority bit (8 in hardware)
  FABRIC_DEPTH: 2;          -- transactions between snoop and combined response
  BLOCKER_LIMIT: 5;         -- distinct transactions that may retry one priority request

  -- Each switch below enables one rule of the protocol. Set it to false to get
  -- the counterexample that the rule prevents.
  FIX_VICTIM_COMPARE: true;          -- snoops compared with the victims of own misses
  FIX_LOST_SHARED: true;             -- own upgrade that lost its shared copy is retried
  FIX_PRIORITY_BLOCK: true;          -- a retried priority request blocks the line
  FIX_BLOCK_HOLDS_ISSUE: true;       -- no non-priority issue to a blocked line
  FIX_FILL_WAITS_INTERVENTION: true; -- a fill waits for the way's intervention read
  FIX_VICTIM_WAITS_SNOOP: true;      -- no victim while a snoop's state change is pending

type
  Agent: scalarset(AGENT_COUNT);
  Value: 0..VALUE_COUNT;
  State: enum { MESI_I, MESI_S, MESI_E, MESI_M };
  Operation: enum { FOP_READ, FOP_RFO, FOP_UPGRADE, FOP_CASTOUT };
  Response: enum { RESP_NULL, RESP_SHARED, RESP_MODIFIED, RESP_RETRY };
  Phase: enum { IDLE, WAITING, SENT, ISSUED, FILLING, SENDING };
  RetryCount: 0..RETRY_LIMIT;
  BlockerCount: 0..BLOCKER_LIMIT;
  FabricIndex: 0..FABRIC_DEPTH - 1;
  FabricCount: 0..FABRIC_DEPTH;

  -- WAITING covers both waiting to issue and backoff
  Entry: record
    phase: Phase;
    operation: Operation;
    retries: RetryCount;
    priority: boolean;
    lost: boolean;                  -- shared copy invalidated under an upgrade
    grant: State;
    fillArrived: boolean;
    fillFromIntervention: boolean;
    fillValue: Value;
    readAfterWrite: boolean;        -- ordered behind an unperformed write
    retriedPriority: array [Agent] of boolean;
  end;

  Node: record
    tag: State;
    data: Value;                    -- array contents of the line's way
    victim: boolean;                -- way taken by a miss to another line
    victimDirty: boolean;
    fillWritten: boolean;           -- other line's data is in the way
    miss: Entry;
    castout: Entry;
    interventionPending: boolean;
    interventionTarget: Agent;
    block: array [Agent] of boolean; -- priority-block table
  end;

  Transaction: record
    requester: Agent;
    operation: Operation;
    priority: boolean;
    combined: Response;
    update: array [Agent] of boolean;
    newState: array [Agent] of State;
    intervene: array [Agent] of boolean;
  end;

var
  nodes: array [Agent] of Node;
  fabric: array [FabricIndex] of Transaction;
  fabricCount: FabricCount;
  memory: Value;
  lastWrite: Value;
  writePending: boolean;            -- a write is ordered and not yet performed
  priorityBlockers: array [Agent] of BlockerCount;

-- HELPERS

function NextValue(): Value;
begin
  return (lastWrite + 1) % VALUE_COUNT;
end;

function Stronger(a: Response; b: Response): Response;
begin
  if a = RESP_RETRY | b = RESP_RETRY then return RESP_RETRY; endif;
  if a = RESP_MODIFIED | b = RESP_MODIFIED then return RESP_MODIFIED; endif;
  if a = RESP_SHARED | b = RESP_SHARED then return RESP_SHARED; endif;
  return RESP_NULL;
end;

-- A lost upgrade is answered retry by its own snoop and retries nobody.
function MissInFlight(n: Node): boolean;
begin
  if n.miss.phase != ISSUED & n.miss.phase != FILLING then return false; endif;
  if FIX_LOST_SHARED & n.miss.operation = FOP_UPGRADE & n.miss.lost then return false; endif;
  return true;
end;

function PendingUpdate(a: Agent): boolean;
begin
  for i: FabricIndex do
    if i < fabricCount then
      if fabric[i].update[a] then return true; endif;
    endif;
  end;
  return false;
end;

function Logical(n: Node): boolean;
begin
  if n.tag = MESI_I then return false; endif;
  if n.victim & (!n.victimDirty | n.castout.phase = IDLE) then return false; endif;
  return true;
end;

function Blocked(a: Agent; requester: Agent): boolean;
begin
  for p: Agent do
    if p != requester & nodes[a].block[p] then return true; endif;
  end;
  return false;
end;

function CoreAccess(a: Agent): boolean;
begin
  return !nodes[a].victim
       & nodes[a].miss.phase = IDLE
       & nodes[a].castout.phase = IDLE
       & !PendingUpdate(a);
end;

procedure ClearEntry(var entry: Entry);
begin
  entry.phase := IDLE;
  undefine entry.operation;
  undefine entry.retries;
  undefine entry.priority;
  undefine entry.lost;
  undefine entry.grant;
  undefine entry.fillArrived;
  undefine entry.fillFromIntervention;
  undefine entry.fillValue;
  undefine entry.readAfterWrite;
  undefine entry.retriedPriority;
end;

procedure AllocateEntry(var entry: Entry; operation: Operation);
begin
  entry.phase := WAITING;
  entry.operation := operation;
  entry.retries := 0;
  entry.priority := false;
  entry.lost := false;
  for p: Agent do
    entry.retriedPriority[p] := false;
  end;
end;

procedure Store(a: Agent);
begin
  nodes[a].tag := MESI_M;
  nodes[a].data := NextValue();
  lastWrite := NextValue();
end;

procedure ForgetData(a: Agent);
begin
  if nodes[a].tag = MESI_I & !nodes[a].victim & !nodes[a].interventionPending then
    undefine nodes[a].data;
  endif;
end;

procedure CountRetry(var entry: Entry);
begin
  if entry.retries < RETRY_LIMIT then
    entry.retries := entry.retries + 1;
  endif;
  entry.priority := entry.retries = RETRY_LIMIT;
end;

-- Each entry that retries a priority request is counted once per request.
procedure NoteBlocker(var entry: Entry; p: Agent);
begin
  if !entry.retriedPriority[p] then
    entry.retriedPriority[p] := true;
    assert priorityBlockers[p] < BLOCKER_LIMIT "priority request retried by too many transactions";
    priorityBlockers[p] := priorityBlockers[p] + 1;
  endif;
end;

-- SNOOP RESPONSE

procedure Snoop(a: Agent; var t: Transaction);
var
  response: Response;
begin
  response := RESP_NULL;
  t.update[a] := false;
  t.intervene[a] := false;

  if nodes[a].castout.phase != IDLE then
    response := RESP_RETRY;
    if t.priority & t.operation != FOP_CASTOUT then
      NoteBlocker(nodes[a].castout, t.requester);
    endif;

  elsif MissInFlight(nodes[a]) & !(t.priority & t.operation = FOP_CASTOUT) then
    response := RESP_RETRY;
    if t.priority then
      NoteBlocker(nodes[a].miss, t.requester);
    endif;

  elsif FIX_PRIORITY_BLOCK & !t.priority & t.operation != FOP_CASTOUT & Blocked(a, t.requester) then
    response := RESP_RETRY;

  elsif FIX_VICTIM_COMPARE & nodes[a].victim then
    response := RESP_NULL;

  else
    switch t.operation
    case FOP_CASTOUT:
      assert nodes[a].tag = MESI_I "castout snoop hits a valid copy";
    case FOP_READ:
      switch nodes[a].tag
      case MESI_M:
        response := RESP_MODIFIED;
        t.update[a] := true;
        t.newState[a] := MESI_S;
        t.intervene[a] := true;
      case MESI_E:
        response := RESP_SHARED;
        t.update[a] := true;
        t.newState[a] := MESI_S;
      case MESI_S:
        response := RESP_SHARED;
      endswitch;
    case FOP_RFO, FOP_UPGRADE:
      switch nodes[a].tag
      case MESI_M:
        response := RESP_MODIFIED;
        t.update[a] := true;
        t.newState[a] := MESI_I;
        t.intervene[a] := true;
      case MESI_E, MESI_S:
        response := RESP_SHARED;
        t.update[a] := true;
        t.newState[a] := MESI_I;
      endswitch;
    endswitch;
  endif;

  t.combined := Stronger(t.combined, response);
end;

procedure Deliver(r: Agent; var entry: Entry; operation: Operation);
var
  t: Transaction;
begin
  t.requester := r;
  t.operation := operation;
  t.priority := entry.priority;
  t.combined := RESP_NULL;

  -- own snoop answered from the entry
  t.update[r] := false;
  t.intervene[r] := false;
  if FIX_LOST_SHARED & operation = FOP_UPGRADE & entry.lost then
    t.combined := RESP_RETRY;
  endif;
  entry.phase := ISSUED;

  for a: Agent do
    if a != r then
      Snoop(a, t);
    endif;
  end;

  for a: Agent do
    if !t.update[a] then
      undefine t.newState[a];
    endif;
  end;

  fabric[fabricCount] := t;
  fabricCount := fabricCount + 1;
end;

-- COMBINED RESPONSE

procedure OwnMissResponse(r: Agent; combined: Response);
begin
  alias n: nodes[r] do
  alias entry: nodes[r].miss do
    assert entry.phase = ISSUED "combined response for a miss that is not issued";

    if combined = RESP_RETRY then
      CountRetry(entry);
      if FIX_LOST_SHARED & entry.operation = FOP_UPGRADE & entry.lost then
        entry.operation := FOP_RFO;
        entry.lost := false;
      endif;
      entry.phase := WAITING;
      return;
    endif;

    entry.phase := FILLING;
    entry.fillArrived := false;
    entry.fillFromIntervention := false;
    switch entry.operation
    case FOP_READ:
      if combined = RESP_NULL then
        entry.grant := MESI_E;
      else
        entry.grant := MESI_S;
      endif;
      entry.readAfterWrite := writePending;
    case FOP_RFO, FOP_UPGRADE:
      entry.grant := MESI_M;
      assert !writePending "two writes ordered and not performed";
      writePending := true;
      entry.readAfterWrite := false;
    endswitch;

    if entry.operation = FOP_UPGRADE then
      assert n.tag = MESI_S "upgrade granted without a shared copy";
      entry.fillArrived := true;
      entry.fillValue := n.data;
    elsif combined = RESP_MODIFIED then
      entry.fillFromIntervention := true;
    else
      entry.fillArrived := true;
      entry.fillValue := memory;
    endif;

    if entry.priority then
      for a: Agent do
        nodes[a].block[r] := false;
      end;
    endif;
  end;
  end;
end;

procedure OwnCastoutResponse(r: Agent; combined: Response);
begin
  alias entry: nodes[r].castout do
    assert entry.phase = ISSUED "combined response for a castout that is not issued";
    if combined = RESP_RETRY then
      CountRetry(entry);
      entry.phase := WAITING;
    else
      assert combined = RESP_NULL "castout answered with data";
      entry.phase := SENDING;
    endif;
  end;
end;

-- RULES

ruleset a: Agent do

  -- core accesses
  rule "store hit"
    CoreAccess(a) & (nodes[a].tag = MESI_M | nodes[a].tag = MESI_E)
  ==>
  begin
    Store(a);
  end;

  rule "load miss"
    CoreAccess(a) & nodes[a].tag = MESI_I
  ==>
  begin
    AllocateEntry(nodes[a].miss, FOP_READ);
  end;

  rule "store miss"
    CoreAccess(a) & nodes[a].tag = MESI_I
  ==>
  begin
    AllocateEntry(nodes[a].miss, FOP_RFO);
  end;

  rule "store to shared"
    CoreAccess(a) & nodes[a].tag = MESI_S
  ==>
  begin
    AllocateEntry(nodes[a].miss, FOP_UPGRADE);
  end;

  -- victim way for a miss to another line
  rule "choose victim"
    !nodes[a].victim & nodes[a].miss.phase = IDLE & nodes[a].castout.phase = IDLE
    & (!FIX_VICTIM_WAITS_SNOOP | !PendingUpdate(a))
    & (nodes[a].tag != MESI_I | nodes[a].interventionPending)
  ==>
  begin
    nodes[a].victim := true;
    nodes[a].fillWritten := false;
    nodes[a].victimDirty := nodes[a].tag = MESI_M;
    if nodes[a].tag = MESI_M then
      AllocateEntry(nodes[a].castout, FOP_CASTOUT);
    endif;
  end;

  rule "other line fill written"
    nodes[a].victim & !nodes[a].fillWritten
    & (!nodes[a].victimDirty | nodes[a].castout.phase = IDLE)
    & (!FIX_FILL_WAITS_INTERVENTION | !nodes[a].interventionPending)
  ==>
  begin
    nodes[a].data := VALUE_COUNT;
    nodes[a].fillWritten := true;
  end;

  rule "other line installed"
    nodes[a].victim & nodes[a].fillWritten
  ==>
  begin
    nodes[a].victim := false;
    undefine nodes[a].fillWritten;
    undefine nodes[a].victimDirty;
    nodes[a].tag := MESI_I;
    ForgetData(a);
  end;

  -- issue and delivery
  rule "send miss"
    nodes[a].miss.phase = WAITING
    & !(FIX_BLOCK_HOLDS_ISSUE & !nodes[a].miss.priority & Blocked(a, a))
  ==>
  begin
    nodes[a].miss.phase := SENT;
  end;

  rule "send castout"
    nodes[a].castout.phase = WAITING
  ==>
  begin
    nodes[a].castout.phase := SENT;
  end;

  rule "deliver miss"
    nodes[a].miss.phase = SENT & fabricCount < FABRIC_DEPTH
  ==>
  begin
    Deliver(a, nodes[a].miss, nodes[a].miss.operation);
  end;

  rule "deliver castout"
    nodes[a].castout.phase = SENT & fabricCount < FABRIC_DEPTH
  ==>
  begin
    Deliver(a, nodes[a].castout, FOP_CASTOUT);
  end;

  -- data movement
  rule "castout data leaves"
    nodes[a].castout.phase = SENDING
  ==>
  begin
    memory := nodes[a].data;
    ClearEntry(nodes[a].castout);
  end;

  rule "intervention data leaves"
    nodes[a].interventionPending
  ==>
  var
    target: Agent;
  begin
    target := nodes[a].interventionTarget;
    alias entry: nodes[target].miss do
      assert entry.phase = FILLING & entry.fillFromIntervention & !entry.fillArrived
        "intervention data not expected";
      entry.fillArrived := true;
      entry.fillValue := nodes[a].data;
    end;
    memory := nodes[a].data;
    nodes[a].interventionPending := false;
    undefine nodes[a].interventionTarget;
    ForgetData(a);
  end;

  rule "install"
    nodes[a].miss.phase = FILLING & nodes[a].miss.fillArrived
  ==>
  begin
    alias entry: nodes[a].miss do
      assert entry.fillValue = lastWrite "fill does not hold the last written value";
      assert !entry.readAfterWrite "read performed ahead of an earlier write";
      nodes[a].tag := entry.grant;
      nodes[a].data := entry.fillValue;
      if entry.operation != FOP_READ then
        writePending := false;
        Store(a);
      endif;
      if entry.priority then
        priorityBlockers[a] := 0;
        for b: Agent do
          if nodes[b].miss.phase != IDLE then
            nodes[b].miss.retriedPriority[a] := false;
          endif;
          if nodes[b].castout.phase != IDLE then
            nodes[b].castout.retriedPriority[a] := false;
          endif;
        end;
      endif;
      ClearEntry(entry);
    end;
  end;

end;

-- combined response, in snoop order
rule "combined response"
  fabricCount > 0
==>
var
  t: Transaction;
begin
  t := fabric[0];
  for i: FabricIndex do
    if i < fabricCount - 1 then
      fabric[i] := fabric[i + 1];
    endif;
  end;
  fabricCount := fabricCount - 1;
  undefine fabric[fabricCount];

  for a: Agent do
    if a != t.requester & t.update[a] & t.combined != RESP_RETRY then
      assert nodes[a].tag != MESI_I "tag write to an invalid line";
      nodes[a].tag := t.newState[a];
      if t.newState[a] = MESI_I & nodes[a].miss.phase != IDLE & nodes[a].miss.operation = FOP_UPGRADE then
        nodes[a].miss.lost := true;
      endif;
      if t.intervene[a] then
        assert t.combined = RESP_MODIFIED "intervention without a modified response";
        assert !nodes[a].interventionPending "second intervention for one line";
        nodes[a].interventionPending := true;
        nodes[a].interventionTarget := t.requester;
      endif;
      ForgetData(a);
    endif;
  end;

  -- priority-block table
  if FIX_PRIORITY_BLOCK & t.priority & t.operation != FOP_CASTOUT & t.combined = RESP_RETRY then
    for a: Agent do
      if a != t.requester then
        nodes[a].block[t.requester] := true;
      endif;
    end;
  endif;

  if t.operation = FOP_CASTOUT then
    OwnCastoutResponse(t.requester, t.combined);
  else
    OwnMissResponse(t.requester, t.combined);
  endif;
end;

-- START

startstate "line in memory"
begin
  for a: Agent do
    nodes[a].tag := MESI_I;
    undefine nodes[a].data;
    nodes[a].victim := false;
    undefine nodes[a].victimDirty;
    undefine nodes[a].fillWritten;
    ClearEntry(nodes[a].miss);
    ClearEntry(nodes[a].castout);
    nodes[a].interventionPending := false;
    undefine nodes[a].interventionTarget;
    for p: Agent do
      nodes[a].block[p] := false;
    end;
    priorityBlockers[a] := 0;
  end;
  undefine fabric;
  fabricCount := 0;
  memory := 0;
  lastWrite := 0;
  writePending := false;
end;

-- PROPERTIES

invariant "single owner"
  forall a: Agent do
    (Logical(nodes[a]) & (nodes[a].tag = MESI_M | nodes[a].tag = MESI_E))
    ->
    forall b: Agent do
      b = a | !Logical(nodes[b])
    end
  end;

invariant "copies hold the last written value"
  forall a: Agent do
    Logical(nodes[a]) -> nodes[a].data = lastWrite
  end;

invariant "clean copies match memory"
  (forall a: Agent do !nodes[a].interventionPending end)
  ->
  forall a: Agent do
    (Logical(nodes[a]) & nodes[a].tag != MESI_M) -> memory = lastWrite
  end;

liveness "requests complete"
  fabricCount = 0
  & forall a: Agent do
      nodes[a].miss.phase = IDLE & nodes[a].castout.phase = IDLE
      & !nodes[a].victim & !nodes[a].interventionPending
    end;
