Protocol models
===============

Two parts of Beira-VOQ carry state that is easy to get wrong: the credit loop
with the fabric scheduler, and the enqueue and dequeue pipeline, which reads a
queue's state in I1 and writes it back in I3. We model-checked both in Murphi
(rumur) before their RTL was written, at two queues and three cells, the
smallest size at which requests collide. The credit window and the grant FIFO
are two deep in both models, in place of 16.

We ran them with::

   make model

which builds each model with rumur, compiles the verifier with ``-O2 -mcx16``,
runs it on four threads and fails on any error or after 300 s. The outputs are
in ``build/model/``.

Results
-------

========= ======================= ========== ============ ========= ========
Model     Size                    States     Rules fired  Time      Result
========= ======================= ========== ============ ========= ========
credit    2 queues, 3 cells,      2,944      7,528        below 1 s no error
          window 2, 1 stray grant
pipeline  2 queues, 3 cells of    1,512,441  3,324,099    99 s      no error
          2 beats, window 2
========= ======================= ========== ============ ========= ========

The pipeline model spends about 20 s on the search and the rest on the
liveness check. A state takes 13 bytes in the credit model and 36 bytes in the
pipeline model.

Credit model
------------

``model/credit.m`` treats the store, the commit path and the scheduler as
agents that exchange messages, each of which can be delayed. A message that
the receiving state does not expect stops the search with an error.

============ ==================== ==========================================
Message      From, to             Effect
============ ==================== ==========================================
commit       ingress, head table  one more unrequested cell of the queue
request      request generator,   queue and a count of 1 to the window;
             scheduler            counted in the window when sent
grant        scheduler, store     taken into the grant FIFO if the queue has
                                  a requested and ungranted cell, else dropped
dequeue      grant FIFO,          head moves to ``link[head]``, the cell is
             dequeue engine       read, then freed
============ ==================== ==========================================

Allocation takes any free cell. The request count and its timing are free
choices, which covers the threshold and the age. The scheduler may send one
grant that nothing asked for (a stray grant) in each run.

Properties:

- ownership: every cell is free, being read, or on the list of exactly one
  queue from head to tail, and that queue owns it; the open cell is the tail,
- the store never has more cells requested and not yet read out than the
  window, and that count equals the requested, queued and in-flight cells,
- a grant for a requested cell always finds room in the grant FIFO,
- the dequeue engine reads only a granted cell and never follows an unwritten
  link,
- every requested cell is granted and sent (from every state a state with no
  cell in credit is reachable),
- no deadlock.

Pipeline model
--------------

``model/pipeline.m`` fires one rule per clock cycle. A cycle takes one
ingress input (none, a first beat, a last beat of one or two units, or a
close), one grant and one request, and moves I1 to I3, the dequeue engine and
the two single-port stores.

Bytes are abstracted to units, numbered per queue modulo 4. A memory beat
holds two units and a cell two memory beats. A first beat carries two units
and a last beat one or two, so a packet is three or four units and leaves a
residue when it is odd. This keeps the fill offset, the residue and cells that
end inside a packet.

The model contains these tables and paths:

- the tail table (cell, beat index, offset, open flag), read at a first beat or
  close and written by I3 at a last beat or close,
- the residue store with its read at a first beat or close, its write at a last
  beat, and the one-entry deferred write slot,
- forwarding of the running state to a first beat or close from the same
  queue in I2, in I3, or from the slot,
- the running state of a continuing beat, taken from I3's result or, after a
  gap, from the register that holds the last result of I3,
- eager allocation with a find-first allocator, the head set by a queue's first
  beat, and the successor and its link taken when a cell fills or closes,
- the link and descriptor store, single-port, with one buffered write; the
  dequeue read wins and the cell is committed when its write lands,
- the head table, the request generator, the scheduler, the grant FIFO and the
  dequeue engine, which moves the head to ``link[head]`` and frees the cell
  after its last beat,
- the stall of I1 to I3 while the link write buffer is occupied or the free
  list is empty.

Properties:

- ownership, as in the credit model, walking each list through the link store
  and the link write buffer; a beat is written only to an open cell of its own
  queue and only once,
- data and order: every unit below the descriptor's count leaves in its
  queue's order, none lost or repeated, and no unwritten unit leaves,
- no overflow of the deferred residue slot, the link write buffer or the grant
  FIFO, and no read of a residue that was never written,
- every unit leaves and every cell drains (reachable from every state, with
  closes and grants),
- no deadlock.

What the models leave out
-------------------------

- end slots of the descriptor; they travel with the running state along the
  same forwarding paths as the residue,
- middle beats, since a continuing beat takes its state the same way as a last
  beat and only the last beat writes back,
- bank write FIFOs and bank conflicts; beats are written at once, so the RTL
  must also hold the commit until the cell's beats have left their bank FIFOs,
- the free-list prefetch, the skid buffer and ``in_ready`` timing,
- the request port's valid/ready in the pipeline model (a request is taken in
  the cycle it is made) and counts below the largest that fits the window; the
  credit model covers both,
- the close age and request age counters, which are free choices,
- framing errors, resets and the register file.

Decisions
---------

These were needed to write the models, and the specification carries them.

