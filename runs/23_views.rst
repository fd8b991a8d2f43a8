Run 23: hand-off views of both revisions
========================================

``make views`` now writes each revision's views into a folder of its own
(``build/views/a``, ``build/views/b``): the routed database and its DEF, the
GDS, the final netlist, the abstract, a pin order, an SDC for the functional
and the shift mode, and a timing model and SPEF at SS and FF. Revision A's
inputs are ``REVA_FINAL_ODB`` and ``REVA_SDC`` in the Makefile, and
revision B's are ``REVB_FINAL_ODB`` and ``REVB_SDC``, which ``eco/revb.mk``
sets. ``make views-timing`` times the flat block and the models of each
revision in OpenSTA and compares their port slacks with the sign-off's.

We ran both targets in a scratch clone whose ``build/flow`` was a copy of
run 18's, with run 18's RTL checked out in the clone so that every content
stamp matched, and with ``-o`` on the final database and GDS so that no
stage could run again. Revision B was run 22's database (``7_final.*``) and
run 22's sign-off timing tables, copied into the clone. The clone's Makefile
had no ``eco/revb.mk``, so ``REVB_FINAL_ODB`` and ``REVB_SDC`` were given on
the command line.

Views
-----

.. code-block:: text

   view ss func drivers held back: 2
   view pins 1288
   view ss func constraints, clocks clk clk_axi s_axi_aclk
   view ss clock_to_output 616.5, minimum_period 823.0, clock_insertion 318.2
   view ff clock_to_output 356.1, minimum_period 493.8, clock_insertion 209.1
   view ss shift constraints, clocks clk clk_axi s_axi_aclk
   flat ss worst setup 66.7 hold 26.5
   flat ss arrival u_store\/u_bank3\/u_fifo\/g_entry[0].entry_data[315]$_DFF_P_/CLK 285.6 338.1, s_axi_aclk 200.8 234.8
   flat ff worst setup 256.2 hold 10.3
   flat ff arrival u_store\/u_bank3\/u_fifo\/g_entry[0].entry_data[315]$_DFF_P_/CLK 182.8 215.1, s_axi_aclk 99.9 115.8

Revision A's models, abstract, SS SPEF and functional SDC are byte for byte
those that the previous ``make views`` wrote from the same database, so
holding ``set_driving_cell`` back while the constraints are read gives the
same models as the old copy of the constraints without those lines. The old
copy could not serve revision B, whose constraints source revision A's file,
where the drivers are. Revision B's views held back the same two driver
calls, and its SDC carries 445 ps on the 535 ingress and credit inputs and
the 17 credit outputs. Its pin order puts the 25 request and grant pins on
the north edge at x 277.596 to 309.276 um, as run 22's pin log reads. Its
models read the same figures as revision A's, and its flat timing chose
``u_store/u_egress/eg_data[464]`` as the reference register (SS 286.5 and
337.3 ps, FF 184.1 and 214.8 ps).

Models against the flat block and the sign-off
----------------------------------------------

Port slack differences in ps, functional mode. The reset, clock and
case-analysis ports are not compared. Sign-off is run 18 for revision A and
run 22 for revision B.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 10 8 18 18 18

   * - Rev
     - Corner
     - Check
     - Ports
     - Count
     - Models minus flat
     - Models minus sign-off
     - Flat minus sign-off
   * - A
     - SS
     - setup
     - ``clk``
     - 1,170
     - -0.6 to +1.2
     - -14.7 to +24.6
     - -15.4 to +23.9
   * - A
     - SS
     - setup
     - AXI
     - 80
     - -22.9 to -22.2
     - -41.6 to -22.4
     - -19.4 to -0.2
   * - A
     - FF
     - hold
     - ``clk``
     - 1,170
     - -0.1 to +3.1
     - -8.0 to +7.6
     - -8.1 to +6.5
   * - A
     - FF
     - hold
     - AXI
     - 80
     - -11.8 to -10.2
     - -11.1 to -9.0
     - +0.1 to +1.2
   * - B
     - SS
     - setup
     - ``clk``
     - 1,170
     - -0.5 to +1.2
     - -16.1 to +26.0
     - -16.2 to +25.4
   * - B
     - SS
     - setup
     - AXI
     - 80
     - -22.9 to -22.2
     - -41.6 to -22.4
     - -19.4 to -0.2
   * - B
     - FF
     - hold
     - ``clk``
     - 1,170
     - -0.1 to +3.1
     - -5.6 to +10.3
     - -5.9 to +8.7
   * - B
     - FF
     - hold
     - AXI
     - 80
     - -11.8 to -10.2
     - -11.1 to -9.0
     - +0.1 to +1.2

SS hold and FF setup were compared too and fall within the same bounds
(largest models minus flat +3.5 ps, on ``in_voq`` hold at SS). The worst
slack of each port group is in the Beira-VOQ integration note, Timing.

Three things had to be mended before the models and the flat block agreed:

- The models' clock-to-output arcs leave out the 5% derate. Before the
  abstract session put 0.95 and 1.05 on the block's cell delays, every
  output read 22 to 35 ps more slack on the models at SS, in setup and hold
  alike (eg_voq[0] setup: models 499.7 ps arrival, flat 524.4 ps). The
  checks at the inputs carry the derate and needed nothing.
