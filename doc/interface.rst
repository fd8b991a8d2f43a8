Beira-VOQ interface specification
=================================

Beira-VOQ takes whole packets from one 400G port group on a 512-bit
valid/ready stream, packs each virtual output queue (VOQ) into a linked list
of 256-byte cells, asks the fabric scheduler for credit, and sends a cell as
four 512-bit beats when the scheduler grants it. This note gives what is seen
at the ports and registers, fully enough to build a testbench from. The
internal structure is in the Beira-VOQ specification.

``NUM_VOQ`` is the number of queues, a parameter between 48 and 64. Queues are
numbered 0 to ``NUM_VOQ`` - 1. The block holds 256 cells of 256 bytes.

Conventions
-----------

- All ports except the AXI4-Lite channels are sampled and driven on the rising
  edge of ``clk``. The AXI4-Lite channels are sampled and driven on the rising
  edge of ``s_axi_aclk``, which the block drives.
- A transfer on a valid/ready pair happens at a rising edge at which both are
  high. Edge n+1 is the rising edge that follows edge n.
- "The cycle after edge n" is the clock period that edge n starts.
- Bytes are numbered from zero. Byte k of a 512-bit beat is bits
  ``8k+7`` to ``8k``.
- Every output is driven from a flop. When an output's valid is low, the data
  outputs of that channel are zero. ``scan_out`` is the exception: in
  functional mode it follows the last flop of its chain.

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
clk            in    1      Core clock, 1.125 GHz (889 ps)
rst_n          in    1      Core reset, active low, asynchronous to ``clk``
scan_mode      in    1      0 in functional mode, 1 in scan shift
scan_en        in    1      Scan enable; 0 in functional mode
scan_in        in    16     Scan chain inputs, one per chain
scan_out       out   16     Scan chain outputs, unused in functional mode
============== ===== ====== ==================================================

Ingress
~~~~~~~

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
in_valid       in    1      A beat is offered
in_ready       out   1      The block takes the beat at this edge
in_data        in    512    Beat data, byte 0 in bits 7 to 0
in_sop         in    1      First beat of a packet
in_eop         in    1      Last beat of a packet
in_empty       in    6      Unused bytes at the top of a last beat (0 to 63)
in_voq         in    6      Queue of the packet, read at the first beat
============== ===== ====== ==================================================

Egress
~~~~~~

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
eg_valid       out   1      A cell beat is on ``eg_data``
eg_first       out   1      Beat 0 of a cell
eg_last        out   1      Beat 3 of a cell
eg_voq         out   6      Queue of the cell, held for its four beats
eg_desc        out   64     Cell descriptor, held for its four beats
eg_data        out   512    Cell bytes 64b to 64b+63 in beat b
============== ===== ====== ==================================================

The egress has no ready. A grant is the credit for one cell, and the receiver
must take every beat.

Credit request and grant
~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ====== ==================================================
Port           Dir   Width  Description
============== ===== ====== ==================================================
req_valid      out   1      A credit request is offered
req_ready      in    1      The scheduler takes the request at this edge
req_data       out   16     Request, see below
gnt_valid      in    1      A grant for one cell
gnt_voq        in    6      Queue of the grant
============== ===== ====== ==================================================

AXI4-Lite
~~~~~~~~~

All AXI4-Lite ports are on ``s_axi_aclk``, which the block drives. The address
is 12 bits and the data 32 bits. ``s_axi_awprot`` and ``s_axi_arprot`` are
ignored.

