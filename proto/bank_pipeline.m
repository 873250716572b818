-- =====================================================================
-- bank_pipeline.m
-- Bank pipeline, install and fill release, cycle by cycle
-- =====================================================================

const
  PORTS   : 2;
  SLOTS   : 2;
  BANKS   : 2;
  WAYS    : 2;
  BUFFERS : 2;
  LINES   : 2;
  ROUND   : 2;

  -- a written fill buffer keeps matching through cycle w + MATCH_CYCLES
  MATCH_CYCLES : 2;

  -- Known faults, planted by run.sh --faults on a copy (0 is the design)
  --   1  fill buffer matching ends with the tag write
  --   2  no match when a miss enters the table
  --   3  bypass into R whenever no slot holds data, oldest beat or not
  --   4  return slots have one write port, so a forward is lost
  --   5  no grant gap before the tag write, so a lookup meets it
  --   6  release at w + 3 with beats still waiting for their forward
  FAULT   : 0;

type
  Port   : 0 .. PORTS - 1;
  Slot   : 0 .. SLOTS - 1;
  Bank   : 0 .. BANKS - 1;
  Way    : 0 .. WAYS - 1;
  Buffer : 0 .. BUFFERS - 1;
  Line   : 0 .. LINES - 1;
  Count  : 0 .. SLOTS;
  Issued : 0 .. ROUND;
  Seq    : 0 .. 2 * SLOTS - 1;
  Age    : 0 .. MATCH_CYCLES;
  Choice : 0 .. LINES;

  SlotState    : enum { SLOT_FREE, SLOT_WAIT, SLOT_FULL };
  EntryState   : enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_ATTACHED };
  BufferState  : enum { BUFFER_FREE, BUFFER_FETCH, BUFFER_READY, BUFFER_INSTALL, BUFFER_WRITTEN };
  InstallStage : enum { INSTALL_IDLE, INSTALL_READ, INSTALL_CHOOSE, INSTALL_WRITE };

  -- seq numbers the beats of a port for the order check; it is not hardware
  ReturnSlot : record
    state : SlotState;
    line  : Line;
    seq   : Seq;
    data  : Line;
  end;

  Beat : record
    valid : boolean;
    slot  : Slot;
    line  : Line;
    seq   : Seq;
  end;

  HostPort : record
    slot     : array [Slot] of ReturnSlot;
    head     : Slot;
    tail     : Slot;
    count    : Count;
    issued   : Issued;
    issueSeq : Seq;
    drainSeq : Seq;
    ar       : Beat;
    rvalid   : boolean;
    rseq     : Seq;
    rline    : Line;
    rdata    : Line;
  end;

  Stage : record
    valid : boolean;
    port  : Port;
    slot  : Slot;
    line  : Line;
    seq   : Seq;
    hit   : boolean;
    data  : Line;
  end;

  TagField : record
    valid : boolean;
    line  : Line;
  end;

  CacheBank : record
    request : Stage;
    read    : Stage;
    output  : Stage;
    tag     : array [Way] of TagField;
    data    : array [Way] of Line;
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
    age   : Age;
  end;

  Forward : record
    valid : boolean;
    port  : Port;
    slot  : Slot;
    seq   : Seq;
    data  : Line;
  end;

  Install : record
    stage  : InstallStage;
    buffer : Buffer;
    way    : Way;
  end;

var
  host    : array [Port] of HostPort;
  bank    : array [Bank] of CacheBank;
  entry   : array [Port] of array [Slot] of MissEntry;
  fill    : array [Buffer] of FillBuffer;
  forward : Forward;
  install : Install;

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

function bankOf(s : Slot) : Bank;
begin
  return s % BANKS;
end;

function wayHolds(b : Bank; w : Way; l : Line) : boolean;
begin
  return bank[b].tag[w].valid & bank[b].tag[w].line = l;
end;

function lineInBank(b : Bank; l : Line) : boolean;
begin
  return exists w : Way do wayHolds(b, w, l) endexists;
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

function bufferHolds(f : Buffer; l : Line) : boolean;
begin
  return fill[f].state != BUFFER_FREE & fill[f].line = l;
