Beira-VOQ design review
=======================

The plan was reviewed against the requirements before design work began, and
a second set of cases was read against it later. Each row is a failing case
that was worked through on the plan, the fix that the specification now
carries, and the testbench run or flow run that must show it. Bench runs are
named by their ``+test=`` argument. Rows marked "own" were found while the
specification, the models and the RTL were written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - Two 65-byte packets back to back on one queue. The second start beat
       reads the tail entry and residue in I1 two cycles before the first
       packet's end beat writes them in I3, so it merges a stale byte 0,
       rewrites beat 0 of the cell and loses the first end slot. A close
       followed at once by a packet of the same queue sends the closed bytes
       twice.
     - A start beat or close takes the whole running state (cell, beat index,
       offset, open flag, end slots, residue) from a beat or close of the same
       queue in I2 or I3, or from the deferred residue write slot.
     - bench ``same_queue``; pipeline model
   * - R2
     - high
     - A 256-byte packet fills cell C exactly and the queue idles. C is sent,
       the head takes ``link[C]``, which was never written, and C is reused by
       another queue whose lists then join.
     - Eager allocation: a cell that fills or closes gets its successor and
       its link at once, and is requested only once its beats, descriptor and
       link are in memory. The byte count moves to the descriptor.
     - bench ``cell_boundary``; ownership in both models
   * - R3
     - high
     - One 257-byte packet, then idle. One byte waits in the residue with no
       open cell, so no close ever fires and the packet's end never leaves.
     - Every queue in use holds an open cell, and the close age runs while
       the open cell or the residue holds data.
     - bench ``close_age``; drain check at the end of every run
   * - R4
     - medium
     - Continuous grants. A bank read register whose gate opens only in the
       read cycle keeps its beat, and the egress OR merges two beats.
     - The read register's gate opens in the read cycle and the cycle after,
       which loads zero.
     - egress data check of bench ``workload``
   * - R5
     - high
     - A 200-byte packet whose source pauses after the first beat for longer
       than the close age. The close pads the cell with zeros and the receiver
       cannot tell padding from data.
     - A close happens only at a packet boundary, and the descriptor carries
       the cell's byte count.
     - bench ``pause_and_full``
   * - R6
     - high
     - Both resets low, then ``s_axi_aresetn`` released alone. The divider,
       held while both resets are low, stops ``clk_axi``, so the AXI side
       never leaves reset.
     - Superseded by S4: the divider has no reset at all.
     - bench ``reset_release``
   * - R7
     - medium
     - The divider balanced as an ordinary ``clk`` sink puts ``clk_axi`` at
       460 to 550 ps of insertion against 420.
     - The divider sits by the ``clk`` pin and is clocked from the trunk's
       root, outside the balancing.
     - insertion script ``flow/insertion.tcl``: in run 30, ``clk_axi``
       204.9 ps and ``clk`` 320.2 ps at SS on the extracted final database of
       both revisions; in release 1.1 (runs 42 and 45), 209.4 ps and
       332.1 ps
   * - R8
     - high
     - ``s_axi_rready`` high with ``rvalid``. With every input registered,
       ``rvalid`` stays high one more cycle and the master takes a second
       response. The B channel and the request port fail alike.
     - ``req_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive their load
       enables through a few gates.
     - bench ``ready_toggle``
   * - R9
     - high
     - A three-entry write FIFO and a read register do not fit in a 16 um
       bank channel.
     - Only the read register and hold buffers stay in the channel. The FIFOs
       sit in the middle band at the channel mouths.
     - channel keep-out check of ``flow/check_floorplan.tcl`` (each channel
       holds its 513 read register cells alone, runs 30 and 42). The read registers'
       long output wires broke the slew limit at 27 pins in run 12, which the
       ECO stage mends (run 14)
   * - R10
     - medium
     - Banks 0 and 1 sending 1,024 read bits east over one macro row overflow
       its M6 tracks.
     - Bank 0's read data is ORed into bank 1's at bank 1's slice, and bank
       2's into bank 3's.
     - global-route congestion map of run 30, and of run 42 in release 1.1
       (doc/images/congestion.png): no overflow. The gcell edges over the capacity less its 30%
       adjustment gather along the middle band's edges beside the macro
       rows and between x 200 and 240 um, where the read data meets; all of
       them still have free tracks
   * - R11
     - medium
     - The size estimate left out macro-input hold buffers, scan-shift hold,
       port buffers, trees and the FIFOs' third entry.
     - Macro clocks arrive about 50 ps early, HB cells are allowed, and
       ``NUM_VOQ`` is set from the first synthesis.
     - run 01
   * - S1
     - high
     - Queue A's start beat leaves 40 bytes as running residue and
       ``in_valid`` then drops for five cycles. Queue B's close enters I1 in
       that gap and takes over the running state. A's end beat then lands in
       B's cell and A's 40 bytes are lost.
     - A close enters only between packets of the stream and holds a waiting
       start beat for a cycle. The close's residue read is part of the residue
       macro's schedule.
     - bench ``pause_and_full``; pipeline model (counterexample with the rule off)
   * - S2
     - high
     - Sixteen queues each have one requested cell, and the scheduler sends
       16 grants on consecutive cycles. An eight-entry grant FIFO drops valid
       grants, and their cells are never requested again.
     - A credit window: at most 16 cells requested and not yet sent, and a
       16-entry grant FIFO, so a requested grant always has room.
     - bench ``grants``; credit model
   * - S3
     - high
     - ``s_axi_aresetn`` falls alone and clears a threshold register between
       ``clk`` edges. Core flops that read it capture old and new values or go
       metastable. Core reset alone does the same to AXI reads.
     - Each reset is sampled by its synchronizer with no asynchronous clear,
       so it asserts and releases on its own clock edges, and all other logic
       resets synchronously. Every path between the domains stays timed.
     - bench ``reset_traffic`` and ``reset_axi_transfer``; ``crossings`` in sign-off (not run yet)
   * - S4
     - high
     - At power-on both resets are low, so the divider is held and
       ``s_axi_aclk`` is stopped. A reset controller that releases
       ``s_axi_aresetn`` on ``s_axi_aclk`` hangs, and a master with a
       synchronous reset sees no edge.
     - The divider has no reset and runs whenever ``clk`` runs. Either phase
       is valid because the clock is forwarded and timed. Four-state
       simulation starts the divider at a random known value.
     - bench ``reset_release``
   * - O1
     - medium
     - own: under steady traffic some bank write FIFO is almost always
       occupied, so a commit that waits for all FIFOs to be empty starves.
     - Each pending commit counts the writes ahead of it in each bank FIFO
       and in the descriptor and link buffers, and commits in order.
     - bench ``workload``
   * - O2
     - medium
     - own: a ready flop cleared at the same edge as the logic shows ready in
       the cycle before, so a port takes a transfer at the edge where the
       logic behind it is cleared.
     - The reset synchronizer's second stage clears the ready flops one edge
       before a third flop clears the rest.
     - bench ``reset_traffic``
   * - O3
     - medium
     - own: a start beat inside an open packet gives the open packet no end,
       so its queue can never close.
     - The framing check holds each beat until the next arrives, and ends the
       open packet at its last beat with the truncated bit.
     - bench ``framing``
   * - O4
     - medium
     - own: a closed cell's unwritten beats still hold the bytes of its
       previous use, which may belong to another queue.
     - The egress zeroes every byte at or past the cell's byte count.
     - bench ``close_age`` and ``workload``
   * - O5
     - medium
     - own: software writes CLOSE_AGE of 40 after reset. The close tick
       counts down from the 1,024 loaded at reset, so no queue closes for
       about 2,000 cycles, far past 2 x CLOSE_AGE + 16.
     - The tick counter counts up against the register, so a new value takes
       effect at once.
     - bench ``close_age`` and ``same_queue``
   * - O6
     - low
     - own: a queue is aged and the credit window lets only one of its two
       cells be requested. The age restarts for the cell left behind, which
       then waits up to 2 x REQ_AGE + 16 more, later than the first text of
       the interface specification allowed.
     - None in the design: restarting keeps an aged request from ever
       carrying a cell younger than REQ_AGE. The interface specification now
       states the rule and its bound.
     - bench ``reset_release``
   * - O7
     - low
     - own: ``in_valid`` reaches the skid buffer's clock-gate enables and the
       next state of ``in_ready`` through three gates, so it is not registered
       in its first flop as the plan asks of every data and valid input.
     - None: the data pins go straight to the skid flops, and the three gates
       fit revision B's 445 ps input budget with most of the other 444 ps to
       spare.
     - port timing of both revisions (revision A placed, run 02). At sign-off
       in run 30, ``in_valid`` reads +159.6 ps at SS in revision A and
       +68.3 ps in revision B, the third least port slack there after
       ``gnt_voq[2]`` and ``gnt_voq[1]``, not most of 444 ps. In release
       1.1 (runs 42 and 45) it reads +128.8 ps and +39.8 ps, the least
       port slack of revision B (runs/, record of runs 45 to 47, has the
       path against 1.0's)
   * - O8
     - medium
     - own: both resets from power-up at their minimum lengths. The core runs
       again from ``clk`` edge 7, while the AXI registers that its close and
       request timers compare against are cleared only at edge 6 or 7. In the
       four-state simulation of the netlist both timers go unknown and stay
       so, and ``req_valid`` and ``in_ready`` follow.
     - The interface specification now gives one minimum for each reset that
       holds in every case, power-up included: 6 cycles of ``clk`` for
       ``rst_n`` and 4 of ``s_axi_aclk`` for ``s_axi_aresetn``. No RTL change
       was made. With ``rst_n`` at 5 cycles the netlist run fails with
       ``req_valid`` unknown in one divider phase.
     - four-state reset check ``make reset-x`` (RTL and final netlist, both
       resets at exactly their minimums, alone and together, from unknown and
       drawn starts), bench ``reset_axi_transfer`` with its reset-length
       sweep, run 30 on both revisions

Release 1.2
-----------

The plan for release 1.2 (spare cells in the base and metal fix 1) was
reviewed in one round against the requirements, the rest of the plan, release
1.1's scripts and the sign-off command's help. The ids of this table are its
own.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - S1
     - high
     - Spare flops set don't-touch and hung on the clock tree. The tree
       builder stops on a don't-touch sink, the scan order step cannot
       restitch their scan inputs, and hold repair cannot buffer the shift
       links into them.
     - Don't-touch on spare gates and tie cells only. The spare flops stay
       free, and the don't-use list keeps them from resizing.
     - runs 48 and 49 (the base's sign-off on both revisions) through the
       tree, routing and sign-off, with 120 spare flops on the tree and in
       the chains; their scan chain and shift checks
   * - S2
     - medium
     - The response ports are constant in the base, so their only cell is a
       tie cell and the port buffering skips them. A fix must then add a
       buffer, or drive the pin from a cluster 80 to 100 um away and bring
       back release 1.0's long port net.
     - Each response bit gets a BUFx2 beside its pin in the base, fed by a
       tie cell and don't-touch, with a ``clk_axi`` cluster at that end of
       the pin window. The fix rewires only the buffer's input.
     - port-net check of the fixed layouts (longest port net 1.5 um, runs
       52 and 53); ``make views-timing`` on both fixed revisions (views of
       run 51's and run 52's layouts: models within 1.0 ps of the flat
       block)
   * - S3
     - medium
     - A read of an unmapped word accepted in the cycle in which a write to
       CLOSE_AGE completes. Both responses rise at the next edge, and one
       decode cannot answer SLVERR on R and OKAY on B. The ID change is not a
       tie swap either, because synthesis folded ID bits 0 and 1 into the
       read data's next state.
     - Two word decodes, the ID word's terms in read data bits 1:0, and
       response flops with the block's reset and zero while their valid is
       low, about 35 gates, so six ``clk_axi`` clusters among the AXI
       registers.
     - bench ``axi_registers`` with the ``axi_responses`` cases (a read and a
       write answered at one edge in each mix); the fixed netlist's
       equivalence with the patched RTL
   * - S4
     - medium
     - The fix's nets lie beside the ``clk`` pin, the tree's root and the
       divider at the south window. The incremental router moves
       neighbouring nets and clock trunks, which the frozen cell checks do
       not see, and the fix can resize nothing to win back hold or insertion.
     - Only the touched nets are routed, with every other net held as special
       wiring, and their wiring is spliced back. The fix's configuration
       bounds the rerouted nets by a goal.
     - the frozen check's ``nets_rerouted`` against the script's count (124);
       insertion and hold of the fixed layouts
   * - S5
     - medium
     - Editing rtl/ in place makes make resynthesize at the release commit and
       build a new layout with new spares, not the base that the fix starts
       from, and revision B and the planted faults read that rebuilt
       database.
     - The base RTL and scripts stay as they are. The RTL and bench change is
       a patch that make applies to a copy, and each fixed revision has its
       own sign-off configuration.
     - run 51, ``make release`` from a clean checkout with an empty build
       folder: both rebuilt base DEFs matched the recorded checksums before
       the fix was made (its release verdict is open, see the README)