================ ===== ====== ================================================
Port             Dir   Width  Description
================ ===== ====== ================================================
s_axi_aclk       out   1      AXI clock, ``clk`` divided by two
s_axi_aresetn    in    1      AXI reset, active low, asynchronous
s_axi_awvalid    in    1      Write address valid
s_axi_awready    out   1      Write address ready
s_axi_awaddr     in    12     Write address
s_axi_awprot     in    3      Ignored
s_axi_wvalid     in    1      Write data valid
s_axi_wready     out   1      Write data ready
s_axi_wdata      in    32     Write data
s_axi_wstrb      in    4      Byte enables
s_axi_bvalid     out   1      Write response valid
s_axi_bready     in    1      Write response ready
s_axi_bresp      out   2      Write response, see Responses
s_axi_arvalid    in    1      Read address valid
s_axi_arready    out   1      Read address ready
s_axi_araddr     in    12     Read address
s_axi_arprot     in    3      Ignored
s_axi_rvalid     out   1      Read data valid
s_axi_rready     in    1      Read data ready
s_axi_rdata      out   32     Read data
s_axi_rresp      out   2      Read response, see Responses
================ ===== ====== ================================================

Ingress stream
--------------

A packet is two or more beats. Its first beat has ``in_sop`` high and carries
the queue in ``in_voq``. Its last beat has ``in_eop`` high and carries
64 - ``in_empty`` bytes in bytes 0 upwards. Every other beat carries 64 bytes.
``in_voq`` is read only at a first beat and ``in_empty`` only at a last beat.
The source may drop ``in_valid`` between any two beats, also inside a packet.

The block appends the bytes of each packet to its queue's byte stream, in the
order in which the beats are taken. The stream is cut into cells of 256 bytes:
cell byte i is byte i mod 64 of beat i / 64. A cell holds the end of one
packet and the start of the next without a gap, so packets are not aligned to
cells or beats.

The block takes one beat in every cycle while it has room. ``in_ready`` falls
only when the pipeline is stopped (the cell store is full for a moment or no
free cell is left) or for one cycle to let a close in (see Closes).

Framing errors
~~~~~~~~~~~~~~

A broken stream never changes another queue. Each error is counted once in
its register.

============================== ================================ ==============
Case                           Outcome                          Counter
============================== ================================ ==============
First beat with ``in_voq`` at  The whole packet is dropped, up  ERR_BAD_VOQ
or above ``NUM_VOQ``, also a   to its last beat or the next
one-beat packet                first beat
One-beat packet: ``in_sop``    The beat is dropped              ERR_SHORT
and ``in_eop`` together, or a
first beat followed directly
by another first beat
First beat while a packet of   The open packet ends at its last ERR_TRUNCATED
two or more beats is open      taken byte, and its end slot has
                               the truncated bit. The new
                               packet is taken normally
Beat without ``in_sop`` while  The beat is dropped              ERR_STRAY
no packet is open
============================== ================================ ==============

A dropped packet or beat still passes ``in_ready`` like any other beat. With
``NUM_VOQ`` = 64 every tag is valid, so ERR_BAD_VOQ stays zero.

Closes
~~~~~~

A queue whose packet ended in the middle of a cell would keep those bytes
until more traffic arrives. The block therefore closes an idle queue. A close
ends the queue's open cell with the bytes it has, sets the descriptor's closed
bit, and starts the queue's next byte at byte 0 of a new cell.

A queue is closed when all of these hold:

- its packet has ended, with a last beat or cut short by another first beat,
  and none of its beats is still inside the block's ingress pipeline,
- its open cell holds at least one byte,
- no beat of it has been taken for at least CLOSE_AGE cycles.

A close enters only between packets of the stream, that is, after a last beat
and before the next first beat, whatever queue they belong to. A close can
hold ``in_ready`` low for one cycle, and whether it does is not specified. The
close happens no earlier than CLOSE_AGE cycles after the queue's last taken
beat and, while the stream stays between packets, no later than
2 x CLOSE_AGE + 16 cycles after it. The upper bound holds while the pipeline
runs, and the cycles in which it is stopped are added to it.

A close and a first beat of the same queue can meet, and the edges at which
beats are taken decide which one wins. Two edges of the queue are used: L, the
edge that took its last beat, and P, the edge that ended its packet. P is L
for a packet that ended with a last beat, and the edge of the cutting first
beat for a packet that was cut short. The close enters the pipeline at an edge
C. A first beat of the queue taken before C wins. The close is then cancelled
and the packet continues the open cell. A first beat taken at C or later follows
the close and starts at byte 0 of a new cell.

