-- =============================================================================
-- ldu_pipeline.m : cycle model of A1, bank RMW and miss-file stage
-- =============================================================================

-- One rule firing is one clock cycle. Words are numbered line * 2 + bank,
-- and both lines map to set 0 of their bank. A background load to another
-- set can take a bank in any cycle, so that RMW halves wait and the forced
-- and cancelled paths are reached. Load hits leave the model after their
-- SRAM read. The L2 answers a read as the read leaves the miss file and its
-- fill comes back in any later cycle. The conflict queue and store queue are
-- deep enough for every op of the run, so no stall is needed for them.
-- CLEAR, invalidate-all, ECC, return lanes and the scoreboard are left out.

-- =============================================================================
-- Sizes, timing and switches
-- =============================================================================

const
  WAYS          : 2;
  ENTRIES       : 2;
  MERGE_LIMIT   : 2;
  QUEUE_DEPTH   : 2;
  STORE_SLOTS   : 2;
  LOAD_BUDGET   : 2;
  STORE_BUDGET  : 1;
  LIST_DEPTH    : 3;             -- LOAD_BUDGET + STORE_BUDGET
  CHECK_DRAIN   : true;

  SRAM_AGE      : 3;             -- cycles from A1 grant to the SRAM access
  MISS_AGE      : 7;             -- cycles from A1 grant to the miss-file stage
  RMW_WRITE_GAP : 5;
  FORCE_WAIT    : 16;
  HOLD_LOADS    : 2;             -- ld_hold rises above this many queued loads

  -- inputs of a cycle: none, a background load to bank 0 or 1, one load,
  -- one store, two loads, or a load and a store
  CHOICES       : 43;

  -- Each switch set the other way replays a known fault.
  WINDOW_END       : 8;          -- last age at which a store holds off INSTALLs
  QUEUE_WITHDRAW   : true;
  MARK_AT_DEQUEUE  : true;
  READOUT_FIRST    : true;       -- readout closes the entry before same-cycle merges
  ANSWER_WITHDRAWN : true;       -- the front end answers a withdrawn install
  REARM_ON_LOW     : true;       -- after inst_done, wait for inst_valid low
  DROP_ON_LOW      : true;       -- an open INSTALL is dropped when inst_valid falls
  ONE_RMW_PER_BANK : true;       -- no STORE read half while a STORE WRITE is pending

-- =============================================================================
-- Types
-- =============================================================================

type
  Line      : 0..1;
  Bank      : 0..1;
  Word      : 0..3;
  Input     : 0..4;              -- 0 none, else word + 1
  Choice    : 0..CHOICES-1;
  Way       : 0..WAYS-1;
  Version   : 0..STORE_BUDGET;
  EntryId   : 0..ENTRIES-1;
  FillIn    : 0..ENTRIES;        -- ENTRIES for none
  SlotId    : scalarset(STORE_SLOTS);
  Age       : 1..MISS_AGE;
  Waited    : 0..FORCE_WAIT;
  Gap       : 0..RMW_WRITE_GAP;
  BankFlags : array [Bank] of boolean;

  OpKind : enum { OP_LOAD, OP_STORE, OP_INSTALL, OP_WRITE };

  -- bank pipeline register, one per stage
  Stage : record
    valid   : boolean;
    kind    : OpKind;
    line    : Line;
    expect  : Version;
    slot    : SlotId;
    version : Version;
    first   : boolean;
    miss    : boolean;
  end;

  -- conflict queue and store queue at A1, oldest first
  Waiting : record
    kind    : OpKind;
    line    : Line;
    bank    : Bank;
    expect  : Version;
    slot    : SlotId;
    version : Version;
  end;

  A1List : record
    count : 0..LIST_DEPTH;
    op    : array [0..LIST_DEPTH-1] of Waiting;
  end;

  -- front end view of the open read-modify-write
  RmwKind : enum { RMW_NONE, RMW_STORE, RMW_INSTALL };

  Rmw : record
    kind    : RmwKind;
    age     : Gap;
    waited  : Waited;
    line    : Line;
  end;

  -- bank read-modify-write buffer
  Buffer : record
    valid : boolean;
    kind  : RmwKind;
    hit   : boolean;
    way   : Way;
    evict : boolean;
    line  : Line;
    data  : Version;
  end;

  CacheWay : record
    valid   : boolean;
    foreign : boolean;
    tag     : Line;
    data    : Version;
  end;

  CacheSet : record
    way    : array [Way] of CacheWay;
    victim : Way;
  end;

  -- back end
  WaitQueue : record
    count : 0..QUEUE_DEPTH;
    op    : array [0..QUEUE_DEPTH-1] of Waiting;
  end;

  EntryState   : enum { E_FREE, E_READING, E_FILLED, E_DRAINING };
  InstallState : enum { I_NONE, I_RAISED, I_WITHDRAWN };
  InstPhase    : enum { P_IDLE, P_SEEN, P_OPEN, P_ANSWERED };

  MergedLoad : record
    bank   : Bank;
    expect : Version;
  end;

  Entry : record
    state   : EntryState;
    line    : Line;
    data    : array [Bank] of Version;
    count   : 0..MERGE_LIMIT;
    load    : array [0..MERGE_LIMIT-1] of MergedLoad;
    mark    : array [Bank] of boolean;
    taken   : 0..MERGE_LIMIT;
    drained : 0..MERGE_LIMIT;
  end;

  StartKind : enum { START_EMPTY, START_FOREIGN, START_LINE };

