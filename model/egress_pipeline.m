-- Egress ordering pipeline of Aosta-PBUF, one clock cycle per step.

-- Egress port 0 is modelled register by register. Egress port 1 meets it only
-- at the joint claim, so it is left free: in every cycle it may present a pick
-- or none, with its head in either slice and with or without a readable cell
-- behind. That covers every pick the real port 1 can make, and the two ports
-- are alike, so the checks on port 0 hold for port 1 as well.

-- Sequence numbers are offsets from the next cell that a queue must send at
-- its output pin. When a queue sends, all of its offsets drop by one, so equal
-- histories meet in one state.

const
  NQUEUE: 2;                  -- queues of port 0
  NSLICE: 2;
  QCAP: 3;                    -- visible cells per queue in the descriptor table
  RESEQ: 2;                   -- RESEQ_DEPTH
  SKID: 3;                    -- skid entries behind the output register
  CREDITS: SKID + 1;          -- output register and skid
  BOUND: 10;                  -- ready cycles a port with cells may go without sending
  MAXOFF: CREDITS + QCAP;

type
  Queue: scalarset(NQUEUE);
  Slice: scalarset(NSLICE);
  Entry: scalarset(RESEQ);
  Port: 0..1;
  Offset: 0..MAXOFF;
  Place: 0..SKID;             -- 0 is the output register
  Kind: enum { HEAD, AHEAD };
  Outcome: enum { IDLE, READ_HEAD, READ_AHEAD, NO_READ };
  Step: enum { CLOCK, ARRIVE };

  PickReg: record
    valid: boolean;
    q: Queue;
    seq: Offset;
    hslice: Slice;
    bvis: boolean;            -- the cell behind was visible at the pick
    bslice: Slice;
  end;

  ClaimReg: record
    valid: boolean;
    q: Queue;
    seq: Offset;
    slice: Slice;
    kind: Kind;
  end;

  CellReg: record
    valid: boolean;
    q: Queue;
    seq: Offset;
    kind: Kind;
  end;

  Cell: record
    valid: boolean;
    q: Queue;
    seq: Offset;
  end;

  CancelReg: record
    valid: boolean;
    q: Queue;
  end;

  KeptHead: record            -- head of a claim that read ahead
    valid: boolean;
    q: Queue;
    seq: Offset;
    slice: Slice;
  end;

  QueueState: record
    head: Offset;             -- oldest cell not yet read
    dep: Offset;              -- departure pointer
    tail: Offset;             -- one past the newest visible cell
    slices: array [0..QCAP-1] of Slice;  -- slice of cell head+i
    ahead: boolean;           -- cell head+1 already read
    busy: boolean;            -- resequencer entry reserved or held
    repick: boolean;          -- head must be picked again
    expect: Offset;           -- resequencer: next cell to pass in order
  end;

var
  queue: array [Queue] of QueueState;
  pick: PickReg;
  cancel: CancelReg;
  kept: KeptHead;
  claim: ClaimReg;
  lastLoser: Port;
  sliceIn: array [Slice] of CellReg;
  sram: array [Slice] of CellReg;
  capture: CellReg;
  entry: array [Entry] of Cell;
  used: 0..RESEQ;             -- entries reserved or held
  outq: array [Place] of Cell;
  count: 0..SKID+1;
  credits: 0..CREDITS;
  pointer: Queue;             -- last queue picked
  stall: 0..BOUND;
  step: Step;

-- COUNTS

function InFlight(): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := 0;
  if pick.valid then n := n + 1; endif;
  if claim.valid then n := n + 1; endif;
  for s: Slice do
    if sliceIn[s].valid then n := n + 1; endif;
    if sram[s].valid then n := n + 1; endif;
  endfor;
  if capture.valid then n := n + 1; endif;
  return n;
end;

function Held(): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := count;
  for e: Entry do
    if entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function AheadInFlight(q: Queue): 0..RESEQ;
var n: 0..RESEQ;
begin
  n := 0;
  if claim.valid & claim.q = q & claim.kind = AHEAD then n := n + 1; endif;
  for s: Slice do
    if sliceIn[s].valid & sliceIn[s].q = q & sliceIn[s].kind = AHEAD then
      n := n + 1;
    endif;
    if sram[s].valid & sram[s].q = q & sram[s].kind = AHEAD then n := n + 1; endif;
  endfor;
  if capture.valid & capture.q = q & capture.kind = AHEAD then n := n + 1; endif;
  return n;
end;