end;

function lineHasBuffer(l : Line) : boolean;
begin
  return exists f : Buffer do bufferHolds(f, l) endexists;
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

function hasFreeBuffer() : boolean;
begin
  return exists f : Buffer do fill[f].state = BUFFER_FREE endexists;
end;

function holdsData(f : Buffer) : boolean;
begin
  return fill[f].state = BUFFER_READY | fill[f].state = BUFFER_INSTALL
         | fill[f].state = BUFFER_WRITTEN;
end;

function requests(p : Port; b : Bank) : boolean;
begin
  return host[p].ar.valid & bankOf(host[p].ar.slot) = b;
end;

function idle() : boolean;
begin
  return forall p : Port do
           host[p].count = 0 & !host[p].ar.valid & !host[p].rvalid
         endforall;
end;

procedure clearStage(var s : Stage);
begin
  s.valid := false;
  undefine s.port;
  undefine s.slot;
  undefine s.line;
  undefine s.seq;
  undefine s.hit;
  undefine s.data;
end;

procedure clearForward();
begin
  forward.valid := false;
  undefine forward.port;
  undefine forward.slot;
  undefine forward.seq;
  undefine forward.data;
end;

function window() : Age;
begin
  if FAULT = 1 then return 0; else return MATCH_CYCLES; endif;
end;

procedure clearEntry(p : Port; s : Slot);
begin
  entry[p][s].state := ENTRY_FREE;
  undefine entry[p][s].line;
  undefine entry[p][s].seq;
  undefine entry[p][s].buffer;
end;

procedure freeBuffer(f : Buffer);
begin
  fill[f].state := BUFFER_FREE;
  undefine fill[f].line;
  undefine fill[f].age;
end;

procedure freeSlot(p : Port; s : Slot);
begin
  host[p].slot[s].state := SLOT_FREE;
  undefine host[p].slot[s].line;
  undefine host[p].slot[s].seq;
  undefine host[p].slot[s].data;
end;

-- a slot takes exactly one write, for its own beat
procedure writeSlot(p : Port; s : Slot; seq : Seq; data : Line);
begin
  alias r : host[p].slot[s] do
    if r.state != SLOT_WAIT then
      error "write to a slot that is not waiting";
    endif;
    if r.seq != seq then
      error "write carries another beat";
    endif;
    if data != r.line then
      error "port receives data of another line";
    endif;
    r.state := SLOT_FULL;
    r.data := data;
  end;
end;

procedure loadR(p : Port; seq : Seq; l : Line; data : Line);
begin
  host[p].rvalid := true;
  host[p].rseq := seq;
  host[p].rline := l;
  host[p].rdata := data;
end;

procedure popHead(p : Port);
begin
  freeSlot(p, host[p].head);
  host[p].head := nextSlot(host[p].head);
  host[p].count := host[p].count - 1;
end;

procedure allocate(f : Buffer; l : Line);
begin
  if lineInBank(0, l) | lineInBank(1, l) then
    error "fetch of a line that is in the cache";
  endif;
  fill[f].state := BUFFER_FETCH;
  fill[f].line := l;
  undefine fill[f].age;

  -- waiting misses keep matching
  for p : Port do
    for s : Slot do
      if entry[p][s].state = ENTRY_WAIT & entry[p][s].line = l then
        entry[p][s].state := ENTRY_ATTACHED;
        entry[p][s].buffer := f;
      endif;
    endfor;
  endfor;
end;

-- a miss from a bank output register enters the miss table
procedure enterMiss(b : Bank);
var
  p     : Port;
  s     : Slot;
  l     : Line;
  found : boolean;
begin
  p := bank[b].output.port;
  s := bank[b].output.slot;
  l := bank[b].output.line;
  if entry[p][s].state != ENTRY_FREE then
    error "miss for a table entry in use";
  endif;
  if buffersOfLine(l) > 1 then
    error "miss matches two buffers";
  endif;
  entry[p][s].line := l;
  entry[p][s].seq := bank[b].output.seq;
  entry[p][s].state := ENTRY_WAIT;
  undefine entry[p][s].buffer;

  found := false;
  if FAULT != 2 then
    for f : Buffer do
      if !found & bufferHolds(f, l) then
        entry[p][s].state := ENTRY_ATTACHED;
        entry[p][s].buffer := f;
        found := true;
      endif;
    endfor;
  endif;
  for f : Buffer do
    if !found & fill[f].state = BUFFER_FREE then
      allocate(f, l);
      found := true;
    endif;
  endfor;
