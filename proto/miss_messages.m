-- =====================================================================
-- miss_messages.m
-- Miss path messages between ports, banks and fill buffers
-- =====================================================================

const
  PORTS   : 2;
  SLOTS   : 2;
  BANKS   : 2;
  WAYS    : 2;
  BUFFERS : 2;
  LINES   : 3;
  ROUND   : 2;

  -- Known faults, planted by run.sh --faults on a copy (0 is the design)
  --   1  waiting misses stop matching the fill buffers
  --   2  no match when a miss enters the table
  --   3  install ignores a way that already holds the line
  --   4  each bank installs on its own and picks its own way
  --   5  return slots have one write port, so a forward is lost
  FAULT   : 0;

type
  Port   : scalarset(PORTS);
  Slot   : 0 .. SLOTS - 1;
  Bank   : 0 .. BANKS - 1;
  Way    : 0 .. WAYS - 1;
  Buffer : scalarset(BUFFERS);
  Line   : scalarset(LINES);
  Count  : 0 .. SLOTS;
  Issued : 0 .. ROUND;
  Seq    : 0 .. 2 * SLOTS - 1;

  SlotState   : enum { SLOT_FREE, SLOT_WAIT, SLOT_FULL };
  BeatKind    : enum { NO_MESSAGE, LOOKUP, MISS, FORWARD };
  EntryState  : enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_ATTACHED };
  BufferState : enum { BUFFER_FREE, BUFFER_FETCH, BUFFER_READY, BUFFER_WRITTEN };

  -- return slot of a host port; seq is a checking tag, not hardware
  ReturnSlot : record
    state : SlotState;
    line  : Line;
    bank  : Bank;
    seq   : Seq;
    data  : Line;
    failed : boolean;
  end;

  HostPort : record
    slot     : array [Slot] of ReturnSlot;
    head     : Slot;
    tail     : Slot;
    count    : Count;
    issued   : Issued;
    issueSeq : Seq;
    drainSeq : Seq;
  end;

  -- one message in flight for each port and slot
  BeatMessage : record
    kind  : BeatKind;
    line  : Line;
    bank  : Bank;
    seq   : Seq;
    data  : Line;
    failed : boolean;
  end;

  TagField : record
    valid : boolean;
    line  : Line;
  end;

  CacheBank : record
    tag  : array [Way] of TagField;
    data : array [Way] of Line;
  end;

  MissEntry : record
    state  : EntryState;
    line   : Line;
    seq    : Seq;
    buffer : Buffer;
  end;

  FillBuffer : record
    state : BufferState;
    line  : Line;
    failed : boolean;
  end;

var
  host    : array [Port] of HostPort;
  network : array [Port] of array [Slot] of BeatMessage;
  bank    : array [Bank] of CacheBank;
  entry   : array [Port] of array [Slot] of MissEntry;
  fill    : array [Buffer] of FillBuffer;

-- =====================================================================
-- Helpers
-- =====================================================================

function nextSlot(s : Slot) : Slot;
begin
  if s = SLOTS - 1 then return 0; else return s + 1; endif;
end;

function nextSeq(q : Seq) : Seq;
begin
  if q = 2 * SLOTS - 1 then return 0; else return q + 1; endif;
end;

function bufferHolds(f : Buffer; l : Line) : boolean;
begin
  return fill[f].state != BUFFER_FREE & fill[f].line = l;
end;

function lineHasBuffer(l : Line) : boolean;
begin
  return exists f : Buffer do bufferHolds(f, l) endexists;
end;

function matchingBuffer(l : Line) : Buffer;
begin
  for f : Buffer do
    if bufferHolds(f, l) then return f; endif;
  endfor;
  error "no buffer holds the line";
end;

function freeBuffer() : Buffer;
begin
  for f : Buffer do
    if fill[f].state = BUFFER_FREE then return f; endif;
  endfor;
  error "no free buffer";
end;

function hasFreeBuffer() : boolean;
begin
  return exists f : Buffer do fill[f].state = BUFFER_FREE endexists;
end;

function wayHolds(b : Bank; w : Way; l : Line) : boolean;
begin
  return bank[b].tag[w].valid & bank[b].tag[w].line = l;
end;

function lineInBank(b : Bank; l : Line) : boolean;
begin
  return exists w : Way do wayHolds(b, w, l) endexists;
end;

function buffersOfLine(l : Line) : 0 .. BUFFERS;
var n : 0 .. BUFFERS;
begin
  n := 0;
  for f : Buffer do
    if bufferHolds(f, l) then n := n + 1; endif;
  endfor;
  return n;
end;