function EntriesOf(q: Queue): 0..RESEQ;
var n: 0..RESEQ;
begin
  n := 0;
  for e: Entry do
    if entry[e].valid & entry[e].q = q then n := n + 1; endif;
  endfor;
  return n;
end;

function BusyQueues(): 0..NQUEUE;
var n: 0..NQUEUE;
begin
  n := 0;
  for q: Queue do
    if queue[q].busy then n := n + 1; endif;
  endfor;
  return n;
end;

-- Occupancy rank: true when queue a is served before queue b.
function Before(a: Queue; b: Queue): boolean;
begin
  return queue[a].tail - queue[a].dep > queue[b].tail - queue[b].dep |
         (queue[a].tail - queue[a].dep = queue[b].tail - queue[b].dep & b = pointer);
end;

-- CLAIM OFFER

function Retry(): boolean;
begin
  return pick.valid & cancel.valid & cancel.q = pick.q & kept.valid & credits > 0;
end;

-- The head that port 0 offers at the joint claim: a retry from the kept head,
-- or the pick unless it is dropped.
function Offer(): PickReg;
var offer: PickReg;
begin
  undefine offer;
  offer.valid := false;
  if Retry() then
    offer.valid := true;
    offer.q := kept.q;
    offer.seq := kept.seq;
    offer.hslice := kept.slice;
    offer.bvis := false;
  elsif pick.valid & !(cancel.valid & cancel.q = pick.q) then
    offer := pick;
  endif;
  return offer;
end;

function CanAhead(offer: PickReg): boolean;
begin
  return offer.bvis & !queue[offer.q].busy & used < RESEQ & offer.bslice != offer.hslice;
end;

-- True when the heads share a slice and only one port can read its cell
-- behind, the one case in which the pointer may either stay or move.
function Split(rivalHead: Slice; rivalAhead: boolean): boolean;
var offer: PickReg;
begin
  offer := Offer();
  return offer.valid & offer.hslice = rivalHead & CanAhead(offer) != rivalAhead;
end;

-- OUTPUT PATH

procedure Push(q: Queue; seq: Offset);
begin
  if count = SKID + 1 then
    error "output skid overflow";
  endif;
  if outq[count].valid then
    error "skid entry overwritten while held";
  endif;
  outq[count].valid := true;
  outq[count].q := q;
  outq[count].seq := seq;
  count := count + 1;
end;

procedure ShiftSlices(q: Queue; n: 1..2);
begin
  for i: 0..QCAP-1 do
    if i + n < QCAP & !isundefined(queue[q].slices[i + n]) then
      queue[q].slices[i] := queue[q].slices[i + n];
    else
      undefine queue[q].slices[i];
    endif;
  endfor;
end;

-- A cell of queue q has left: count that queue from its next cell.
procedure Renumber(q: Queue);
begin
  alias qs: queue[q] do
    qs.head := qs.head - 1;
    qs.dep := qs.dep - 1;
    qs.tail := qs.tail - 1;
    qs.expect := qs.expect - 1;
  endalias;
  if pick.valid & pick.q = q then
    if pick.seq = 0 then error "sent cell picked again"; endif;
    pick.seq := pick.seq - 1;
  endif;
  if claim.valid & claim.q = q then
    if claim.seq = 0 then error "sent cell claimed again"; endif;
    claim.seq := claim.seq - 1;
  endif;
  if kept.valid & kept.q = q then
    if kept.seq = 0 then error "sent cell kept for a retry"; endif;
    kept.seq := kept.seq - 1;
  endif;
  for s: Slice do
    if sliceIn[s].valid & sliceIn[s].q = q then
      if sliceIn[s].seq = 0 then error "sent cell read again"; endif;
      sliceIn[s].seq := sliceIn[s].seq - 1;
    endif;
    if sram[s].valid & sram[s].q = q then
      if sram[s].seq = 0 then error "sent cell read again"; endif;
      sram[s].seq := sram[s].seq - 1;
    endif;
  endfor;
  if capture.valid & capture.q = q then
    if capture.seq = 0 then error "sent cell captured again"; endif;
    capture.seq := capture.seq - 1;
  endif;
  for e: Entry do
    if entry[e].valid & entry[e].q = q then
      if entry[e].seq = 0 then error "sent cell held in the resequencer"; endif;
      entry[e].seq := entry[e].seq - 1;
    endif;
  endfor;
  for k: Place do
    if outq[k].valid & outq[k].q = q then
      if outq[k].seq = 0 then error "sent cell still in the skid"; endif;
      outq[k].seq := outq[k].seq - 1;
    endif;
  endfor;
