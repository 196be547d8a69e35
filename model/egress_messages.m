-- Egress ordering protocol of Aosta-PBUF as messages between its units.

-- Each unit takes one message per step, in any order and after any delay, so
-- the protocol is checked without the pipeline's fixed timing. A message that
-- arrives in a state that does not expect it is an error.

-- Egress port 0 is modelled unit by unit. Egress port 1 meets it only at the
-- joint claim and is left free there: it may present a descriptor or none, its
-- head in either slice, with or without a readable cell behind. That covers
-- every descriptor the real port 1 can present, and the ports are alike, so
-- the checks on port 0 hold for port 1 as well.

-- Sequence numbers are offsets from the next cell that a queue must send at
-- its output pin, renumbered when the queue sends.

const
  NQUEUE: 2;                  -- queues per egress port
  NSLICE: 2;
  QCAP: 3;                    -- visible cells per queue in the descriptor table
  RESEQ: 2;                   -- RESEQ_DEPTH
  SKID: 2;                    -- skid entries behind the output register
  CREDITS: SKID + 1;
  MAXOFF: CREDITS + QCAP;

type
  Port: 0..1;
  Queue: scalarset(NQUEUE);
  Slice: scalarset(NSLICE);
  Entry: 0..RESEQ-1;
  Offset: 0..MAXOFF;
  Place: 0..SKID;
  Kind: enum { HEAD, AHEAD };

  -- MESSAGES

  DescRead: record            -- scheduler to table
    valid: boolean;
    q: Queue;
    seq: Offset;
    repick: boolean;
  end;

  Desc: record                -- table to claim
    valid: boolean;
    q: Queue;
    seq: Offset;
    hslice: Slice;
    bvis: boolean;
    bslice: Slice;
    repick: boolean;
  end;

  Read: record                -- claim through a slice to the resequencer
    valid: boolean;
    q: Queue;
    seq: Offset;
    kind: Kind;
  end;

  Cancel: record              -- claim to scheduler, one per queue
    valid: boolean;
    seq: Offset;              -- the head that was not read
    ahead: boolean;           -- the cell behind it is held
  end;

  Cell: record
    valid: boolean;
    q: Queue;
    seq: Offset;
  end;

  -- UNITS

  SchedQueue: record
    dep: Offset;
    tail: Offset;             -- visible count
    waiting: boolean;         -- cancelled, head not yet re-picked
    held: boolean;            -- the cell behind the head was read ahead
  end;

  TableQueue: record
    head: Offset;             -- oldest cell not yet read
    slices: array [0..QCAP-1] of Slice;
  end;

  KeptHead: record            -- head of a claim that read ahead
    valid: boolean;
    q: Queue;
    seq: Offset;
    hslice: Slice;
  end;

  ClaimQueue: record
    next: Offset;             -- next descriptor expected
    stale: boolean;           -- dropping picks until the re-pick arrives
    ahead: boolean;           -- the cell behind the head was read
    busy: boolean;            -- resequencer entry reserved or held
  end;

  EgressPort: record           -- port 0
    credits: 0..CREDITS;
    sched: array [Queue] of SchedQueue;
    table: array [Queue] of TableQueue;
    claim: array [Queue] of ClaimQueue;
    kept: KeptHead;
    used: 0..RESEQ;
    expect: array [Queue] of Offset;
    entry: array [Entry] of Cell;
    outq: array [Place] of Cell;
    count: 0..SKID+1;

    descRead: DescRead;       -- channels
    desc: Desc;
    reads: array [0..CREDITS-1] of Read;
    readCount: 0..CREDITS;
    cancel: array [Queue] of Cancel;
    free: array [Queue] of boolean;
    creditMsgs: 0..CREDITS;
  end;

var
  port: EgressPort;
  lastLoser: Port;

-- FUNCTIONS

function Fill(q: Queue): 0..QCAP;
begin
  return port.sched[q].tail - port.table[q].head;
end;

function Held(): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := port.count + port.readCount + port.creditMsgs;
  if port.descRead.valid then n := n + 1; endif;
  if port.desc.valid then n := n + 1; endif;
  for e: Entry do
    if port.entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure Push(q: Queue; seq: Offset);