C is never earlier than L + CLOSE_AGE + 5, with a CLOSE_AGE of 0 counted as 1.
It is also never earlier than two edges after the queue's last beat has left
the pipeline. That beat leaves at the fourth edge after P at which the
pipeline is not stopped, or at the third if its packet was cut short. Without
a stop, C is therefore no earlier than P + 6 after a last beat and P + 5 after
a cut. A stop that holds the last beat inside the pipeline holds the close as
well, so a first beat of the queue taken during such a stop always wins.

With CLOSE_AGE at 0 or 1, the pipeline running, ``in_ready`` high at edge
L + 1 and no other queue due for a close at the same time, C is exact. It is the
first edge at or after the larger of L + 6 and P + 5 such that the stream was
between packets after edge C - 2. For a larger CLOSE_AGE the queue ages in
steps of CLOSE_AGE on a timer whose phase the ports do not show, so under the
same conditions C lies between L + CLOSE_AGE + 5 and L + 2 x CLOSE_AGE + 4,
and no earlier than the pipeline bound above. Closes enter one at a time,
lowest queue first, so the close of another queue that falls due at the same
time can delay C.

Cells and descriptors
---------------------

A cell ends when it is full (256 bytes) or closed. Only ended cells are
requested and sent. Each cell goes out as four beats on consecutive cycles,
with ``eg_first`` on beat 0 and ``eg_last`` on beat 3. Bytes at or past the
cell's byte count are zero on ``eg_data``. The cells of one queue leave in the
order of their bytes.

The descriptor ``eg_desc`` is the same on all four beats.

========= ==================================================================
Bits      Field
========= ==================================================================
8:0       Byte count of the cell, 1 to 256
9         Closed: the cell was ended by a close
15:10     Zero
27:16     End slot 0
39:28     End slot 1
51:40     End slot 2
63:52     End slot 3
========= ==================================================================

An end slot marks a packet end inside the cell. Slots are filled from slot 0
in byte order, and unused slots are zero. With two-beat packets of at least 65
bytes no cell holds more than four packet ends.

========= ==================================================================
Slot bits Field
========= ==================================================================
11        Valid
10        Truncated: the packet was ended by a framing error
9:8       Zero
7:0       Cell byte index of the packet's last byte
========= ==================================================================

Credit requests and grants
--------------------------

A cell is committed when it has ended and all its bytes, its descriptor and
its link are in memory. A start or middle beat waits in the input register
until the next beat is offered, so a cell that it completes is committed only
after that beat is taken. The block counts, per queue, the committed cells
that it has not yet requested. It sends a request for a queue when that count
reaches REQ_THRESHOLD, or when its oldest waiting cell has waited for
REQ_AGE cycles (the aged bit), and picks between ready queues in round-robin
order. The age is kept once per queue. It starts at the commit that makes the
count non-zero and starts again at every request that leaves cells behind,
so an aged request is never sent before the oldest cell it carries has waited
REQ_AGE cycles. A queue becomes
aged no later than 2 x REQ_AGE + 16 cycles after the later of those two
events.

The block never has more than 16 cells requested and not yet read out of the
banks, over all queues (the credit window). A cell leaves the window at its
last bank read, which is the edge that samples its ``eg_first``. A request
asks for as many cells as the queue has waiting and the window allows, at
most 16. The count and the aged bit are taken when the request is formed,
which can be while the request before it waits for ``req_ready``.

======== ===================================================================
Bits     Field
======== ===================================================================
5:0      Queue
10:6     Cell count, 1 to 16
11       Aged: sent because of REQ_AGE while fewer than REQ_THRESHOLD cells
         were waiting
15:12    Zero
======== ===================================================================

``req_valid`` stays high until ``req_ready`` takes the request. ``req_data``
holds still while ``req_valid`` is high and ``req_ready`` low, and is zero
while ``req_valid`` is low. A request is sent once.

