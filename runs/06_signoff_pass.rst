Runs 18 to 20: sign-off pass, and two tries at fewer cells
===========================================================

Run 18 was ``make signoff`` in a clean clone at d7df643 with an empty build
folder and an empty HOME. The flow rebuilt every stage to GDS, with the ECO
stage's 10 ps hold margin of run 17, and the sign-off command ran every check
in both modes in 87 minutes. It ended in SIGNOFF PASS. runs/signoff.csv holds
its figures.

Sign-off command
----------------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 843 s
   PASS  drc          3 of 3 items passed, 1841 s
   PASS  electrical   13 of 13 items passed, 2256 s
   PASS  slack        36 of 36 items passed, 2258 s
   PASS  ir           2 of 2 items passed, 4007 s
           note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
   PASS  routing      5 of 5 items passed, 5214 s
   figures: ... cell_area_um2=12518 ... power_mw=110.88 period_ns=0.889 setup_slack_ns=0.073043 hold_slack_ns=0.009543 ...
   SIGNOFF PASS beira_voq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passing checks were lock, size, structure, design, bench, coverage,
crossings, equiv, rtl, placement, gatesim, mutants, grid, parasitics,
corners, power, exceptions, constrained, clocks, sdc, macros and goals.
Static IR drop was 0.97% (6.8 mV). Two mutants survived within the bar
(the commit tracker's room limit and the close timer's stage 3 term).

Own checks
----------

================== ======= ==================================================
Step               Result  Figure
================== ======= ==================================================
floorplan          pass    22 of 22 checks after placement
insertion          pass    clk 335.1 ps, clk_axi 208.5 ps at SS, extracted
targets            pass    die 311.31 x 259.74 um as frozen, SLVT 2.5%
scan_chains        pass    16 chains, 19,778 flops
scan_flush         pass    1,236 to 1,237 flops a chain, no mismatch or unknown
reset_x            pass    RTL and final netlist, both divider phases
equivalence_final  pass    exit 0, final netlist against the RTL
================== ======= ==================================================

Where the cells come from
-------------------------

The final netlist of run 18 has 75,714 cells against 53,221 from synthesis.
Counted by instance name and cell family in its Verilog:

================================================= ========
Cells                                             Count
================================================= ========
Synthesis cells, sized (19,778 scan flops among)  53,299
Hold cells (HB1 to HB4)                           10,891
Repair cells named ``rebuffer``                   8,002
Slew repair buffers (``load_slew``)               1,700
Clock tree cells                                  1,440
Port buffers left as buffers                      382
================================================= ========

Of the hold cells, 7,252 lead to scan inputs and 2,867 to functional data
inputs. After the tree most scan links read 10 to 20 ps of hold slack at the
fast corner, and the global-route repair pads every end below its 15 ps
margin. Most of the ``rebuffer`` cells are kept from the timing-driven
placer's repair, whose log reads +6.3% of cell area at its first pass.

Run 19: placement without the placer's repairs
----------------------------------------------

Global placement with ``-keep_resize_below_overflow 0`` keeps none of its
repairs, and the following ``repair_design`` buffers the long nets instead.
Placement ended with 59,796 cells (63,270 in run 18) and the same slack
(+51.3 against +50.2 ps), but the clock tree then came out with a ninth level
and a heavier first branch (one buffer driving 14 loads and 68 fF). The
insertion check at the tree read 352.5 ps on ``clk`` against the 350 ps limit,
and the cell gain had shrunk to 1,270 by the end of the tree stage. The run
was stopped there and the setting was not taken.

Run 20: a smaller hold margin on scan links
-------------------------------------------

At global route, scan inputs were repaired to 10 ps and functional ends to
15 ps (a hold false path on the scan inputs during the second repair, taken
back after it). On run 18's tree this gave 72,087 cells after the ECO, 3,627
fewer. ``signoff run --only slack,electrical`` on it passed, but with setup
+20.5 ps and hold +4.3 ps against run 18's +73.0 and +9.5. The new hold cells
moved the close-timer paths, and the ECO stage left setup at its 10 ps margin
in the flow's extraction. A 5% cut in cells was not worth that margin, so
the change was not taken.

Later bench change
------------------

After run 18 the three benches took their DUT instance from one include file.
``signoff run --only bench,gatesim`` at 7583dc3, on run 18's synthesized and
final netlists, passed both (15 of 15 and 24 of 24), and CI at 149dd84
passed bench, coverage and mutants.

Not run
-------

Revision B, and a whole sign-off of runs 19 and 20.