begin
  alias pt: port do
    if pt.count = SKID + 1 then
      error "output skid overflow";
    endif;
    if pt.outq[pt.count].valid then
      error "skid entry overwritten while held";
    endif;
    pt.outq[pt.count].valid := true;
    pt.outq[pt.count].q := q;
    pt.outq[pt.count].seq := seq;
    pt.count := pt.count + 1;
  endalias;
end;

procedure ShiftSlices(q: Queue; n: 1..2);
begin
  alias t: port.table[q] do
    for i: 0..QCAP-1 do
      if i + n < QCAP & !isundefined(t.slices[i + n]) then
        t.slices[i] := t.slices[i + n];
      else
        undefine t.slices[i];
      endif;
    endfor;
  endalias;
end;

procedure Renumber(q: Queue);
begin
  alias pt: port do
    pt.sched[q].dep := pt.sched[q].dep - 1;
    pt.sched[q].tail := pt.sched[q].tail - 1;
    pt.table[q].head := pt.table[q].head - 1;
    pt.claim[q].next := pt.claim[q].next - 1;
    pt.expect[q] := pt.expect[q] - 1;
    if pt.descRead.valid & pt.descRead.q = q then
      if pt.descRead.seq = 0 then error "sent cell picked again"; endif;
      pt.descRead.seq := pt.descRead.seq - 1;
    endif;
    if pt.desc.valid & pt.desc.q = q then
      if pt.desc.seq = 0 then error "sent cell described again"; endif;
      pt.desc.seq := pt.desc.seq - 1;
    endif;
    for i: 0..CREDITS-1 do
      if pt.reads[i].valid & pt.reads[i].q = q then
        if pt.reads[i].seq = 0 then error "sent cell read again"; endif;
        pt.reads[i].seq := pt.reads[i].seq - 1;
      endif;
    endfor;
    if pt.kept.valid & pt.kept.q = q then
      if pt.kept.seq = 0 then error "sent cell kept for a retry"; endif;
      pt.kept.seq := pt.kept.seq - 1;
    endif;
    if pt.cancel[q].valid then
      if pt.cancel[q].seq = 0 then error "cancel of a sent cell"; endif;
      pt.cancel[q].seq := pt.cancel[q].seq - 1;
    endif;
    for e: Entry do
      if pt.entry[e].valid & pt.entry[e].q = q then
        if pt.entry[e].seq = 0 then error "sent cell held in the resequencer"; endif;
        pt.entry[e].seq := pt.entry[e].seq - 1;
      endif;
    endfor;
    for k: Place do
      if pt.outq[k].valid & pt.outq[k].q = q then
        if pt.outq[k].seq = 0 then error "sent cell still in the skid"; endif;
        pt.outq[k].seq := pt.outq[k].seq - 1;
      endif;
    endfor;
  endalias;
end;

-- CLAIM UNIT

-- Drops a descriptor left over from a cancelled pick. Returns false when the
-- descriptor takes part in the claim.
function DropStale(): boolean;
begin
  alias d: port.desc; cq: port.claim[port.desc.q] do
    if cq.stale & !d.repick then
      undefine d;
      d.valid := false;
      port.creditMsgs := port.creditMsgs + 1;
      return true;
    endif;
    if d.repick & !cq.stale then
      error "re-pick that no cancel asked for";
    endif;
    if d.seq != cq.next then
      error "descriptor out of sequence";
    endif;
    cq.stale := false;
    return false;
  endalias;
end;

function CanAhead(): boolean;
begin
  alias d: port.desc do
    return d.bvis & !port.claim[d.q].busy & port.used < RESEQ & d.bslice != d.hslice;
  endalias;
end;

procedure SendRead(q: Queue; seq: Offset; kind: Kind);
begin
  alias pt: port do
    if pt.readCount = CREDITS then
      error "read without a credit";
    endif;
    pt.reads[pt.readCount].valid := true;
    pt.reads[pt.readCount].q := q;
    pt.reads[pt.readCount].seq := seq;
    pt.reads[pt.readCount].kind := kind;
    pt.readCount := pt.readCount + 1;
  endalias;