end;

-- ONE CLOCK CYCLE

procedure Clock(ready: boolean; rival: boolean; rivalHead: Slice; rivalAhead: boolean;
                hold: boolean);
var
  killed: boolean;
  retry: boolean;
  offer: PickReg;
  active: array [Port] of boolean;
  canAhead: array [Port] of boolean;
  outcome: array [Port] of Outcome;
  winner: Port;
  picked: boolean;
  repicked: boolean;
  best: Queue;
  nextPick: PickReg;
  holding: boolean;
  sent: boolean;
  sentQ: Queue;
  c: CellReg;
  free: boolean;
  slot: Entry;
  q: Queue;
  rivalSlice: Slice;
begin
  -- STALE PICK
  killed := pick.valid & cancel.valid & cancel.q = pick.q;

  -- RETRY
  retry := Retry();
  offer := Offer();
  if retry then
    if pick.q != kept.q | pick.seq != kept.seq + 1 then
      error "retry in place of a pick other than the cell read ahead";
    endif;
    -- The failed claim rewound the queue at its own edge. A retry takes the
    -- rewind back before the scheduler looks, which is the same as deferring it.
    queue[kept.q].dep := pick.seq + 1;
    queue[kept.q].repick := false;
  endif;

  -- JOINT CLAIM
  active[0] := offer.valid;
  active[1] := rival;
  canAhead[0] := false;
  if active[0] then
    canAhead[0] := CanAhead(offer);
  endif;
  canAhead[1] := rival & rivalAhead;
  for p: Port do
    if active[p] then outcome[p] := READ_HEAD; else outcome[p] := IDLE; endif;
  endfor;
  if active[0] & active[1] then
    if offer.hslice = rivalHead then
      -- A port that can read its cell behind yields the head; otherwise the
      -- port that lost the last conflict keeps its head.
      if canAhead[0] != canAhead[1] then
        if canAhead[0] then winner := 1; else winner := 0; endif;
        -- The pointer may stay here, as in the RTL, or move.
        if !hold then lastLoser := 1 - winner; endif;
      else
        winner := lastLoser;
        lastLoser := 1 - winner;
      endif;
      if canAhead[1 - winner] then
        outcome[1 - winner] := READ_AHEAD;
      else
        outcome[1 - winner] := NO_READ;
      endif;
    endif;
  endif;

  -- SCHEDULER
  picked := false;
  repicked := false;
  undefine nextPick;
  nextPick.valid := false;
  if credits > 0 then
    for i: Queue do
      if queue[i].repick & (!repicked | Before(i, best)) then
        repicked := true;
        best := i;
      endif;
    endfor;
    picked := repicked;
    if !picked then
      for i: Queue do
        if queue[i].dep < queue[i].tail & (!picked | Before(i, best)) then
          picked := true;
          best := i;
        endif;
      endfor;
    endif;
  endif;
  if picked then
    alias qs: queue[best] do
      nextPick.valid := true;
      nextPick.q := best;
      if repicked then
        nextPick.seq := qs.head;
        nextPick.hslice := qs.slices[0];
        nextPick.bvis := !qs.ahead & qs.head + 1 < qs.tail;
        if nextPick.bvis then nextPick.bslice := qs.slices[1]; endif;
      else
        nextPick.seq := qs.dep;
        nextPick.hslice := qs.slices[qs.dep - qs.head];
        nextPick.bvis := qs.dep + 1 < qs.tail;
        if nextPick.bvis then nextPick.bslice := qs.slices[qs.dep + 1 - qs.head]; endif;
      endif;
    endalias;
  endif;

  holding := false;
  for i: Queue do
    if queue[i].tail > 0 then holding := true; endif;
  endfor;

  -- OUTPUT REGISTER
  sent := false;
  if ready & count > 0 then
    if outq[0].seq != 0 then
      error "cell sent out of order, or an earlier cell lost";
    endif;
    sent := true;
    sentQ := outq[0].q;
    for k: Place do
      if k < SKID then
        outq[k] := outq[k + 1];
      else
        undefine outq[k];
        outq[k].valid := false;
      endif;
    endfor;
    count := count - 1;
    credits := credits + 1;
  endif;

  -- RESEQUENCER
  if capture.valid then
    c := capture;
    alias qs: queue[c.q] do
      if c.seq = qs.expect then
        if c.kind = AHEAD then
          error "read-ahead cell reached the resequencer after its head";
        endif;
        Push(c.q, c.seq);
        qs.expect := qs.expect + 1;
        for e: Entry do
          if entry[e].valid & entry[e].q = c.q & entry[e].seq = qs.expect then
            Push(c.q, entry[e].seq);
            qs.expect := qs.expect + 1;
            undefine entry[e];
            entry[e].valid := false;
            used := used - 1;
            qs.busy := false;
          endif;
        endfor;
      else
        if c.kind = HEAD then
          error "cell reached the resequencer out of order, or twice";
        endif;
        free := false;
        for e: Entry do
          if !free & !entry[e].valid then
            free := true;
            slot := e;
          endif;
        endfor;
        if !free then
          error "resequencer entry overwritten while held";
        endif;
        entry[slot].valid := true;
        entry[slot].q := c.q;
        entry[slot].seq := c.seq;
      endif;
    endalias;
  endif;

  -- READ CROSSBAR AND CAPTURE
  undefine capture;
  capture.valid := false;
  for s: Slice do
    if sram[s].valid then
      if capture.valid then
        error "two slice reads for one port in one cycle";
      endif;
      capture := sram[s];
    endif;
  endfor;

  -- SRAM READ
  for s: Slice do
    undefine sram[s];
    sram[s].valid := false;
    if sliceIn[s].valid then
      sram[s].valid := true;
      sram[s].q := sliceIn[s].q;
      sram[s].seq := sliceIn[s].seq;
      sram[s].kind := sliceIn[s].kind;
    endif;
  endfor;

  -- SLICE INPUT REGISTERS
  for s: Slice do
    undefine sliceIn[s];
    sliceIn[s].valid := false;
  endfor;
  if claim.valid then
    alias r: sliceIn[claim.slice] do
      r.valid := true;
      r.q := claim.q;
      r.seq := claim.seq;
      r.kind := claim.kind;
    endalias;
  endif;

  -- CLAIM REGISTERS
  if killed & !retry then
    credits := credits + 1;
  endif;
  undefine claim;
  claim.valid := false;
  undefine cancel;
  cancel.valid := false;
  undefine kept;
  kept.valid := false;
  if outcome[0] != IDLE then
    q := offer.q;
    alias qs: queue[q] do
      switch outcome[0]
      case READ_HEAD:
        if offer.seq != qs.head then
          error "claim of a cell that is not its queue's head";
        endif;
        claim.valid := true;
        claim.q := q;
        claim.seq := offer.seq;
        claim.slice := offer.hslice;
        claim.kind := HEAD;
        if qs.ahead then
          qs.head := qs.head + 2;
          ShiftSlices(q, 2);
        else
          qs.head := qs.head + 1;
          ShiftSlices(q, 1);
        endif;
        qs.ahead := false;
      case READ_AHEAD:
        if offer.seq != qs.head then
          error "read ahead of a cell that is not its queue's head";
        endif;
        claim.valid := true;
        claim.q := q;
        claim.seq := offer.seq + 1;
        claim.slice := offer.bslice;
        claim.kind := AHEAD;
        kept.valid := true;
        kept.q := q;
        kept.seq := offer.seq;
        kept.slice := offer.hslice;
        qs.ahead := true;
        qs.busy := true;
        used := used + 1;
        qs.dep := qs.head;
        qs.repick := true;
        cancel.valid := true;
        cancel.q := q;
      case NO_READ:
        qs.dep := qs.head;
        qs.repick := true;
        cancel.valid := true;
        cancel.q := q;
        credits := credits + 1;
      endswitch;
    endalias;
  endif;

  -- Port 1's claim is checked here, since it is not followed further.
  rivalSlice := rivalHead;
  if outcome[1] = READ_AHEAD then
    for s: Slice do
      if s != rivalHead then rivalSlice := s; endif;
    endfor;
  endif;
  if outcome[1] = READ_HEAD | outcome[1] = READ_AHEAD then
    if claim.valid & claim.slice = rivalSlice then
      error "joint claim gave one slice to both ports";
    endif;
  endif;

  -- PICK REGISTER
  pick := nextPick;
  if picked then
    credits := credits - 1;
    alias qs: queue[best] do
      if repicked then
        if outcome[0] != IDLE then
          if q = best then
            error "re-pick and claim of one queue in one cycle";
          endif;
        endif;
        qs.repick := false;
        if qs.ahead then qs.dep := qs.head + 2; else qs.dep := qs.head + 1; endif;
      else
        pointer := best;
        -- A cancel raised in this cycle wins over the advance.
        if !(cancel.valid & cancel.q = best) then
          qs.dep := qs.dep + 1;
        endif;
      endif;
    endalias;
  endif;

  -- PROGRESS
  if sent | !holding then
    stall := 0;
  elsif ready then
    if stall = BOUND then
      error "port holds cells and is ready but sends nothing within the bound";
    endif;
    stall := stall + 1;
  endif;

  -- RENUMBER
  if sent then
    Renumber(sentQ);
  endif;