A grant gives credit for one cell of ``gnt_voq``. The block sends that
queue's oldest unsent cell. Grants are served in the order in which they
arrive, and a grant may come in every cycle. A grant for a queue that has no
requested and ungranted cell, or a tag at or above ``NUM_VOQ``, is dropped
and counted in GRANT_DROPS. Because of the credit window a grant that was
requested is never dropped.

With no cell waiting or being sent, a grant sampled at edge n gives
``eg_first`` at edge n+5. Under continuous grants, cells leave back to back
with no idle cycle between them.

Registers
---------

Registers are 32 bits wide at byte addresses. Address bits 1:0 are ignored.
Unused bits read as zero. Writes honour ``s_axi_wstrb``. Reads of unmapped
addresses return zero, and writes to read-only or unmapped addresses are
ignored. Unmapped addresses are answered with SLVERR, as given under
Responses below.

======= ============== ====== ============ ===================================
Address Name           Access Reset        Contents
======= ============== ====== ============ ===================================
0x000   ID             RO     see text     Block identifier and version
0x004   CONFIG         RO     see text     ``NUM_VOQ`` in 7:0, 256 in 24:16
0x010   CLOSE_AGE      RW     1024         15:0, cycles of ``clk``
0x014   REQ_THRESHOLD  RW     4            4:0, cells
0x018   REQ_AGE        RW     256          15:0, cycles of ``clk``
0x020   ERR_BAD_VOQ    RO     0            15:0, count
0x024   ERR_SHORT      RO     0            15:0, count
0x028   ERR_TRUNCATED  RO     0            15:0, count
0x02C   ERR_STRAY      RO     0            15:0, count
0x030   GRANT_DROPS    RO     0            15:0, count
0x034   FREE_CELLS     RO     256          8:0, cells not in use
======= ============== ====== ============ ===================================

- ID reads 0x4256_0002. Bits 31:16 identify the block and bits 15:0 give
  the version.
- A value of 0 in CLOSE_AGE or REQ_AGE acts as 1. REQ_THRESHOLD values 0 and
  above 16 act as 1 and 16. A new CLOSE_AGE or REQ_AGE applies at once, also
  to queues already waiting.
- The five counters saturate at 0xFFFF. They are cleared by the core reset
  only.
- A read samples the counters and FREE_CELLS at a ``clk`` edge that coincides
  with an ``s_axi_aclk`` edge. An event in the ``clk`` cycle that ends at that
  edge may or may not be included. A framing error is counted when the
  ingress pipeline handles its beat, which a stop delays.
- FREE_CELLS counts the cells that no queue holds. A queue that has taken a
  packet that was not dropped holds one open cell, so once such a packet has
  been taken FREE_CELLS does not return to 256 before a core reset.

The AXI4-Lite slave takes one write and one read at a time. Write address and
write data may come in either order or together. Reads and writes proceed
independently.

Responses
~~~~~~~~~

Software gets a bus error for a wrong register address. The eleven addresses
of the table above are the mapped words. Every other word of the 4 KB space
is unmapped.

=================================== ============
Access                              Response
=================================== ============
Read of a mapped word               OKAY (0)
Write of a RW word                  OKAY (0)
Write of a RO word (ignored)        OKAY (0)
Read of an unmapped word (zero)     SLVERR (2)
Write of an unmapped word (ignored) SLVERR (2)
=================================== ============

- The address is decoded as for the data: bits 11:2 give the word, and bits
  1:0 and ``s_axi_awprot`` or ``s_axi_arprot`` are ignored. The write strobes
  do not change the response.
- ``s_axi_rresp`` is valid with ``s_axi_rvalid`` and ``s_axi_rdata``. It
  changes at the same edges as they do, holds while ``s_axi_rvalid`` is high
  and ``s_axi_rready`` low, and is 0 whenever ``s_axi_rvalid`` is low.