end;

procedure SendCancel(q: Queue; seq: Offset; ahead: boolean);
begin
  alias c: port.cancel[q] do
    if c.valid then
      error "second cancel of one queue before the first was taken";
    endif;
    c.valid := true;
    c.seq := seq;
    c.ahead := ahead;
  endalias;
end;

procedure ReadHead();
begin
  alias d: port.desc; cq: port.claim[port.desc.q]; t: port.table[port.desc.q] do
    if d.seq != t.head then
      error "claim of a cell that is not its queue's head";
    endif;
    SendRead(d.q, d.seq, HEAD);
    if cq.ahead then
      t.head := t.head + 2;
      ShiftSlices(d.q, 2);
    else
      t.head := t.head + 1;
      ShiftSlices(d.q, 1);
    endif;
    cq.next := t.head;
    cq.ahead := false;
    undefine d;
    d.valid := false;
  endalias;
end;

-- The cancel waits with the kept head until the next descriptor shows
-- whether a retry takes its place.
procedure ReadAhead();
begin
  alias d: port.desc; cq: port.claim[port.desc.q]; k: port.kept do
    SendRead(d.q, d.seq + 1, AHEAD);
    cq.ahead := true;
    cq.busy := true;
    port.used := port.used + 1;
    cq.stale := true;
    k.valid := true;
    k.q := d.q;
    k.seq := d.seq;
    k.hslice := d.hslice;
    undefine d;
    d.valid := false;
  endalias;
end;

-- A pick of the queue that read ahead arrives while the cancel waits. Its
-- descriptor is dropped and the kept head is offered in its place, with no
-- cell behind. The scheduler never sees the read ahead.
procedure TakeRetry();
begin
  alias d: port.desc; cq: port.claim[port.desc.q]; k: port.kept do
    if d.seq != k.seq + 1 then
      error "retry in place of a pick other than the cell read ahead";
    endif;
    cq.stale := false;
    d.seq := k.seq;
    d.hslice := k.hslice;
    d.bvis := false;
    undefine d.bslice;
    undefine k;
    k.valid := false;
  endalias;
end;

-- Returns true when the descriptor takes part in the claim.
function Claims(): boolean;
begin
  if port.kept.valid then
    TakeRetry();
    return true;
  endif;
  return !DropStale();
end;

procedure NoRead();
begin
  alias d: port.desc; cq: port.claim[port.desc.q] do
    -- The cell behind may still be held from an earlier read ahead, and the
    -- next re-pick must step over it again.
    cq.stale := true;
    SendCancel(d.q, d.seq, cq.ahead);
    port.creditMsgs := port.creditMsgs + 1;
    undefine d;
    d.valid := false;
  endalias;
end;

function RetryReady(): boolean;
begin
  return !port.kept.valid | port.desc.q = port.kept.q & !port.desc.repick;
end;

-- SCHEDULER RE-PICK

function Waiting(): boolean;
begin
  return exists q: Queue do port.sched[q].waiting endexists;
end;

-- RULES

ruleset q: Queue; s: Slice do
  rule "cell becomes visible"
    Fill(q) < QCAP
  ==>
  begin
    port.table[q].slices[Fill(q)] := s;
    port.sched[q].tail := port.sched[q].tail + 1;
  end;
endruleset;

ruleset q: Queue do
  rule "scheduler picks"
    port.credits > 0 & !port.descRead.valid &
    (port.sched[q].waiting | !Waiting() & port.sched[q].dep < port.sched[q].tail)
  ==>
  begin
    alias sq: port.sched[q]; r: port.descRead do
      port.credits := port.credits - 1;
      r.valid := true;
      r.q := q;
      r.seq := sq.dep;
      r.repick := sq.waiting;
      if sq.waiting & sq.held then
        sq.dep := sq.dep + 2;
      else
        sq.dep := sq.dep + 1;
      endif;
      sq.waiting := false;
      sq.held := false;
    endalias;
  end;
endruleset;

rule "table answers a descriptor read"
  port.descRead.valid & !port.desc.valid
