Run 14: the first whole sign-off, and the ECO stage
===================================================

We ran ``signoff run signoff/beira_voq.toml`` in full on run 12's final
database (flow df8cd8e, RTL d25c435), in both modes. It took 90 minutes at
``-j 6`` beside other jobs; the timing group and the routing check took most
of it.

Result
------

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail constant_output: 4 constant outputs not listed: s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
           fail unread_input: 28 unread inputs not listed: s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0] ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_core.u_stage1 (clk), s_axi_aresetn (asynchronous) to u_reset_axi.u_stage1 (clk)
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 27 pins over; worst rebuffer3885/A 0.3952 ns (at most 0.32)
   ERROR record       runs/signoff.csv has no row for beira_voq
   SIGNOFF FAIL beira_voq (not signed off): 25 passed; failed: structure, crossings, electrical, record

Every other check passed, among them bench, coverage, mutants (with four
survivors), gatesim, equiv, rtl, slack, clocks, sdc, constrained,
exceptions, placement, grid, macros, routing, power, ir, drc and lvs.
Antenna is not applicable (the kit has no antenna rules). The figures line
read setup slack +46.3 ps, hold slack +0.02 ps, 53,221 synthesized cells,
cell area 12,482 um², die 80,860 um² and 110.9 mW.

Fixes
-----

- Structure: the OKAY-only responses and the ignored protection, address
  and upper data bits are listed under ``[[allow]]`` with the interface
  specification's reasons.
- Crossings: both reset pins are listed as reset crossings in the
  functional mode. Shift holds both pins, and the command does not search
  that mode.
- Electrical: a new ECO stage (``flow/eco.tcl``) repairs slew and load on
  the extracted wires of the routed design and routes the changed nets
  again. Setup and hold are repaired only where that leaves a miss, because a
  first try with a full hold pass resized 12,871 cells and took the detailed
  wires of 4,782 nets.
- Record: ``make signoff`` now records its figures, and runs/signoff.csv is
  committed after it.

The ECO on run 12's routed database, timed on the flow's own extraction:

============================ ========== ==========
Figure                       Before     After
============================ ========== ==========
Slew misses (320 ps limit)   46         0
Worst slew                   416 ps     304 ps
Setup WNS at SS              +17.4 ps   +47.9 ps
Hold WNS at FF               +5.7 ps    +5.7 ps
Cells                        75,089     75,130
Router violations            0          0
============================ ========== ==========

It inserted 41 buffers and resized 54 cells, and detailed routing of the
changed nets took 16 s. The flow's extraction reads about 5% more slew than
the sign-off command's, which the 10% slew margin of the ECO covers.

Not checked in this run
-----------------------

The scan shift and four-state reset checks did not exist yet, and the
sign-off command does not judge insertion, the SLVT share or the outline.
The drc check ran its deck on 167 of the die's 832 windows, as it does for
a block of this size.