-- =============================================================================
-- State
-- =============================================================================

var
  -- reference and budgets
  arch        : array [Line] of array [Bank] of Version;
  memory      : array [Line] of array [Bank] of Version;
  loadsLeft   : 0..LOAD_BUDGET;
  storesLeft  : 0..STORE_BUDGET;

  -- front end
  list        : A1List;
  rmw         : array [Bank] of Rmw;
  storeWaited : array [Bank] of Waited;
  instWaited  : array [Bank] of Waited;
  phase       : array [Bank] of InstPhase;
  instDone    : array [Bank] of boolean;    -- register, seen by the back end
  lateStore   : array [Bank] of Stage;      -- store one cycle past the miss-file stage

  -- banks
  pipe        : array [Bank] of array [Age] of Stage;
  buffer      : array [Bank] of Buffer;
  cache       : array [Bank] of CacheSet;

  -- back end
  queue       : WaitQueue;
  slotBusy    : array [SlotId] of boolean;
  entry       : array [EntryId] of Entry;
  staging     : EntryId;
  install     : array [Bank] of InstallState;
  instValid   : array [Bank] of boolean;    -- register, seen by the front end
  ldHold      : boolean;                    -- register

-- =============================================================================
-- Helpers
-- =============================================================================

function present(b : Bank; l : Line) : boolean;
begin
  return exists w : Way do
    cache[b].way[w].valid & !cache[b].way[w].foreign & cache[b].way[w].tag = l
  end;
end;

function isLoad(i : 0..LIST_DEPTH-1; b : Bank) : boolean;
begin
  return i < list.count & list.op[i].kind = OP_LOAD & list.op[i].bank = b;
end;

function isStore(i : 0..LIST_DEPTH-1; b : Bank) : boolean;
begin
  return i < list.count & list.op[i].kind = OP_STORE & list.op[i].bank = b;
end;

-- no load passes an older store to its word
function loadFree(i : 0..LIST_DEPTH-1) : boolean;
begin
  return !exists j : 0..LIST_DEPTH-1 do
    j < i & list.op[j].kind = OP_STORE
    & list.op[j].line = list.op[i].line & list.op[j].bank = list.op[i].bank
  end;
end;

-- a store to the word from its A1 grant until the back end's install
-- request reflects it
function windowStore(l : Line; b : Bank) : boolean;
begin
  return (exists a : Age do
            a <= WINDOW_END & pipe[b][a].valid
            & pipe[b][a].kind = OP_STORE & pipe[b][a].line = l
          end)
       | (WINDOW_END > MISS_AGE & lateStore[b].valid & lateStore[b].line = l);
end;

function queuedStore(l : Line; b : Bank) : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
    i < queue.count & queue.op[i].kind = OP_STORE
    & queue.op[i].line = l & queue.op[i].bank = b
  end;
end;

function storeInFlight(l : Line; b : Bank) : boolean;
begin
  return queuedStore(l, b)
    | (rmw[b].kind = RMW_STORE & rmw[b].line = l)
    | (exists i : 0..LIST_DEPTH-1 do
         isStore(i, b) & list.op[i].line = l end)
    | (exists a : Age do
         pipe[b][a].valid & pipe[b][a].line = l
         & (pipe[b][a].kind = OP_STORE
            | (pipe[b][a].kind = OP_WRITE & a <= SRAM_AGE & buffer[b].kind = RMW_STORE))
       end);
