Beira-VOQ release 1.1
=====================

Release 1.1 hands off both revisions of ``beira_voq`` again, with the
standard cells that layout added beyond need given back and every port's
first or last cell next to its pin. Revision A is the block as ``make``
builds it, and revision B the ECO on revision A's routed database that
moves the 25 request and grant pins to the east end of the north edge and
meets tighter port budgets. The RTL, the benches, the outline, the pins,
the macro places and the clock structure are release 1.0's; the layout flow
changed from placement on. The Beira-VOQ integration note says how a top
places, powers, clocks, times and tests the block, with 1.1's figures.

What changed
------------

Release 1.0 (commit 86f7690) placed 74,926 standard cells, of which 9,394
were hold cells. A breakdown of its final database (runs/, record of run
34) put 4,353 of them on scan links between flops of one clock-tree leaf
that meet hold without them: the global-route stage repaired every endpoint
to 15 ps, where the flow's extraction reads flop inputs within 2 ps of the
global routes. Release 1.1's flow (runs/, record of runs 34 to 44):

- places each input port's first cell and each output port's last cell next
  to its pin, found by query after every repair up to global routing; the
  longest port net is 1.8 um, where 1.0 had 86 um;
- repairs hold at global route by endpoint class: flop inputs to the ECO's
  8 ps, macro inputs and ports to 15 ps (specification, Repair margins);
- repairs slew and setup on the global routes in rounds after the last
  legalization;
- orders each scan chain's flops along the clock tree's leaves.

Where the figures come from
---------------------------

The verdicts of this release come from run 46: ``make release``, which is
``make signoff`` with the sign-off command's release bars, in a clean
checkout of commit 0375208 with an empty build folder and an empty HOME. It
rebuilt every stage to GDS, built revision B from revision A's final
database, and ran the sign-off command with ``--release`` and our own
checks on both revisions, from 02:36 to 05:50 UTC (runs/, record of runs 45
to 47). Its final DEFs are byte for byte those of run 42 (revision A,
``make signoff-a`` in a clean clone of f0fd3b2) and run 45 (revision B,
``make signoff-b`` at 2712985 on run 42's revision A), whose records wrote
runs/signoff.csv; the release bars' record check found every figure of
both configurations equal to it.

Release 1.1 is commit 54dc65e. The commits after 0375208 up to it change
documents, run records and the layout pictures. None of them is an input
of the flow, the views or the design's checks. The repository holds no
tags.

=============================== ====================== ======================
Verdict                         Revision A             Revision B
=============================== ====================== ======================
``make release`` (run 46)       SIGNOFF PASS,          SIGNOFF PASS,
                                30 passed, faults 7 of 30 passed, record 20
                                7, record 20 of 20     of 20, no fault listed;
                                                       frozen 6 of 6 against
                                                       revision A
Our own checks (run 46)         10 of 10 passed        7 of 7 passed
Sign-off with the record        SIGNOFF PASS,          SIGNOFF PASS,
                                29 passed (run 42)     29 passed (run 45)
Setup, SS, functional mode      +87.4 ps               +39.8 ps
Hold, FF                        +8.4 ps                +8.4 ps
Static IR drop, VDD / VSS       0.97% / 0.91%          0.97% / 0.91%
Changed cells against A         \-                     25 of 68,487 (0.04%),
                                                       moved port buffers
=============================== ====================== ======================

Against release 1.0
-------------------

=================================== =================== ======================
Figure                              Release 1.1         Release 1.0 (run 30)
=================================== =================== ======================
Placed standard cells               68,487              74,926
Hold cells                          3,082               9,394
Cells added by layout (breakdown)   15,921              22,422
Cell area                           12,070.4 um²        12,448.9 um²
Wire length, revision A             1.497 m             1.529 m
Power, TT, workload, revision A     109.38 mW           109.42 mW
Setup, SS, revision A / B           +87.4 / +39.8 ps    +76.6 / +30.9 ps
Hold, FF                            +8.4 ps             +5.4 ps
Insertion, ``clk`` / ``clk_axi``    332.1 / 209.4 ps    320.2 / 204.9 ps
Clock port skew, ``clk``, SS        11.7 ps             16.9 ps
``in_valid`` setup, SS, A / B       +128.8 / +39.8 ps   +159.6 / +68.3 ps
Models against flat, worst port     1.7 ps              6.3 ps (fails)
=================================== =================== ======================

Revision A's figures are run 42's, revision B's run 45's, and the port and
model figures run 47's. The cell counts leave out taps, fill and decap.
Release 1.1 gives up 11.9 ps of clock insertion and up to 41 ps of port
slack at some ports (README, Targets and results); every port keeps its
budget.

Views
-----

``make views`` writes each revision's views from its final database into
``build/views/a`` and ``build/views/b``, each corner in a layout session of
its own; ``make views-timing`` times them against the sign-off's port
slacks once ``make signoff`` has run. The files are release 1.0's (see its
note, Views). Run 47 (``make views`` and ``make views-timing`` at 0375208,
on the databases of runs 42 and 45, against their sign-off) built the views
of both revisions and timed them, as run 44 had on the same layouts with the
same figures: on every ``clk`` port the models read within 1.7 ps of the flat
block at SS and 0.8 ps at FF, and ``make views-timing`` passes on both
revisions, where it failed on 1.0's at ``in_voq[1]``. The port tables are in
the integration note, section Timing.

Open items
----------

No row stands on signoff/pending: every check of the sign-off command and
every check of our own in ``make signoff`` passes on both revisions. These
stay open, as the README lists them:

- Power is below 1.0's by 0.04 mW only; the macros take 66.8 mW of it, and
  the cells that 1.1 took out switch little. A power recovery at global
  route was taken back by the repair itself (run 43).
- The cell target of 68,500 is met by 13 cells, but layout's added cells
  fell 29.7% (29.0% by the breakdown's count), short of 30%. Placing without the placer's own repairs saved
  about 3,400 more, but put the tree at 349.2 ps against the 350 ps limit
  and global routing did not converge (runs 34 and 38).
- Clock insertion is 332.1 ps, 17.9 ps under its limit.
- ``in_valid`` passes three gates before its first flop (review row O7). It
  keeps +39.8 ps of revision B's 445 ps budget at SS (1.0: +68.3 ps), the
  least of any port.
- Hold at FF is +8.4 ps, on a scan link, near the 8 ps to which the flow
  repairs flop inputs.
- One mutant of 30 survives: the commit tracker's room compare, which a
  k-induction proof shows never decides (``make prove-commit-room``).
- Branch coverage is 98.8% (320 of 324): the four branches left are guard
  arms that no legal or bad-tag traffic reaches.
- The fakeram macros have typical-only timing views and no layout, so every
  figure through a macro is an estimate and the GDS holds them as their LEF
  pins. The sign-off's LVS traces metal to the cells' pins only, and its
  DRC ran on a drawn sample of the die's windows.
- Only the functional and scan-shift modes are constrained; a capture mode
  for test patterns is not.
- Revision B's configuration lists no fault, so its release bars plant
  none.
- The duplicates tool lists port lists that the RTL and the benches repeat,
  similar lines in the bank store, and four shape-level pairs among 1.1's
  new scripts; they were not merged.
