-- =============================================================================
-- ldu_messages.m : miss file and L2 link message model
-- =============================================================================

-- A1, the bank access and the pipeline up to the miss-file stage act in one
-- step. The front pipe holds the ops between their A1 grant and the cycle in
-- which they reach the back end. An INSTALL grant reads and writes the cache
-- at once, and bank timing never cancels one. A fill beat carries a whole
-- word (beat b is bank b), and credit pulses arrive at once. CLEAR,
-- invalidate-all, ECC and the register file are left out.

-- Every rule but "idle" lowers progress(), so every path ends, and a path
-- that ends anywhere but in a drained unit is reported as a deadlock.

-- =============================================================================
-- Sizes and switches
-- =============================================================================

const
  WAYS          : 1;
  ENTRIES       : 2;
  MERGE_LIMIT   : 2;
  FRONT_DEPTH   : 1;
  QUEUE_DEPTH   : 2;
  STORE_SLOTS   : 2;
  REQ_CREDITS   : 1;
  FILL_CREDITS  : 1;
  MAX_HALVES    : 2;
  LOAD_BUDGET   : 3;
  STORE_BUDGET  : 1;

  -- Each switch set the other way replays a known fault.
  QUEUE_WITHDRAW   : true;   -- a queued store withdraws the INSTALL of its word
  MARK_AT_DEQUEUE  : true;   -- false marks entries as the store enters the queue
  INSTALL_HOLD     : false;  -- the front end holds an INSTALL for a queued store
  DONE_ON_WITHDRAW : false;  -- the back end counts its withdrawal as done
  STOP_ON_DRAIN    : true;   -- a draining entry takes no more loads

-- =============================================================================
-- Types
-- =============================================================================

type
  Line      : scalarset(2);
  Bank      : scalarset(2);
  Way       : 0..WAYS-1;
  Version   : 0..STORE_BUDGET;
  EntryId   : scalarset(ENTRIES);
  SlotId    : scalarset(STORE_SLOTS);
  HalfCount : 1..MAX_HALVES;
  Words     : array [Bank] of Version;
  Progress  : 0..1000;

  OpKind : enum { OP_LOAD, OP_STORE };

  -- load miss or store between A1 and the miss file
  Op : record
    kind   : OpKind;
    line   : Line;
    bank   : Bank;
    expect : Words;
    slot   : SlotId;
  end;

  FrontPipe : record
    count : 0..FRONT_DEPTH;
    op    : array [0..FRONT_DEPTH-1] of Op;
  end;

  WaitQueue : record
    count : 0..QUEUE_DEPTH;
    op    : array [0..QUEUE_DEPTH-1] of Op;
  end;

  -- store write buffer
  StoreSlot : record
    busy    : boolean;
    line    : Line;
    bank    : Bank;
    version : Version;
    halves  : HalfCount;
  end;

  -- miss file
  EntryState   : enum { E_FREE, E_READING, E_FILLED, E_DRAINING };
  InstallState : enum { I_NONE, I_RAISED, I_WITHDRAWN };

  MergedLoad : record
    bank   : Bank;
    expect : Version;
  end;

  Entry : record
    state   : EntryState;
    line    : Line;
    beat    : array [Bank] of boolean;
    data    : Words;
    expect  : Words;
    count   : 0..MERGE_LIMIT;
    load    : array [0..MERGE_LIMIT-1] of MergedLoad;
    mark    : array [Bank] of boolean;
    taken   : 0..MERGE_LIMIT;
    drained : 0..MERGE_LIMIT;
  end;

  -- L2 request link, in order
  ReqKind : enum { REQ_READ, REQ_WRITE };

  Request : record
    kind    : ReqKind;
    id      : EntryId;
    line    : Line;
    bank    : Bank;
    version : Version;
    expect  : Words;
    last    : boolean;
  end;

  ReqItem : record
    kind : ReqKind;
    id   : EntryId;
    slot : SlotId;
    sent : 0..MAX_HALVES;
  end;

  ReqQueue : record
    count : 0..ENTRIES+STORE_SLOTS;
    item  : array [0..ENTRIES+STORE_SLOTS-1] of ReqItem;
  end;

  ReqLink : record
    count : 0..REQ_CREDITS;
    msg   : array [0..REQ_CREDITS-1] of Request;
  end;

  -- fill link, in order of sending
  Beat : record
    id      : EntryId;
    beat    : Bank;
    version : Version;
  end;

  FillLink : record
    count : 0..FILL_CREDITS;
    msg   : array [0..FILL_CREDITS-1] of Beat;
  end;

  -- L2 side
  L2Read : record
    busy : boolean;
    line : Line;
    data : Words;
    sent : array [Bank] of boolean;
  end;

  -- cache; a foreign way holds a line that no request names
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

  StartKind : enum { START_EMPTY, START_FOREIGN, START_LINE };

