Beira-VOQ release 1.2
=====================

Release 1.2 hands off ``beira_voq`` with bus errors for unmapped register
words, a credit window that turns over two edges after a cell's last bank
read, a clock tree that meets its insertion limit under the 5% OCV, and
spare cells for a later metal fix. It is one new layout of both revisions on
release 1.1's outline, pins, macro places and flow. Revision A is the block
as ``make`` builds it, and revision B the ECO on revision A's routed
database that moves the 25 request and grant pins to the east end of the
north edge and meets tighter port budgets. The Beira-VOQ integration note
says how a top places, powers, clocks, times and tests the block.

Both revisions are signed off with the sign-off command's record and pass
its release bars in a clean clone: revision A in run 61 at 17dfcf0 and
revision B in run 63 at 9ddc023, two commits that differ in documents
only.

What changed
------------

- The register block answers a read or write of a word outside the register
  map with SLVERR, and ID reads 0x4256_0002 (interface specification,
  Responses). Bit 0 of both response ports stays tied low.
- A cell's credit window slot is freed at the edge that issues its bank 3
  read, so the next request is sampled two edges after the cell's last bank
  read and never before it. Release 1.1 freed it after the cell's last
  egress beat, which added four cycles to the round trip: full egress rate
  then needed a scheduler round trip of at most 53 cycles, where the
  specification allows 56. Release 1.2 keeps full rate up to 57.
- The insertion check reads the late arrival with the constraints' derates
  (the 5% OCV). The clock tree, its root and the macro clock chains are built
  of SLVT buffers of release 1.1's sizes, since the LVT tree read 362.7 ps
  under the derate at the tree stage (run 54).
- The layout holds 62 clusters of 13 spare cells (specification, Spare
  cells), and the response ports' tied bits have a buffer of their own
  beside their pins.
- Revision B's ECO repairs setup to a 20 ps margin.

The bus errors were first made as metal fix 1 in the metal layers of an
earlier base of release 1.2 (runs 48 to 53). Its patches, ECO script,
configurations and make rules stay in eco/metal_fix1, eco/metal_fix1.mk and
tools/eco_map.*, outside the build and CI. They run at commit b9bac7d.

Where the figures come from
---------------------------

Run 56 built both revisions with ``make`` at the RTL and flow of 7695c7a
on an empty build folder, and revision B again with the ECO setting of
1264540 (runs/, record of runs 54 to 59). Run 57 is ``make signoff-a`` on
that build and run 60 ``make signoff-b``; runs 61 and 63 are the release
runs of revisions A and B in one clean clone (record of runs 60 to 63); run 59
built and timed the views of both revisions, and run 62 timed revision B's
again against run 60.

=============================== ====================== ======================
Verdict                         Revision A             Revision B
=============================== ====================== ======================
Sign-off with the record        SIGNOFF PASS,          SIGNOFF PASS,
                                29 passed (run 57)     29 passed (run 60)
Our own checks                  10 of 10 passed        7 of 7 passed
                                (run 57)               (run 60)
Release bars                    SIGNOFF PASS, faults   SIGNOFF PASS, faults
                                7 of 7, record 20 of   1 of 1, record 20 of
                                20 (run 61)            20 (run 63)
Setup, SS, functional mode      +51.5 ps               +19.9 ps
Hold, FF                        +9.3 ps                +9.3 ps
Insertion, clk, 5% OCV          301.5 ps               301.5 ps
Static IR drop, VDD / VSS       0.97% / 0.91%          0.97% / 0.91%
Power, TT, workload             109.24 mW              109.24 mW
Changed cells against A         \-                     26 of 69,543 (0.04%):
                                                       24 moved pin buffers,
                                                       2 Vt swaps
=============================== ====================== ======================

Against release 1.1
-------------------

=================================== =================== ======================
Figure                              Release 1.2         Release 1.1 (runs 42,
                                                        45, 47)
=================================== =================== ======================
Placed standard cells               68,737 and 806      68,487
                                    spares
Cell area                           12,141.1 um²        12,070.4 um²
Wire length, revision A             1.437 m             1.497 m
Power, TT, workload, revision A     109.24 mW           109.38 mW
Setup, SS, revision A / B           +51.5 / +19.9 ps    +87.4 / +39.8 ps
Hold, FF                            +9.3 ps             +8.4 ps
Insertion, ``clk`` / ``clk_axi``    301.5 / 214.6 ps    332.1 / 209.4 ps,
                                    under the OCV       without the derate
Clock port skew, ``clk``            14.8 ps at FF,      11.7 ps
                                    11.7 at SS
Egress at a 56-cycle round trip     99.90%              95.47% (1.1's RTL)
Models against flat, worst port     4.4 ps              1.7 ps
=================================== =================== ======================

Revision A's figures are run 57's, revision B's run 60's, and the model
figures runs 59 and 62's. The cell counts leave out taps, fill and decap. The worst
setup path of revision A runs from the dequeue's grant register to a head
table entry (+51.5 ps, where 1.1 had +87.4 ps), and revision B's is
``req_ready`` at the 20 ps margin of its ECO.

Views
-----

``make views`` writes each revision's views from its final database into
``build/views/a`` and ``build/views/b``, each corner in a layout session of
its own; ``make views-timing`` times them against the sign-off's port
slacks once the sign-off has run. The files are release 1.0's (see its
note, Views). Run 59 built and timed both revisions' views of run 56's
layouts, revision A's against run 57 and revision B's against run 58's
partial sign-off, and run 62 timed revision B's again against run 60's
whole sign-off, with the same figures: ``make views-timing`` passes on both, and on every ``clk`` port the models read within 4.4 ps of the flat block at SS (``in_valid`` setup, where the models read less) and 0.5 ps at FF. The port tables are in the integration note,
section Timing.

Open items
----------

The README lists them. In short:

- the macro clock leads, which fall short of the flow's 110 ps aim on ten
  macros (specification, Hold at the macros);
- the weaknesses carried from release 1.1 (power, thin hold at scan links,
  the surviving mutant, four branches, typical-only macro views, no capture
  mode).