end;

-- RULES

-- The clock and the inputs that arrive at its edge are separate steps, so
-- the clock runs once for each out_ready value and not for each input choice.
ruleset ready: boolean; rival: boolean; rivalHead: Slice; rivalAhead: boolean; hold: boolean do
  rule "clock"
    step = CLOCK & (rival | !rivalAhead) & (!hold | rival & Split(rivalHead, rivalAhead))
  ==>
  begin
    Clock(ready, rival, rivalHead, rivalAhead, hold);
    step := ARRIVE;
  end;
endruleset;

ruleset arrive: boolean; q: Queue; s: Slice do
  rule "arrive"
    step = ARRIVE &
    (!arrive | queue[q].tail - queue[q].head < QCAP)
  ==>
  begin
    if arrive then
      alias qs: queue[q] do
        qs.slices[qs.tail - qs.head] := s;
        qs.tail := qs.tail + 1;
      endalias;
    endif;
    step := CLOCK;
  end;
endruleset;

ruleset q: Queue do
  startstate "reset"
  begin
    for i: Queue do
      alias qs: queue[i] do
        qs.head := 0;
        qs.dep := 0;
        qs.tail := 0;
        undefine qs.slices;
        qs.ahead := false;
        qs.busy := false;
        qs.repick := false;
        qs.expect := 0;
      endalias;
    endfor;
    undefine pick;
    pick.valid := false;
    undefine cancel;
    cancel.valid := false;
    undefine kept;
    kept.valid := false;
    undefine claim;
    claim.valid := false;
    lastLoser := 0;
    for s: Slice do
      undefine sliceIn[s];
      sliceIn[s].valid := false;
      undefine sram[s];
      sram[s].valid := false;
    endfor;
    undefine capture;
    capture.valid := false;
    for e: Entry do
      undefine entry[e];
      entry[e].valid := false;
    endfor;
    used := 0;
    for k: Place do
      undefine outq[k];
      outq[k].valid := false;
    endfor;
    count := 0;
    credits := CREDITS;
    pointer := q;
    stall := 0;
    step := CLOCK;
  end;