- ``s_axi_bresp`` is valid with ``s_axi_bvalid``. It changes at the same
  edges, holds while ``s_axi_bvalid`` is high and ``s_axi_bready`` low, and
  is 0 whenever ``s_axi_bvalid`` is low. It is decided by the AW address
  alone.
- A read and a write can complete in the same cycle, and each response is
  decided by its own address. A read of an unmapped word that completes with
  a write of a mapped one answers SLVERR on R and OKAY on B, and the other way
  round. The data that the read returns is given in Where requests meet.
- Bit 0 of both responses is always 0, so only SLVERR and OKAY are sent.
- In reset both responses are 0 from E3 on, as are ``s_axi_rvalid`` and
  ``s_axi_bvalid``. A transfer abandoned by the AXI reset gets no response.
  A transfer offered at R3 is taken then (Resets) and answered as above. The
  core reset does not change the responses.

Where requests meet
-------------------

=================================== =========================================
Case                                Outcome
=================================== =========================================
An AXI read and write of one        If AR is taken at or before the edge
register                            that takes the later of AW and W, the
                                    read returns the value from before the
                                    write. If AR is taken later, it returns
                                    the value written.
A hardware update and a software    Cannot happen: software writes only the
write of one register               three RW registers, hardware only the
                                    counters and FREE_CELLS.
Residue read and write of one       The write waits one cycle. The read takes
queue's residue in one cycle        the waiting data, so the bytes are
                                    unchanged. Not visible at the ports.
Bank read and write in one cycle    The read wins and the write waits in the
                                    bank's write queue. Not visible, except
                                    as a rare ``in_ready`` stall.
A grant and a commit of one queue   Both take effect. The commit adds an
in one cycle                        unrequested cell, the grant uses a
                                    requested one.
A grant sampled at the edge that    The grant counts against that request,
takes a request for the same queue  so it is not dropped.
A close and a first beat of one     The first beat wins if it is taken
queue                               before the edge at which the close
                                    enters, and the close wins otherwise, as
                                    in Closes.
=================================== =========================================

Resets
------

Each reset pin is synchronized in its own domain by two flops. A reset takes
effect on clock edges of its domain, so it never changes a flop between
edges. Let E0 be the first rising edge of the domain's clock that samples the
pin low, and R0 the first that samples it high again.