-- =============================================================================
-- State
-- =============================================================================

var
  -- reference and budgets
  arch          : array [Line] of Words;
  loadsLeft     : 0..LOAD_BUDGET;
  storesLeft    : 0..STORE_BUDGET;

  -- front end and banks
  cache         : array [Bank] of CacheSet;
  front         : FrontPipe;

  -- back end
  queue         : WaitQueue;
  slot          : array [SlotId] of StoreSlot;
  entry         : array [EntryId] of Entry;
  staging       : EntryId;
  install       : array [Bank] of InstallState;
  instDone      : array [Bank] of boolean;
  reqQueue      : ReqQueue;
  reqCredits    : 0..REQ_CREDITS;
  creditsOwed   : 0..FILL_CREDITS;
  initDone      : boolean;

  -- link
  reqLink       : ReqLink;
  fillLink      : FillLink;

  -- L2
  memory        : array [Line] of Words;
  l2Read        : array [EntryId] of L2Read;
  l2FillCredits : 0..FILL_CREDITS;
  l2CreditsOwed : 0..REQ_CREDITS;
  l2SeenCredit  : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function present(b : Bank; l : Line) : boolean;
begin
  return exists w : Way do
    cache[b].way[w].valid & !cache[b].way[w].foreign & cache[b].way[w].tag = l
  end;
end;

function cached(b : Bank; l : Line) : Version;
begin
  for w : Way do
    if cache[b].way[w].valid & !cache[b].way[w].foreign & cache[b].way[w].tag = l then
      return cache[b].way[w].data;
    endif;
  endfor;
  error "no copy";
end;

function frontStore(l : Line; b : Bank) : boolean;
begin
  return exists i : 0..FRONT_DEPTH-1 do
    i < front.count
    & front.op[i].kind = OP_STORE & front.op[i].line = l & front.op[i].bank = b
  end;
end;

function queuedStore(l : Line; b : Bank) : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
    i < queue.count
    & queue.op[i].kind = OP_STORE & queue.op[i].line = l & queue.op[i].bank = b
  end;
end;

function marked(e : EntryId) : boolean;
begin
  return exists b : Bank do entry[e].mark[b] end;
end;

function mergeable(e : EntryId; l : Line) : boolean;
begin
  return (entry[e].state = E_READING | entry[e].state = E_FILLED
          | (!STOP_ON_DRAIN & entry[e].state = E_DRAINING))
       & entry[e].line = l & !marked(e) & entry[e].count < MERGE_LIMIT;
end;

function readOutstanding(e : EntryId) : boolean;
begin
  return l2Read[e].busy
    | (exists i : 0..REQ_CREDITS-1 do
         i < reqLink.count & reqLink.msg[i].kind = REQ_READ & reqLink.msg[i].id = e end)
    | (exists i : 0..FILL_CREDITS-1 do
         i < fillLink.count & fillLink.msg[i].id = e end)
    | (exists i : 0..ENTRIES+STORE_SLOTS-1 do
         i < reqQueue.count & reqQueue.item[i].kind = REQ_READ & reqQueue.item[i].id = e end);