function waysOfLine(b : Bank; l : Line) : 0 .. WAYS;
var n : 0 .. WAYS;
begin
  n := 0;
  for w : Way do
    if wayHolds(b, w, l) then n := n + 1; endif;
  endfor;
  return n;
end;

function attachedCount(f : Buffer) : 0 .. PORTS * SLOTS;
var n : 0 .. PORTS * SLOTS;
begin
  n := 0;
  for p : Port do
    for s : Slot do
      if entry[p][s].state = ENTRY_ATTACHED & entry[p][s].buffer = f then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

procedure clearMessage(p : Port; s : Slot);
begin
  network[p][s].kind := NO_MESSAGE;
  undefine network[p][s].line;
  undefine network[p][s].bank;
  undefine network[p][s].seq;
  undefine network[p][s].data;
  undefine network[p][s].failed;
end;

procedure clearEntry(p : Port; s : Slot);
begin
  entry[p][s].state := ENTRY_FREE;
  undefine entry[p][s].line;
  undefine entry[p][s].seq;
  undefine entry[p][s].buffer;
end;

-- a buffer that takes a line also takes every waiting miss of that line
procedure attachWaiting(f : Buffer);
begin
  for p : Port do
    for s : Slot do
      if entry[p][s].state = ENTRY_WAIT & entry[p][s].line = fill[f].line then
        entry[p][s].state := ENTRY_ATTACHED;
        entry[p][s].buffer := f;
      endif;
    endfor;
  endfor;
end;

procedure allocate(f : Buffer; l : Line);
begin
  assert fill[f].state = BUFFER_FREE "allocation of a busy buffer";
  fill[f].state := BUFFER_FETCH;
  fill[f].line := l;
  undefine fill[f].failed;
end;

-- R is not modelled: full slots at the head drain at once
procedure drain(p : Port);
begin
  while host[p].count > 0 & host[p].slot[host[p].head].state = SLOT_FULL do
    alias r : host[p].slot[host[p].head] do
      assert r.seq = host[p].drainSeq "response out of AR order";
      r.state := SLOT_FREE;
      undefine r.line;
      undefine r.bank;
      undefine r.seq;
      undefine r.data;
      undefine r.failed;
    end;
    host[p].head := nextSlot(host[p].head);
    host[p].count := host[p].count - 1;
    host[p].drainSeq := nextSeq(host[p].drainSeq);
  endwhile;
end;

-- return slot write; a slot accepts exactly one write, for its own beat
procedure writeSlot(p : Port; s : Slot; seq : Seq; data : Line; failed : boolean);
begin
  alias r : host[p].slot[s] do
    if r.state != SLOT_WAIT then
      error "response for a slot that is not waiting";
    endif;
    if r.seq != seq then
      error "response carries another beat";
    endif;
    if !failed & data != r.line then
      error "port receives data of another line";
    endif;
    r.state := SLOT_FULL;
    r.failed := failed;
    if failed then undefine r.data; else r.data := data; endif;
  end;
end;

-- lock-step install: one tag read decides the way for both banks
procedure installBoth(f : Buffer; counter : Way);
var
  way   : Way;
  found : boolean;
  vacant : boolean;
begin
  if bank[0].tag != bank[1].tag then
    error "tag copies differ at install";
  endif;

  found := false;
  for w : Way do
    if !found & wayHolds(0, w, fill[f].line) then
      way := w;
      found := true;
    endif;
  endfor;

  if FAULT = 3 then
    found := false;
  endif;

  if !found then
    vacant := false;
    for w : Way do
      if !vacant & !bank[0].tag[w].valid then
        way := w;
        vacant := true;
      endif;
    endfor;
    if !vacant then
      way := counter;
    endif;
  endif;

  for b : Bank do
    bank[b].tag[way].valid := true;
    bank[b].tag[way].line := fill[f].line;
    bank[b].data[way] := fill[f].line;
  endfor;
end;

-- one bank alone picks its way, as in the unreviewed plan
procedure installOne(b : Bank; l : Line; counter : Way);
var
  way   : Way;
  vacant : boolean;
begin
  vacant := false;
  for w : Way do
    if !vacant & !bank[b].tag[w].valid then
      way := w;
      vacant := true;
    endif;
  endfor;
  if !vacant then
    way := counter;
  endif;
  for w : Way do
    if wayHolds(b, w, l) then way := w; endif;
  endfor;
  bank[b].tag[way].valid := true;
  bank[b].tag[way].line := l;
  bank[b].data[way] := l;
end;

-- =====================================================================
-- Host ports
-- =====================================================================