end;

-- =====================================================================
-- One core clock cycle
-- =====================================================================

-- Rule parameters are the inputs of the cycle: a port's new AR (line,
-- or LINES for none), a bank's grant, a flash fill that ends, rready
-- and the replacement counter.
ruleset issue0 : Choice; issue1 : Choice; grant0 : Port; grant1 : Port;
        done0 : boolean; done1 : boolean; ready0 : boolean; ready1 : boolean;
        counter : Way do
  rule "clock"
    (grant0 = 0 | requests(grant0, 0))
    & (grant1 = 0 | requests(grant1, 1))
    & (!done0 | fill[0].state = BUFFER_FETCH)
    & (!done1 | fill[1].state = BUFFER_FETCH)
    & (ready0 | host[0].rvalid)
    & (ready1 | host[1].rvalid)
    & (counter = 0 | install.stage = INSTALL_CHOOSE)
  ==>
  var
    issue    : array [Port] of Choice;
    grant    : array [Bank] of Port;
    done     : array [Buffer] of boolean;
    ready    : array [Port] of boolean;
    result   : array [Port] of Stage;
    granted  : array [Port] of boolean;
    accept   : boolean;
    gap      : boolean;
    vacant   : boolean;
    found    : boolean;
    chosen   : Way;
    head     : Slot;
    stageNow : InstallStage;
  begin
    issue[0] := issue0;
    issue[1] := issue1;
    grant[0] := grant0;
    grant[1] := grant1;
    done[0] := done0;
    done[1] := done1;
    ready[0] := ready0;
    ready[1] := ready1;

    -- start of a round
    if idle() & forall p : Port do host[p].issued = ROUND endforall then
      for p : Port do host[p].issued := 0; endfor;
    endif;

    -- bank results towards the ports
    for p : Port do clearStage(result[p]); endfor;
    for b : Bank do
      if bank[b].output.valid & bank[b].output.hit then
        if result[bank[b].output.port].valid then
          error "two bank results for one port in one cycle";
        endif;
        result[bank[b].output.port] := bank[b].output;
      endif;
    endfor;

    -- ports: R handshake, R load, slot writes
    for p : Port do
      if host[p].rvalid & ready[p] then
        if host[p].rseq != host[p].drainSeq then
          error "response out of AR order";
        endif;
        if host[p].rdata != host[p].rline then
          error "R carries data of another line";
        endif;
        host[p].drainSeq := nextSeq(host[p].drainSeq);
        host[p].rvalid := false;
        undefine host[p].rseq;
        undefine host[p].rline;
        undefine host[p].rdata;
      endif;

      head := host[p].head;
      if !host[p].rvalid & host[p].count > 0 & host[p].slot[head].state = SLOT_FULL then
        loadR(p, host[p].slot[head].seq, host[p].slot[head].line, host[p].slot[head].data);
        popHead(p);
      elsif !host[p].rvalid & result[p].valid
            & host[p].count > 0 & result[p].slot = head
            & FAULT != 3 then
        -- E4 bypass of a hit for the oldest beat
        if host[p].slot[head].state != SLOT_WAIT | host[p].slot[head].seq != result[p].seq then
          error "bypass for a beat that is not waiting";
        endif;
        if result[p].data != host[p].slot[head].line then
          error "port receives data of another line";
        endif;
        loadR(p, result[p].seq, host[p].slot[head].line, result[p].data);
        popHead(p);
        clearStage(result[p]);
      elsif !host[p].rvalid & result[p].valid & FAULT = 3
            & forall s : Slot do host[p].slot[s].state != SLOT_FULL endforall then
        if result[p].data != host[p].slot[result[p].slot].line then
          error "port receives data of another line";
        endif;
        loadR(p, result[p].seq, host[p].slot[result[p].slot].line, result[p].data);
        freeSlot(p, result[p].slot);
        if result[p].slot = head then
          host[p].head := nextSlot(head);
        endif;
        host[p].count := host[p].count - 1;
        clearStage(result[p]);
      endif;

      if result[p].valid then
        writeSlot(p, result[p].slot, result[p].seq, result[p].data);
      endif;
      if forward.valid & forward.port = p
         & !(FAULT = 4 & result[p].valid) then
        writeSlot(p, forward.slot, forward.seq, forward.data);
      endif;
    endfor;
    clearForward();

    -- forward of one attached beat whose buffer holds its line
    found := false;
    for p : Port do
      for s : Slot do
        if !found & entry[p][s].state = ENTRY_ATTACHED then
          if fill[entry[p][s].buffer].state = BUFFER_FREE then
            error "entry attached to a free buffer";
          endif;
          if holdsData(entry[p][s].buffer) then
            forward.valid := true;
            forward.port := p;
            forward.slot := s;
            forward.seq := entry[p][s].seq;
            forward.data := fill[entry[p][s].buffer].line;
            clearEntry(p, s);
            found := true;
          endif;
        endif;
      endfor;
    endfor;

    -- flash fills that end
    for f : Buffer do
      if done[f] then fill[f].state := BUFFER_READY; endif;
    endfor;

    -- install, in both banks in lock step
    accept := false;
    gap := false;
    stageNow := install.stage;
    if stageNow = INSTALL_READ | stageNow = INSTALL_WRITE then
      for b : Bank do
        if bank[b].request.valid then
          error "lookup and install drive the macros in one cycle";
        endif;
      endfor;
    endif;
    switch install.stage
    case INSTALL_IDLE:
      for f : Buffer do
        if !accept & fill[f].state = BUFFER_READY then
          install.buffer := f;
          fill[f].state := BUFFER_INSTALL;
          accept := true;
        endif;
      endfor;
      if accept then
        install.stage := INSTALL_READ;
        gap := true;
      endif;
    case INSTALL_READ:
      install.stage := INSTALL_CHOOSE;
    case INSTALL_CHOOSE:
      if bank[0].tag != bank[1].tag then
        error "tag copies differ at install";
      endif;
      found := false;
      for w : Way do
        if !found & wayHolds(0, w, fill[install.buffer].line) then
          chosen := w;
          found := true;
        endif;
      endfor;
      vacant := false;
      if !found then
        for w : Way do
          if !vacant & !bank[0].tag[w].valid then
            chosen := w;
            vacant := true;
          endif;
        endfor;
        if !vacant then chosen := counter; endif;
      endif;
      install.way := chosen;
      install.stage := INSTALL_WRITE;
      gap := FAULT != 5;
    case INSTALL_WRITE:
      for b : Bank do
        bank[b].tag[install.way].valid := true;
        bank[b].tag[install.way].line := fill[install.buffer].line;
        bank[b].data[install.way] := fill[install.buffer].line;
      endfor;
      fill[install.buffer].state := BUFFER_WRITTEN;
      fill[install.buffer].age := 0;
      install.stage := INSTALL_IDLE;
      undefine install.buffer;
      undefine install.way;
    endswitch;

    -- misses from the bank output registers, bank 0 first
    for b : Bank do
      if bank[b].output.valid & !bank[b].output.hit then
        enterMiss(b);
      endif;
    endfor;

    -- a waiting miss takes a buffer left free this cycle
    found := false;
    for p : Port do
      for s : Slot do
        if !found & entry[p][s].state = ENTRY_WAIT & hasFreeBuffer() then
          for f : Buffer do
            if !found & fill[f].state = BUFFER_FREE then
              allocate(f, entry[p][s].line);
              found := true;
            endif;
          endfor;
        endif;
      endfor;
    endfor;

    -- Release after the match window and after the last forward. Age counts
    -- the cycles since the tag write; a miss that attached late in the window
    -- may still wait for its forward, so the buffer must hold its line.
    for f : Buffer do
      if fill[f].state = BUFFER_WRITTEN then
        if fill[f].age < window() then
          fill[f].age := fill[f].age + 1;
        elsif attachedCount(f) = 0 | FAULT = 6 then
          freeBuffer(f);
        endif;
      endif;
    endfor;

    -- bank pipelines: output register, macro read, request register
    for b : Bank do
      bank[b].output := bank[b].read;
      if bank[b].request.valid then
        bank[b].read := bank[b].request;
        if waysOfLine(b, bank[b].request.line) > 1 then
          error "lookup finds the line in two ways";
        endif;
        bank[b].read.hit := lineInBank(b, bank[b].request.line);
        if bank[b].read.hit then
          for w : Way do
            if wayHolds(b, w, bank[b].request.line) then
              bank[b].read.data := bank[b].data[w];
            endif;
          endfor;
        else
          undefine bank[b].read.data;
        endif;
      else
        clearStage(bank[b].read);
      endif;
      clearStage(bank[b].request);
    endfor;

    -- crossbar grants, none in the cycle before an install macro cycle
    for p : Port do granted[p] := false; endfor;
    if !gap then
      for b : Bank do
        if requests(grant[b], b) then
          bank[b].request.valid := true;
          bank[b].request.port := grant[b];
          bank[b].request.slot := host[grant[b]].ar.slot;
          bank[b].request.line := host[grant[b]].ar.line;
          bank[b].request.seq := host[grant[b]].ar.seq;
          undefine bank[b].request.hit;
          undefine bank[b].request.data;
          granted[grant[b]] := true;
        endif;
      endfor;
    endif;

    -- AR handshakes, one slot allocated for each beat
    for p : Port do
      if granted[p] then
        host[p].ar.valid := false;
        undefine host[p].ar.slot;
        undefine host[p].ar.line;
        undefine host[p].ar.seq;
      endif;
      if issue[p] < LINES & !host[p].ar.valid
         & host[p].count < SLOTS & host[p].issued < ROUND then
        alias r : host[p].slot[host[p].tail] do
          if r.state != SLOT_FREE then error "slot allocated twice"; endif;
          r.state := SLOT_WAIT;
          r.line := issue[p];
          r.seq := host[p].issueSeq;
          undefine r.data;
        end;
        host[p].ar.valid := true;
        host[p].ar.slot := host[p].tail;
        host[p].ar.line := issue[p];
        host[p].ar.seq := host[p].issueSeq;
        host[p].tail := nextSlot(host[p].tail);
        host[p].count := host[p].count + 1;
        host[p].issued := host[p].issued + 1;
        host[p].issueSeq := nextSeq(host[p].issueSeq);
      endif;
    endfor;
  end;
