Runs 60 to 63: release 1.2, revision B signed off
=================================================

Run 56 laid out both revisions of release 1.2 and run 57 signed off
revision A with the record (record of runs 54 to 59). These runs sign off
revision B with the record, rebuild both layouts in a clean clone, run the
release bars on both revisions there, and time revision B's views against
its whole sign-off.

Run 60: make signoff-b
----------------------

``make signoff-b`` at 17dfcf0 on run 56's build in the working clone, from
05:26 to 08:03 UTC. ``make revb`` found every stage up to date, since the
inputs' contents had not changed since run 56. The sign-off command ran on
``signoff/beira_voq_revb.toml`` with ``--record`` (9,360 s) beside our own
checks of revision B:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 7580 s
   PASS  clocks       16 of 16 items passed, 7588 s
   PASS  constrained  19 of 19 items passed, 7588 s
   PASS  sdc          20 of 20 items passed, 7589 s
   PASS  ir           2 of 2 items passed, 8439 s
   PASS  routing      5 of 5 items passed, 9360 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       1 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS beira_voq_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   revb targets: 8 passed, 0 failed
   sign-off of signoff/beira_voq_revb.toml: 7 passed, 0 listed misses, 0 failed

The figures that it recorded in runs/signoff.csv (revision B's row, which
had been run 49's, of the earlier base): setup +19.9 ps (at ``req_ready``,
the margin of revision B's ECO), hold +9.3 ps, power 109.24 mW, cell area
12,141.1 um², wire 1.438 m, bench egress 99.88%, ingress 99.86%, conflict
stalls 0.14%, 86,516 timed endpoints. Other items of its report: static IR
drop 0.971% (6.8 mV) on VDD and 0.915% on VSS, at the link store's macro;
clock port skew of ``clk`` 11.7 ps at SS, 13.2 ps at TT and 14.8 ps at FF
(the command's figure is the largest, 14.8 ps), 0.5 ps on ``clk_axi``;
clock power 8.79 mW, leakage 1.70 mW. All equal revision A's of run 57
within 0.01 mW and 1 um of wire per metre, as a move of 24 pin buffers
and two Vt swaps would have them.

Our own checks of revision B: insertion 301.5 / 214.6 ps under the OCV
(limits 350 / 420), the proof of the final netlist (exit 0), 16 chains of
1,243 to 1,244 flops with shift clean, the four-state reset on the final
netlist at both divider phases and at the late power-up, and revision B's
targets: 1,287 port delays within its budgets in each mode and corner, 12
macros with revision A's names and places, 26 of 69,543 cells changed
(24 moved, 2 Vt-swapped).

Run 61: the release bars on revision A, in a clean clone
--------------------------------------------------------

``git clone`` of 17dfcf0 into a folder of its own with no build folder, and
in it, with an empty HOME, ``make gds final revb LAYOUT_CPUS=8-14`` from
05:30 to 05:43 UTC beside run 60. Both final DEFs equal run 56's
(sha256 0be45a15a05e5710… for revision A and bdc13f7130e16780… for
revision B), so the layout is rebuilt from the committed files to the
same result in 13 minutes at 8 threads.

Then ``make signoff-a SIGNOFF_FLAGS=--release`` in that clone from 08:04
to 11:09 UTC: every stage up to date, the sign-off command on
``signoff/beira_voq.toml`` with the release bars (its faults that need a
layout planted too, and the figures compared with run 57's row of
runs/signoff.csv), and our own checks beside it:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 10257 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 785 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS beira_voq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   sign-off of signoff/beira_voq.toml: 10 passed, 0 listed misses, 0 failed

Every recorded figure equalled run 57's row (setup +51.5 ps, hold +9.3 ps,
109.24 mW). The lock check is not applicable in that clone, since no locked
limits lie beside it; in the working clone (run 57) it passed. Revision B's
release run did not fit in that session; it is run 63.

Run 62: revision B's views against its whole sign-off
-----------------------------------------------------

``make views-timing-b THREADS=4 LAYOUT_CPUS=8-14`` at 17dfcf0 on run 59's
views of revision B, now against run 60's timing folder (run 59 had timed
them against run 58's slack and electrical checks): it passes in 5 minutes,
with the same figures as run 59. On every ``clk`` port the models read
within 4.4 ps of the flat block at SS (``in_valid`` setup, the models
reading less) and 0.5 ps at FF; at ``req_ready`` the flat block reads
+26.1 ps in the view session's own extraction, against +19.9 ps in the
sign-off's.

Run 63: the release bars on revision B, in the same clone
---------------------------------------------------------

In run 61's clone, brought to 9ddc023 by a pull (documents only since
17dfcf0), with an empty HOME: ``make signoff-b SIGNOFF_FLAGS=--release``
from 11:44 to 14:24 UTC. ``make revb`` found every stage up to date, since
no input's content had changed. The sign-off command ran on
``signoff/beira_voq_revb.toml`` with the release bars (its fault that needs
a layout planted too, and the figures compared with run 60's row of
runs/signoff.csv), and our own checks of revision B beside it:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 722 s
   PASS  routing      5 of 5 items passed, 9479 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 56 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS beira_voq_revb: 30 passed; not applicable: lock, antenna, rebuilt, levels
   revb targets: 8 passed, 0 failed
   sign-off of signoff/beira_voq_revb.toml: 7 passed, 0 listed misses, 0 failed

Every recorded figure equalled run 60's row (setup +19.9 ps, hold +9.3 ps,
109.24 mW, 86,516 timed endpoints). As in run 61, the lock check is not
applicable in the clone, which has no locked limits beside it. The faults
check notes that its copies of the project lack 69 built files of over 1 MB,
since the project is over 3 GB; its one fault for revision B passed. With
runs 61 and 63 both revisions of release 1.2 pass the release bars in a
clean clone.
