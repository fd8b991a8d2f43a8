Beira-VOQ specification
=======================

Beira-VOQ packs the packets of one 400G port group into 256-byte fabric cells,
keeps one linked list of cells for each virtual output queue (VOQ), asks the
fabric scheduler for credit, and sends a cell as four 512-bit beats when the
scheduler grants it. It is one flat block, ``beira_voq``, on ASAP7 with twelve
fakeram macros and about 68,500 placed cells (see Planned size). It is
designed for 1.125 GHz (889 ps) at SS, 0.63 V and 100 C with 5% OCV, with
hold also timed at FF, and to sustain one 64-byte beat in and one out in
every cycle.

The ports, the registers and everything seen at them are in the Beira-VOQ
interface specification and are not repeated here. The plan behind this note
is the Beira-VOQ architecture, and the cases of the Beira-VOQ design review
are cited by their ids (R1 to R11 on the plan, S1 to S4 and O1 to O4 found
later). Every size, area and delay below that rests
on the size estimate or on the typical-only macro views is marked as an
estimate. The first synthesis and the first layout runs replace them.

Overview
--------

Data flows west to east. Packets enter on the west edge and pass a four-stage
packer that appends each beat to its queue's byte stream. Full 64-byte beats
leave the packer for the cell store, which writes beat ``b`` of every cell
into bank ``b`` and records each cell's descriptor and link. A request
generator asks the scheduler for credit, and each grant makes the dequeue
engine read one cell across the four banks and send it on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module (instance)
     - Contents
   * - Ingress
     - ``beira_voq_ingress`` (``u_ingress``)
     - skid buffer, input register, framing check, tail table, aligner,
       the two residue macros, close generator
   * - Store
     - ``beira_voq_store`` (``u_store``)
     - four bank slices (``beira_voq_bank_slice``, ``beira_voq_write_fifo``),
       descriptor and link stores, free list, head table, request generator,
       grant FIFO, dequeue engine, egress (``beira_voq_egress``)
   * - Clock divider
     - ``beira_voq_clock_div`` (``u_clock_div``)
     - toggle flop, ``scan_mode`` multiplexer, forwarding buffer
   * - Reset synchronizers
     - ``beira_voq_reset_sync`` (``u_reset_core``, ``u_reset_axi``)
     - three flops each
   * - Registers
     - ``beira_voq_axi_regs`` (``u_axi_regs``)
     - AXI4-Lite slave and register file, on ``clk_axi``
   * - Counters
     - ``beira_voq_counters`` (``u_counters``)
     - five saturating event counters, on ``clk``
   * - Wrappers
     - ``beira_voq_sram_256x256``, ``_64x256``, ``_256x64``, ``_256x32``,
       ``beira_voq_clock_gate``
     - one fakeram macro each (instance ``u_macro``), one ICG cell

``NUM_VOQ`` is a parameter of every unit, 48 to 64 legal. The top level sets
it to 48, the count nearest the planned cell count (run 01).
It is set from the first synthesis. The tail and head tables scale with it
(about 210 cells and 45 um² a queue, estimate), and throughput does not.

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``clk``
     - port, in the south pin window
     - 889 ps (10 ns in shift)
     - the core
   * - ``clk_axi``
     - divider output, ``clk`` divided by two
     - 1,778 ps
     - AXI4-Lite slave, register file, AXI reset synchronizer
   * - ``s_axi_aclk``
     - ``clk_axi`` forwarded to its output port
     - 1,778 ps
     - no flops (the AXI ports are timed against it at the pin)

- The divider sits beside the ``clk`` pin and is clocked from the root of the
  ``clk`` trunk, outside the register tree's balancing (R7). ``clk_axi`` then
  has room for its own tree and can still be balanced to the ``clk`` sinks.
- ``s_axi_aclk`` is taken from the ``clk_axi`` tree at the depth of the AXI
  registers, so the clock at the pin lands within about 30 ps of the clock at
  those registers. The AXI pins have a minimum delay of zero, and this keeps
  their hold repair to a few delay cells at most.
- In shift, ``scan_mode`` selects ``clk`` for ``clk_axi``, so one 10 ns clock
  reaches every flop.
- Every path between ``clk`` and ``clk_axi`` is synchronous and fully timed.
  The two reset pins are the only asynchronous inputs. Each reaches only the
  first flop of its synchronizer, and the constraints bound that path by a
  maximum delay of one period without a hold check, with the reason written
  beside it.

The divider has no reset. It toggles whenever ``clk`` runs, also during
either reset, so ``s_axi_aclk`` runs during every reset. An AXI master, and a
reset controller that releases ``s_axi_aresetn`` synchronously to
``s_axi_aclk``, therefore always see clock edges, and the AXI synchronizer
always gets the edges it needs to leave reset. The plan held the divider while
both resets were low, which stopped ``s_axi_aclk`` at power-on (S4). The
failing case of R6, which the plan fixed with a divider synchronizer, cannot
arise.

Without a reset the divider's phase against ``clk`` is not defined, and
either phase is valid. A ``clk_axi`` edge falls on every other ``clk`` edge,
every ``clk`` to ``clk_axi`` path is timed, and the AXI ports count from the
forwarded clock, so neither the logic nor the timing depends on which ``clk``
edges carry one. In four-state simulation the divider's flop starts unknown
and would stay so. The simulation set-up deposits a random known value into it
at time zero.

Resets
~~~~~~

- Each domain has a ``beira_voq_reset_sync``. Two flops sample the pin
  without an asynchronous clear, so every reset asserts and releases on a
  clock edge of its own domain.