end;

function marked(e : EntryId) : boolean;
begin
  return exists b : Bank do entry[e].mark[b] end;
end;

function mergeable(e : EntryId; l : Line) : boolean;
begin
  return (entry[e].state = E_READING | entry[e].state = E_FILLED)
       & entry[e].line = l & !marked(e) & entry[e].count < MERGE_LIMIT;
end;

-- the entry read out in this cycle takes no more loads
function takesLoad(e : EntryId; l : Line; closing : EntryId) : boolean;
begin
  if !mergeable(e, l) then return false; endif;
  if READOUT_FIRST & !isundefined(closing) then
    return e != closing;
  endif;
  return true;
end;

function canProcess(o : Waiting; closing : EntryId) : boolean;
begin
  return o.kind = OP_STORE
       | (exists e : EntryId do takesLoad(e, o.line, closing) | entry[e].state = E_FREE end);
end;

function bgUseful(b : Bank) : boolean;
begin
  return rmw[b].kind != RMW_NONE | instValid[b]
       | exists i : 0..LIST_DEPTH-1 do isStore(i, b) end;
end;

function quiescent() : boolean;
begin
  return list.count = 0 & queue.count = 0 & isundefined(staging)
       & (forall b : Bank do
            rmw[b].kind = RMW_NONE & phase[b] = P_IDLE & !instDone[b]
            & install[b] = I_NONE & !instValid[b] & !lateStore[b].valid
            & (forall a : Age do !pipe[b][a].valid end)
          end)
       & (forall e : EntryId do entry[e].state = E_FREE end)
       & (forall s : SlotId do !slotBusy[s] end);
end;

procedure withdraw(l : Line; b : Bank);
begin
  if !isundefined(staging) then
    if entry[staging].line = l & install[b] = I_RAISED then
      if ANSWER_WITHDRAWN then
        install[b] := I_WITHDRAWN;
      else
        install[b] := I_NONE;
      endif;
    endif;
  endif;
end;

procedure markLine(l : Line; b : Bank);
begin
  for e : EntryId do
    if entry[e].state != E_FREE & entry[e].line = l then
      entry[e].mark[b] := true;
    endif;
  endfor;
  withdraw(l, b);
end;

procedure removeWaiting(i : 0..LIST_DEPTH-1);
begin
  for j : 0..LIST_DEPTH-1 do
    if j >= i & j + 1 < list.count then
      list.op[j] := list.op[j+1];
    endif;
  endfor;
  list.count := list.count - 1;
  undefine list.op[list.count];
end;

procedure appendLoad(w : Word);
var n : 0..LIST_DEPTH;
begin
  n := list.count;
  if n = LIST_DEPTH then error "A1 list overflow"; endif;
  list.op[n].kind := OP_LOAD;
  list.op[n].line := w / 2;
  list.op[n].bank := w % 2;
  list.op[n].expect := arch[w / 2][w % 2];
  list.count := n + 1;
end;

procedure appendStore(w : Word; s : SlotId);
var n : 0..LIST_DEPTH;
begin
  n := list.count;
  if n = LIST_DEPTH then error "A1 list overflow"; endif;
  arch[w / 2][w % 2] := arch[w / 2][w % 2] + 1;
  list.op[n].kind := OP_STORE;
  list.op[n].line := w / 2;
  list.op[n].bank := w % 2;
  list.op[n].slot := s;
  list.op[n].version := arch[w / 2][w % 2];
  list.count := n + 1;
end;

procedure enqueue(o : Waiting);
begin
  if queue.count = QUEUE_DEPTH then error "miss wait queue overflow"; endif;
  queue.op[queue.count] := o;
  queue.count := queue.count + 1;
  if o.kind = OP_STORE & QUEUE_WITHDRAW then
    withdraw(o.line, o.bank);
  endif;
end;