end;

function installsIdle() : boolean;
begin
  return forall b : Bank do install[b] = I_NONE & !instDone[b] end;
end;

function quiescent() : boolean;
begin
  return front.count = 0 & queue.count = 0 & reqQueue.count = 0
       & reqLink.count = 0 & fillLink.count = 0
       & isundefined(staging) & installsIdle()
       & (forall e : EntryId do entry[e].state = E_FREE & !l2Read[e].busy end)
       & (forall s : SlotId do !slot[s].busy end);
end;

-- Work still owed, weighted so that every step lowers the sum.
function progress() : Progress;
var p : Progress;
begin
  p := 0;
  if !initDone then p := p + 1; endif;
  p := p + creditsOwed + l2CreditsOwed + 2 * fillLink.count;
  p := p + 19 * loadsLeft + 9 * storesLeft;
  for i : 0..FRONT_DEPTH-1 do
    if i < front.count then
      if front.op[i].kind = OP_LOAD then p := p + 18; else p := p + 8; endif;
    endif;
  endfor;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue.count then
      if queue.op[i].kind = OP_LOAD then p := p + 17; else p := p + 7; endif;
    endif;
  endfor;
  for i : 0..ENTRIES+STORE_SLOTS-1 do
    if i < reqQueue.count then
      if reqQueue.item[i].kind = REQ_READ then
        p := p + 9;
      else
        p := p + 3 * (slot[reqQueue.item[i].slot].halves - reqQueue.item[i].sent);
      endif;
    endif;
  endfor;
  for i : 0..REQ_CREDITS-1 do
    if i < reqLink.count then
      if reqLink.msg[i].kind = REQ_READ then p := p + 8; else p := p + 2; endif;
    endif;
  endfor;
  for e : EntryId do
    if l2Read[e].busy then
      for k : Bank do
        if !l2Read[e].sent[k] then p := p + 3; endif;
      endfor;
    endif;
    switch entry[e].state
    case E_READING, E_FILLED:
      p := p + 6 + entry[e].count;
    case E_DRAINING:
      p := p + 1 + entry[e].count - entry[e].drained;
    endswitch;
  endfor;
  for b : Bank do
    if install[b] != I_NONE & !instDone[b] then p := p + 2; endif;
    if instDone[b] then p := p + 1; endif;
  endfor;
  return p;
end;

procedure withdraw(l : Line; b : Bank);
begin
  if !isundefined(staging) then
    if entry[staging].line = l & install[b] = I_RAISED then
      if DONE_ON_WITHDRAW then
        install[b] := I_NONE;
      else
        install[b] := I_WITHDRAWN;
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

procedure pushRead(e : EntryId);
var n : 0..ENTRIES+STORE_SLOTS;
begin
  n := reqQueue.count;
  if n = ENTRIES+STORE_SLOTS then error "request queue overflow"; endif;
  reqQueue.item[n].kind := REQ_READ;
  reqQueue.item[n].id := e;
  reqQueue.item[n].sent := 0;
  reqQueue.count := n + 1;
end;

procedure pushWrite(s : SlotId);
var n : 0..ENTRIES+STORE_SLOTS;
begin
  n := reqQueue.count;
  if n = ENTRIES+STORE_SLOTS then error "request queue overflow"; endif;
  reqQueue.item[n].kind := REQ_WRITE;
  reqQueue.item[n].slot := s;
  reqQueue.item[n].sent := 0;
  reqQueue.count := n + 1;
end;

procedure popRequest();
begin
  for i : 0..ENTRIES+STORE_SLOTS-1 do
    if i + 1 < reqQueue.count then
      reqQueue.item[i] := reqQueue.item[i+1];
    endif;
  endfor;
  reqQueue.count := reqQueue.count - 1;
  undefine reqQueue.item[reqQueue.count];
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