==>
var index: Offset;
begin
  alias r: port.descRead; d: port.desc; t: port.table[port.descRead.q] do
    if r.seq < t.head | r.seq >= port.sched[r.q].tail then
      error "descriptor read outside the queue";
    endif;
    index := r.seq - t.head;
    d.valid := true;
    d.q := r.q;
    d.seq := r.seq;
    d.hslice := t.slices[index];
    d.bvis := r.seq + 1 < port.sched[r.q].tail;
    if d.bvis then d.bslice := t.slices[index + 1]; endif;
    d.repick := r.repick;
    undefine r;
    r.valid := false;
  endalias;
end;

rule "claim sends a waiting cancel"
  port.kept.valid
==>
begin
  SendCancel(port.kept.q, port.kept.seq, true);
  undefine port.kept;
  port.kept.valid := false;
end;

rule "claim of port 0 alone"
  port.desc.valid & RetryReady()
==>
var retry: boolean;
begin
  retry := port.kept.valid;
  if Claims() then
    ReadHead();
    cover "retry of port 0 alone" retry;
  endif;
end;

-- Port 1 presents a head in slice rivalHead, and can read its cell behind in
-- the other slice when rivalAhead is set. When only one port can read its cell
-- behind, the pointer may stay (hold), as in the RTL, or move.
ruleset rivalHead: Slice; rivalAhead: boolean; hold: boolean do
  rule "joint claim of both ports"
    port.desc.valid & RetryReady()
  ==>
  var
    canAhead: array [Port] of boolean;
    keeper: Port;
    retry: boolean;
  begin
    retry := port.kept.valid;
    if Claims() then
      if port.desc.hslice != rivalHead then
        ReadHead();
      else
        canAhead[0] := CanAhead();
        canAhead[1] := rivalAhead;
        if canAhead[0] != canAhead[1] then
          if canAhead[0] then keeper := 1; else keeper := 0; endif;
          if !hold then lastLoser := 1 - keeper; endif;
        else
          keeper := lastLoser;
          lastLoser := 1 - keeper;
        endif;
        if keeper = 0 then
          ReadHead();
          cover "retry keeps its head" retry;
        elsif canAhead[0] then
          if port.desc.bslice = rivalHead then
            error "both ports read one slice";
          endif;
          ReadAhead();
        else
          NoRead();
          cover "retry without a read" retry;
        endif;
      endif;
    endif;
  end;
endruleset;

ruleset q: Queue do
  rule "scheduler takes a cancel"
    port.cancel[q].valid
  ==>
  begin
    alias c: port.cancel[q]; sq: port.sched[q] do
      if sq.waiting | sq.dep <= c.seq then
        error "cancel of a queue with no pick of that cell";
      endif;
      sq.dep := c.seq;
      sq.waiting := true;
      sq.held := c.ahead;
      undefine c;
      c.valid := false;
    endalias;
  end;
endruleset;

rule "scheduler takes a credit"
  port.creditMsgs > 0
==>
begin
  if port.credits = CREDITS then
    error "credit returned beyond the limit";
  endif;
  port.credits := port.credits + 1;
  port.creditMsgs := port.creditMsgs - 1;
end;

rule "resequencer takes a read"
  port.readCount > 0
==>
var
  r: Read;
  free: boolean;
  slot: Entry;
begin
  alias pt: port do
    r := pt.reads[0];
    for i: 0..CREDITS-1 do
      if i < CREDITS - 1 then
        pt.reads[i] := pt.reads[i + 1];
      else
        undefine pt.reads[i];
        pt.reads[i].valid := false;
      endif;
    endfor;
    pt.readCount := pt.readCount - 1;

    if r.seq = pt.expect[r.q] then
      if r.kind = AHEAD then
        error "read-ahead cell after its head";
      endif;
      Push(r.q, r.seq);
      pt.expect[r.q] := pt.expect[r.q] + 1;
      for e: Entry do
        if pt.entry[e].valid & pt.entry[e].q = r.q & pt.entry[e].seq = pt.expect[r.q] then
          Push(r.q, pt.entry[e].seq);
          pt.expect[r.q] := pt.expect[r.q] + 1;
          undefine pt.entry[e];
          pt.entry[e].valid := false;
          if pt.free[r.q] then
            error "second entry release of one queue";
          endif;
          pt.free[r.q] := true;
        endif;
      endfor;
    else
      if r.kind = HEAD then
        error "cell reached the resequencer out of order, or twice";
      endif;
      free := false;
      for e: Entry do
        if !free & !pt.entry[e].valid then
          free := true;
          slot := e;
        endif;
      endfor;
      if !free then
        error "resequencer entry overwritten while held";
      endif;
      pt.entry[slot].valid := true;
      pt.entry[slot].q := r.q;
      pt.entry[slot].seq := r.seq;
    endif;
  endalias;
