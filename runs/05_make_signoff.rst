Runs 15 to 17: the first make signoff, and hold margin in the ECO
=================================================================

Run 15 was ``make signoff`` in a clean clone at f4942d5 with an empty build
folder. The flow rebuilt every stage in about ten minutes and repeated run
12's layout exactly up to the ECO stage. The sign-off command then ran every
check in both modes in 75 minutes, and our own checks ran beside it.

Sign-off command
----------------

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000652 ns (at least 0), in_data[479] to u_ingress/u_skid/g_entry[0].entry_register[479]$_DFF_P_/D; 1 of 42472 endpoints miss
           fail hold/shift/FF: -0.000652 ns (at least 0), (same path)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL beira_voq (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, design, bench, coverage, equiv, rtl,
lvs, gatesim, mutants, drc, parasitics, corners, placement, power, ir,
exceptions, clocks, constrained, sdc, grid, macros, routing and goals.
Setup slack was +73.0 ps. runs/signoff.csv holds this run's figures.

Own checks
----------

================== ======= ==================================================
Step               Result  Figure
================== ======= ==================================================
floorplan          pass    46.0% after the floorplan, core 310.9 x 259.2 um
insertion          pass    clk 335.1 ps, clk_axi 208.5 ps at SS, extracted
targets            pass    die 311.31 x 259.74 um as frozen, SLVT 2.5%
scan_chains        pass    16 chains of 1,236 to 1,237 flops
scan_flush         pass    no mismatch or unknown
reset_x            pass    RTL and final netlist, both divider phases
equivalence_final  miss    exit 2 with the job of that commit
================== ======= ==================================================

The proof of the final netlist was made with the job of f4942d5, which took
the reference's unknown values as free. With the job of 859b84b, which takes
them as don't-care, the final netlist of run 16 proved with exit 0 in 12 s.

Hold fix
--------

The missed path runs from ``in_data[479]`` into its skid flop. Its input
delay follows the tree, and the flop's clock arrives 33 ps later than the
reference register's, so the path has almost no hold to spare. The flow's
extraction read it at +5.7 ps, 6 ps more than the sign-off command.

- Run 16: the ECO stage repaired hold to a 10 ps margin (583 hold buffers,
  mostly on ``in_data``). Sign-off slack passed, at +9.5 ps of hold, but one
  slew pin (rebuffer2874/A, 0.3276 ns against 0.32) failed electrical,
  because the hold buffers came after the slew repair.
- Run 17: the ECO stage repeats its round while a limit is broken. Three
  rounds left no slew miss on the flow's extraction (worst 287 ps), and
  ``signoff run --only slack,electrical`` passed both: setup +73.0 ps, hold
  +9.5 ps.

Not run
-------

No whole ``make signoff`` has been run on the flow of run 17, so its
drc, lvs, routing, gatesim and the other layout checks are from run 15.