procedure clearEntry(e : EntryId);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

-- =============================================================================
-- Reset
-- =============================================================================

ruleset start : StartKind; startLine : Line do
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

  -- way 0 of both banks starts empty, foreign or holding one line
  for b : Bank do
    undefine cache[b];
    for w : Way do
      cache[b].way[w].valid := (w = 0 & start != START_EMPTY);
      cache[b].way[w].foreign := (w = 0 & start = START_FOREIGN);
      if w = 0 & start = START_LINE then
        cache[b].way[w].tag := startLine;
        cache[b].way[w].data := 0;
      endif;
    endfor;
    cache[b].victim := 0;
  endfor;

  undefine front;
  front.count := 0;
  undefine queue;
  queue.count := 0;
  for s : SlotId do
    undefine slot[s];
    slot[s].busy := false;
  endfor;
  for e : EntryId do
    clearEntry(e);
    undefine l2Read[e];
    l2Read[e].busy := false;
  endfor;
  undefine staging;
  for b : Bank do
    install[b] := I_NONE;
    instDone[b] := false;
  endfor;
  undefine reqQueue;
  reqQueue.count := 0;
  reqCredits := 0;
  creditsOwed := FILL_CREDITS;
  initDone := false;

  undefine reqLink;
  reqLink.count := 0;
  undefine fillLink;
  fillLink.count := 0;

  l2FillCredits := 0;
  l2CreditsOwed := REQ_CREDITS;
  l2SeenCredit := false;
end;
end;

-- =============================================================================
-- Credits
-- =============================================================================

rule "tag initialisation ends"
  !initDone
==>
var before : Progress;
begin
  before := progress();
  initDone := true;
  assert progress() < before "no progress";
end;

rule "unit returns a fill credit"
  initDone & creditsOwed > 0
==>
var before : Progress;
begin
  before := progress();
  creditsOwed := creditsOwed - 1;
  if l2FillCredits = FILL_CREDITS then error "L2 given too many fill credits"; endif;
  l2FillCredits := l2FillCredits + 1;
  l2SeenCredit := true;
  assert progress() < before "no progress";
end;

rule "L2 returns a request credit"
  l2SeenCredit & l2CreditsOwed > 0
==>
var before : Progress;
begin
  before := progress();
  l2CreditsOwed := l2CreditsOwed - 1;
  if reqCredits = REQ_CREDITS then error "unit given too many request credits"; endif;
  reqCredits := reqCredits + 1;
  assert progress() < before "no progress";
end;

-- =============================================================================
-- Loads and stores at A1 and the bank
-- =============================================================================

ruleset l : Line; b : Bank do

  rule "load"
    initDone & loadsLeft > 0 & front.count < FRONT_DEPTH
  ==>
  var before : Progress;
      n : 0..FRONT_DEPTH;
  begin
    before := progress();
    loadsLeft := loadsLeft - 1;
    if present(b, l) then
      if cached(b, l) != arch[l][b] then error "load hit returns old data"; endif;
    else
      n := front.count;
      front.op[n].kind := OP_LOAD;
      front.op[n].line := l;
      front.op[n].bank := b;
      front.op[n].expect := arch[l];
      front.count := n + 1;
    endif;
    assert progress() < before "no progress";
  end;

  ruleset s : SlotId; h : HalfCount do
  rule "store"
    initDone & storesLeft > 0 & front.count < FRONT_DEPTH & !slot[s].busy
  ==>
  var before : Progress;
      n : 0..FRONT_DEPTH;
  begin
    before := progress();
    storesLeft := storesLeft - 1;
    arch[l][b] := arch[l][b] + 1;
    for w : Way do
      if cache[b].way[w].valid & !cache[b].way[w].foreign & cache[b].way[w].tag = l then
        cache[b].way[w].data := arch[l][b];
      endif;
    endfor;
    slot[s].busy := true;
    slot[s].line := l;
    slot[s].bank := b;
    slot[s].version := arch[l][b];
    slot[s].halves := h;
    n := front.count;
    front.op[n].kind := OP_STORE;
    front.op[n].line := l;
    front.op[n].bank := b;
    front.op[n].slot := s;
    front.count := n + 1;
    assert progress() < before "no progress";
  end;
  end;