- The second flop's output resets only the port-ready flops: ``in_ready`` in
  the core, and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` in
  the AXI domain. A plain flop after it resets the rest of the domain one
  edge later (one in the top level for the store and the counters, one in the
  ingress, one in the AXI slave). So no port takes a transfer while the logic
  behind it is in reset (O2).
- All other logic uses synchronous resets, and no flop has an asynchronous
  one. This suits ASAP7, whose scan flop has no reset pin. It also avoids a
  hazard of the plan's asynchronous AXI reset, which could clear an AXI
  register between ``clk`` edges while the core was reading it (S3).
- Only control state is reset (valid bits, pointers, counters, flags). Wide
  data registers are not, and an output whose valid is low is forced to zero.
- A reset of one domain leaves the other domain and both clocks running. The
  edges at which each part is cleared and released, the behaviour of each
  reset alone and the minimum reset lengths are in the Beira-VOQ interface
  specification, Resets.

Pipeline
--------

Ingress
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - I0
     - Two-entry skid buffer at the pins. ``in_ready`` is a flop, so the skid
       takes the beats in flight when the pipeline stops.
   * - I1
     - Input register and framing check. At a start beat or a close, read the
       queue's tail entry from the tail table and start the residue read. If
       the queue has a beat or close in I2 or I3, or a residue waiting in the
       deferred write slot, the whole running state (cell, beat index, offset,
       open flag, end slots, residue) is forwarded from there instead (R1).
   * - I2
     - Fill-offset update. ``sum = offset + bytes`` in 7 bits,
       ``carry = sum[6]``, new offset ``sum[5:0]``, behind the forwarding
       select. This is a one-cycle loop (see Timing budgets).
   * - I3
     - Rotate the beat left by the offset (six byte-shift stages), merge it
       with the residue below the offset, and send a full beat to the store
       on a carry or a close. The remainder becomes the running residue. At an
       end beat, write the residue back and record the packet end in the
       cell's end slots.

- The stages stop together on a registered stall. The ingress stalls I1 to I3
  in any cycle in which ``store_ready`` or ``alloc_valid`` is low, even when
  that cycle needs no allocation.
- A packet's running state lives in the I1 to I3 registers from its start
  beat to its end beat. The tail table and the residue macros are written
  only at end beats.
- Cells are allocated eagerly (R2). A queue's first beat allocates its first
  cell and sets its head. When a cell fills or closes, its successor is
  allocated at once and sent with the end as its link, so every queue in use
  holds one open cell (at most ``NUM_VOQ`` of the 256). A dequeue therefore
  always reads a written link, and no link is written to a freed cell.
- The outcome of each framing error is given in the Beira-VOQ interface
  specification, Framing errors. None of them changes another queue's state,
  and a start beat inside an open packet ends that packet with the truncated
  bit, so its queue can still close (O3).

Residue schedule
~~~~~~~~~~~~~~~~

The two residue macros are single-port. They are read at start beats and at
closes (in I1) and written at end beats (in I3). When a read and a write fall
in one cycle, the read goes first and the write waits in a one-entry deferred
write slot. Reads of that queue take the slot's data.

One slot is enough. A write comes from an end beat two cycles after that beat
was in I1, and a cycle with an end beat in I1 starts no read. The slot
therefore always drains, at the latest in the I1 cycle of the next end beat,
before that beat's own write arrives. A run of closes while the stream is
idle can keep the write waiting for several cycles, but never a second one.

Closes
~~~~~~

A close ends a queue's open cell with the bytes that it holds. Without it, a
queue whose packet ended in the middle of a cell would keep those bytes until
more traffic arrived for it.

- A queue can be closed only at its own packet boundary (R5). Its last
  accepted beat was an end beat, none of its beats is in I0 to I3, and its
  open cell or residue holds data (R3).
- Its age is counted from its last accepted beat with a common coarse tick,
  which gives the window between ``CLOSE_AGE`` and ``2 x CLOSE_AGE + 16``
  cycles stated in the interface specification, Closes.
- A close enters I1 only between packets of the stream, after an end beat and
  before the next start beat, whatever queues they belong to. If a start beat
  is waiting, it is held for one cycle (``in_ready`` low). This is needed
  because a packet's running state sits in the I1 to I3 registers, and a
  close that entered in a gap inside another queue's packet would pass
  through them and overwrite that packet's state (S1).
- A close reads the queue's tail entry and residue like a start beat, writes
  the residue as the open cell's next beat, ends the cell with the closed bit
  and its byte count, and allocates the successor. Bytes past the byte count
  leave the block as zeros.
- A close and a start beat of the same queue are ordered by the one that
  enters I1 first, and forwarding covers a start beat directly behind a close.

Ingress to store interface
~~~~~~~~~~~~~~~~~~~~~~~~~~

All signals are in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Signal
     - Width
     - From
     - Meaning
   * - ``alloc_valid``
     - 1
     - store
     - A free cell is offered. A flop of the free-list prefetch.
   * - ``alloc_cell``
     - 8
     - store
     - The offered cell. A flop of the free-list prefetch.
   * - ``alloc_take``
     - 1
     - ingress
     - The ingress takes the offered cell in this cycle. Only with
       ``alloc_valid``, at most one a cycle.
   * - ``beat_valid``
     - 1
     - ingress
     - One full 64-byte beat is offered.
   * - ``beat_cell``
     - 8
     - ingress
     - Cell of the beat.
   * - ``beat_index``
     - 2
     - ingress
     - Beat within the cell, which is also its bank.
   * - ``beat_data``
     - 512
     - ingress
     - The beat, byte 0 in bits 7 to 0.
   * - ``end_valid``
     - 1
     - ingress
     - Cell ``end_cell`` of queue ``end_voq`` is complete. Its last
       ``beat_valid`` comes before or in the same cycle.
   * - ``end_voq``
     - 6
     - ingress
     - Queue of the ended cell.
   * - ``end_cell``
     - 8
     - ingress
     - The ended cell.
   * - ``end_next``
     - 8
     - ingress
     - Its successor, already allocated, written as its link.
   * - ``end_desc``
     - 64
     - ingress
     - Its descriptor, in the format of ``eg_desc``.
   * - ``open_valid``
     - 1
     - ingress
     - A queue's first cell since reset. Sets the head.
   * - ``open_voq``
     - 6
     - ingress
     - Queue of the first cell.
   * - ``open_cell``
     - 8
     - ingress
     - The first cell.
   * - ``store_ready``
     - 1
     - store
     - A flop. When high, the store has room in this cycle for one beat, one
       end and one open event. When low, the ingress sends none of them.

The configuration (``close_age``, ``req_threshold``, ``req_age``) comes from
the register file on ``clk_axi`` and is used on ``clk`` without
synchronization. The event pulses (``event_bad_voq``, ``event_short``,
``event_truncated``, ``event_stray`` from the ingress, ``event_grant_drop``
from the store) last one ``clk`` cycle and go to the counters. ``free_cells``
(9 bits) goes from the store to the register file.

Cell store and bank slices
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Bank ``b`` holds beat ``b`` of every cell at address = cell number. Each
  bank is two fakeram7_256x256 macros side by side, 512 bits wide.
- A bank slice contains the bank's write FIFO, its arbiter and its read
  register. A dequeue read wins the bank and the write waits. The banks are
  independent, so writes that waited drain in parallel later, and the ingress
  stalls only when a FIFO is full. Each FIFO has three entries, two for
  conflicts and one for the stall latency.
- The descriptor memory keeps the cell's 64-bit descriptor and the link
  memory its successor. Both are written once when the cell ends. Neither
  macro has a write mask, so the byte count travels in the descriptor (R2).
  Their writes wait in two-entry buffers behind the dequeue's reads.
- A cell is committed, and can be requested, only when its beats, its
  descriptor and its own link are all in memory (R2). A pending commit waits
  only for the writes queued ahead of it in each bank FIFO and in the
  descriptor and link buffers, and commits leave in order. Waiting for empty
  FIFOs would starve under steady traffic (O1).
- The free list is a 256-bit flop bitmap with a find-first allocator behind a
  two-entry prefetch, so allocation is never on a critical path. A cell is
  freed after its last beat has been read.

Credit and dequeue
~~~~~~~~~~~~~~~~~~

- The head table holds, per queue, the head cell, the committed cells not yet
  requested, the cells requested and not yet granted, and an age counter.
- The request generator picks in round-robin order a queue whose unrequested
  cells reach ``REQ_THRESHOLD`` or whose oldest unrequested cell is aged. The
  age uses the same coarse tick, so a queue becomes aged between
  ``REQ_AGE`` and ``2 x REQ_AGE + 16`` cycles after its oldest unrequested
  cell was committed. The request format is in the interface specification.
- The credit window is 16 cells (``CREDIT_WINDOW``). Cells requested and not
  yet read out of the banks, over all queues, never exceed 16, and a request
  asks for no more than the window has room for.
- The grant FIFO has 16 entries. A grant for a queue with a requested and
  ungranted cell therefore always finds room, and a requested grant is never
  dropped. The plan's eight-entry FIFO could drop valid grants in a burst and
  strand their cells (S2). A grant for a queue with nothing requested, or
  with a tag at or above ``NUM_VOQ``, is dropped and counted. Grants during a
  core reset are dropped without being counted.
- The dequeue engine reads banks 0 to 3 on four consecutive cycles, with the
  descriptor and link at the first, and starts the next granted cell on the
  next cycle. Under continuous grants egress sends one beat in every cycle.
- Grant to first beat takes five registers without contention: grant
  register, head lookup, bank 0 read, read register, egress register. The
  requirement allows eight.

The credit window sets an integration requirement. Its 16 cells are 64
egress cycles, and a window slot is held from its request to the cell's last
bank read. That is the scheduler's round trip plus about 7 cycles of the
block's own (2 from a freed slot to the next request, 5 from a grant to the
last bank read), so full rate needs a round trip of at most 57 cycles. The
scheduler's round trip, from the edge that transfers a request to the edge
that samples its first grant, must be at most 56 cycles, which keeps one
cycle in hand. A longer round trip lowers the
egress rate to about 64 / (round trip + 7) of full rate, without loss.

Egress
~~~~~~

- Each read register's clock gate is enabled in the read cycle and in the
  cycle after, in which it loads zero (R4). The registers of banks not being
  read hold zero, so the egress merge is an OR.
- Bank 0's read data is ORed into bank 1's at bank 1's slice, and bank 2's
  into bank 3's (R10). Each row sends 512 bits east on M6, and the last OR is
  in the east column.
- The descriptor is registered in the east column with beat 0 and held for
  the four beats. The byte mask for each beat is decoded from that register
  beside the egress register, so the mask does not follow the macro's
  clock-to-output time.
- Bytes at or past the cell's byte count are zeroed, because a closed cell's
  unwritten beats still hold the bytes of the cell's previous use (O4).
- Every egress output is a flop, and all are zero when ``eg_valid`` is low.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 24 32

   * - Use
     - Macro
     - Count
     - Organization
     - Accesses
   * - Residue
     - fakeram7_64x256
     - 2
     - address = queue, bytes 0 to 31 and 32 to 63 of the partial beat
     - read at start beats and closes (I1), written at end beats (I3),
       deferred write slot
   * - Cell banks 0 to 3
     - fakeram7_256x256
     - 8
     - address = cell, bank ``b`` holds beat ``b``, two macros a bank
     - dequeue read wins, writes wait in the bank's three-entry FIFO
   * - Descriptor
     - fakeram_256x64
     - 1
     - address = cell, 64-bit descriptor
     - written at the cell's end, read with bank 0, two-entry write buffer
   * - Link
     - fakeram7_256x32
     - 1
     - address = cell, next cell in bits 7 to 0
     - written at the cell's end, read with bank 0, two-entry write buffer

- Every macro is used only through its wrapper (ports ``clk``, ``enable``,
  ``write``, ``address``, ``write_data``, ``read_data``). Read data is valid
  in the cycle after a read and undefined after a write or an idle cycle.
- The macro views are typical only (0.7 V, 25 C). Their Liberty gives 218 ps
  clock to ``rd_out`` and 50 ps setup and 50 ps hold on every input, at every
  slew and load. Sign-off derates instances with only a typical view by 10%,
  so we budget 240 ps, 55 ps and 55 ps. Every macro figure below is therefore
  an estimate.
- Every macro has all its pins on one 84, 46.8 or 42 um edge, on M4, with
  ``rd_out`` in the lower part of that edge (the lower 37 um on the
  256x256). They obstruct M1 to M4 only.
- For the IR analysis the macros count as 3.0 mW for each 256x256, 1.2 mW
  for each 64x256, 0.8 mW for the 256x64 and 0.5 mW for the 256x32, 27.7 mW
  in all.

Sizes
-----

The size estimate below is the plan's, with two corrections: the tail entry
holds a truncated bit in each end slot (57 bits, not 53), and the grant FIFO
has 16 entries. It is an estimate until the first synthesis replaces it.

.. list-table::
   :header-rows: 1
   :widths: 52 12 14 22

   * - Unit
     - Flops
     - Other cells
     - Area, um² (estimate)
   * - Ingress skid buffer and input register
     - 1,600
     - 600
     - 631
   * - Aligner (offset loop, rotator, merge, residue slot)
     - 2,200
     - 4,300
     - 1,146
   * - Tail table, 64 x 57 bits (tail cell, beat, offset, open flag, four end
       slots)
     - 3,650
     - 3,800
     - 1,634
   * - Head table and request generator, 64 x 38 bits
     - 2,450
     - 3,500
     - 1,173
   * - Four bank slices (three-entry write FIFOs, read registers)
     - 8,300
     - 2,500
     - 3,225
   * - Free list, descriptor and link buffers, grant FIFO, dequeue, egress
     - 1,450
     - 3,600
     - 817
   * - AXI4-Lite registers, clock, reset and test
     - 550
     - 1,100
     - 288
   * - Port buffers, clock and ``scan_en`` trees
     -
     - 2,900
     - 232
   * - Hold buffers (macro inputs after the clock skew, scan shift)
     -
     - 5,000
     - 400
   * - Timing repair
     -
     - 3,000
     - 240
   * - Total
     - 20,200
     - 30,300
     - 9,787

The areas take every flop as an SDFHx1 (1.35 x 0.27 um, 0.3645 um²) and the
other cells at 0.08 um² on average. That average lies between a NAND2xp5
(0.058 um²) and an AOI22xp5 (0.087 um²), with multiplexers, XORs
(0.131 um²), clock gates (0.262 um²) and buffers in the mix. Tap and end
cells add about 300 um² (estimate) that are not among the 50,500 cells. We
take the standard-cell area as 10,100 um².

Planned size
~~~~~~~~~~~~

The estimate of about 50,000 placed cells (50,500 in the table above) counted
each flop as one cell and allowed 8,000 cells for hold and repair. With
``NUM_VOQ`` at 48 we correct the plan to about 53,000 cells from synthesis and
about 68,500 placed. Two things were missed:

- The kit's scan flop (SDFHx1) has only an inverted output, so synthesis adds
  an inverter to most of the 19,800 flops (9,144 in run 18).
- Layout adds more than the 8,000 estimated, mostly the repairs of
  placement (about 9,000 cells), and hold cells on the input ports, on scan
  links between leaves of the clock tree and on paths from ``clk_axi``.

Release 1.0 (run 18 and run 30) placed about 75,000 cells, 11,000 of them
hold cells, because global routing repaired every endpoint to 15 ps of hold.
Runs 34 to 41 measured that flop inputs need no more than the ECO's 8 ps
there, and reordered the scan chains along the clock tree (see Repair
margins).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Cells
     - Estimate
     - Run 30 (1.0)
     - Run 41
   * - Flops
     - 20,200
     - 19,783
     - 19,783
   * - Other synthesized cells, with the flops' inverters
     - 19,400
     - 32,721
     - 32,783
   * - Hold cells
     - 5,000
     - 9,394
     - 3,082
   * - Timing and slew repair
     - 3,000
     - 10,442
     - 10,209
   * - Clock tree, port buffers and the lockup latch
     - 2,900
     - 2,586
     - 2,630
   * - Placed, without taps, fill and decap
     - 50,500
     - 74,926
     - 68,487

The function is whole at 48 queues, the fewest that the specification
accepts, and no cell is added to reach a count. Synthesis counts 53,230
cells. Runs 30 and 41 are counted by ``make breakdown``, which sorts the
final netlist's cells by the step that made them (runs/, records of runs 34
to 41); the synthesized cells left after sizing are 52,504 and 52,566.

Macro area
~~~~~~~~~~

From the macros' LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 10 24

   * - Macro
     - Size, um
     - Area, um²
     - Count
     - Total, um²
   * - fakeram7_256x256
     - 33.25 x 84.0
     - 2,793.0
     - 8
     - 22,344.0
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1
     - 2
     - 3,112.2
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
     - 1
     - 702.2
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 351.1
     - 1
     - 351.1
   * - Total
     -
     -
     - 12
     - 26,509.5

Outline
~~~~~~~

The outline is sized for 46% starting utilization counting the macros, at
about 1.2 : 1. With ``A_cells`` the standard-cell area:

- ``A = (26,510 + A_cells) / 0.46``, ``W = sqrt(1.2 A)``,
  ``H = sqrt(A / 1.2)``.
- With ``A_cells`` = 10,100 um², ``A`` = 36,610 / 0.46 = 79,590 um²,
  ``W`` = 309.0 um and ``H`` = 257.5 um.
- On the site (0.054 um) and row (0.27 um) grids that is **309.1 x 257.6 um**
  (5,724 sites, 954 rows), 79,624 um², 46.0% with the macros (estimate).
- Each 1,000 um² of cell area more adds 2,174 um² of outline, which is
  4.2 um of width and 3.5 um of height.
- The standard cells fill 10,100 / (79,624 - 26,510) = 19% of the area left
  by the macros. That room is for the 512-bit buses.
- Two fixed sizes bound it from below. The macro rows take 2 x 84 = 168 um of
  the height, and the south row needs 230.6 um of width between the columns
  (see Floorplan). A cell area well below the estimate narrows the columns
  before it narrows the rows.

The outline is fixed from the first synthesis by these formulas at RTL
freeze, which gave 311.31 x 259.74 um at 48 queues (see RTL freeze).

Timing budgets
--------------

Figures
~~~~~~~

The budgets use these figures from the ASAP7 Liberty files (RVT unless
stated, SS at 0.63 V and 100 C, FF at 0.77 V and 0 C). Path delays built from
them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 56 18 26

   * - Figure
     - Value
     - Source
   * - FO4 inverter delay at SS (INVx1, 2.3 fF, 40 ps slew)
     - 31 ps
     - INVBUF_RVT_SS, interpolated
   * - Logic stage in these paths (1.5 FO4, with fan-out and local wire)
     - 45 ps
     - estimate
   * - Repeated wire on M5 to M7, per 100 um, with its repeater
     - 45 ps
     - estimate from the platform's layer RC
   * - SDFHx1 clock to QN at SS (40 ps clock slew, 3 to 6 fF)
     - 105 to 125 ps, 115 used
     - SEQ_RVT_SS
   * - SDFHx1 D setup at SS (40 ps slews)
     - 33 ps rise, 20 ps fall, 40 used
     - SEQ_RVT_SS
   * - ICGx1 enable setup at SS
     - about 70 ps
     - SEQ_RVT_SS
   * - DFFHQNx1 clock to QN at SS (the divider)
     - about 100 ps
     - SEQ_RVT_SS
   * - SDFHx1 clock to QN at FF (2.9 fF)
     - 43 ps
     - SEQ_RVT_FF
   * - HB1xp67 delay at SS and at FF (2.9 fF)
     - 34 ps and 16 ps
     - INVBUF_RVT_SS, _FF
   * - FF to SS delay ratio (INVx1, BUFx2, HB1xp67, SDFHx1)
     - 0.46 to 0.49
     - INVBUF and SEQ, RVT
   * - BUFx12f LVT at SS, 23 to 46 fF
     - 25 to 40 ps
     - INVBUF_LVT_SS
   * - fakeram clock to ``rd_out``, with the 10% derate
     - 218 ps, 240 ps
     - fakeram Liberty (typical only)
   * - fakeram setup and hold on every input, with the derate
     - 50 ps, 55 ps
     - fakeram Liberty (typical only)

Each register-to-register budget is the period less the capture flop's setup,
25 ps of setup uncertainty, and the clock OCV on the branches that the launch
and capture clocks do not share (5% of each, about 8 ps between neighbours in
one region). Cell and wire delays carry the 5% late derate, and macro arcs the
10%.

One-cycle loops
~~~~~~~~~~~~~~~

The fill-offset loop runs from the offset register through the forwarding
select and the 7-bit add back into the offset register. It must complete in
every cycle because a queue's next packet can follow its own last beat. The
offset and carry muxes get their own copy of the forwarding select register,
so the loop does not see the select's fan-out to the 504 residue bits. Only
at an end beat is ``bytes`` below 64 (``64 - in_empty``, computed in I1). For
every other beat the carry is 1 and the offset is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Fill-offset update (I2), SS
     - ps
     - Total
   * - Offset register, clock to Q
     - 115
     - 115
   * - Forwarding select, one-hot 4 : 1 (table read, I2, I3, slot), two stages
     - 90
     - 205
   * - 7-bit add to sum and carry: propagate and generate, three prefix
       levels, sum XOR (five stages)
     - 225
     - 430
   * - Wire and fan-out to the offset register copies
     - 40
     - 470
   * - With the 5% late derate
     - 24
     - 494
   * - Setup 40, uncertainty 25, clock OCV 8
     - 73
     - 567
   * - Slack at 889 ps (estimate)
     -
     - **322**

The carry also sets the next beat index and ``alloc_take``. These branches add
one stage and the wire to the free list, and are held to the same period.

The rotator in I3 is not a loop, but it is the deepest logic of the packer.
Clock to Q 115, the offset's fan-out to 512 multiplexers 105, six byte-shift
stages 270, merge 45 and wire 30 come to 565 ps, or 593 ps derated, which
leaves about 220 ps (estimate). If the layout eats that margin, the first
shift stages move into I2, because the rotate amount is the offset that
leaves I2's forwarding select.

The residue read into the merge starts at the residue macro's clock and ends
at the I3 residue register. The clock of the residue's high half arrives
72.7 ps (at SS) ahead of the flops that capture its reads, and that of the low
half 154.0 ps ahead (see Hold at the macros), so the table takes the high
half. The I3 residue register also closes the running-residue loop through
the forwarding select, which is shorter than the macro path.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Residue read into the merge, SS
     - ps
     - Total
   * - Macro clock ahead of the capturing flops' clock, high half
     - -73
     - -73
   * - Clock to ``rd_out``, 218 ps with the 10% derate
     - 240
     - 167
   * - Repeater and about 60 um to the merge
     - 45
     - 212
   * - Forwarding select (macro, next residue from I3, deferred slot)
     - 45
     - 257
   * - Merge select below the offset
     - 45
     - 302
   * - 5% late derate on the last three rows
     - 7
     - 309
   * - Setup 40, uncertainty 25, clock OCV 8
     - 73
     - 382
   * - Slack at 889 ps (estimate)
     -
     - **507**

Bank read path
~~~~~~~~~~~~~~

The read path has three register stages, and with these estimates its delay
has room. The harder parts of the risk named in the requirements are bringing
2,048 read bits from eight macros to one merge, which the row ORs (R10) and
the floorplan deal with, and the shallow clock tree (see Clock insertion).

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Stage, SS
     - Arrival, ps
     - Slack, ps
   * - Dequeue address register to the macro pins: clock to Q 115, about
       150 um with repeaters 70, arbiter mux 45, fan-out to the two macros 35,
       about 80 um up the channel 40, derated. Required: macro setup 55,
       uncertainty 25, OCV 8, macro clock 93 ps early (the largest lead of
       the bank macros)
     - 320
     - 388
   * - Macro to read register: macro clock -76 (the least that a bank macro
       is ahead of the flops that capture its reads), clock to ``rd_out``
       240, channel wire 10 and zero-load gate 45, derated. Required: setup
       40, uncertainty 25, OCV 8
     - 222
     - 594
   * - Read register to egress register: clock to Q 115, bank 0 to bank 1
       slice (85 um) 40, row OR 45, M6 run to the east column (up to 165 um)
       75, OR of the rows 45, mask and zero gate 45, local wire 30, derated.
       Required as above
     - 415
     - 401

The mask branch (descriptor register, beat compare, keep decode, fan-out to 8
bits, gate) comes to about 330 ps and is not the longest. The first two rows
rest on the typical-only macro views, and all three are estimates.

Ports
~~~~~

Port budgets count from the mean clock arrival at the block's registers. The
port registers are held within 30 ps of that mean. An input path has the
period less the input delay, setup 40, uncertainty 25, the capture clock's
OCV (5% of about 336 ps, 17 ps) and the 30 ps skew. An output path has the
period less the output delay and the uncertainty, and its arrival is the
skew, the launch clock's OCV and the derated clock to Q and pin buffer
(1.05 x 155 ps). AXI ports count from ``s_axi_aclk`` at its pin.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 20 12 12

   * - Ports
     - Rev A
     - Rev B
     - Path
     - Slack A
     - Slack B
   * - ``in_*`` inputs
     - 356 ps
     - 445 ps
     - pin buffer to first flop, 42 ps
     - 379
     - 290
   * - ``in_ready``, ``eg_*`` outputs
     - 400 ps
     - 400 ps
     - flop to pin, 210 ps
     - 254
     - 254
   * - ``gnt_*`` inputs
     - 356 ps
     - 445 ps
     - pin buffer to first flop, 42 ps
     - 379
     - 290
   * - ``req_ready`` input (through gates)
     - 356 ps
     - 445 ps
     - pin buffer, two gates, select buffer, mux, 221 ps
     - 200
     - 111
   * - ``req_valid``, ``req_data`` outputs
     - 356 ps
     - 445 ps
     - flop to pin, 210 ps
     - 298
     - 209
   * - ``s_axi_*`` inputs, 1,778 ps clock
     - 900 ps
     - 900 ps
     - pin buffer to first flop, 42 ps
     - 724
     - 724
   * - ``s_axi_bready``, ``s_axi_rready`` (through gates)
     - 900 ps
     - 900 ps
     - as ``req_ready``, 221 ps
     - 545
     - 545
   * - ``s_axi_*`` outputs, 1,778 ps clock
     - 900 ps
     - 900 ps
     - flop to pin, 210 ps
     - 643
     - 643

Every data and valid input meets its first flop with no logic in front of it,
and every output is driven straight from a flop. The exception is the ready
input of each channel that the block drives (``req_ready``, ``s_axi_bready``,
``s_axi_rready``), which drives that channel's load enable through a few
gates beside its pins (R8), because a registered ready would repeat a
transfer. Inputs also have a minimum delay of zero, so a port register whose
clock comes later than the mean may need a delay cell for hold at FF. All port
figures are estimates until the first routed run.

Clock insertion
~~~~~~~~~~~~~~~

The specification's limits are 350 ps on ``clk`` and 420 ps on ``clk_axi``,
at SS with the 5% OCV, so the check takes the latest arrival with the
constraints' late derate of 1.05 on every cell and net of the tree. The
``clk`` tree runs on M5 to M7 with wide spacing from a central trunk and
uses SLVT buffers (BUFx24 at the root, BUFx16f and BUFx12 below it). With
LVT buffers of the same sizes the tree read 362.7 ps under the derate at the
clock-tree stage, over the limit. Leaf buffers drive about 30 flops, which
keeps the clock-pin slew within the sign-off's limit.

The latest ``clk`` sink of run 56 (revision A, extracted, SS, late derate)
is a bank 1 read register behind the bank's read clock gate:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - ``clk`` to the latest flop, SS, 5% late derate (run 56)
     - ps
     - Total
   * - ``clk`` pin and its wire
     - 8.4
     - 8.4
   * - Root buffer (BUFx24)
     - 30.3
     - 38.7
   * - Trunk buffer (BUFx16f)
     - 56.3
     - 95.0
   * - Branch buffer (BUFx16f)
     - 54.1
     - 149.1
   * - Clock gate (ICGx8DC)
     - 27.4
     - 176.5
   * - Three buffers of the gated tree (BUFx16f, BUFx12, BUFx12)
     - 119.8
     - 296.3
   * - Leaf wire to the clock pin
     - 5.2
     - 301.5
   * - Margin to 350 ps
     -
     - **48.5**

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - ``clk_axi`` to an AXI register, SS
     - ps
     - Total
   * - Input buffer at the ``clk`` pin
     - 30
     - 30
   * - Divider flop, clock to Q
     - 100
     - 130
   * - ``scan_mode`` multiplexer
     - 35
     - 165
   * - Own tree to the AXI slave and registers beside the window, three
       stages
     - 100
     - 265
   * - Delay added to balance with the ``clk`` sinks
     - 70
     - 335
   * - Margin to 420 ps (estimate)
     -
     - **85**

Run 56 read 214.6 ps on ``clk_axi`` under the same derate.

Had the divider been an ordinary ``clk`` sink, ``clk_axi`` would reach
335 + 100 + 35 + 100 = 570 ps, which is the case of R7.

Hold at the macros
~~~~~~~~~~~~~~~~~~

The macro views ask 50 ps of hold on every one of the 2,772 macro inputs
(8 x 266 + 2 x 264 + 74 + 42). The macros are left out of the clock tree
synthesis, and each macro clock pin then gets its own chain of repeaters
(BUFx16f) from a net of the ungated ``clk`` tree: one beside the net's
driver, one about every 100 um and the last beside the pin. For each pin the
flow aims at a lead of 110 ps (at SS) over the mean latency of the flops that
launch into that macro (R11), and picks the net whose chain brings the clock
nearest to it. It times the best few nets by a first guess and makes the
choice twice, the second time with every other chain in place. The lead that
each macro gets is the nearest that the nets it tries give, so it differs
from macro to macro. We meet the hold with this lead rather than with
thousands of delay cells.

The signed-off layout of release 1.2 reaches these leads (run 64, on run 56's
routed database, read from the hand-off views with the flow's extraction;
both revisions alike). The read gain is how far the macro's clock is ahead of the mean
latency of the flops that capture its reads.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Macros, ps
     - Lead at SS
     - Lead at FF
     - Read gain at SS
   * - Eight bank macros, descriptor macro, residue's high half
     - 69.7 to 92.6
     - 44.3 to 62.5
     - 72.7 to 93.7
   * - Residue's low half
     - 150.7
     - 106.0
     - 154.0
   * - Link macro
     - 151.6
     - 103.1
     - 164.1

The least lead, at SS and at FF, is the residue's high half's. At FF the
leads are 0.61 to 0.70 of those at SS. The hold table takes the least lead.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Hold at a macro input, FF
     - ps
     - Total
   * - Macro hold, 50 ps with the 10% derate
     - 55
     - 55
   * - Hold uncertainty
     - 10
     - 65
   * - Clock OCV on the two divergent branches
     - 6
     - **71** required
   * - Lead at FF, the least reached (residue's high half)
     - 44
     - 44
   * - Clock to Q at FF, 43 ps less 5%
     - 41
     - 85
   * - Shortest gate and wire to the pin, 15 ps less 5%
     - 14
     - **99** arrival
   * - Margin (estimate)
     -
     - **28**

Without the lead each input would arrive at about 55 ps and be 16 ps short.
That is one or two HB1xp67 (16 ps at FF) on each input, 2,800 to 5,500 delay
cells, each costing about 34 ps of setup at SS on the write path. With the
lead, HB delay cells go only where a launching flop is faster or closer than
assumed. The lead costs the paths into each macro its own figure, up to
93 ps on the bank macros, which the first row of the bank read path takes,
and 151 and 152 ps on the residue's low half and the link macro. The read
gain gives the paths out of each macro its figure, at least 76 ps on the bank
macros, which the second row of the bank read path takes, and 73 and 154 ps
on the residue's halves. These figures rest on the typical-only macro views
and are estimates.

Repair margins
~~~~~~~~~~~~~~

The last timing repair of the flow runs in the ECO stage, on the flow's own
extraction of the routed wires, and the sign-off times the same layout on an
extraction of its own. The ECO margins must cover the endpoints where the flow
reads more slack than the sign-off does, and nothing more. We measured that
difference endpoint by endpoint on the signed-off run 18, for setup at SS and
hold at FF in the functional mode (the shift mode gave the same hold figures).
Positive values are optimism of the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 12 11 11

   * - Flow minus sign-off slack, ps
     - Endpoints
     - Median
     - 99th percentile
     - Largest
     - Optimistic
   * - Setup, within 50 ps of the worst
     - 238
     - -11.9
     - -6.5
     - -5.4
     - 0
   * - Setup, every endpoint
     - 43,130
     - -4.3
     - +0.8
     - +29.5
     - 686
   * - Hold, within 50 ps of the worst
     - 28,631
     - +0.5
     - +8.0
     - +12.1
     - 25,728
   * - Hold, every endpoint
     - 43,128
     - +0.6
     - +8.8
     - +14.1
     - 36,437

An ECO margin is the 99th percentile of the optimism on the endpoints within
50 ps of the worst, and never less than zero. The sign-off passes at zero
slack, and the clock uncertainty (25 ps for setup, 10 ps for hold) is already
in both analyses, so nothing is added for the check itself.

- Setup: 0 ps. Near the worst the flow is pessimistic by 5.4 to 59.4 ps. The
  686 optimistic endpoints (up to +29.5 ps, on reads of the descriptor macro)
  lie in the aligner, the banks, the egress and the ports into the skid
  buffer, and every one has at least 142 ps of sign-off slack.
- Hold: 8 ps. The scan links, which were the only endpoints that the flow read
  below 15 ps, show at most 5.7 ps of optimism, and the input ports 7.8 ps.
  The 769 endpoints with more than 8 ps (up to 14.1 ps) are 598 macro inputs,
  whose hold comes from the macro clock lead, and 171 bank FIFO entries that
  the aligner feeds across the die. The flow read each of them at 21.8 ps or
  more.

The margins hold while those optimistic groups keep their slack. A layout in
which the flow reads a macro input below 15 ps of hold, or a macro read path
within 30 ps of the worst setup, needs the comparison again (``make spread``
after a sign-off run).

The tree and global-route margins cover the step from estimated to
extracted wires. ``make estimate-spread`` times one routed database on the
placement estimate, on fresh global routes and on the flow's extraction, so
that only the wire model differs. On run 30's final database, estimate minus
extraction for hold at FF, endpoints within 30 ps of the worst:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Global routes against extraction, ps
     - Endpoints
     - Median
     - 90th percentile
     - 99th percentile
   * - Scan inputs
     - 18,188
     - 0.0
     - +1.5
     - +5.6
   * - Flop data inputs
     - 4,184
     - -0.9
     - +1.9
     - +12.0
   * - Macro inputs
     - 277
     - +7.3
     - +10.0
     - +14.1
   * - Ports
     - 24
     - +4.8
     - +5.1
     - +6.1

- Tree: 10 ps on the placement estimate, unchanged. A smaller margin there
  gave more cells at global route (the second build of run 41).
- Global route: 8 ps on flop inputs, the ECO margin, since global routes read
  them within 2 ps of the extraction for nine ends in ten. The ECO repairs
  the rest on the extraction. Macro inputs and ports keep 15 ps, because
  global routes read macro inputs about 7 ps too well.

Floorplan
---------

Regions
~~~~~~~

The outline is 311.31 x 259.74 um (fixed at RTL freeze), with the data flowing
west to east between two macro rows.

.. list-table::
   :header-rows: 1
   :widths: 16 24 40 20

   * - Region
     - Place, um
     - Contents
     - Cells, um² (density)
   * - West column
     - x 0 to 38, full height
     - ingress pins, skid buffer, input register, framing check
     - 750 (8%)
   * - North macro row
     - y 173.6 to 257.6, x 38 to 270
     - residue 0, bank 0 pair, bank 1 pair, descriptor
     - channels only
   * - South macro row
     - y 0 to 84, x 38 to 270
     - residue 1, bank 2 pair, 20 um pin window, bank 3 pair, link
     - channels only
   * - Middle band
     - y 84 to 173.6, x 38 to 270
     - aligner and tail table (west), the four write FIFOs at their
       channels' mouths, free list, head table, request generator, grant
       FIFO and dequeue (east), AXI slave and registers above the window
     - 7,400 (36%)
   * - Bank channels
     - 16 um between the macros of each bank
     - the bank's read register and the macros' input hold buffers
     - 270 each (27% of 1,008)
   * - East column
     - x 270 to 309.1, full height
     - egress OR, mask and registers, descriptor register, egress pins,
       request and grant registers at the north end
     - 450 (4%)

The densities are estimates. The columns are set by the rows' length and run
nearly empty, which leaves room to move logic out of the middle band if it
congests.

Macro rows
~~~~~~~~~~

The macro rows are flush with the top and bottom edges. The two macros of a
bank face each other across their channel, and every macro is turned so that
its ``rd_out`` pins face the middle band. Macros have a 2 um halo on the sides
without pins.

.. list-table::
   :header-rows: 1
   :widths: 26 22 18 34

   * - Macro
     - x (left edge or span), um
     - Orientation
     - Pins face
   * - Residue 0 (north)
     - 38.0 to 71.3
     - R0
     - west, to the west column
   * - Bank 0 west, bank 1 west
     - 73.3, 157.8
     - MY
     - east, into the channel
   * - Bank 0 east, bank 1 east
     - 122.5, 207.0
     - R0
     - west, into the channel
   * - Descriptor
     - 253.3 to 270.0
     - MY
     - east, to the east column
   * - Residue 1 (south)
     - 38.0 to 71.3
     - MX
     - west, to the west column
   * - Bank 2 west, bank 3 west
     - 73.3, 175.8
     - R180
     - east, into the channel
   * - Bank 2 east, bank 3 east
     - 122.5, 225.0
     - MX
     - west, into the channel
   * - Link
     - 261.6 to 270.0
     - R180
     - east, to the east column

- The south row needs 33.25 + 2 + 82.5 + 20 + 82.5 + 2 + 8.36 = 230.6 um of
  the 232 um between the columns, where a bank pair is 2 x 33.25 + 16 =
  82.5 um. The north row needs 221 um and leaves a 13 um gap before the
  descriptor.
- The residue macros sit at the west end so that their data meets the aligner
  within about 60 um. The aligner uses the west end of the middle band and the
  37 um that each residue macro leaves in its row, each half of the merge
  beside its own macro.
- Each channel is 16 um wide, 12 um of rows inside the halos, 1,008 um² in
  all. It holds only the read register, the zero gates, the row OR and the
  input hold buffers (about 270 um², estimate). The write FIFOs sit in the
  middle band at the channel mouths (R9).
- Macros obstruct M1 to M4 only, so buses cross the rows on M5 to M7. Over a
  row only M6 runs horizontally, with 84 / 0.064 = 1,312 tracks, about 1,140
  after the straps. Each row's 512 read bits take 45% of them (R10).
- Address and control pins are at the far end of each macro's pin edge, up
  to 80 um from the middle band. Their wire is in the bank read budget.

Pins
~~~~

Pin counts come from the port list in the Beira-VOQ interface specification.
Pins on the west and east edges are on M4 (horizontal, 0.048 um pitch) and
on the north and south edges on M5 (vertical, 0.048 um pitch), from the
technology LEF.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Interface
     - Pins
     - Revision A
     - Revision B
   * - Ingress
     - 528
     - west
     - west
   * - Egress
     - 585
     - east
     - east
   * - Request and grant
     - 25
     - east, north end
     - north, east end
   * - AXI4-Lite, with ``s_axi_aclk`` and ``s_axi_aresetn``
     - 114
     - south window
     - south window
   * - Clock, reset and test
     - 36
     - south window
     - south window
   * - Total
     - 1,288
     -
     -

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 14 18

   * - Edge
     - Usable length
     - Tracks
     - Pins A
     - Pins B
     - Tracks a pin
   * - West
     - 257.6 um
     - 5,366
     - 528
     - 528
     - 10.2
   * - East
     - 257.6 um
     - 5,366
     - 610
     - 585
     - 8.8 (A)
   * - North
     - 39.1 um, over the east column
     - 814
     - 0
     - 25
     - 32.6
   * - South
     - 20 um, the pin window
     - 416
     - 150
     - 150
     - 2.8

- West and east pins spread over the whole edge in bit order, with the
  control pins at the height of the middle band.
- In revision A the request and grant pins take the top 12 um of the east
  edge. In revision B they move to the north edge above the east column. The
  request and grant registers sit in the north-east corner, within about
  40 um of both.
- The south window is the tightest. Its 150 pins at a spacing of two tracks
  (0.096 um) take 14.4 um of the 20 um and leave the M5 straps their tracks.
  The placer orders the pins inside the window, and ``clk`` lands at
  x = 160.1 um, 4.5 um east of the centre of the south edge in runs 30 and 42
  (168.1 um in run 18), not at the window's west end as first planned. The
  pin order file of the hand-off views is the order of record.

Power grid
~~~~~~~~~~

- M1 rails along the rows, M5 and M6 straps over the cells and across the
  macros, an M7 to M9 mesh, and the block's supply pins on M9.
- The M5 straps cross the macros and connect to their M4 power stripes.
- Signals use M1 to M7 only, and the clock tree M5 to M7.
- First-cut pitches (to be set by the static IR analysis): M5 straps 0.12 um
  wide and M6 straps 0.288 um wide, a VDD and VSS pair every 5.4 um. That
  costs about 7% of the M5 tracks and 13% of the M6 tracks. The M7 straps are
  kept sparse because M7 carries signals.
- Static IR drop must stay within 2% per rail, with the macro powers given
  under Memories. Neither the grid pitch nor the drop has been checked yet.
- The SLVT share is at most 25% of cells. Synthesis maps to RVT, the clock
  tree's buffers are SLVT, and repair may use SLVT within that share.

Hand-off views
--------------

``make views`` writes the views that a top needs to place, time and test the
block, one folder for each revision: ``build/views/a`` from the final
database, and ``build/views/b`` from revision B's once its make rules are
present. It is not part of ``make signoff`` or CI. The Beira-VOQ integration
note describes the views as a top uses them.

======================= ====== ==================================================
File                    Corner Written from
======================= ====== ==================================================
``beira_voq.odb``       all    a copy of the final database
``beira_voq.def``       all    a copy of its DEF
``beira_voq.v``         all    the final netlist, without taps and fillers
``beira_voq.gds``       all    a copy of the GDS of the layout
``beira_voq.lef``       all    ``write_abstract_lef -bloat_occupied_layers``: the
                               pins on M4, M5 and M9, and every layer in use
                               obstructed over the whole die
``beira_voq.pins``      all    every signal pin with its direction, edge, layer
                               and place along the edge, in order
``beira_voq_func.sdc``  SS     ``write_sdc`` in the SS session of the mode
``beira_voq_shift.sdc`` SS     ``write_sdc`` in the SS session of the mode
``beira_voq_ss.lib``    SS     ``write_timing_model`` on the SS SPEF
``beira_voq_ff.lib``    FF     ``write_timing_model`` on the FF SPEF
``beira_voq_ss.spef``   SS     ``extract_parasitics`` with the platform's rules
``beira_voq_ff.spef``   FF     ``extract_parasitics`` with the platform's rules
======================= ====== ==================================================

- Each corner's timing model and SPEF come from a layout session of their own
  with only that corner's libraries loaded, because a session with both
  corners gave the fast model the slow minimum period.
- The constraints are the revision's own file, read with ``BEIRA_MODE``
  naming the mode. ``set_driving_cell`` is held back while it is read, also
  in the files that it sources, so that no driver on ``clk`` is counted into
  the models' arcs. The drivers are applied again before ``write_sdc``,
  because the block was closed with them.
- Each budget on ``clk`` in the SDC names the register that
  ``at_mean_arrival`` chose at SS on the views' own extraction, so the SDC
  needs none of the sign-off command's SDC procedures. The sign-off chooses
  its register per corner on its own extraction, and its port slacks differ
  from the flat timing of the views by up to 25 ps at SS and 10 ps at FF
  (run 23).
- The make target fails when a view is missing or empty, when a signal pin
  has no shape or lies off the die edge, and when the FF model's
  clock-to-output, minimum period or clock insertion is not below the SS
  model's.
- The kit's extraction rules have one RC model, so the two SPEF files hold
  the same nets and differ only in a few resistances at pins.
- The models are for the functional mode. ``scan_en`` and ``scan_mode`` are
  held at 0 and have no arcs, nor do the ports that the logic does not use.
  ``s_axi_aclk`` leaves the block as a clock and has no arc in the models.
- The models' checks and clock-to-output arcs include the block's clock
  tree, which they also give as a clock tree path on ``clk``, so a top must
  be timed with propagated clocks. Their clock-to-output arcs leave out the
  design's 5% derate, which a top must put on the block's cell.
- The abstract has no antenna data.

``make views-timing`` checks the models. For each revision and corner it
times the flat block (netlist, SPEF and functional SDC) and then the models
as the one cell of a top in OpenSTA, with the budgets moved to the ``clk``
pin by the reference register's arrival in the flat timing. It fails when a
port has a path in the flat block and none in the models, or reads more than
5 ps more slack on the models, and it lists every port beside the sign-off
command's port slacks. In run 23 the ``clk`` ports agreed within 3.5 ps, and
the AXI ports read 10 to 26 ps less on the models, because the clock path
that ``s_axi_aclk`` shares with ``clk_axi`` gets no reconvergence credit
once it is cut at the pin.

The hold at FF was reported as +1.3 ps in OpenSTA on the handed-off
netlist, FF SPEF and SDC, against +5.7 ps in the flow and +9.5 ps at sign-off.
Run 23 did not reproduce the +1.3 ps. On run 18's views the same session
read +10.3 ps, as the final stage of run 18 did (+5.7 ps was the final
stage's figure in runs 12 to 15). Term by term the worst sign-off path
differs only in its wire delays, and with the sign-off's SPEF in its place
the session read the sign-off's +9.5 ps. The 0.7 ps is therefore the
extraction, which the sign-off runs with its own settings. A session on the
same views without the port drivers read +2.3 ps on an input, the nearest
reading to the reported one, and a session with SS and FF loaded as two
corners read -58.2 ps on the AXI inputs at FF. A top must time the block one
corner at a time and with the drivers of the SDC or its own.

Revision B
----------

Revision B is a script on revision A's routed database. It moves the 25
request and grant pins to the north edge above the east column and meets
445 ps on them and on the ingress inputs. Clock-tree cells, macros, the
outline and every other pin stay where they are, and at most 4% of the
standard-cell instances (about 3,000 of revision A's 74,926) may be added,
resized, Vt-swapped or moved.

- Revision A already places the request and grant logic in the north-east
  corner, within about 40 um of both pin sites. The change is pins, their
  buffers and some sizing, a few hundred instances at most (estimate).
- The ingress inputs need no change. They meet their first flop with no logic
  in front, which leaves 290 ps of slack at 445 ps (estimate).
- The tightest revision B path is ``req_ready`` into the request register's
  load enable, with about 111 ps of slack (estimate).
- Revision B must prove equivalent to the same RTL and sign off under its own
  configuration (``signoff/beira_voq_revb.toml``) with its own limits.

The estimates above were written before revision B was built. Run 30
measured them at sign-off:

- The ECO moved 25 cells, the buffers of the 25 pins, and added, resized
  or swapped none (0.03% of 74,926).
- The ingress inputs lost 91 ps each to the tighter budget and nothing
  else: ``in_data`` reads +73.2 ps and ``in_valid`` +68.3 ps at SS.
- The tightest revision B path is ``gnt_voq[2]`` into the dequeue's grant
  register, +30.9 ps at SS: its input buffer, an HB1xp67, now drives the
  wire from the north pin with a 231 ps edge. ``req_ready`` reads
  +119.9 ps.

Release 1.1 places each port's first or last cell next to its pin. Run 45
measured revision B on that layout at sign-off:

- The ECO moved 25 cells, the buffers of the 25 pins, and added, resized
  or swapped none (0.04% of 68,487).
- The tightest revision B path is ``in_valid`` into the skid buffer's clock
  gate enable, +39.8 ps at SS; ``in_data`` reads +70.6 ps and the request
  and grant inputs +52.2 ps at least (run 47's port tables in the Beira-VOQ
  integration note, section Timing).

Spare cells
-----------

The layout holds clusters of spare cells, so that a logic change found after
the base layers are frozen can be made in the metal layers alone. A fix
synthesizes the changed RTL, maps the new logic onto free spares near its
fan-in and rewires them. No cell is added, removed, moved or resized.

================= ==========================================================
Item              Layout
================= ==========================================================
Cluster           two NAND2x1, two NOR2x1, two INVx1, one AOI22x1, one
                  OAI22x1, one XOR2x1 and one BUFx2, all RVT; two SDFHx1
                  (LVT, like every flop); one TIELOx1
Count             about 60 clusters of 13 cells, about 800 cells
Reach             no standard cell outside the bank channels farther than
                  40 um (Manhattan) from a cluster
Unit clusters     six among the AXI registers and one at the response pins,
                  on ``clk_axi``; four among the request generator's
                  registers and four among the ingress framing's, on ``clk``
Logic inputs      tied low by the cluster's tie cell, outputs open
Flops             clock pin on the root of the domain around them before the
                  tree is built, D tied low, scan enable on ``scan_en``, in
                  the chains
Repairs           gates and tie cells are don't-touch; the flops are not,
                  and the don't-use list keeps them from resizing
Response ports    bit 0 of ``s_axi_bresp`` and ``s_axi_rresp``, which the
                  RTL ties low, has a BUFx2 beside its pin, fed by a tie
                  cell of its own, don't-touch
================= ==========================================================

- The mix covers what a register fix needs: a decode is a tree of NAND2 and
  NOR2, a load or hold multiplexer with a clear is an AOI22 or OAI22, a
  compare an XOR2, and the INVx1 turns the SDFH's inverted output or an
  active-low term round. The BUFx2 drives a longer wire. Two flops a cluster
  give a fix a new register on either clock within reach.
- The count follows from the reach. A point of a square of side 40 um is at
  most 40 um from its centre in Manhattan distance, so a grid of 40 um squares
  over the 311 x 260 um die covers it with at most 56 clusters, fewer where
  macros fill a square. The script places one cluster at the centre of the
  logic in each square that holds logic, after the unit clusters, then one
  more at the farthest logic until every cell is within reach.
- The clusters are placed after global placement, where the logic is, by
  query over the rows. Rows inside the four bank channels are left out,
  since those hold the banks' input and hold buffers, and their 2,900 or so
  cells are not counted in the reach. Cells that global placement left over a
  macro count from the nearest row.
- A cover cluster's flops take the clock of most flops within 40 um of it.
  With their clock pins on the root before the tree is built, the tree
  builder hangs them on leaves like any other sink, so a fix that uses them
  changes no clock cell, place or sink. Don't-touch sinks would stop the
  tree builder.
- The spare flops join the chains like any other flop, and the chains stay
  balanced to within one flop. In capture they load 0. With ``scan_en`` low a
  spare flop reaches only the next flop's scan input, so equivalence,
  structure and crossings need no entries for them.
- A tie cell drives 23 inputs (21 gate inputs and two D pins). Its net is
  don't-touch, so no repair buffers it.
- Bit 0 of each response port is constant. Its buffer stands beside the
  pin, so a fix rewires only the buffer's input and the port net stays a
  stub of about 1 um, which the hand-off models need. Bit 1 is driven by its
  response flop through a port buffer.
- Cell figures give the spare cells on a line of their own. The first full
  build (run 48) placed 60 clusters (15 of units, 45 on the cover), 780 cells with
  105.0 um2 of cell area, and no cell farther than 39.6 um from a cluster.

Register responses
------------------

The register block answers an unmapped word with SLVERR (Beira-VOQ interface
specification, section Responses).

- Two word decodes, one of the read word and one of the write word, each
  against the eleven mapped words.
- Two response flops on ``clk_axi`` with the register block's reset, one for
  each channel. Each loads with its valid and is zero while its valid is
  low, and drives bit 1 of its response port. Bit 0 of both ports is tied
  low.
- The response flops are ordinary sinks of the ``clk_axi`` tree and sit in
  the scan chains.

Test
----

- Full mux-D scan with the SDFH scan flops, in 16 chains balanced to within
  one flop. About 20,190 flops are in chains, some 1,262 a chain, which is
  12.6 us a load at the 100 MHz shift clock (estimate).
- The two reset synchronizers and the divider (five flops) are the only
  flops outside the chains. A synchronous reset acts on the D input, which
  the scan multiplexer bypasses in shift, so a reset does not disturb a shift.
- Chains are stitched by location after global placement, and the layout
  flow lists their order.
- No chain passes between the ``clk`` and ``clk_axi`` trees without a lockup
  latch, because the two trees have different insertion delays in shift.
- ``scan_en`` has its own buffer tree to about 20,200 scan enables and about
  170 clock-gate test enables, timed in shift.
- Each ``scan_out`` is driven by its chain's last flop through an output
  buffer. In functional mode it follows that flop and carries no meaning.
- Clock gates (ICGx* cells behind ``beira_voq_clock_gate``, test enable on
  ``scan_en``) sit on each tail-table and head-table entry, the wide I1 to I3
  registers, each bank's read register and write FIFO entries, the descriptor
  register and the egress register. A gated register is written in every
  cycle in which its gate's enable is high.

Protocol models
---------------

The credit protocol and the enqueue and dequeue pipeline are model-checked
before their RTL is written. The models, what they leave out and the
decisions they force are in the Beira-VOQ protocol models, and those
decisions are part of this specification.

RTL freeze
----------

The RTL was frozen at commit d25c435, with ``NUM_VOQ`` at 48. Three changes
have come since, each with its reason: reads of the queue tables past the
last queue return zero (bf414ea), the register block answers unmapped words
with SLVERR (dce8ae9, see Register responses), and a cell's credit window
slot is freed as its last bank read is issued (e848616). None changed the
outline. The freeze fixes it:

=============== ==============================================
Die             311.31 x 259.74 um, 80,860 um² (1.199 : 1)
Core            inset 0.216 um west and east, 0.27 um north and south
Utilization     46% at the floorplan, macros counted
=============== ==============================================

The die comes from the formulas under Sizes with the cell area of the
frozen RTL's synthesis after the scan swap. The targets check
of the flow compares every later layout with it (``FROZEN_DIE`` in the
Makefile). From now on an RTL change needs a reason from a report, a review
or a failing test, and revision B is a script on the routed database of
revision A.
