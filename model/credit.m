const
  QUEUES: 2;
  CELLS: 3;
  WINDOW: 2;                  -- credit window and grant FIFO depth
  GRANT_WIRE: 3;              -- grants in flight, one more than the window for a stray grant
  STRAY_GRANTS: 1;            -- grants that nothing asked for, over the whole run

type
  queue_t: 0..QUEUES-1;
  cell_t: 0..CELLS-1;
  count_t: 0..CELLS;
  window_t: 0..WINDOW;

  -- ghost life of a cell, kept only for the checks
  phase_t: enum { FREE, OPEN, ENDED, WAITING, REQUESTED, GRANTED, READING };

  request_t: record
    valid: boolean;
    voq: queue_t;
    count: window_t;
  end;

var
  -- STORE
  free: array [cell_t] of boolean;
  owner: array [cell_t] of queue_t;
  link: array [cell_t] of cell_t;
  phase: array [cell_t] of phase_t;
  in_use: array [queue_t] of boolean;
  head: array [queue_t] of cell_t;
  tail: array [queue_t] of cell_t;

  -- COMMIT CHANNEL
  commit_fifo: array [0..CELLS-1] of queue_t;
  commit_count: 0..CELLS;

  -- HEAD TABLE AND REQUEST GENERATOR
  unrequested: array [queue_t] of count_t;
  requested: array [queue_t] of window_t;
  outstanding: window_t;      -- requested and not yet read out

  -- GRANT FIFO AND DEQUEUE ENGINE
  grant_fifo: array [0..WINDOW-1] of queue_t;
  grant_count: window_t;
  reading: boolean;
  reading_cell: cell_t;
  reading_voq: queue_t;
  grant_drops: 0..1;          -- saturating

  -- CHANNELS
  request: request_t;
  grant_wire: array [0..GRANT_WIRE-1] of queue_t;
  grant_wire_count: 0..GRANT_WIRE;

  -- FABRIC SCHEDULER
  pending: array [queue_t] of 0..WINDOW+STRAY_GRANTS;
  strays_left: 0..STRAY_GRANTS;

-- HELPERS

function first_in_phase(q: queue_t; p: phase_t): cell_t;
var c: cell_t;
begin
  c := head[q];
  for step: 0..CELLS-1 do
    if phase[c] = p then
      return c;
    end;
    if c = tail[q] then
      error "queue list ends without a cell in the expected phase";
    end;
    c := link[c];
  end;
  error "queue list longer than the cell count";
  return c;
end;

function grants_on_wire(q: queue_t): 0..GRANT_WIRE;
var n: 0..GRANT_WIRE;
begin
  n := 0;
  for i: 0..GRANT_WIRE-1 do
    if i < grant_wire_count & grant_wire[i] = q then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure push_commit(q: queue_t);
begin
  assert commit_count < CELLS "commit channel overflow";
  commit_fifo[commit_count] := q;
  commit_count := commit_count + 1;
end;

procedure pop_commit();
begin
  for i: 0..CELLS-2 do
    if i + 1 < commit_count then
      commit_fifo[i] := commit_fifo[i+1];
    end;
  end;
  commit_count := commit_count - 1;
  undefine commit_fifo[commit_count];
end;

procedure push_grant_wire(q: queue_t);
begin
  grant_wire[grant_wire_count] := q;
  grant_wire_count := grant_wire_count + 1;
end;

procedure pop_grant_wire();
begin
  for i: 0..GRANT_WIRE-2 do
    if i + 1 < grant_wire_count then
      grant_wire[i] := grant_wire[i+1];
    end;
  end;
  grant_wire_count := grant_wire_count - 1;
  undefine grant_wire[grant_wire_count];
end;

procedure pop_grant_fifo();
begin
  for i: 0..WINDOW-2 do
    if i + 1 < grant_count then
      grant_fifo[i] := grant_fifo[i+1];
    end;
  end;
  grant_count := grant_count - 1;
  undefine grant_fifo[grant_count];
end;

-- RESET

startstate "reset"
  undefine owner;
  undefine link;
  undefine head;
  undefine tail;
  undefine commit_fifo;
  undefine grant_fifo;
  undefine grant_wire;
  undefine reading_cell;
  undefine reading_voq;
  for c: cell_t do
    free[c] := true;
    phase[c] := FREE;
  end;
  for q: queue_t do
    in_use[q] := false;
    unrequested[q] := 0;
    requested[q] := 0;
    pending[q] := 0;
  end;
  commit_count := 0;
  outstanding := 0;
  grant_count := 0;
  grant_wire_count := 0;
  reading := false;
  grant_drops := 0;
  strays_left := STRAY_GRANTS;
  request.valid := false;
  undefine request.voq;
  undefine request.count;
end;

-- INGRESS

-- First start beat of a queue. Any free cell may be taken, which covers the
-- find-first allocator and its prefetch.
ruleset q: queue_t; c: cell_t do
  rule "first beat allocates the first cell"
    !in_use[q] & free[c]
  ==>
  begin
    free[c] := false;
    owner[c] := q;
    phase[c] := OPEN;
    head[q] := c;
    tail[q] := c;
    in_use[q] := true;
  end;
end;

-- A cell fills or is closed. Its successor is taken at once and the link is
-- written before the commit is sent.
ruleset q: queue_t; s: cell_t do
  rule "open cell ends and its successor is linked"
    in_use[q] & free[s]
  ==>
  begin
    assert phase[tail[q]] = OPEN "tail is not the open cell";
    link[tail[q]] := s;
    phase[tail[q]] := ENDED;
    push_commit(q);
    free[s] := false;
    owner[s] := q;
    phase[s] := OPEN;
    tail[q] := s;
  end;