end;

-- =============================================================================
-- Miss-file stage and wait queue
-- =============================================================================

rule "reach the miss-file stage"
  front.count > 0 & queue.count < QUEUE_DEPTH
==>
var before : Progress;
    o : Op;
begin
  before := progress();
  o := front.op[0];
  for i : 0..FRONT_DEPTH-1 do
    if i + 1 < front.count then
      front.op[i] := front.op[i+1];
    endif;
  endfor;
  front.count := front.count - 1;
  undefine front.op[front.count];

  if o.kind = OP_STORE then
    if QUEUE_WITHDRAW then
      withdraw(o.line, o.bank);
    endif;
    if !MARK_AT_DEQUEUE then
      markLine(o.line, o.bank);
    endif;
  endif;
  queue.op[queue.count] := o;
  queue.count := queue.count + 1;
  assert progress() < before "no progress";
end;

ruleset e : EntryId do

  rule "merge a load"
    queue.count > 0 & queue.op[0].kind = OP_LOAD
    & mergeable(e, queue.op[0].line)
  ==>
  var before : Progress;
      n : 0..MERGE_LIMIT;
  begin
    before := progress();
    n := entry[e].count;
    entry[e].load[n].bank := queue.op[0].bank;
    entry[e].load[n].expect := queue.op[0].expect[queue.op[0].bank];
    entry[e].count := n + 1;
    popQueue();
    assert progress() < before "no progress";
  end;

  rule "allocate an entry"
    queue.count > 0 & queue.op[0].kind = OP_LOAD
    & entry[e].state = E_FREE
    & !(exists f : EntryId do mergeable(f, queue.op[0].line) end)
  ==>
  var before : Progress;
  begin
    before := progress();
    if readOutstanding(e) then error "entry reused with its read outstanding"; endif;
    entry[e].state := E_READING;
    entry[e].line := queue.op[0].line;
    for k : Bank do
      entry[e].beat[k] := false;
      entry[e].mark[k] := false;
    endfor;
    entry[e].expect := queue.op[0].expect;
    entry[e].count := 1;
    entry[e].load[0].bank := queue.op[0].bank;
    entry[e].load[0].expect := queue.op[0].expect[queue.op[0].bank];
    pushRead(e);
    popQueue();
    assert progress() < before "no progress";
  end;

end;

rule "release a store"
  queue.count > 0 & queue.op[0].kind = OP_STORE
==>
var before : Progress;
begin
  before := progress();
  if MARK_AT_DEQUEUE then
    markLine(queue.op[0].line, queue.op[0].bank);
  endif;
  pushWrite(queue.op[0].slot);
  popQueue();
  assert progress() < before "no progress";
end;

-- =============================================================================
-- Request link
-- =============================================================================

rule "send a request flit"
  initDone & reqQueue.count > 0 & reqCredits > 0
==>
var before : Progress;
    r : Request;
    i : ReqItem;
begin
  before := progress();
  i := reqQueue.item[0];
  undefine r;
  r.kind := i.kind;
  if i.kind = REQ_READ then
    r.id := i.id;
    r.line := entry[i.id].line;
    r.expect := entry[i.id].expect;
    r.last := true;
    popRequest();
  else
    r.line := slot[i.slot].line;
    r.bank := slot[i.slot].bank;
    r.version := slot[i.slot].version;
    r.last := (i.sent + 1 = slot[i.slot].halves);
    if r.last then
      popRequest();
      undefine slot[i.slot];
      slot[i.slot].busy := false;
    else
      reqQueue.item[0].sent := i.sent + 1;
    endif;
  endif;
  reqCredits := reqCredits - 1;
  if reqLink.count = REQ_CREDITS then error "request sent without a credit"; endif;
  reqLink.msg[reqLink.count] := r;
  reqLink.count := reqLink.count + 1;
  assert progress() < before "no progress";