- The budgets' reference register must add its late arrival to a ``-max``
  budget and its early arrival to a ``-min`` one, and be taken off an output
  budget. The layout tool's own reading of that arrival (271.8 and 320.3 ps
  at SS) differed from OpenSTA's (285.6 and 338.1 ps), so the arrivals now
  come from the flat OpenSTA session.
- Ports that reach no register still read a slack in the timer, so a port
  counts only where its fan-out or fan-in reaches an end. Asking the timer
  for a path of each port in its place took the flat sessions from under a
  minute to more than five.

The AXI ports read 10 to 26 ps less on the models, which is the
reconvergence credit of the clock path that ``s_axi_aclk`` and ``clk_axi``
share (22.9 ps in the flat SS setup path from ``s_axi_wvalid``). The flat
block and the sign-off differ by the sign-off's own extraction and its
reference register, which it picks per corner
(``u_store/u_free_list/free_map[120]`` at FF).

Hold at FF, flow against views against sign-off
-----------------------------------------------

The specification reported hold at FF of +1.3 ps in OpenSTA on the
handed-off views, +5.7 ps in the flow and +9.5 ps at sign-off. On run 18's
views the OpenSTA session (FF libraries only, the netlist, the FF SPEF, the
written SDC) read +10.3 ps, as the final stage of run 18 did. +5.7 ps is the
flow's figure of runs 12 to 15 and of run 18's first ECO round. The worst
sign-off path, term by term, in ps:

============================= ======= ========= ========
``read_register[174]`` to     Flow    OpenSTA,  Sign-off
``read_register[179]/SI``             views
============================= ======= ========= ========
``clk`` port, with its driver 3.7     4.0       3.9
launch clock at CLK           181.4   181.4     181.7
clock to QN and wire          36.5    36.5      35.8
data arrival                  218.0   217.9     217.5
capture clock at CLK          215.2   215.1     216.2
uncertainty                   10.0    10.0      10.0
reconvergence credit          -24.7   -24.7     -24.8
library hold                  6.6     6.6       6.6
slack                         +10.85  +10.83    +9.54
============================= ======= ========= ========

The flow ran with both corners loaded and reported at the fast one, the
OpenSTA session had only FF, and the sign-off FF alone. All three used the
same derates, uncertainty, driving cells, propagated clocks and zero source
latency. Only the wire delays differ. With the sign-off's FF SPEF read in
place of the views' SPEF, the same session read +9.54 ps on this path and as
the worst slack, the sign-off's figure to 0.01 ps, so the step from +10.3 to
+9.5 ps is the extraction. The flow's and the views' worst endpoint is
``read_register[359]`` to ``[344]`` (+10.3 ps), which sign-off reads at
+10.6 ps.

The +1.3 ps was not reproduced. The nearest readings were on the inputs:

======================================================= ================
Session (FF, OpenSTA unless named)                      Worst input hold
======================================================= ================
flow's final stage, both corners, layout tool           +18.3 (in_data)
views' SDC and SPEF                                     +14.9 (in_data)
sign-off                                                +13.8 (in_empty)
views' SDC without ``set_driving_cell``, views' SPEF    +2.3 (in_voq)
views' SDC without ``set_driving_cell``, sign-off SPEF  -0.9 (in_empty)
views' SDC, SS and FF as two corners of one session     -58.2 (AXI)
======================================================= ================

The flow reads the inputs 3.4 ps better. Its constraints are read before
the extraction, so they pick another reference register (run 21). A session without the port drivers,
which is how the models are timed, reads the input hold near the reported
figure, so that is its likely origin, but it is not shown. The two-corner
session gave the divider flop its SS delay on the ``clk_axi`` capture path.
Nothing in the views needed mending for hold. The specification now says
what was measured, and the integration note asks a top for one corner per
session and the drivers of the SDC or its own.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - ``beira_voq.pins`` moved away, ``make views-a``
     - ``missing or empty: build/views/a/beira_voq.pins``, exit 2
   * - ``REVB_FINAL_ODB`` set in a makefile read after the views section,
       ``make views``
     - ``REVB_FINAL_ODB is set below the hand-off views, so revision B has
       none``, exit 2
   * - ``in_data[0]`` placed 20 um inside the die, pin order written
     - ``pin in_data[0] lies 1.956 um inside the south edge``, exit 1
   * - functional SDC without its two global derates, abstract session
     - 1,238 port checks over the 5 ps, exit 1
   * - a ``set_clock_groups`` line added to the SDC
     - ``no rule for this line``, exit 1
   * - ``eg_valid`` with its timing groups taken out of the SS model
     - 2 port checks with no path in the models, exit 1

Runtimes
--------

================================================================ ==========
Step                                                             Wall time
================================================================ ==========
``make views views-timing``, revision A, from an empty folder    3 min 10 s
``make views-b``, revision B                                     42 s
``make views-timing-b``                                          2 min 58 s
================================================================ ==========

Not run
-------

- ``make views`` in the main checkout, where ``eco/revb.mk`` sets revision
  B's inputs, and so with revision B's own make rule.
- The insertion check on revision B.
- Any check of the GDS and DEF copies beyond their size, and of the shift SDC
  beyond its clocks.
- The abstract was not read into a top's placement or router, and the
  models were not timed at a real top with its own wires.