endruleset;

-- INVARIANTS

invariant "credits match the cells in flight and held"
  credits + InFlight() + Held() = CREDITS;

invariant "one resequencer entry per queue, counted by the claim"
  forall q: Queue do
    (queue[q].busy & EntriesOf(q) + AheadInFlight(q) = 1) |
    (!queue[q].busy & EntriesOf(q) + AheadInFlight(q) = 0)
  endforall;

invariant "entry count matches the reservations"
  used = BusyQueues();

invariant "queue pointers in order"
  forall q: Queue do
    queue[q].expect <= queue[q].head &
    queue[q].head <= queue[q].dep &
    queue[q].dep <= queue[q].tail &
    queue[q].tail - queue[q].head <= QCAP
  endforall;

-- COVERAGE

cover "read ahead claimed"
  claim.valid & claim.kind = AHEAD;

cover "stale pick cancelled"
  pick.valid & cancel.valid & cancel.q = pick.q;

cover "claim without a read"
  cancel.valid & !claim.valid;

cover "re-pick with its cell behind held"
  pick.valid & queue[pick.q].ahead & pick.seq = queue[pick.q].head & !pick.bvis;

cover "every resequencer entry held"
  forall e: Entry do entry[e].valid endforall;

cover "skid full"
  count = SKID + 1;

-- Both queues wait only after two read-aheads in a row, so not at depth 1.
cover "re-picks of both queues waiting"
  RESEQ = 1 | forall q: Queue do queue[q].repick endforall;

cover "retry reads its head"
  claim.valid & claim.kind = HEAD &
  exists s: Slice do
    sliceIn[s].valid & sliceIn[s].kind = AHEAD & sliceIn[s].q = claim.q & sliceIn[s].seq = claim.seq + 1
  endexists;

cover "retry without a read"
  cancel.valid & !claim.valid &
  exists s: Slice do sliceIn[s].valid & sliceIn[s].kind = AHEAD & sliceIn[s].q = cancel.q endexists;

cover "no retry while picks are stopped"
  kept.valid & credits = 0 & pick.valid & pick.q = kept.q;