end;

-- HEAD TABLE

rule "commit reaches the head table"
  commit_count > 0
==>
var q: queue_t;
    c: cell_t;
begin
  q := commit_fifo[0];
  c := first_in_phase(q, ENDED);
  phase[c] := WAITING;
  unrequested[q] := unrequested[q] + 1;
  pop_commit();
end;

-- Threshold and age only delay a request, so any count within the window is
-- allowed at any time.
ruleset q: queue_t; n: 1..WINDOW do
  rule "request generator sends a request"
    !request.valid & unrequested[q] >= n & outstanding + n <= WINDOW
  ==>
  var c: cell_t;
  begin
    for i: 1..WINDOW do
      if i <= n then
        c := first_in_phase(q, WAITING);
        phase[c] := REQUESTED;
      end;
    end;
    unrequested[q] := unrequested[q] - n;
    requested[q] := requested[q] + n;
    outstanding := outstanding + n;
    request.valid := true;
    request.voq := q;
    request.count := n;
  end;
end;

-- FABRIC SCHEDULER

rule "scheduler accepts the request"
  request.valid
==>
var total: 0..2*WINDOW+STRAY_GRANTS;
begin
  total := request.count;
  for q: queue_t do
    total := total + pending[q];
  end;
  -- A stray grant that overtakes a request of its queue is taken as that
  -- request's grant, so the scheduler's own count can pass the window by the
  -- stray grants it sent.
  if total > WINDOW + STRAY_GRANTS - strays_left then
    error "request past the credit window";
  end;
  pending[request.voq] := pending[request.voq] + request.count;
  request.valid := false;
  undefine request.voq;
  undefine request.count;
end;

ruleset q: queue_t do
  rule "scheduler grants one cell"
    pending[q] > 0 & grant_wire_count < GRANT_WIRE
  ==>
  begin
    pending[q] := pending[q] - 1;
    push_grant_wire(q);
  end;
end;

ruleset q: queue_t do
  rule "scheduler sends a stray grant"
    strays_left > 0 & pending[q] = 0 & grant_wire_count < GRANT_WIRE
    & !(request.valid & request.voq = q)
  ==>
  begin
    strays_left := strays_left - 1;
    push_grant_wire(q);
  end;
end;

-- GRANT FIFO

rule "grant arrives"
  grant_wire_count > 0
==>
var q: queue_t;
    c: cell_t;
begin
  q := grant_wire[0];
  pop_grant_wire();
  if requested[q] > 0 then
    if grant_count >= WINDOW then
      error "grant FIFO overflow on a requested grant";
    end;
    c := first_in_phase(q, REQUESTED);
    phase[c] := GRANTED;
    requested[q] := requested[q] - 1;
    grant_fifo[grant_count] := q;
    grant_count := grant_count + 1;
  else
    grant_drops := 1;
  end;
end;

-- DEQUEUE ENGINE

rule "dequeue takes the next grant"
  !reading & grant_count > 0
==>
var q: queue_t;
    c: cell_t;
begin
  q := grant_fifo[0];
  pop_grant_fifo();
  c := head[q];
  if phase[c] != GRANTED then
    error "dequeue of a head cell that was not granted";
  end;
  if isundefined(link[c]) then
    error "head moves to an unwritten link";
  end;
  head[q] := link[c];
  phase[c] := READING;
  reading := true;
  reading_cell := c;
  reading_voq := q;
end;

rule "last beat read and the cell freed"
  reading
==>
begin
  free[reading_cell] := true;
  phase[reading_cell] := FREE;
  undefine owner[reading_cell];
  undefine link[reading_cell];
  outstanding := outstanding - 1;
  reading := false;
  undefine reading_cell;
  undefine reading_voq;
end;

-- OWNERSHIP

-- Every cell is free, being read, or on the list of exactly one queue from its
-- head to its tail, and that queue is its owner.
invariant "ownership"
  forall c: cell_t do
    (free[c] = (phase[c] = FREE)) &
    (free[c] -> isundefined(owner[c])) &
    ((reading & reading_cell = c) -> (!free[c] & owner[c] = reading_voq & phase[c] = READING)) &
    (phase[c] = READING -> (reading & reading_cell = c))
  end;

invariant "each owned cell on exactly one list"
  forall c: cell_t do
    (!free[c] & phase[c] != READING) ->
      forall q: queue_t do
        (in_use[q] &
          (head[q] = c |
           (head[q] != tail[q] & link[head[q]] = c) |
           (head[q] != tail[q] & link[head[q]] != tail[q] & link[link[head[q]]] = c)))
        = (owner[c] = q)
      end
  end;

invariant "open cell is the tail"
  forall c: cell_t do
    phase[c] = OPEN -> (!free[c] & tail[owner[c]] = c)
  end;

-- CREDIT

invariant "window never exceeded"
  outstanding <= WINDOW &
  outstanding = requested[0] + requested[1] + grant_count + (reading ? 1 : 0);

invariant "fabric and store agree on requested cells"
  forall q: queue_t do
    strays_left < STRAY_GRANTS
    ? requested[q] <= pending[q] + grants_on_wire(q)
                      + ((request.valid & request.voq = q) ? request.count : 0)
    : requested[q] = pending[q] + grants_on_wire(q)
                     + ((request.valid & request.voq = q) ? request.count : 0)
  end;

liveness "every requested cell is granted and sent"
  outstanding = 0;
