Runs 24 to 26: closure of revision A
====================================

These runs carry revision A from the sign-off of run 18 to the closure of its
open items. Four changes reached the layout:

- The five queue-table reads that could pass queue 47 return zero there (RTL
  commit bf414ea). The netlists now prove against the RTL with the
  reference's unknowns free, where run 18's proof had to take them as
  don't-care (tools/README.rst, Equivalence).
- The ECO stage repairs setup to 0 ps and hold to 8 ps, the margins that
  run 21 measured between the flow's extraction and the sign-off's.
- Run 25 found that the floorplan sized the core from the synthesized area,
  so the guarded reads had grown the die to 311.364 um. The floorplan now
  keeps the frozen core (commit 0d64dc9).
- The picture, the faults of our own checks and the new checks of the
  testbench do not change the layout.

Run 24: the guarded reads
-------------------------

A trial layout of bf414ea in a scratch copy, first with run 18's margins and
then again with the measured ones, gave the same database both times:
74,140 cells, setup +33.5 ps and hold +10.8 ps in the flow. The sign-off
command's slack, electrical, parasitics and clocks checks passed on it, with
setup +54.5 ps and hold +10.4 ps. Both its placed and its final netlist
proved equal to the RTL under free unknowns (exit 0, under a minute each),
and the final netlist with an inverter in place of the ``eg_data[0]`` output
buffer did not (exit 1).

Run 25: the outline moved
-------------------------

``make signoff`` from a clean clone at 08cd150 was stopped once two misses
were seen:

.. code-block:: text

   ok   outline: die 311.36 x 259.74 um (80874 um2), 1.199 : 1
   FAIL outline: die 311.364 x 259.740 um, but the freeze fixed 311.310 x 259.740 um
   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 1 locked files are missing or changed: signoff/beira_voq.limits.toml

The die had grown by one site column with the cells of the guards, which the
new outline goal (80,850 to 80,870 um²) would also have failed. The lock miss
came from the run's place outside the repository's usual folder, where the
copy of the locked limits beside it predated the outline goal. That copy was
renewed, and the floorplan now takes the frozen core of 310.878 x 259.200 um
and only reports what the sizing would give (310.932 x 259.200 um at 46%).

Run 26: make signoff
--------------------

``make signoff`` ran in a clean clone at d093022 with an empty build folder
and an empty HOME. The flow rebuilt every stage to GDS: 74,926 cells, setup
+60.8 ps and hold +8.3 ps in the flow. Revision A ended in SIGNOFF PASS,
with 29 checks passed and frozen, antenna, rebuilt, levels and record not
applying. The sign-off figures were setup +76.6 ps (SS, functional mode),
hold +5.4 ps (FF, at the residue macro's ``wd_in``), static IR 0.97% on
VDD and 0.91% on VSS, power 109.42 mW, cell area 12,449 um², coverage 100%
of lines and 98.8% of branches, and 29 of 30 and 20 of 20 mutants caught.
Our own checks all passed:

================== ======= ==================================================
Step               Result  Figure
================== ======= ==================================================
floorplan          pass    22 of 22 checks after placement, 46.0% at the
                           floorplan, 46.9% after placement
insertion          pass    clk 320.2 ps, clk_axi 204.9 ps at SS, extracted
targets            pass    die 311.31 x 259.74 um as frozen, SLVT 3.1% of
                           74,926 cells
scan_chains        pass    16 chains, 19,778 flops
scan_flush         pass    1,236 to 1,237 flops a chain, no mismatch or unknown
reset_x            pass    6 runs each on the RTL and the final netlist, both
                           resets at their minimums (6 and 4 edges)
bad_tags           pass    final netlist, 68 bad first beats and 129 dropped
                           grants, 4,511 edges without an unknown output
equivalence_final  pass    exit 0 under free unknowns
commit_room        pass    k-induction closed
================== ======= ==================================================

The flow's final log counted 74,926 cells (LVT 25,598, RVT 46,992,
SLVT 2,336), 788 fewer than run 18. The frozen core is 0.05 um narrower than
the sizing of the guarded RTL would make it, and the ECO stage added nothing,
since no endpoint was inside its margins.

Revision B's part of that make signoff was cut off with the session, and
the build folder of run 26 was not kept, so its logs and its runs/signoff.csv
are gone; the figures above were read from its log while it ran. Runs 28
and 30 repeated the whole make signoff on the same layout inputs, and
their record (runs/28_release.rst) holds the report excerpts and the worst
paths of both revisions.
