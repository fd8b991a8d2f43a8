Runs 03 to 13: clock tree, routing and the first sign-off timing
================================================================

These runs took the placed design through the clock tree, global and
detailed routing and the final database. Runs 03 to 05 used 64 queues, the
rest 48. Run 12 is the one the repository builds now (flow at df8cd8e, RTL at
d25c435).

What each run decided
---------------------

- Run 03: macros hung straight on tree nets reached 1,500 ps of insertion, so
  each macro now gets its own driver.
- Run 04: insertion read 359 ps against 350. The tree moved to a BUFx24 root
  with BUFx12 and BUFx16f buffers on M5 to M7.
- Run 05: the first route. The global-route gate stopped at -79.5 ps until a
  second repair pass (-7.9 ps). Detailed routing took 40 s and left no
  violation.
- Run 06: re-stitching the scan chains after the tree, from the latest leaf
  net to the earliest within each segment, cut the tree stage's cells from
  82,500 to 68,100. Hold cells at the ends of long channel wires cost 410 ps,
  so global routing now keeps a 30% slew margin.
- Run 07: scan-chain nets named like their own instances lost their
  parasitics, and shift-mode hold missed by 9.9 ps. The nets were renamed
  and the shift mode got its own hold repair.
- Runs 08 and 09: insertion 380 and 351 ps, because the chains loaded the
  upper tree nets. Run 10 placed each chain's first repeater by its source's
  driver and read 333 ps.
- Run 13: a 50% slew margin added about 4,600 cells and took setup to
  -129.6 ps. We went back to 30%.

Run 12
------

Sign-off's own timing (``signoff run --only slack,electrical,...`` on the
final DEF) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 27 pins over; worst rebuffer3885/A 0.3952 ns (at most 0.32)
           fail slew/shift/SS: 27 pins over; (same pins)
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   N/A   antenna      the kit has no antenna rules

Worst sign-off slacks: setup func/SS +46.3 ps, hold func/SS +24.4 ps, hold
func/FF and shift/FF +0.0 ps. The 27 slew pins are nets where a bank channel's
read register drives a wire that detours out of the crowded channel. The
clocks, routing and macros checks of that run did not finish, and sign-off's
``ir`` was not run.

Insertion at SS (``flow/insertion.tcl`` on the tree database): clk 333.4 ps
(limit 350), clk_axi 212.2 ps (limit 420). The script was seen to fail with
the clk limit lowered to 300 ps, and failed for real in runs 08 and 09.

Our own static IR estimate, fed over the M9 pins at SS with the limits'
macro powers, read 2.84% on VDD and 2.59% on VSS on the first grid, worst at
the bank channels' mouths. With the core M5 straps at half pitch (2.7 um) it
reads 0.99% and 1.02% against 2%.

Open after these runs
---------------------

- 27 slew pins in the bank channels.
- Equivalence is not proven. On the placed netlist of the current RTL the
  check ends without an answer (exit 2): no relation between the registers is
  found, 1,194 registers of the reference stay unknown, and no port shows a
  difference. Two job variants were tried on the same netlist and ended the
  same way: the resets named (``rst_n`` and ``s_axi_aresetn`` low for six
  cycles, 682 s), and that plus the checker's setting that lets registers
  the reset leaves unset be chosen after it (1,059 s). The synthesized
  netlist of the same RTL ends the same way (1,217 registers unknown, no
  differing run found), so the layout steps are not the cause. The same job
  proved run 02's placed netlist, before the reset and close-timer changes,
  so those changes are where to look first.
- Hold buffers from the 15 ps margin at global route: 75,089 cells against
  about 62,700 placed.
- RTL changes proposed by these runs: a head register for each bank write
  FIFO so that the macro inputs come straight from a flop (the worst setup
  path of every run), and the reset taken out of the read registers' load.
