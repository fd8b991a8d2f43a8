Runs 54 to 59: release 1.2 laid out anew
========================================

Release 1.2 had been built as a base with spare cells and metal fix 1 on
it (records of runs 48 to 53). Two faults then changed what is laid out:
the credit window was freed three edges after the last bank read, and the
insertion check lifted the constraints' derates, so the requirements' 350 ps
at SS with 5% OCV was never judged. Release 1.2 is therefore one new layout
of both revisions with metal fix 1's logic in the RTL. These runs ran on a
new machine with an empty build folder under /var/cache, in the working
clone.

Run 54: the insertion check under OCV on the old flow
-----------------------------------------------------

``make gds final`` at b9bac7d, with the insertion check's derate lines taken
out and the fix's RTL patch applied in the working tree, stopped at the
clock-tree stage on the new check:

.. code-block:: text

   insertion clk       362.7 ps at spare_15_flop_1/CLK, mean 349.0 over 19915 pins, limit 350: FAIL
   insertion clk_axi   225.6 ps at u_axi_regs/r_data[18]$_DFFE_PP_/CLK, mean 225.2 over 165 pins, limit 420: ok
   Error: insertion.tcl, 55 insertion: 1 clocks over their limit

That is also the check seen to fail on a bad input. The latest path ran
through eight LVT buffers (BUFx24 at the root, then BUFx16f and BUFx12),
with stages of 27 to 73 ps; the estimate of the tree stage reads about
10 ps above the extracted final figure, so the routed tree would have read
about 352 ps. Even the mean arrival stood at the limit, so the cure had to
be the buffers' speed rather than the skew or the latest branch: the tree,
its root and the macro clock chains move to the same sizes in SLVT
(3929c0a). Run 56's tree has 1,265 of them (913 BUFx12, 323 BUFx16f and
29 BUFx24), and the SLVT share is 3.7% of the cells.

Run 55: the first full layout
-----------------------------

``make gds final revb`` on the working tree with metal fix 1 folded into
the RTL and a first mend of the credit window (the count dropped on
``read_bank[3]``, at the edge of the last bank read). The tree stage read
315.9 ps under the derate (mean 301.8 ps), and the extracted final database
317.6 ps. The flow read +25.8 ps of setup and +8.3 ps of hold; the ECO
stage added 1,030 hold buffers, for 70,253 placed cells.

The testbench's new turnover case (written beside the run from the
specification) failed on that RTL: the next request came at ``eg_first +
3``, since the freed count still had the candidate and request registers to
pass. Run 55 was set aside. The count now drops on ``read_bank[2]``, at the
edge that issues the bank 3 read (e848616), and the case reads ``eg_first +
2`` on every turn, with 99.90% egress at a round trip of 56 cycles.

The flow's response-port step would have cut the new response flops off
their pins (it removed whatever drove a response port and tied it low);
that was found by reading the step before run 55 and mended in dce8ae9:
only the bits that the netlist ties low (bit 0 of each port) get the tie
cell and buffer.

Run 56: the layout of release 1.2
---------------------------------

``make gds final revb insertion insertion-revb targets check-floorplan``
from 01:43 UTC with the RTL and flow of 7695c7a (the commits after e848616
change documents only), 15 minutes to both GDS files.

.. code-block:: text

   spare cells: 806 in 62 clusters, 108.5 um2
   cells: 68737 placed, LVT 23794, RVT 42366, SLVT 2577 (3.7%)
   timing after routing:
   timing slow setup wns 41.5 tns 0.0 hold wns 33.7 tns 0.0
   timing fast setup wns 270.6 tns 0.0 hold wns 9.7 tns 0.0
   insertion clk       301.5 ps at u_store/u_bank1/read_register[25]$_SDFF_PP0_/CLK, mean 283.9 over 19920 pins, limit 350: ok
   insertion clk_axi   214.6 ps at u_axi_regs/r_data[18]$_DFFE_PP_/CLK, mean 214.0 over 167 pins, limit 420: ok

The latest ``clk`` path (the specification, Clock insertion, gives it stage
by stage) is the root, two buffers of the ungated tree, the bank's read
clock gate and three buffers below it. Revision B read the same insertion.

Revision B's ECO left ``req_ready`` at +9.0 ps of setup by the flow's
extraction after its first round, and an extraction of the same database in
a session of its own read +0.5 ps. The port passes two HB1xp67 delay cells
of revision A (72 and 73 ps) on its way to the request register's load
enable, and revision B's budget is 89 ps tighter than revision A's. The ECO
repaired setup only to 0 ps, so it stopped there. It now repairs to 20 ps
(1264540): revision B was built again with two Vt swaps, ``req_ready`` read
+23.3 ps by the flow, and the changes against revision A are 26 of 69,543
cells.