-- beats take the banks in turn, as an INCR burst does
ruleset p : Port; l : Line do
  rule "port issues a beat"
    host[p].count < SLOTS & host[p].issued < ROUND
  ==>
  var b : Bank;
  begin
    b := host[p].tail;
    alias r : host[p].slot[host[p].tail] do
      r.state := SLOT_WAIT;
      r.line := l;
      r.bank := b;
      r.seq := host[p].issueSeq;
      undefine r.data;
      undefine r.failed;
    end;
    alias m : network[p][host[p].tail] do
      assert m.kind = NO_MESSAGE "slot reused with a message in flight";
      m.kind := LOOKUP;
      m.line := l;
      m.bank := b;
      m.seq := host[p].issueSeq;
    end;
    host[p].tail := nextSlot(host[p].tail);
    host[p].count := host[p].count + 1;
    host[p].issued := host[p].issued + 1;
    host[p].issueSeq := nextSeq(host[p].issueSeq);
  end;
end;

-- Ports issue in rounds of a few beats each, and a round starts only when
-- every beat of the last one has drained. A beat that never drains then
-- leaves a state with no enabled rule, which the checker reports.
rule "next round"
  forall p : Port do host[p].count = 0 & host[p].issued = ROUND endforall
==>
begin
  for p : Port do host[p].issued := 0; endfor;
end;

-- =====================================================================
-- Banks
-- =====================================================================

-- a hit goes straight into its return slot; the bank result path has no queue
procedure lookup(p : Port; s : Slot);
var
  b   : Bank;
  way : Way;
begin
  b := network[p][s].bank;
  if waysOfLine(b, network[p][s].line) > 1 then
    error "lookup finds the line in two ways";
  endif;
  if lineInBank(b, network[p][s].line) then
    for w : Way do
      if wayHolds(b, w, network[p][s].line) then way := w; endif;
    endfor;
    writeSlot(p, s, network[p][s].seq, bank[b].data[way], false);
    clearMessage(p, s);
  else
    network[p][s].kind := MISS;
  endif;
end;

ruleset p : Port; s : Slot do
  rule "bank looks up a beat"
    network[p][s].kind = LOOKUP
  ==>
  begin
    lookup(p, s);
    drain(p);
  end;
end;

-- =====================================================================
-- Miss unit
-- =====================================================================

ruleset p : Port; s : Slot do
  rule "miss enters the miss table"
    network[p][s].kind = MISS
  ==>
  var
    l : Line;
    f : Buffer;
  begin
    if entry[p][s].state != ENTRY_FREE then
      error "miss for a table entry in use";
    endif;
    l := network[p][s].line;
    if buffersOfLine(l) > 1 then
      error "miss matches two buffers";
    endif;
    entry[p][s].line := l;
    entry[p][s].seq := network[p][s].seq;
    if FAULT != 2 & lineHasBuffer(l) then
      entry[p][s].state := ENTRY_ATTACHED;
      entry[p][s].buffer := matchingBuffer(l);
    elsif hasFreeBuffer() then
      f := freeBuffer();
      allocate(f, l);
      entry[p][s].state := ENTRY_ATTACHED;
      entry[p][s].buffer := f;
      if FAULT != 1 then attachWaiting(f); endif;
    else
      entry[p][s].state := ENTRY_WAIT;
      undefine entry[p][s].buffer;
    endif;
    clearMessage(p, s);
  end;
end;

-- waiting misses keep matching, so a buffer taken for their line takes them too
ruleset p : Port; s : Slot do
  rule "waiting miss takes a free buffer"
    entry[p][s].state = ENTRY_WAIT & hasFreeBuffer()
  ==>
  var f : Buffer;
  begin
    f := freeBuffer();
    allocate(f, entry[p][s].line);
    entry[p][s].state := ENTRY_ATTACHED;
    entry[p][s].buffer := f;
    if FAULT != 1 then attachWaiting(f); endif;
  end;
end;

ruleset f : Buffer; failed : boolean do
  rule "fill buffer completes its line"
    fill[f].state = BUFFER_FETCH
  ==>
  begin
    fill[f].state := BUFFER_READY;
    fill[f].failed := failed;
  end;
end;

ruleset p : Port; s : Slot do
  rule "fill buffer forwards a beat"
    entry[p][s].state = ENTRY_ATTACHED
    & (fill[entry[p][s].buffer].state = BUFFER_READY
       | fill[entry[p][s].buffer].state = BUFFER_WRITTEN)
  ==>
  begin
    alias f : fill[entry[p][s].buffer] do
      if network[p][s].kind != NO_MESSAGE then
        error "forward for a beat with a message in flight";
      endif;
      network[p][s].kind := FORWARD;
      network[p][s].seq := entry[p][s].seq;
      network[p][s].failed := f.failed;
      if f.failed then
        undefine network[p][s].data;
      else
        network[p][s].data := f.line;
      endif;
    end;
    clearEntry(p, s);
  end;