procedure popQueue();
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i + 1 < queue.count then
      queue.op[i] := queue.op[i+1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.op[queue.count];
end;

-- =============================================================================
-- Miss-file stage
-- =============================================================================

procedure process(o : Waiting; closing : EntryId);
var done : boolean;
begin
  if o.kind = OP_STORE then
    if memory[o.line][o.bank] + 1 != o.version then error "stores to one word out of order"; endif;
    memory[o.line][o.bank] := o.version;
    slotBusy[o.slot] := false;
    if MARK_AT_DEQUEUE then markLine(o.line, o.bank); endif;
    return;
  endif;

  -- merge, else allocate; the L2 answers the read as it leaves
  done := false;
  for e : EntryId do
    if !done & takesLoad(e, o.line, closing) then
      entry[e].load[entry[e].count].bank := o.bank;
      entry[e].load[entry[e].count].expect := o.expect;
      entry[e].count := entry[e].count + 1;
      done := true;
    endif;
  endfor;
  for e : EntryId do
    if !done & entry[e].state = E_FREE then
      entry[e].state := E_READING;
      entry[e].line := o.line;
      entry[e].data := memory[o.line];
      entry[e].count := 1;
      entry[e].load[0].bank := o.bank;
      entry[e].load[0].expect := o.expect;
      for k : Bank do entry[e].mark[k] := false; endfor;
      done := true;
    endif;
  endfor;
  if !done then error "op processed without an entry"; endif;
end;

-- =============================================================================
-- Reset
-- =============================================================================

ruleset start : StartKind do
startstate "reset"
begin
  for l : Line do
    for b : Bank do
      arch[l][b] := 0;
      memory[l][b] := 0;
    endfor;
  endfor;
  loadsLeft := LOAD_BUDGET;
  storesLeft := STORE_BUDGET;

  undefine list;
  list.count := 0;
  for b : Bank do
    undefine rmw[b];
    rmw[b].kind := RMW_NONE;
    storeWaited[b] := 0;
    instWaited[b] := 0;
    phase[b] := P_IDLE;
    instDone[b] := false;
    undefine lateStore[b];
    lateStore[b].valid := false;
    for a : Age do
      undefine pipe[b][a];
      pipe[b][a].valid := false;
    endfor;
    undefine buffer[b];
    buffer[b].valid := false;

    -- both banks start alike: empty, two foreign ways, or line 0 beside a
    -- foreign way
    undefine cache[b];
    for w : Way do
      cache[b].way[w].valid := start = START_FOREIGN | start = START_LINE;
      cache[b].way[w].foreign := cache[b].way[w].valid & !(start = START_LINE & w = 0);
      if start = START_LINE & w = 0 then
        cache[b].way[w].tag := 0;
        cache[b].way[w].data := 0;
      endif;
    endfor;
    cache[b].victim := 0;

    install[b] := I_NONE;
    instValid[b] := false;
  endfor;

  undefine queue;
  queue.count := 0;
  for s : SlotId do slotBusy[s] := false; endfor;
  for e : EntryId do
    undefine entry[e];
    entry[e].state := E_FREE;
  endfor;
  undefine staging;
  ldHold := false;
end;
end;

-- =============================================================================
-- One cycle
-- =============================================================================

procedure grantStore(b : Bank; i : 0..LIST_DEPTH-1; var g : Stage);
begin
  g.valid := true;
  g.kind := OP_STORE;
  g.line := list.op[i].line;
  g.slot := list.op[i].slot;
  g.version := list.op[i].version;
  rmw[b].kind := RMW_STORE;
  rmw[b].age := 0;
  rmw[b].waited := 0;
  rmw[b].line := list.op[i].line;
  storeWaited[b] := 0;
end;

procedure arrive(o : Waiting; closing : EntryId);
begin
  if o.kind = OP_STORE & !MARK_AT_DEQUEUE then
    markLine(o.line, o.bank);
  endif;
  if queue.count = 0 & canProcess(o, closing) then
    process(o, closing);
  else
    enqueue(o);
  endif;
end;

procedure cycle(ld0, ld1, st : Input; bg : BankFlags; fill : FillIn);
var
  readout    : EntryId;
  grant      : array [Bank] of Stage;
  fromList   : array [Bank] of 0..LIST_DEPTH;
  pulse      : BankFlags;
  validNext  : BankFlags;
  arrival    : array [Bank] of Waiting;
  arriving   : BankFlags;
  oldest     : 0..LIST_DEPTH;
  store      : 0..LIST_DEPTH;
  loadWants  : boolean;
  blocked    : boolean;
  olderLoad  : boolean;
  granted    : boolean;
  taken      : 0..MERGE_LIMIT;
  found      : boolean;
  w          : Way;
  o          : Waiting;
  s          : SlotId;
  queued     : 0..QUEUE_DEPTH;
begin
  undefine grant;
  undefine arrival;

  -- the lowest filled entry is read out when staging is free
  undefine readout;
  if isundefined(staging) then
    for e : EntryId do
      if isundefined(readout) & entry[e].state = E_FILLED then
        readout := e;
      endif;
    endfor;
  endif;

  -- ---------------------------------------------------------------------------
  -- SRAM access of the ops granted SRAM_AGE cycles ago
  -- ---------------------------------------------------------------------------
  for b : Bank do
    if pipe[b][SRAM_AGE].valid then
      switch pipe[b][SRAM_AGE].kind
      case OP_LOAD:
        pipe[b][SRAM_AGE].miss := !present(b, pipe[b][SRAM_AGE].line);
        if !pipe[b][SRAM_AGE].miss then
          for v : Way do
            if cache[b].way[v].valid & !cache[b].way[v].foreign
               & cache[b].way[v].tag = pipe[b][SRAM_AGE].line then
              if cache[b].way[v].data != pipe[b][SRAM_AGE].expect then
                error "load hit returns data other than the newest older store";
              endif;
            endif;
          endfor;
          undefine pipe[b][SRAM_AGE];
          pipe[b][SRAM_AGE].valid := false;
        endif;

      case OP_STORE:
        if buffer[b].valid & buffer[b].kind = RMW_STORE then
          error "RMW buffer overwritten before its WRITE";
        endif;
        undefine buffer[b];
        buffer[b].valid := true;
        buffer[b].kind := RMW_STORE;
        buffer[b].line := pipe[b][SRAM_AGE].line;
        buffer[b].data := pipe[b][SRAM_AGE].version;
        buffer[b].hit := false;
        for v : Way do
          if cache[b].way[v].valid & !cache[b].way[v].foreign
             & cache[b].way[v].tag = pipe[b][SRAM_AGE].line then
            buffer[b].hit := true;
            buffer[b].way := v;
          endif;
        endfor;

      case OP_INSTALL:
        -- lowest invalid way, else the round-robin victim
        undefine buffer[b];
        buffer[b].valid := true;
        buffer[b].kind := RMW_INSTALL;
        buffer[b].line := pipe[b][SRAM_AGE].line;
        buffer[b].data := pipe[b][SRAM_AGE].version;
        buffer[b].hit := present(b, pipe[b][SRAM_AGE].line);
        if !buffer[b].hit then
          found := false;
          for v : Way do
            if !found & !cache[b].way[v].valid then
              buffer[b].way := v;
              found := true;
            endif;
          endfor;
          buffer[b].evict := !found;
          if !found then
            buffer[b].way := cache[b].victim;
          endif;
        endif;
        undefine pipe[b][SRAM_AGE];
        pipe[b][SRAM_AGE].valid := false;

      case OP_WRITE:
        if !buffer[b].valid then error "WRITE without its read half"; endif;
        if buffer[b].kind = RMW_INSTALL & !buffer[b].hit then
          w := buffer[b].way;
          cache[b].way[w].valid := true;
          cache[b].way[w].foreign := false;
          cache[b].way[w].tag := buffer[b].line;
          cache[b].way[w].data := buffer[b].data;
          if buffer[b].evict then
            cache[b].victim := (cache[b].victim + 1) % WAYS;
          endif;
        elsif buffer[b].kind = RMW_STORE & buffer[b].hit then
          cache[b].way[buffer[b].way].data := buffer[b].data;
        endif;
        undefine buffer[b];
        buffer[b].valid := false;
        undefine pipe[b][SRAM_AGE];
        pipe[b][SRAM_AGE].valid := false;
      endswitch;
    endif;
  endfor;

  -- ---------------------------------------------------------------------------
  -- A1 arbitration, one op per bank
  -- ---------------------------------------------------------------------------
  for b : Bank do
    pulse[b] := false;
    grant[b].valid := false;
    fromList[b] := LIST_DEPTH;
    granted := false;

    -- oldest load free to go and oldest store of the bank
    oldest := LIST_DEPTH;
    store := LIST_DEPTH;
    olderLoad := false;
    blocked := false;
    for i : 0..LIST_DEPTH-1 do
      if isLoad(i, b) then
        if rmw[b].kind != RMW_NONE then
          blocked := true;
        elsif oldest = LIST_DEPTH & loadFree(i) then
          oldest := i;
        endif;
        if store = LIST_DEPTH then olderLoad := true; endif;
      endif;
      if i < list.count & list.op[i].kind = OP_STORE & store = LIST_DEPTH then
        store := i;
      endif;
    endfor;

    -- stores go in taking order, so only the oldest store can be granted
    if store < LIST_DEPTH then
      if list.op[store].bank != b then store := LIST_DEPTH; endif;
    endif;
    loadWants := oldest < LIST_DEPTH | bg[b];

    -- open read-modify-write
    if rmw[b].kind = RMW_STORE then
      if rmw[b].age = RMW_WRITE_GAP then
        if !loadWants | blocked | rmw[b].waited = FORCE_WAIT then
          grant[b].valid := true;
          grant[b].kind := OP_WRITE;
          grant[b].line := rmw[b].line;
          undefine rmw[b];
          rmw[b].kind := RMW_NONE;
          granted := true;
        else
          rmw[b].waited := rmw[b].waited + 1;
        endif;
      elsif !ONE_RMW_PER_BANK & store < LIST_DEPTH & !olderLoad & !loadWants then
        grantStore(b, store, grant[b]);
        fromList[b] := store;
        granted := true;
      endif;

    elsif rmw[b].kind = RMW_INSTALL then
      if !instValid[b] & DROP_ON_LOW then
        pulse[b] := ANSWER_WITHDRAWN;
        undefine rmw[b];
        rmw[b].kind := RMW_NONE;
      elsif blocked then
        pulse[b] := true;
      elsif rmw[b].age = RMW_WRITE_GAP then
        if !loadWants then
          grant[b].valid := true;
          grant[b].kind := OP_WRITE;
          grant[b].line := rmw[b].line;
          pulse[b] := true;
          granted := true;
        elsif rmw[b].waited = FORCE_WAIT then
          pulse[b] := true;
        else
          rmw[b].waited := rmw[b].waited + 1;
        endif;
      endif;
      if pulse[b] then
        undefine rmw[b];
        rmw[b].kind := RMW_NONE;
      endif;
      if rmw[b].kind = RMW_NONE then
        phase[b] := (pulse[b] ? P_ANSWERED : P_IDLE);
      endif;

    -- a STORE read half that has waited takes the cycle, then loads, then idle halves
    elsif store < LIST_DEPTH & !olderLoad & (storeWaited[b] = FORCE_WAIT | !loadWants) then
      grantStore(b, store, grant[b]);
      fromList[b] := store;
      granted := true;

    elsif oldest < LIST_DEPTH then
      grant[b].valid := true;
      grant[b].kind := OP_LOAD;
      grant[b].line := list.op[oldest].line;
      grant[b].expect := list.op[oldest].expect;
      fromList[b] := oldest;
      granted := true;
    endif;

    if store < LIST_DEPTH & !olderLoad & rmw[b].kind = RMW_NONE & !granted then
      storeWaited[b] := storeWaited[b] + 1;
    endif;
    if fromList[b] < LIST_DEPTH then
      removeWaiting(fromList[b]);
    endif;

    -- INSTALL read half from the staging register
    if (phase[b] = P_IDLE | phase[b] = P_SEEN) & instValid[b] then
      if isundefined(staging) then error "install request without staging"; endif;
      if windowStore(entry[staging].line, b) then
        pulse[b] := true;
      elsif !granted & !loadWants & rmw[b].kind = RMW_NONE then
        grant[b].valid := true;
        grant[b].kind := OP_INSTALL;
        grant[b].line := entry[staging].line;
        grant[b].version := entry[staging].data[b];
        rmw[b].kind := RMW_INSTALL;
        rmw[b].age := 0;
        rmw[b].waited := 0;
        rmw[b].line := entry[staging].line;
        phase[b] := P_OPEN;
        granted := true;
      elsif instWaited[b] = FORCE_WAIT then
        pulse[b] := true;
      else
        instWaited[b] := instWaited[b] + 1;
        phase[b] := P_SEEN;
      endif;
      if pulse[b] | phase[b] = P_OPEN then
        instWaited[b] := 0;
      endif;
      if pulse[b] then
        phase[b] := P_ANSWERED;
      endif;

    elsif phase[b] = P_SEEN then
      -- withdrawn before it was granted
      instWaited[b] := 0;
      if ANSWER_WITHDRAWN then
        pulse[b] := true;
        phase[b] := P_ANSWERED;
      else
        phase[b] := P_IDLE;
      endif;

    elsif phase[b] = P_ANSWERED & (!instValid[b] | !REARM_ON_LOW) then
      phase[b] := P_IDLE;
    endif;

    if rmw[b].kind != RMW_NONE & rmw[b].age < RMW_WRITE_GAP then
      rmw[b].age := rmw[b].age + 1;
    endif;
  endfor;

  -- Two ops granted together reach the miss file oldest first. Bank 0 took
  -- its op out of the list before bank 1 looked, so equal places mean bank 0.
  for b : Bank do
    if grant[b].valid then
      grant[b].first := forall c : Bank do
        c = b | fromList[b] < fromList[c] | (fromList[b] = fromList[c] & b < c)
      end;
    endif;
  endfor;

  -- ---------------------------------------------------------------------------
  -- back end
  -- ---------------------------------------------------------------------------

  for b : Bank do
    if instDone[b] then
      if install[b] = I_NONE then error "inst_done for no install"; endif;
      install[b] := I_NONE;
    endif;
  endfor;

  if fill < ENTRIES then
    if entry[fill].state != E_READING then error "fill for an entry that is not reading"; endif;
    entry[fill].state := E_FILLED;
  endif;

  if !isundefined(readout) then
    taken := entry[readout].count;
  endif;

  -- one queued op, then arrivals, which queue behind a waiting op
  for b : Bank do
    arriving[b] := pipe[b][MISS_AGE].valid
                 & (pipe[b][MISS_AGE].kind = OP_STORE | pipe[b][MISS_AGE].miss);
    if arriving[b] then
      arrival[b].kind := pipe[b][MISS_AGE].kind;
      arrival[b].line := pipe[b][MISS_AGE].line;
      arrival[b].bank := b;
      if arrival[b].kind = OP_LOAD then
        arrival[b].expect := pipe[b][MISS_AGE].expect;
      else
        arrival[b].slot := pipe[b][MISS_AGE].slot;
        arrival[b].version := pipe[b][MISS_AGE].version;
      endif;
    endif;
  endfor;
  if queue.count > 0 then
    if canProcess(queue.op[0], readout) then
      o := queue.op[0];
      popQueue();
      process(o, readout);
    endif;
  endif;
  for b : Bank do
    if arriving[b] & pipe[b][MISS_AGE].first then
      arrive(arrival[b], readout);
      arriving[b] := false;
    endif;
  endfor;
  for b : Bank do
    if arriving[b] then
      arrive(arrival[b], readout);
    endif;
  endfor;

  -- readout, fill writes and free
  if !isundefined(readout) then
    entry[readout].state := E_DRAINING;
    entry[readout].taken := taken;
    entry[readout].drained := 0;
    staging := readout;
    for b : Bank do
      if entry[readout].mark[b] | (QUEUE_WITHDRAW & queuedStore(entry[readout].line, b)) then
        install[b] := I_NONE;
      else
        install[b] := I_RAISED;
      endif;
    endfor;
  elsif !isundefined(staging) then
    if entry[staging].drained < entry[staging].taken then
      if entry[staging].data[entry[staging].load[entry[staging].drained].bank]
         != entry[staging].load[entry[staging].drained].expect then
        error "fill returns data other than the newest older store";
      endif;
      entry[staging].drained := entry[staging].drained + 1;
    elsif forall b : Bank do install[b] = I_NONE end then
      if entry[staging].count != entry[staging].taken then error "merged load never written"; endif;
      undefine entry[staging];
      entry[staging].state := E_FREE;
      undefine staging;
    endif;
  endif;

  for b : Bank do
    validNext[b] := (install[b] = I_RAISED);
  endfor;

  -- ---------------------------------------------------------------------------
  -- clock edge
  -- ---------------------------------------------------------------------------
  for b : Bank do
    if pipe[b][MISS_AGE].valid & pipe[b][MISS_AGE].kind = OP_STORE then
      lateStore[b] := pipe[b][MISS_AGE];
    else
      undefine lateStore[b];
      lateStore[b].valid := false;
    endif;
    for k : 0..MISS_AGE-2 do
      pipe[b][MISS_AGE - k] := pipe[b][MISS_AGE - k - 1];
    endfor;
    if grant[b].valid then
      pipe[b][1] := grant[b];
    else
      undefine pipe[b][1];
      pipe[b][1].valid := false;
    endif;
    instDone[b] := pulse[b];
    instValid[b] := validNext[b];
  endfor;

  queued := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      if queue.op[i].kind = OP_LOAD then queued := queued + 1; endif;
    endif;
  endfor;
  ldHold := queued > HOLD_LOADS;

  -- ops taken in this cycle wait in I0 for the next arbitration, loads first
  if ld0 > 0 then
    appendLoad(ld0 - 1);
    loadsLeft := loadsLeft - 1;
  endif;
  if ld1 > 0 then
    appendLoad(ld1 - 1);
    loadsLeft := loadsLeft - 1;
  endif;
  if st > 0 then
    found := false;
    for t : SlotId do
      if !found & !slotBusy[t] then
        s := t;
        found := true;
      endif;
    endfor;
    slotBusy[s] := true;
    appendStore(st - 1, s);
    storesLeft := storesLeft - 1;
  endif;
end;

-- =============================================================================
-- Rules: the core, the L2 and background loads choose the inputs of a cycle
-- =============================================================================

function load0(c : Choice) : Input;
begin
  if c >= 3 & c < 7 then return c - 2; endif;
  if c >= 11 & c < 27 then return (c - 11) / 4 + 1; endif;
  if c >= 27 then return (c - 27) / 4 + 1; endif;
  return 0;
end;

function load1(c : Choice) : Input;
begin
  if c >= 11 & c < 27 then return (c - 11) % 4 + 1; endif;
  return 0;
end;

function storeIn(c : Choice) : Input;
begin
  if c >= 7 & c < 11 then return c - 6; endif;
  if c >= 27 then return (c - 27) % 4 + 1; endif;
  return 0;
end;

function inputsLegal(c : Choice) : boolean;
var loads : 0..2;
begin
  loads := (load0(c) > 0 ? 1 : 0) + (load1(c) > 0 ? 1 : 0);
  return (loads = 0 | (!ldHold & loads <= loadsLeft))
       & (c = 0 | c > 2 | bgUseful(c - 1))
       & (storeIn(c) = 0 | exists s : SlotId do !slotBusy[s] end);
end;

-- Parameter tests come first, because every guard is tried in every state.
ruleset c : Choice; f : FillIn do
  rule "cycle"
    (c < 3 | ((c < 7 | c >= 11) & loadsLeft > 0) | ((c >= 7 & c < 11) & storesLeft > 0))
    & (c < 27 | storesLeft > 0)
    & (f = ENTRIES | entry[f].state = E_READING)
    & inputsLegal(c)
  ==>
  var bg : BankFlags;
  begin
    for b : Bank do
      bg[b] := (c = 1 + b);
    endfor;
    cycle(load0(c), load1(c), storeIn(c), bg, f);
  end;
end;

-- =============================================================================
-- Invariants
-- =============================================================================

invariant "a present line is never older than the L2 once its stores are done"
  forall b : Bank do forall w : Way do
    (cache[b].way[w].valid & !cache[b].way[w].foreign
     & !storeInFlight(cache[b].way[w].tag, b))
      -> cache[b].way[w].data >= memory[cache[b].way[w].tag][b]
  end end;

invariant "a line is never present twice in a bank"
  forall b : Bank do forall v : Way do forall w : Way do
    (v != w & cache[b].way[v].valid & cache[b].way[w].valid
     & !cache[b].way[v].foreign & !cache[b].way[w].foreign)
      -> cache[b].way[v].tag != cache[b].way[w].tag
  end end end;

invariant "one open entry per line takes loads"
  forall e : EntryId do forall f : EntryId do
    (e != f & entry[e].state != E_FREE & entry[f].state != E_FREE
     & entry[e].line = entry[f].line)
      -> !(mergeable(e, entry[e].line) & mergeable(f, entry[f].line))
  end end;

liveness "the unit drains"
  !CHECK_DRAIN | quiescent();
