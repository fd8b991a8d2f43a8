const
  QUEUES: 2;
  CELLS: 3;
  BEATS: 2;                   -- memory beats per cell, two units each
  WINDOW: 2;                  -- credit window and grant FIFO depth
  SEQUENCE: 4;                -- unit numbers per queue, modulo

  -- Set to true to let a close enter during a gap inside another queue's
  -- packet, which loses that packet's running state.
  CLOSE_IN_PACKET_GAP: false;

  -- Set to false to read a start beat's state from the tail table and the
  -- residue store alone, without forwarding.
  FORWARDING: true;

type
  queue_t: 0..QUEUES-1;
  cell_t: 0..CELLS-1;
  beat_t: 0..BEATS-1;
  seq_t: 0..SEQUENCE-1;
  size_t: 0..2*BEATS;         -- units in a cell

  kind_t: enum { START_BEAT, END_BEAT, CLOSE_OP };
  source_t: enum { FROM_TABLE, FROM_SLOT, FROM_I3, FROM_I2 };
  input_t: enum { NO_INPUT, START_INPUT, END_ONE_UNIT, END_TWO_UNITS, CLOSE_INPUT };

  running_t: record
    has_cell: boolean;
    cell: cell_t;
    beat: beat_t;
    offset: 0..1;
    residue: seq_t;           -- defined only when offset is 1
  end;

  stage_t: record
    valid: boolean;
    voq: queue_t;
    kind: kind_t;
    units: 1..2;
    first: seq_t;
    source: source_t;
    state: running_t;
  end;

  residue_write_t: record
    valid: boolean;
    voq: queue_t;
    has_data: boolean;
    data: seq_t;
  end;

  link_write_t: record
    valid: boolean;
    voq: queue_t;
    cell: cell_t;
    next: cell_t;
    count: size_t;
  end;

  reader_t: record
    busy: boolean;
    voq: queue_t;
    cell: cell_t;
    beat: beat_t;
    count: size_t;
  end;

var
  -- INGRESS STREAM
  in_packet: boolean;
  packet_voq: queue_t;
  in_seq: array [queue_t] of seq_t;

  -- PIPELINE
  i1: stage_t;
  i2: stage_t;
  i3: stage_t;
  last: running_t;            -- output of the last op that left I3

  -- TAIL TABLE AND RESIDUE STORE
  tail: array [queue_t] of running_t;
  residue: array [queue_t] of seq_t;
  slot: residue_write_t;      -- deferred residue write

  -- CELL MEMORY
  free: array [cell_t] of boolean;
  data: array [cell_t] of array [beat_t] of array [0..1] of seq_t;
  link: array [cell_t] of cell_t;
  desc: array [cell_t] of size_t;
  link_buffer: link_write_t;

  -- HEAD TABLE AND CREDIT
  used: array [queue_t] of boolean;
  head: array [queue_t] of cell_t;
  unrequested: array [queue_t] of 0..CELLS;
  requested: array [queue_t] of 0..WINDOW;
  outstanding: 0..WINDOW;
  pending: array [queue_t] of 0..WINDOW;    -- fabric side
  grant_fifo: array [0..WINDOW-1] of queue_t;
  grant_count: 0..WINDOW;

  -- DEQUEUE
  reader: reader_t;
  out_seq: array [queue_t] of seq_t;

  -- GHOST STATE FOR THE CHECKS
  owner: array [cell_t] of queue_t;
  ended: array [cell_t] of boolean;
  committed: array [cell_t] of boolean;

  -- WORK OF ONE CYCLE
  link_new: link_write_t;
  residue_new: residue_write_t;

-- HELPERS

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQUENCE;
end;