- The port flops (``in_ready`` for the core, ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` for AXI) are cleared at E2 and stay
  low until R2.
- The rest of the domain is cleared at E3 and runs again from R3. Every
  output is at its reset value after E3, and a transfer taken at or before E2
  is lost.
- So no port takes a transfer while the logic behind it is in reset. Every
  port's ready is high at R3, so a transfer offered then is taken at R3.

Both pins must be low from power-up, before the first rising edge of ``clk``.
After that each reset may be applied alone or with the other, and either may
be released first. A reset's length is the number of rising edges of its
domain's clock that sample the pin low, E0 up to the edge before R0. The
minimum lengths below hold in every one of these cases, power-up included.

================= ============================ ==========================
Pin               Minimum length               Set by
================= ============================ ==========================
``rst_n``         6 cycles of ``clk``          the core at power-up
``s_axi_aresetn`` 4 cycles of ``s_axi_aclk``   the pin held until E3
                  (8 of ``clk``)
================= ============================ ==========================

Each pin is held low until its domain has been cleared at E3, which takes four
edges. From power-up a domain needs at least two, because its port flops run
again from R2 and must not do so before E3 has cleared the logic behind them.

The core needs more at power-up. Its close and request timers compare against
CLOSE_AGE and REQ_AGE, which the AXI register file clears at its E3. Counting
the core's E0 as ``clk`` edge 0, that is edge 6 or 7, depending on the phase of
the divider. The request timer copies REQ_AGE into a register of its own one
edge before it compares, so the core logic must not run before edge 9, which
puts R0 of ``rst_n`` at edge 6 or later. With one edge less, four-state
simulation of the netlist leaves ``req_valid`` unknown until the next core
reset in one of the two phases. In silicon the timers would settle through their own compares
within one period of the registers, but the state after the reset would not be
defined.

A pin that is driven without regard to its clock must be held one cycle
longer than its minimum, because the edges at which it falls and rises may
each sample it either way.

``s_axi_aclk`` runs whenever ``clk`` runs, also during either reset, so an AXI
master sees clock edges while it is reset. It is ``clk`` divided by two, so
both of its edges follow rising edges of ``clk``. Which rising edges of
``clk`` it rises on is not defined.

Core reset alone (``rst_n``):

- Every queue is emptied and every cell freed. Packets and cells in flight are
  lost, and the counters return to zero.
- ``in_ready``, ``req_valid`` and ``eg_valid`` are low. Grants are dropped and
  not counted.
- After the reset, the ingress drops beats as stray (and counts them) up to
  the next first beat.
- The AXI4-Lite port keeps working. Reads see the core's counters and
  FREE_CELLS as they are.

AXI reset alone (``s_axi_aresetn``):

- The registers return to their reset values and any transfer in progress is
  abandoned. No response is sent for it.
- The core keeps working and uses the reset values from E3 on.

Both together act as each alone.

Test mode
---------

In scan shift, ``scan_mode`` is 1 and ``scan_en`` is 1, ``clk`` runs at
100 MHz, and ``clk`` clocks every flop, including the AXI domain. There are 16
chains from ``scan_in[k]`` to ``scan_out[k]``, balanced to within one flop.
The reset synchronizers and the clock divider are not in a chain. Chain order
follows the layout and is listed by the layout flow. In functional mode
``scan_mode`` and ``scan_en`` must be 0.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. The AXI
ports are timed against ``s_axi_aclk`` at its pin.

=============================== ================== ==================
Ports                           Revision A         Revision B
=============================== ================== ==================
in_* inputs                     356 ps (40%)       445 ps (50%)
in_ready output                 400 ps             400 ps
eg_* outputs                    400 ps             400 ps
req_*, gnt_* inputs and outputs 356 ps, east edge  445 ps, north edge
s_axi_* inputs and outputs      900 ps             900 ps
Every port in scan shift        40% of 10 ns       40% of 10 ns
=============================== ================== ==================

Throughput figures
------------------

The testbench's sustained workload prints four figures. It sets CLOSE_AGE to
4096, REQ_THRESHOLD to 4 and REQ_AGE to 256, and holds ``req_ready`` high.
Its source sends packets of 2 to 10 beats (65 to 640 bytes) to queues 0 to
``NUM_VOQ`` - 1, with the queue, the beat count and the bytes of the last beat
(1 to 64) drawn uniformly, and no gap inside a packet. The run has three
phases:

- 1,200 cycles of light traffic, with a gap of 1 to 24 idle cycles before 60%
  of the packets and grants as below,
- 600 cycles of packets back to back with no grant, which fill the queues,
- 5,000 cycles of packets back to back with grants as below, after which the
  source stops.

The scheduler grants one requested and ungranted cell at every edge, taking
the queues in round-robin order. A request's first grant is sampled at the
edge that transfers the request (a round trip of zero edges) unless cells of
other queues are still ungranted. The first three figures are measured over
the third phase, and ``grant_latency_max_cycles`` over the whole run.

- ``conflict_stall_pct``: cycles with ``in_valid`` high and ``in_ready`` low,
  as a percentage of cycles with ``in_valid`` high. It counts every stall, so
  it bounds the stalls caused by bank conflicts from above.
- ``ingress_rate_pct``: beats taken, as a percentage of cycles with
  ``in_valid`` high.
- ``egress_rate_pct``: cycles with ``eg_valid`` high, as a percentage of the
  cycles in which at least one granted cell had not yet been sent completely.
- ``grant_latency_max_cycles``: the largest number of edges from a grant to
  its cell's ``eg_first``, over the grants that arrive while no granted cell
  is waiting or being sent.