end;

-- =====================================================================
-- Reset state
-- =====================================================================

startstate "reset"
begin
  for p : Port do
    for s : Slot do
      freeSlot(p, s);
      clearEntry(p, s);
    endfor;
    host[p].head := 0;
    host[p].tail := 0;
    host[p].count := 0;
    host[p].issued := 0;
    host[p].issueSeq := 0;
    host[p].drainSeq := 0;
    host[p].ar.valid := false;
    undefine host[p].ar.slot;
    undefine host[p].ar.line;
    undefine host[p].ar.seq;
    host[p].rvalid := false;
    undefine host[p].rseq;
    undefine host[p].rline;
    undefine host[p].rdata;
  endfor;
  for b : Bank do
    clearStage(bank[b].request);
    clearStage(bank[b].read);
    clearStage(bank[b].output);
    for w : Way do
      bank[b].tag[w].valid := false;
      undefine bank[b].tag[w].line;
      undefine bank[b].data[w];
    endfor;
  endfor;
  for f : Buffer do
    freeBuffer(f);
  endfor;
  clearForward();
  install.stage := INSTALL_IDLE;
  undefine install.buffer;
  undefine install.way;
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

invariant "tag copies agree"
  bank[0].tag = bank[1].tag & bank[0].data = bank[1].data;

invariant "data matches its tag"
  forall b : Bank do forall w : Way do
    !bank[b].tag[w].valid | bank[b].data[w] = bank[b].tag[w].line
  endforall endforall;