function free_count(): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    if free[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

function queue_in_pipeline(q: queue_t): boolean;
begin
  return (i1.valid & i1.voq = q) | (i2.valid & i2.voq = q) | (i3.valid & i3.voq = q);
end;

procedure copy_running(var target: running_t; source: running_t);
begin
  undefine target;
  target.has_cell := source.has_cell;
  if source.has_cell then
    target.cell := source.cell;
    target.beat := source.beat;
    target.offset := source.offset;
    if source.offset = 1 & !isundefined(source.residue) then
      target.residue := source.residue;
    end;
  end;
end;

-- Find-first allocator. The prefetch is left out.
function allocate(q: queue_t): cell_t;
begin
  for c: cell_t do
    if free[c] then
      free[c] := false;
      owner[c] := q;
      ended[c] := false;
      committed[c] := false;
      return c;
    end;
  end;
  error "allocation with an empty free list";
end;

procedure write_beat(q: queue_t; st: running_t; first: seq_t; second: seq_t; has_second: boolean);
begin
  assert !free[st.cell] & owner[st.cell] = q "beat written to a cell that the queue does not own";
  assert !ended[st.cell] "beat written to an ended cell";
  assert isundefined(data[st.cell][st.beat][0]) "beat written twice";
  data[st.cell][st.beat][0] := first;
  if has_second then
    data[st.cell][st.beat][1] := second;
  end;
end;

-- Ends the open cell, takes its successor and queues the link and
-- descriptor write.
procedure end_cell(q: queue_t; var st: running_t; count: size_t);
var successor: cell_t;
begin
  assert !link_new.valid "two cell ends in one cycle";
  successor := allocate(q);
  ended[st.cell] := true;
  link_new.valid := true;
  link_new.voq := q;
  link_new.cell := st.cell;
  link_new.next := successor;
  link_new.count := count;
  st.cell := successor;
  st.beat := 0;
end;

-- I3: rotate, merge, emit, allocate, write back
procedure process_i3(var result: running_t);
var st: running_t;
    q: queue_t;
    pool: array [0..2] of seq_t;
    size: 0..3;
    cell_units: size_t;
begin
  undefine result;
  copy_running(st, i3.state);
  q := i3.voq;
  undefine pool;

  if i3.kind = START_BEAT & !st.has_cell then
    st.has_cell := true;
    st.cell := allocate(q);
    st.beat := 0;
    st.offset := 0;
    used[q] := true;
    head[q] := st.cell;
  end;
  assert st.has_cell "beat without an open cell";
  assert owner[st.cell] = q "running state belongs to another queue";

  if i3.kind = CLOSE_OP then
    cell_units := 2 * st.beat + st.offset;
    assert cell_units > 0 "close of an empty cell";
    if st.offset = 1 then
      write_beat(q, st, st.residue, 0, false);
    end;
    end_cell(q, st, cell_units);
    st.offset := 0;
    undefine st.residue;
    undefine residue[q];
  else
    size := 0;
    if st.offset = 1 then
      pool[0] := st.residue;
      size := 1;
    end;
    pool[size] := i3.first;
    size := size + 1;
    if i3.units = 2 then
      pool[size] := next_seq(i3.first);
      size := size + 1;
    end;
    undefine st.residue;
    if size >= 2 then
      write_beat(q, st, pool[0], pool[1], true);
      if st.beat = BEATS - 1 then
        end_cell(q, st, 2 * BEATS);
      else
        st.beat := st.beat + 1;
      end;
      if size = 3 then
        st.offset := 1;
        st.residue := pool[2];
      else
        st.offset := 0;
      end;
    else
      st.offset := 1;
      st.residue := pool[0];
    end;
  end;

  if i3.kind != START_BEAT then
    copy_running(tail[q], st);
    undefine tail[q].residue;
  end;
  if i3.kind = END_BEAT then
    residue_new.valid := true;
    residue_new.voq := q;
    residue_new.has_data := st.offset = 1;
    if st.offset = 1 then
      residue_new.data := st.residue;
    end;
  end;

  copy_running(result, st);
end;

-- I1 lookup for a start beat or close. The lookup is made in the cycle
-- the op leaves I1, so that a stall never separates the residue read from
-- its capture.
procedure lookup_i1(var stage: stage_t; i3_result: running_t; table: running_t; var residue_read: boolean);
var q: queue_t;
begin
  q := stage.voq;
  undefine stage.state;
  if FORWARDING & i2.valid & i2.voq = q then
    stage.source := FROM_I2;
  elsif FORWARDING & i3.valid & i3.voq = q then
    stage.source := FROM_I3;
    copy_running(stage.state, i3_result);
  elsif FORWARDING & slot.valid & slot.voq = q then
    stage.source := FROM_SLOT;
    copy_running(stage.state, table);
    if stage.state.has_cell & stage.state.offset = 1 then
      assert slot.has_data "deferred slot without the residue";
      stage.state.residue := slot.data;
    end;
  else
    stage.source := FROM_TABLE;
    residue_read := true;
    copy_running(stage.state, table);
    if stage.state.has_cell & stage.state.offset = 1 then
      if isundefined(residue[q]) then
        error "residue read returns no data";
      end;
      stage.state.residue := residue[q];
    end;
  end;
end;

-- Residue store port. A read wins, and the write waits in the slot.
procedure residue_port(residue_read: boolean);
begin
  if residue_read then
    if residue_new.valid then
      if slot.valid then
        error "deferred residue slot overflow";
      end;
      slot := residue_new;
    end;
  elsif slot.valid then
    if slot.has_data then
      residue[slot.voq] := slot.data;
    else
      undefine residue[slot.voq];
    end;
    undefine slot;
    slot.valid := false;
    if residue_new.valid then
      slot := residue_new;
    end;
  elsif residue_new.valid then
    if residue_new.has_data then
      residue[residue_new.voq] := residue_new.data;
    else
      undefine residue[residue_new.voq];
    end;
  end;
end;

procedure commit(w: link_write_t);
begin
  assert owner[w.cell] = w.voq & ended[w.cell] "link written for a cell the queue does not own";
  link[w.cell] := w.next;
  desc[w.cell] := w.count;
  committed[w.cell] := true;
  unrequested[w.voq] := unrequested[w.voq] + 1;
end;

-- Link and descriptor port. A dequeue read wins, and the write waits in
-- the buffer.
procedure link_port(dequeue_read: boolean);
begin
  if dequeue_read then
    if link_new.valid then
      if link_buffer.valid then
        error "link write buffer overflow";
      end;
      link_buffer := link_new;
    end;
  else
    if link_buffer.valid then
      commit(link_buffer);
      undefine link_buffer;
      link_buffer.valid := false;
      if link_new.valid then
        link_buffer := link_new;
      end;
    elsif link_new.valid then
      commit(link_new);
    end;
  end;
end;

procedure check_units(q: queue_t; cell: cell_t; beat: beat_t; count: size_t);
begin
  for u: 0..1 do
    if 2 * beat + u < count then
      if isundefined(data[cell][beat][u]) then
        error "egress sends a unit that was never written";
      end;
      if data[cell][beat][u] != out_seq[q] then
        error "egress unit out of order, lost or repeated";
      end;
      out_seq[q] := next_seq(out_seq[q]);
    end;
  end;
end;

-- Dequeue engine. Returns true in the cycle that reads the link and
-- descriptor.
function dequeue(): boolean;
var q: queue_t;
    c: cell_t;
begin
  if reader.busy then
    check_units(reader.voq, reader.cell, reader.beat, reader.count);
    if reader.beat = BEATS - 1 then
      c := reader.cell;
      free[c] := true;
      undefine owner[c];
      undefine link[c];
      undefine desc[c];
      undefine data[c];
      ended[c] := false;
      committed[c] := false;
      outstanding := outstanding - 1;
      undefine reader;
      reader.busy := false;
    else
      reader.beat := reader.beat + 1;
    end;
    return false;
  end;

  if grant_count = 0 then
    return false;
  end;

  q := grant_fifo[0];
  for i: 0..WINDOW-2 do
    if i + 1 < grant_count then
      grant_fifo[i] := grant_fifo[i+1];
    end;
  end;
  grant_count := grant_count - 1;
  undefine grant_fifo[grant_count];

  c := head[q];
  assert owner[c] = q "head cell owned by another queue";
  if !committed[c] then
    error "grant reads a cell that is not committed";
  end;
  if isundefined(link[c]) then
    error "head moves to an unwritten link";
  end;
  head[q] := link[c];
  reader.busy := true;
  reader.voq := q;
  reader.cell := c;
  reader.beat := 0;
  reader.count := desc[c];
  check_units(q, c, 0, desc[c]);
  reader.beat := 1;
  return true;
end;

-- RESET

startstate "reset"
  undefine packet_voq;
  in_packet := false;
  undefine i1;
  undefine i2;
  undefine i3;
  i1.valid := false;
  i2.valid := false;
  i3.valid := false;
  undefine last;
  undefine tail;
  undefine residue;
  undefine slot;
  slot.valid := false;
  undefine data;
  undefine link;
  undefine desc;
  undefine link_buffer;
  link_buffer.valid := false;
  undefine head;
  undefine grant_fifo;
  undefine reader;
  reader.busy := false;
  undefine owner;
  undefine link_new;
  undefine residue_new;
  for q: queue_t do
    in_seq[q] := 0;
    out_seq[q] := 0;
    tail[q].has_cell := false;
    used[q] := false;
    unrequested[q] := 0;
    requested[q] := 0;
    pending[q] := 0;
  end;
  for c: cell_t do
    free[c] := true;
    ended[c] := false;
    committed[c] := false;
  end;
  outstanding := 0;
  grant_count := 0;
end;

-- CLOCK CYCLE

-- The input is one ingress beat or close, one grant (QUEUES for none) and
-- one request (QUEUES for none). Thresholds and ages only choose when a
-- close or a request happens, so both may happen in any cycle that allows
-- them.
ruleset input: input_t; voq: queue_t; grant: 0..QUEUES; request: 0..QUEUES do
  rule "clock"
    -- one encoding for inputs without a queue
    ((input = START_INPUT | input = CLOSE_INPUT) | voq = 0)

    -- stall stops the ingress at the skid buffer
    & (input = NO_INPUT | !(free_count() = 0 | link_buffer.valid))

    -- ingress framing
    & (input != START_INPUT | !in_packet)
    & ((input != END_ONE_UNIT & input != END_TWO_UNITS) | in_packet)

    -- close at a packet boundary of the stream
    & (input != CLOSE_INPUT |
       ((!in_packet | (CLOSE_IN_PACKET_GAP & packet_voq != voq))
        & !queue_in_pipeline(voq)
        & tail[voq].has_cell
        & (tail[voq].beat > 0 | tail[voq].offset > 0)))

    -- fabric
    & (grant = QUEUES | pending[grant] > 0)
    & (request = QUEUES |
       (unrequested[request] > 0 & outstanding < WINDOW))
  ==>
  var stall: boolean;
      dequeue_read: boolean;
      residue_read: boolean;
      i3_result: running_t;
      next_i1: stage_t;
      next_i2: stage_t;
      next_i3: stage_t;
      n: 0..WINDOW;
      q: queue_t;
      table_entry: running_t;
  begin
    stall := free_count() = 0 | link_buffer.valid;
    undefine link_new;
    link_new.valid := false;
    undefine residue_new;
    residue_new.valid := false;
    residue_read := false;
    undefine i3_result;

    if !stall then
      -- The tail table is read before this cycle's write-back.
      undefine table_entry;
      if i1.valid & i1.kind != END_BEAT then
        copy_running(table_entry, tail[i1.voq]);
      end;

      -- I3
      if i3.valid then
        process_i3(i3_result);
        copy_running(last, i3_result);
      end;

      -- I2 to I3
      undefine next_i3;
      next_i3.valid := false;
      if i2.valid then
        next_i3 := i2;
        if i2.kind = START_BEAT | i2.kind = CLOSE_OP then
          if i2.source = FROM_I2 then
            copy_running(next_i3.state, i3_result);
          end;
        else
          -- A continuing beat takes the running state of the op ahead, or of
          -- the last op to leave I3 after a gap.
          copy_running(next_i3.state, last);
        end;
        undefine next_i3.source;
      end;

      -- I1 to I2
      undefine next_i2;
      next_i2.valid := false;
      if i1.valid then
        next_i2 := i1;
        if i1.kind != END_BEAT then
          lookup_i1(next_i2, i3_result, table_entry, residue_read);
        end;
      end;

      -- input to I1
      undefine next_i1;
      next_i1.valid := false;
      if input != NO_INPUT then
        next_i1.valid := true;
        if input = START_INPUT then
          next_i1.kind := START_BEAT;
          next_i1.voq := voq;
          next_i1.units := 2;
          in_packet := true;
          packet_voq := voq;
        elsif input = CLOSE_INPUT then
          next_i1.kind := CLOSE_OP;
          next_i1.voq := voq;
        else
          next_i1.kind := END_BEAT;
          next_i1.voq := packet_voq;
          next_i1.units := input = END_ONE_UNIT ? 1 : 2;
          in_packet := false;
          undefine packet_voq;
        end;
        if next_i1.kind != CLOSE_OP then
          q := next_i1.voq;
          next_i1.first := in_seq[q];
          in_seq[q] := (in_seq[q] + next_i1.units) % SEQUENCE;
        end;
      end;

      i1 := next_i1;
      i2 := next_i2;
      i3 := next_i3;
    end;

    -- dequeue, store ports
    dequeue_read := dequeue();
    residue_port(residue_read);
    link_port(dequeue_read);

    -- grant into the grant FIFO
    if grant != QUEUES then
      pending[grant] := pending[grant] - 1;
      if requested[grant] = 0 then
        error "scheduler grant for a queue with nothing requested";
      end;
      if grant_count >= WINDOW then
        error "grant FIFO overflow on a requested grant";
      end;
      requested[grant] := requested[grant] - 1;
      grant_fifo[grant_count] := grant;
      grant_count := grant_count + 1;
    end;

    -- request for every waiting cell that fits the window
    if request != QUEUES then
      n := unrequested[request];
      if n > WINDOW - outstanding then
        n := WINDOW - outstanding;
      end;
      unrequested[request] := unrequested[request] - n;
      requested[request] := requested[request] + n;
      pending[request] := pending[request] + n;
      outstanding := outstanding + n;
    end;

    undefine link_new;
    undefine residue_new;
  end;
end;

-- OWNERSHIP

function on_list(q: queue_t; c: cell_t): 0..CELLS;
var walk: cell_t;
    seen: 0..CELLS;
    done: boolean;
begin
  seen := 0;
  if !used[q] then
    return 0;
  end;
  walk := head[q];
  done := false;
  for step: 0..CELLS-1 do
    if !done then
      if walk = c then
        seen := seen + 1;
      end;
      if !isundefined(link[walk]) then
        walk := link[walk];
      elsif link_buffer.valid & link_buffer.cell = walk then
        walk := link_buffer.next;
      else
        done := true;
      end;
    end;
  end;
  return seen;
end;

invariant "a cell is free or owned by exactly one queue"
  forall c: cell_t do
    (free[c] -> (isundefined(owner[c]) & on_list(0, c) = 0 & on_list(1, c) = 0
                 & !(reader.busy & reader.cell = c)))
    &
    (!free[c] -> (!isundefined(owner[c]) &
                  ((reader.busy & reader.cell = c & on_list(0, c) = 0 & on_list(1, c) = 0) |
                   (!(reader.busy & reader.cell = c)
                    & on_list(owner[c], c) = 1 & on_list(1 - owner[c], c) = 0))))
  end;

invariant "credit window"
  outstanding = requested[0] + requested[1] + grant_count + (reader.busy ? 1 : 0)
  & forall q: queue_t do requested[q] = pending[q] end;

-- LIVENESS

liveness "every unit leaves and every cell is drained"
  !in_packet & !i1.valid & !i2.valid & !i3.valid & outstanding = 0
  & forall q: queue_t do
      in_seq[q] = out_seq[q] & unrequested[q] = 0
      & (tail[q].has_cell -> (tail[q].beat = 0 & tail[q].offset = 0))
    end;