- A request counts against the window, and in the queue's requested count,
  from the cycle it is raised on ``req_valid``. A grant therefore always finds
  its request counted, even when it arrives at the edge that takes the
  request.
- A cell stays in the window until its last beat has been read, and the grant
  FIFO is exactly as deep as the window. A grant is checked against the
  queue's requested and ungranted count on arrival and dropped when it is zero.
- A stray grant that arrives after the request of its queue has been sent is
  taken as that request's grant, and the scheduler's own grant for it is then
  dropped. The block stays within its window, but the scheduler's count is off
  by one until then.
- The tail table read, the residue read and the forwarding select are made in
  the cycle the op leaves I1, and I2 keeps the read data in its own register.
  The residue macro's output is valid for one cycle only, so a stall must not
  come between the read and its capture.
- Forwarding takes the nearest source: I2, then I3, then the slot, then the
  tables. The residue store is not read when the state is forwarded.
- A continuing beat does not look up its queue. It takes I3's result when I3
  holds an op, and the last result of I3 after a gap. This is why a close may
  enter only when no packet is open in the stream.
- A close reads the residue and writes it into the open cell, but does not
  write the residue store; it sets the offset to zero in the tail table. Only
  last beats write the residue, so the one-entry slot is enough, and the model
  shows that it never overflows.
- The link and the descriptor are written together through one buffered write.
  ``store_ready`` is low while that buffer is occupied, and the cell is
  committed in the cycle the write lands.
- The dequeue engine moves the head to ``link[head]`` in the cycle that reads
  the link, and frees the cell in the cycle that reads its last beat.
- An empty free list stops I1 to I3 even when no allocation is due. This
  cannot deadlock, because each queue holds at most one open cell and
  ``NUM_VOQ`` is below the cell count, so at least one cell is ended and will
  be freed by a dequeue. The model shows it at two queues and three cells.

Counterexamples
---------------

Each trace below was found by the checker, either on a variant of the model
with one rule turned off, or on a first draft. Cycles are ingress cycles at I1.
A "65-byte packet" stands for the model's packet of three units: it leaves a
residue. Each one is a testbench case.

Close during a gap in another packet (``CLOSE_IN_PACKET_GAP`` set to true):

1. cycle 1: first beat of queue 0; cycle 2: last beat, 65-byte packet;
   cycles 3 and 4: idle,
2. cycle 5: first beat of queue 1; cycle 6: close of queue 0, entering in the
   gap of queue 1's packet; cycle 7: last beat of queue 1.

The close passes I3 just ahead of queue 1's last beat, which then takes the
close's result as its running state and writes queue 1's bytes into queue 0's
new cell. With the rule in place the close waits until cycle 8, and the bench
checks that queue 1's packet and queue 0's closed cell both leave intact. On
the real block the gap must last past the close age.

Start beat without forwarding (``FORWARDING`` set to false, review item R1):

1. cycle 1: first beat of queue 0, first use since reset; cycle 2: last beat,
   65-byte packet; cycle 3: first beat of queue 0.

The second first beat reads the tail table before the first beat has
allocated, so it allocates a second first cell, and the first cell is lost.

Close followed by a packet of the same queue (forwarding from I3 removed):

1. cycle 1: first beat of queue 1; cycle 2: last beat, 65-byte packet;
   cycles 3 to 5: idle,
2. cycle 6: close of queue 1; cycle 7: idle; cycle 8: first beat of queue 1.

The first beat reads the tail table while the close is in I3, and takes the
residue that the close has already written into the cell.

Residue in the deferred slot (forwarding from the slot removed):

1. cycle 1: first beat of queue 1; cycle 2: last beat, 65-byte packet,
2. cycle 3: first beat of queue 0; cycle 4: last beat, 65-byte packet;
   cycle 5: idle,
3. cycle 6: close of queue 1; cycle 7: first beat of queue 0.

In cycle 6 the close reads the residue store while queue 0's last beat in I3
writes it, so the write waits in the slot. Queue 0's next first beat must take
the slot's data.

Grant FIFO shallower than the window (first plan, eight entries against 16):

1. queue 1 fills two cells, both commit,
2. one request for queue 1 with a count of 2,
3. two grants for queue 1 on consecutive cycles, before the dequeue engine
   takes the first.

The second grant finds the FIFO full and is dropped although it was
requested. At full size: 16 committed cells of one queue, one request of 16,
and 16 grants on consecutive cycles. GRANT_DROPS must stay zero and all 16
cells must leave.

Stray grant ahead of the scheduler's grant (first draft of the credit model,
which checked the window on the scheduler side):

1. queue 1 fills one cell, which commits,
2. a grant for queue 1 that nothing asked for is sent,
3. the request for queue 1 with a count of 1 is sent and taken, then the stray
   grant arrives and the cell leaves,
4. the scheduler's own grant for queue 1 arrives later and is dropped, or is
   taken for the next request of queue 1 if one was sent meanwhile.

The block is correct: one cell leaves per granted cell, one grant is dropped
and counted in GRANT_DROPS, and the window holds. The scheduler's own count,
however, passes the window by one until that grant is dropped, so the model
checks the scheduler's count against the window plus the stray grants sent.