end;

rule "L2 takes a request"
  reqLink.count > 0
==>
var before : Progress;
    r : Request;
begin
  before := progress();
  r := reqLink.msg[0];
  for i : 0..REQ_CREDITS-1 do
    if i + 1 < reqLink.count then
      reqLink.msg[i] := reqLink.msg[i+1];
    endif;
  endfor;
  reqLink.count := reqLink.count - 1;
  undefine reqLink.msg[reqLink.count];

  if r.kind = REQ_READ then
    if l2Read[r.id].busy then error "second read for one id"; endif;
    -- a read sees exactly the stores granted before its load
    if memory[r.line] != r.expect then error "read and store out of order"; endif;
    l2Read[r.id].busy := true;
    l2Read[r.id].line := r.line;
    l2Read[r.id].data := memory[r.line];
    for k : Bank do l2Read[r.id].sent[k] := false; endfor;
  elsif r.last then
    if memory[r.line][r.bank] + 1 != r.version then error "stores to one word out of order"; endif;
    memory[r.line][r.bank] := r.version;
  endif;
  l2CreditsOwed := l2CreditsOwed + 1;
  assert progress() < before "no progress";
end;

-- =============================================================================
-- Fill link
-- =============================================================================

ruleset e : EntryId; k : Bank do
  rule "L2 sends a fill beat"
    l2Read[e].busy & !l2Read[e].sent[k] & l2FillCredits > 0
  ==>
  var before : Progress;
  begin
    before := progress();
    l2FillCredits := l2FillCredits - 1;
    if fillLink.count = FILL_CREDITS then error "beat sent without a credit"; endif;
    fillLink.msg[fillLink.count].id := e;
    fillLink.msg[fillLink.count].beat := k;
    fillLink.msg[fillLink.count].version := l2Read[e].data[k];
    fillLink.count := fillLink.count + 1;
    l2Read[e].sent[k] := true;
    if forall j : Bank do l2Read[e].sent[j] end then
      undefine l2Read[e];
      l2Read[e].busy := false;
    endif;
    assert progress() < before "no progress";
  end;
end;

rule "unit takes a fill beat"
  fillLink.count > 0
==>
var before : Progress;
    m : Beat;
begin
  before := progress();
  m := fillLink.msg[0];
  for i : 0..FILL_CREDITS-1 do
    if i + 1 < fillLink.count then
      fillLink.msg[i] := fillLink.msg[i+1];
    endif;
  endfor;
  fillLink.count := fillLink.count - 1;
  undefine fillLink.msg[fillLink.count];

  if entry[m.id].state != E_READING then error "fill beat for an entry that is not reading"; endif;
  if entry[m.id].beat[m.beat] then error "fill beat arrived twice"; endif;
  entry[m.id].beat[m.beat] := true;
  entry[m.id].data[m.beat] := m.version;
  if forall j : Bank do entry[m.id].beat[j] end then
    entry[m.id].state := E_FILLED;
  endif;
  if creditsOwed = FILL_CREDITS then error "fill credits owed overflow"; endif;
  creditsOwed := creditsOwed + 1;
  assert progress() < before "no progress";
end;

-- =============================================================================
-- Drain: staging, installs and fill writes
-- =============================================================================

ruleset e : EntryId do
  rule "read out to staging"
    isundefined(staging) & entry[e].state = E_FILLED
  ==>
  var before : Progress;
  begin
    before := progress();
    entry[e].state := E_DRAINING;
    entry[e].taken := entry[e].count;
    entry[e].drained := 0;
    staging := e;
    for b : Bank do
      if entry[e].mark[b] | (QUEUE_WITHDRAW & queuedStore(entry[e].line, b)) then
        install[b] := I_NONE;
      else
        install[b] := I_RAISED;
      endif;
    endfor;
    assert progress() < before "no progress";
  end;