Final DEFs: revision A sha256 0be45a15a05e5710…, revision B (1264540)
bdc13f7130e16780….

Run 57: revision A's sign-off
-----------------------------

``make signoff-a`` at 7695c7a on run 56's build, from 01:57 to 04:39 UTC
(the command alone took 9,641 s of checks, against about 5,000 s for
release 1.1's; its timing audits ran 20 minutes a mode and corner).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1474 s
   PASS  coverage     3 of 3 items passed, 1618 s
   PASS  mutants      2 of 2 items passed, 3596 s
   PASS  electrical   13 of 13 items passed, 5365 s
   PASS  slack        36 of 36 items passed, 5380 s
   PASS  ir           2 of 2 items passed, 8952 s
   PASS  routing      5 of 5 items passed, 9641 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS beira_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   sign-off of signoff/beira_voq.toml: 10 passed, 0 listed misses, 0 failed

The bench's ``grants`` run printed the new cases in Verilator:

.. code-block:: text

   turnover 0: grant for queue 0 at edge 75157, eg_first at 75162, next request at 75164 (eg_first + 2)
   egress at a round trip of 56 cycles: 99.90%

=============================== ================ ================
Figure                          Run 57           Release 1.1
=============================== ================ ================
Setup, SS, func                 +51.5 ps         +87.4 ps
Hold, FF                        +9.3 ps          +8.4 ps
Insertion, clk, under OCV       301.5 ps         332.1 ps without
Power, TT, workload             109.24 mW        109.38 mW
Clock power                     8.79 mW          8.1 mW
Cell area                       12,141.1 um²     12,070.4 um²
Wire length                     1.437 m          1.497 m
IR drop, VDD / VSS              0.97% / 0.91%    0.97% / 0.91%
Clock port skew                 14.8 ps          11.7 ps
Bench egress / ingress          99.88% / 99.86%  99.68% / 99.92%
Branches                        324 of 328       320 of 324
=============================== ================ ================

The worst setup path runs from the dequeue's grant register to a head
table entry's requested count, 12 stages, where release 1.1's layout had
87 ps to spare; the first five paths lie between +51.5 and +60.5 ps. Our own
checks: floorplan 21 and placement 22 passed, insertion as run 56, outline
and SLVT share 3.7%, 16 chains of 1,243 to 1,244 flops shift clean, the
four-state reset, bad tags (68 bad first beats, 129 dropped grants), the
proof of the final netlist (exit 0) and of the commit tracker's room.

Run 58: revision B's slack and electrical
-----------------------------------------

Revision A's sign-off took 2 hours and 42 minutes, which left no room for
revision B's whole sign-off in the session. ``signoff run
signoff/beira_voq_revb.toml --only slack,electrical --out
build/signoff/revb_quick`` ran on the build of 1264540 from 04:04 to
04:44 UTC, beside our own checks of revision B:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2358 s
   PASS  slack        36 of 36 items passed, 2362 s
   SIGNOFF PARTIAL beira_voq_revb (not signed off): 2 passed; not run: lock, design, bench, ...

Setup at SS is +19.9 ps at ``req_ready`` (the 20 ps repair margin, read by
the command's own extraction), hold at FF +9.3 ps as in revision A, and
shift setup +4,719.0 ps. ``make revb-targets`` on that run: 1,287 port
delays within revision B's budgets in each mode and corner, 12 macros with
revision A's names and places, and 26 of 69,543 cells changed. The
insertion check, the proof of the final netlist (exit 0), the 16 chains and
their shift, and the four-state reset all passed. The whole sign-off of
revision B, with its record, is still to run.

Run 59: views
-------------

``make views`` and ``make views-timing`` on run 56's layouts at d10fb26,
revision A against run 57's timing and revision B against run 58's
(``REVB_SIGNOFF_DIR=build/signoff/revb_quick``). Both pass:

.. code-block:: text

   compare ff: no port check reads more than 5.0 ps more slack on the models than on the flat block
   view ss clock_to_output 530.3, minimum_period 847.5, clock_insertion 273.3
   view ff clock_to_output 318.6, minimum_period 501.9, clock_insertion 198.6
   flat ss arrival u_store\/u_bank1\/u_fifo\/g_entry[0].entry_data[256]$_DFF_P_/CLK 241.4 283.4, s_axi_aclk 208.0 241.8

On every ``clk`` port the models read within 4.4 ps of the flat block at SS
(``in_valid`` setup, the models reading less) and 0.5 ps at FF. The port
tables are in the integration note, section Timing.

What was not run
----------------

Revision B's whole sign-off with the record, and ``make release`` of both
revisions, did not fit in the session after revision A's 2 hours and 42
minutes. runs/signoff.csv holds run 57's row for revision A; its revision B
row is still run 49's, of the earlier base.
