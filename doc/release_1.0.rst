Beira-VOQ release 1.0
=====================

Release 1.0 hands off both revisions of ``beira_voq``: revision A, the block
as ``make`` builds it, and revision B, the ECO on revision A's routed
database that moves the 25 request and grant pins to the east end of the
north edge and meets tighter port budgets. The Beira-VOQ integration note
says how a top places, powers, clocks, times and tests the block.

Where the figures come from
---------------------------

The figures of this release come from run 30: ``make signoff`` in a clean
checkout of commit 9bfecd9 with an empty build folder and an empty HOME. It
rebuilt every stage to GDS, built revision B from revision A's final
database, and ran the sign-off command and our own checks on both
revisions (runs/, record of run 30). The sign-off command's release bars
ran on each configuration in a run of its own, from a clean clone with an
empty build folder and an empty HOME: run 32 on revision A at fd24f8a and
run 33 on revision B at 16eca01. Each rebuilt the flow from the sources.
The release bars' record check found the main figures of each within 2% of
run 30's, as runs/signoff.csv holds them.

Release 1.0 is commit 86f7690. The commits after 9bfecd9 up to it change
documents, run records, the layout pictures, scripts/port_table.py (which
makes the integration note's port tables from a views run) and
runs/signoff.csv, which the release bars compare with the sign-off's
figures. None of them is an input of the flow, the views or the design's
checks.

=============================== ====================== ======================
Verdict                         Revision A             Revision B
=============================== ====================== ======================
``make signoff`` (run 30)       SIGNOFF PASS,          SIGNOFF PASS,
                                29 passed              29 passed (frozen 6 of
                                                       6 against revision A)
Our own checks (run 30)         9 of 9 passed          6 of 6 passed
Release bars                    SIGNOFF PASS,          SIGNOFF PASS,
                                30 passed, faults 7 of 30 passed, record 20
                                7, record 20 of 20     of 20, no fault listed
                                (run 32)               (run 33)
Setup, SS, functional mode      +76.6 ps               +30.9 ps
Hold, FF                        +5.4 ps                +5.4 ps
Static IR drop, VDD / VSS       0.97% / 0.91%          0.97% / 0.91%
Changed cells against A         \-                     25 of 74,926 (0.03%),
                                                       moved port buffers
=============================== ====================== ======================

Views
-----

``make views`` writes each revision's views from its final database into
``build/views/a`` and ``build/views/b``, each corner in a layout session of
its own. From a checkout of commit 86f7690 with an empty build folder, it first
rebuilds every stage to GDS and revision B (run 33 rebuilt revision A's
final database and revision B in about 6 minutes on 8 threads), then writes
the views. ``make views-timing`` times them against the sign-off's port
slacks, once ``make signoff`` has run.

======================== ======= ================================================
File                     Corner  Contents
======================== ======= ================================================
``beira_voq.odb``        all     the routed database
``beira_voq.def``        all     the same layout as DEF
``beira_voq.gds``        all     the GDS with the standard cells merged in; the
                                 fakeram macros appear as their LEF views
``beira_voq.v``          all     the final netlist, without taps and fill
``beira_voq.lef``        all     the abstract: pins, supply pins, obstructions
``beira_voq.pins``       all     the pin order: pin, direction, edge, layer and
                                 place along the edge
``beira_voq_func.sdc``   SS      constraints of the functional mode
``beira_voq_shift.sdc``  SS      constraints of scan shift
``beira_voq_ss.lib``     SS      timing model, functional mode
``beira_voq_ff.lib``     FF      timing model, functional mode
``beira_voq_ss.spef``    SS      extracted parasitics
``beira_voq_ff.spef``    FF      extracted parasitics
======================== ======= ================================================

Run 31 built the views of run 30's layouts. Their port slacks against the
sign-off's are in the integration note, section Timing.

Open items
----------

No row stands on signoff/pending: every check of the sign-off command and
every check of our own in ``make signoff`` passes on both revisions. These
stay open, as the README lists them:

- ``make views-timing`` fails on both revisions (run 31). The timing model
  reads ``in_voq[1]``'s hold 6.3 ps above the flat block at SS and 5.3 ps
  above at FF, where the check allows 5 ps. That pin's port net runs 86 um
  to its first inverter, and the model keeps only its capacitance. A top
  that times the block with the models takes 10 ps off that pin's hold
  slack, or times it flat.
- Hold at FF is thin at the macro inputs: +5.4 ps.
- ``in_valid`` passes three gates before its first flop (review row O7). It
  keeps +68.3 ps of revision B's 445 ps budget at SS, the third least of any
  port.
- One mutant of 30 survives: the commit tracker's room compare, which a
  k-induction proof shows never decides (``make prove-commit-room``).
- Branch coverage is 98.8% (320 of 324): the four branches left are guard
  arms that no legal or bad-tag traffic reaches.
- The block has 74,926 placed cells, against the plan's first estimate of
  about 50,000, which the specification's Planned size corrects.
- The fakeram macros have typical-only timing views and no layout, so every
  figure through a macro is an estimate and the GDS holds them as their LEF
  pins. The sign-off's LVS traces metal to the cells' pins only, and its
  DRC ran on a drawn sample of the die's windows.
- Only the functional and scan-shift modes are constrained; a capture mode
  for test patterns is not.
- The duplicates tool lists port lists that the RTL and the benches repeat,
  and similar lines in the bank store; they were not merged.