end;

ruleset b : Bank do

  rule "front end grants an INSTALL"
    !isundefined(staging) & install[b] = I_RAISED & !instDone[b]
    & !frontStore(entry[staging].line, b)
    & !(INSTALL_HOLD & queuedStore(entry[staging].line, b))
  ==>
  var before : Progress;
      l : Line;
      v : Way;
      found : boolean;
  begin
    before := progress();
    l := entry[staging].line;
    if !present(b, l) then
      found := false;
      for w : Way do
        if !found & !cache[b].way[w].valid then
          v := w;
          found := true;
        endif;
      endfor;
      if !found then
        v := cache[b].victim;
        cache[b].victim := (cache[b].victim + 1) % WAYS;
      endif;
      cache[b].way[v].valid := true;
      cache[b].way[v].foreign := false;
      cache[b].way[v].tag := l;
      cache[b].way[v].data := entry[staging].data[b];
    endif;
    instDone[b] := true;
    assert progress() < before "no progress";
  end;

  rule "front end cancels an INSTALL"
    !isundefined(staging) & !instDone[b]
    & (install[b] = I_WITHDRAWN
       | (install[b] = I_RAISED & !INSTALL_HOLD & frontStore(entry[staging].line, b)))
  ==>
  var before : Progress;
  begin
    before := progress();
    instDone[b] := true;
    assert progress() < before "no progress";
  end;

  rule "back end takes inst_done"
    instDone[b]
  ==>
  var before : Progress;
  begin
    before := progress();
    instDone[b] := false;
    if install[b] = I_NONE then error "inst_done for no install"; endif;
    install[b] := I_NONE;
    assert progress() < before "no progress";
  end;

end;

-- The staging register takes the loads merged by the time of readout.
rule "fill write on rff"
  !isundefined(staging) & entry[staging].drained < entry[staging].taken
==>
var before : Progress;
    d : 0..MERGE_LIMIT;
begin
  before := progress();
  d := entry[staging].drained;
  if entry[staging].data[entry[staging].load[d].bank] != entry[staging].load[d].expect then
    error "fill returns data other than the newest older store";
  endif;
  entry[staging].drained := d + 1;
  assert progress() < before "no progress";
end;

rule "free the entry"
  !isundefined(staging) & installsIdle()
  & entry[staging].drained = entry[staging].taken
==>
var before : Progress;
begin
  before := progress();
  if entry[staging].count != entry[staging].taken then
    error "merged load never written";
  endif;
  clearEntry(staging);
  undefine staging;
  assert progress() < before "no progress";
end;

rule "idle"
  quiescent() & loadsLeft = 0 & storesLeft = 0
==>
begin
end;

-- =============================================================================
-- Invariants
-- =============================================================================

invariant "a present line is never older than the L2"
  forall b : Bank do forall w : Way do
    (cache[b].way[w].valid & !cache[b].way[w].foreign)
      -> cache[b].way[w].data >= memory[cache[b].way[w].tag][b]
  end end;

invariant "a line is never present twice in a bank"
  forall b : Bank do forall v : Way do forall w : Way do
    (v != w & cache[b].way[v].valid & cache[b].way[w].valid
     & !cache[b].way[v].foreign & !cache[b].way[w].foreign)
      -> cache[b].way[v].tag != cache[b].way[w].tag
  end end end;

invariant "one read outstanding per id"
  forall e : EntryId do
    readOutstanding(e) -> entry[e].state = E_READING
  end;

invariant "credits are conserved"
  reqCredits + l2CreditsOwed + reqLink.count = REQ_CREDITS
  & creditsOwed + l2FillCredits + fillLink.count = FILL_CREDITS;