end;

ruleset q: Queue do
  rule "claim takes an entry release"
    port.free[q]
  ==>
  begin
    if !port.claim[q].busy then
      error "release of an entry the claim did not reserve";
    endif;
    port.claim[q].busy := false;
    port.used := port.used - 1;
    port.free[q] := false;
  end;
endruleset;

rule "output sends"
  port.count > 0
==>
var q: Queue;
begin
  alias pt: port do
    if pt.outq[0].seq != 0 then
      error "cell sent out of order, or an earlier cell lost";
    endif;
    q := pt.outq[0].q;
    for k: Place do
      if k < SKID then
        pt.outq[k] := pt.outq[k + 1];
      else
        undefine pt.outq[k];
        pt.outq[k].valid := false;
      endif;
    endfor;
    pt.count := pt.count - 1;
    pt.creditMsgs := pt.creditMsgs + 1;
    Renumber(q);
  endalias;
end;

ruleset loser: Port do
  startstate "reset"
  begin
    alias pt: port do
      pt.credits := CREDITS;
      for q: Queue do
        pt.sched[q].dep := 0;
        pt.sched[q].tail := 0;
        pt.sched[q].waiting := false;
        pt.sched[q].held := false;
        pt.table[q].head := 0;
        undefine pt.table[q].slices;
        pt.claim[q].next := 0;
        pt.claim[q].stale := false;
        pt.claim[q].ahead := false;
        pt.claim[q].busy := false;
        pt.expect[q] := 0;
        undefine pt.cancel[q];
        pt.cancel[q].valid := false;
        pt.free[q] := false;
      endfor;
      undefine pt.kept;
      pt.kept.valid := false;
      pt.used := 0;
      for e: Entry do
        undefine pt.entry[e];
        pt.entry[e].valid := false;
      endfor;
      for k: Place do
        undefine pt.outq[k];
        pt.outq[k].valid := false;
      endfor;
      pt.count := 0;
      undefine pt.descRead;
      pt.descRead.valid := false;
      undefine pt.desc;
      pt.desc.valid := false;
      for i: 0..CREDITS-1 do
        undefine pt.reads[i];
        pt.reads[i].valid := false;
      endfor;
      pt.readCount := 0;
      pt.creditMsgs := 0;
    endalias;
    lastLoser := loser;
  end;
endruleset;

-- INVARIANTS

invariant "credits match the cells in flight and held"
  port.credits + Held() = CREDITS;

invariant "queue pointers in order"
  forall q: Queue do
    port.expect[q] <= port.table[q].head &
    port.table[q].head <= port.sched[q].dep &
    port.sched[q].dep <= port.sched[q].tail
  endforall;

liveness "the port can drain"
  forall q: Queue do port.sched[q].tail = 0 endforall;

-- COVERAGE

cover "read ahead in flight"
  exists i: 0..CREDITS-1 do port.reads[i].valid & port.reads[i].kind = AHEAD endexists;

cover "stale descriptor waiting to be dropped"
  port.desc.valid & port.claim[port.desc.q].stale & !port.desc.repick;

cover "cancel not yet taken while another pick of the queue is out"
  exists q: Queue do
    port.cancel[q].valid & port.sched[q].dep > port.cancel[q].seq + 1
  endexists;

cover "entry release not yet taken"
  exists q: Queue do port.free[q] endexists;

cover "cancel waiting for the next descriptor"
  port.kept.valid & port.desc.valid;

cover "skid full"
  port.count = SKID + 1;