end;

ruleset p : Port; s : Slot do
  rule "port takes a forward"
    network[p][s].kind = FORWARD
  ==>
  begin
    writeSlot(p, s, network[p][s].seq, network[p][s].data, network[p][s].failed);
    clearMessage(p, s);
    drain(p);
  end;
end;

-- a bank lookup and a forward reach one port in the same cycle
ruleset p : Port; s : Slot; t : Slot do
  rule "port takes a bank result and a forward together"
    s != t & network[p][s].kind = LOOKUP & network[p][t].kind = FORWARD
    & lineInBank(network[p][s].bank, network[p][s].line)
  ==>
  begin
    lookup(p, s);
    if FAULT != 5 then
      writeSlot(p, t, network[p][t].seq, network[p][t].data, network[p][t].failed);
    endif;
    clearMessage(p, t);
    drain(p);
  end;
end;

ruleset f : Buffer; counter : Way do
  rule "line installs in both banks"
    FAULT != 4 & fill[f].state = BUFFER_READY & !fill[f].failed
  ==>
  begin
    installBoth(f, counter);
    fill[f].state := BUFFER_WRITTEN;
  end;
end;

-- unreviewed plan: each bank installs on its own and picks its own way
ruleset f : Buffer; counter0 : Way; counter1 : Way; first : Bank do
  rule "line installs in one bank, then the other"
    FAULT = 4 & fill[f].state = BUFFER_READY & !fill[f].failed
  ==>
  begin
    installOne(first, fill[f].line, counter0);
    fill[f].state := BUFFER_WRITTEN;
  end;
end;

ruleset f : Buffer; counter : Way do
  rule "second bank installs late"
    FAULT = 4 & fill[f].state = BUFFER_WRITTEN
    & (lineInBank(0, fill[f].line) != lineInBank(1, fill[f].line))
  ==>
  begin
    if lineInBank(0, fill[f].line) then
      installOne(1, fill[f].line, counter);
    else
      installOne(0, fill[f].line, counter);
    endif;
  end;
end;

ruleset f : Buffer do
  rule "fill buffer is released"
    (fill[f].state = BUFFER_WRITTEN | (fill[f].state = BUFFER_READY & fill[f].failed))
    & attachedCount(f) = 0
    & (FAULT != 4 | lineInBank(0, fill[f].line) = lineInBank(1, fill[f].line))
  ==>
  begin
    fill[f].state := BUFFER_FREE;
    undefine fill[f].line;
    undefine fill[f].failed;
  end;
end;

-- =====================================================================
-- Reset state
-- =====================================================================

startstate "reset"
begin
  for p : Port do
    for s : Slot do
      host[p].slot[s].state := SLOT_FREE;
      undefine host[p].slot[s].line;
      undefine host[p].slot[s].bank;
      undefine host[p].slot[s].seq;
      undefine host[p].slot[s].data;
      undefine host[p].slot[s].failed;
      clearMessage(p, s);
      clearEntry(p, s);
    endfor;
    host[p].head := 0;
    host[p].tail := 0;
    host[p].count := 0;
    host[p].issued := 0;
    host[p].issueSeq := 0;
    host[p].drainSeq := 0;
  endfor;
  for b : Bank do
    for w : Way do
      bank[b].tag[w].valid := false;
      undefine bank[b].tag[w].line;
      undefine bank[b].data[w];
    endfor;
  endfor;
  for f : Buffer do
    fill[f].state := BUFFER_FREE;
    undefine fill[f].line;
    undefine fill[f].failed;
  endfor;
end;

-- =====================================================================
-- Properties
-- =====================================================================

invariant "one fill buffer per line"
  forall l : Line do buffersOfLine(l) <= 1 endforall;

invariant "waiting misses match no buffer"
  forall p : Port do forall s : Slot do
    entry[p][s].state != ENTRY_WAIT | !lineHasBuffer(entry[p][s].line)
  endforall endforall;

invariant "one way per line"
  forall b : Bank do forall l : Line do waysOfLine(b, l) <= 1 endforall endforall;

-- a half-done install in the fault 4 run leaves one copy invalid for a while
invariant "tag copies agree"
  forall w : Way do
    (FAULT = 4 | bank[0].tag[w].valid = bank[1].tag[w].valid)
    & (!bank[0].tag[w].valid | !bank[1].tag[w].valid
       | bank[0].tag[w].line = bank[1].tag[w].line)
  endforall;

invariant "data matches its tag"
  forall b : Bank do forall w : Way do
    !bank[b].tag[w].valid | bank[b].data[w] = bank[b].tag[w].line
  endforall endforall;
