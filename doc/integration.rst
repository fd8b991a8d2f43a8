Beira-VOQ integration
=====================

Beira-VOQ is one hard block, ``beira_voq``, of 311.31 x 259.74 um on ASAP7,
with twelve fakeram macros and about 75,700 placed cells. It takes packets on
the west edge, sends cells on the east edge, trades credit with the fabric
scheduler near its north-east corner, and has its clock, reset, test and
AXI4-Lite pins in a 20 um window on the south edge. This note gives what a
top needs to place, power, clock, time and test the block. The ports and
their behaviour are in the Beira-VOQ interface specification, and the
internal design in the Beira-VOQ specification.

There are two revisions. Revision A is the layout of run 18, which passed
the whole sign-off. Revision B is an ECO on revision A's database that moves
the 25 request and grant pins to the north edge and takes larger budgets on
the ingress and credit ports (specification, Revision B). Its first layout
is run 22. Every figure below names the run that it comes from. Run 23 built
the hand-off views of both layouts and timed them.

Views
-----

``make views`` writes each revision's views into a folder of its own,
``build/views/a`` and ``build/views/b``, from the final database. Revision B
is built only where its make rules are present. Each corner comes from a
layout session of its own with only that corner's libraries loaded.

======================== ======= ================================================
File                     Corner  Contents
======================== ======= ================================================
``beira_voq.odb``        all     the routed database of the layout tool
``beira_voq.def``        all     the same layout as DEF, for OpenROAD and others
``beira_voq.gds``        all     the GDS, with the standard cells' layouts merged
                                 in. The fakeram macros have no layout in the kit
                                 and appear as their LEF views
``beira_voq.v``          all     the final netlist, without taps and fill
``beira_voq.lef``        all     the abstract: pins, supply pins and obstructions
``beira_voq.pins``       all     the pin order, below
``beira_voq_func.sdc``   SS      constraints of the functional mode
``beira_voq_shift.sdc``  SS      constraints of scan shift
``beira_voq_ss.lib``     SS      timing model, functional mode
``beira_voq_ff.lib``     FF      timing model, functional mode
``beira_voq_ss.spef``    SS      extracted parasitics
``beira_voq_ff.spef``    FF      extracted parasitics
======================== ======= ================================================

SS is 0.63 V and 100 C, FF 0.77 V and 0 C. The two SDC files are written by
the layout tool from the revision's constraints, with the budgets' reference
register named (see Timing), so they need no procedures of the sign-off
command. ``make views-timing`` times the flat block and the models of each
revision in OpenSTA and sets them beside the sign-off's port slacks.

Placement
---------

The abstract is the whole die, with every layer from M1 to M9 obstructed
over all of it, so a top cannot route across the block and reaches it only
at its pins. The block's own wires use M1 to M7 for signals and the clock
tree, and the M1 rails and M5 to M9 for its power grid.

Every signal pin sits on the die edge. Pins on the west and east edges are on
M4, and pins on the north and south edges on M5, all on the 0.048 um track
pitch. The file ``beira_voq.pins`` lists each pin with its direction, edge,
layer and the centre of its shape along the edge in um, from the south end of
the west and east edges and from the west end of the north and south edges.
It is written from the database, so it is the order of record.

Revision A (run 23 on run 18's layout):

====== ===== ===== ================================================== ===================
Edge   Layer Pins  Order                                              Position (um)
====== ===== ===== ================================================== ===================
West   M4    528   ``in_data[0]`` to ``in_data[255]``                 1.980 to 125.724
                   ``in_empty[5:0]``, ``in_eop``, ``in_ready``,       126.252 to 133.500
                   ``in_sop``, ``in_valid``, ``in_voq[5:0]``
                   ``in_data[256]`` to ``in_data[511]``               133.980 to 257.724
East   M4    610   ``eg_data[0]`` to ``eg_data[255]``                 1.980 to 100.572
                   ``eg_desc[0]`` to ``eg_desc[63]``                  100.956 to 125.292
                   ``eg_first``, ``eg_last``, ``eg_valid``,           125.676 to 128.796
                   ``eg_voq[5:0]``
                   ``eg_data[256]`` to ``eg_data[511]``               129.180 to 227.724
                   ``gnt_valid``, ``gnt_voq[5:0]``, ``req_data``,     229.740 to 232.044
                   ``req_ready``, ``req_valid``
South  M5    150   clock, reset, test and AXI4-Lite pins, below       156.396 to 174.348
North  \-    0
====== ===== ===== ================================================== ===================

The south window is ordered by the placer rather than by name, so its order is
taken from ``beira_voq.pins``. The pins that a top routes with care sit at:

================= ========= ========
Pin               Direction x (um)
================= ========= ========
``rst_n``         input     156.396
``scan_en``       input     158.796
``s_axi_aresetn`` input     161.292
``s_axi_aclk``    output    164.844
``clk``           input     168.108
``scan_mode``     input     171.084
``scan_in[15:0]`` input     172.908 to 174.348
================= ========= ========

Note that ``clk`` is 12.5 um east of the centre of the south edge, not at the
window's west end as the specification's Pins section plans.

Revision B keeps every pin of revision A except the 25 request and grant
pins, which leave the east edge (585 pins remain, ending at
``eg_data[511]``) for the north edge above the east column. Its pin script
places them on M5 from west to east in this order: ``req_valid``,
``req_ready``, ``req_data[0]`` to ``req_data[15]``, ``gnt_valid``,
``gnt_voq[0]`` to ``gnt_voq[5]``. They are spread evenly from the halo of
the descriptor macro to 2 um short of the east edge, each on the free track
nearest its even place. In run 22 that gave x 277.596 um for ``req_valid`` to
309.276 um for ``gnt_voq[5]``, and run 23's pin order of that layout agrees.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with 15 pin shapes each
on M9. Each shape is a vertical stripe 1.6 um wide over the full height of
the die (y 0.261 to 259.479 um). The stripes of one net are 21.6 um apart,
``VDD`` from x 6.616 um and ``VSS`` from x 3.416 um (left edges), and the top
must connect every stripe. Inside, an M7 to M9 mesh carries the supply down
to the M5 and M6 straps, the M1 rails and the macros' M4 stripes
(specification, Power grid).

The static IR limit is 2% of the supply on each rail, counted at the
devices, so the drop in the block's grid and the drop in the top's grid up to
the block's pins add. Run 18 read 0.97% (6.8 mV) in the block, with ideal
supplies at the 15 shapes of each rail and the macro powers of the
specification's Memories section. That leaves the top 1.03% of the supply on
each rail at the block's pins. The macro powers are estimates, so the
block's share is one as well.

Clocks
------

``clk`` is the only clock input. The block divides it by two into
``clk_axi`` for its AXI4-Lite slave, and forwards ``clk_axi`` to the output
``s_axi_aclk``, which the top's AXI master must use as its clock. Neither
clock has a reset, so ``s_axi_aclk`` runs whenever ``clk`` runs, also
during either reset. Both edges of ``s_axi_aclk`` follow rising edges of
``clk``, and which rising edges carry its rising edge is not defined
(interface specification, Resets). The block times every path between the
two clocks, so the top needs no exception between them.

The top must balance its ``clk`` tree against the block's insertion delay.
The figures of record are the insertion check of run 18, on the extracted
tree at SS. The models give their own clock tree path on ``clk``, and the
flat timing of run 23 gives the arrival of ``s_axi_aclk`` at its pin, counted
from the ``clk`` edge at the top port with the driver of the constraints.

======================================= ============= ============= ===============
Figure                                  SS            FF            Run
======================================= ============= ============= ===============
Insertion, ``clk``                      335.1 ps      \-            18
Insertion, ``clk_axi``                  208.5 ps      \-            18
Clock tree path of the models, ``clk``  318.2 ps      209.1 ps      23
``s_axi_aclk`` at its pin, early, late  200.8, 234.8  99.9, 115.8   23
Revision B, models' clock tree path     318.2 ps      209.1 ps      23
Revision B, ``s_axi_aclk`` at its pin   200.8, 234.8  99.9, 115.8   23
Revision B, insertion                   to be filled  \-            revision B's run
======================================= ============= ============= ===============

The first rows are revision A's. Revision B keeps revision A's clock-tree
cells where they are (specification, Revision B), and its models and flat
timing read the same figures, but its insertion check has not been run.

In scan shift, ``scan_mode`` selects ``clk`` itself for ``clk_axi``, and
``s_axi_aclk`` follows ``clk`` at 10 ns.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous active-low inputs, each
synchronized in its own domain. The order in which the top must assert and
release them at power-up, and the minimum length of each, are given in the
interface specification, Resets, and the top must meet them from there. In
short, both must be low from power-up, and the core reset must be released
only after the AXI reset has cleared the register file. Each pin's wire to
its first synchronizer stage is held to one ``clk`` period in the
constraints, without a hold check.

Timing
------

The port budgets are those of the interface specification, Port timing, for
each revision. They count from the mean clock arrival at the block's
registers, and the AXI ports from ``s_axi_aclk`` at its pin. In the SDC
views each budget on ``clk`` names the register that stood nearest that mean
at SS, and the same register serves both corners. Its clock arrives at
these times after the ``clk`` edge at the top port (early and late, ps, run
23):

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Revision
     - Reference register
     - SS
     - FF
   * - A
     - ``u_store/u_bank3/u_fifo/g_entry[0].entry_data[315]``
     - 285.6, 338.1
     - 182.8, 215.1
   * - B
     - ``u_store/u_egress/eg_data[464]``
     - 286.5, 337.3
     - 184.1, 214.8

A top times the block in one of two ways.

- Flat, with the netlist, the SPEF of the corner and the functional SDC. On
  revision A, run 23 read SS setup +66.7 ps and FF hold +10.3 ps in OpenSTA,
  where the sign-off read +73.0 ps and +9.5 ps on its own extraction. The
  constraints need propagated clocks, which they set, and the port drivers,
  which they hold. Without the drivers the worst input hold at FF falls to
  +2.3 ps.
- With the timing models, as one cell. The budgets then move to the ``clk``
  pin: the late or early arrival above is added to each input budget and
  taken off each output budget, and ``s_axi_aclk`` becomes a clock of the top
  at the arrival in the clock table. The models check the AXI inputs and
  time the AXI outputs against ``clk``, so the top sets a multicycle of two
  from ``s_axi_aclk`` to ``clk`` (setup, at the end) and from ``clk`` to
  ``s_axi_aclk`` (setup, at the start), with hold at one. The models'
  clock-to-output arcs leave out the design's 5% derate, so the top derates
  the block's cell delays by 0.95 early and 1.05 late. Without it, every
  output read 22 to 35 ps more slack at SS than the flat block, in setup and
  hold alike.

Time each corner in a session of its own. With SS and FF loaded as two
corners of one OpenSTA session, the FF hold of the AXI inputs read -58.2 ps,
because the divider flop on the ``clk_axi`` path took its SS delay.

Run 23 timed the models of each revision in this way and compared them port
by port with the flat block and with the sign-off of the same layout. Worst
slack of each group in ps, functional mode.

Revision A (run 18's layout and sign-off):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Ports
     - SS setup, models
     - SS setup, flat
     - SS setup, sign-off
     - FF hold, models
     - FF hold, flat
     - FF hold, sign-off
   * - ``in_data``
     - +153.5
     - +152.8
     - +142.5
     - +16.6
     - +16.4
     - +15.0
   * - ``in_valid``
     - +135.0
     - +134.1
     - +138.0
     - +23.7
     - +23.5
     - +25.1
   * - other ``in_*`` inputs
     - +205.5
     - +204.8
     - +214.1
     - +19.6
     - +17.1
     - +13.8
   * - ``in_ready``
     - +183.8
     - +184.1
     - +185.3
     - +129.8
     - +129.7
     - +129.2
   * - ``eg_*``
     - +146.5
     - +146.6
     - +142.8
     - +51.2
     - +51.1
     - +51.3
   * - ``req_ready``, ``gnt_*``
     - +195.6
     - +195.1
     - +200.4
     - +20.3
     - +20.1
     - +17.8
   * - ``req_valid``, ``req_data``
     - +194.7
     - +194.9
     - +204.7
     - +83.0
     - +83.0
     - +84.3
   * - ``s_axi_*`` inputs
     - +505.1
     - +527.3
     - +546.7
     - +18.6
     - +29.1
     - +28.9
   * - ``s_axi_*`` outputs
     - +670.9
     - +693.8
     - +695.3
     - +31.4
     - +41.6
     - +41.1
   * - ``scan_in``, ``scan_out``
     - +98.9
     - +98.8
     - +107.3
     - +18.6
     - +18.5
     - +19.5

Revision B (run 22's layout and sign-off):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Ports
     - SS setup, models
     - SS setup, flat
     - SS setup, sign-off
     - FF hold, models
     - FF hold, flat
     - FF hold, sign-off
   * - ``in_data``
     - +65.3
     - +64.7
     - +52.9
     - +17.9
     - +17.7
     - +13.6
   * - ``in_valid``
     - +46.8
     - +46.0
     - +48.4
     - +25.0
     - +24.8
     - +23.8
   * - other ``in_*`` inputs
     - +117.3
     - +116.6
     - +124.4
     - +20.9
     - +18.4
     - +12.4
   * - ``in_ready``
     - +183.0
     - +183.2
     - +186.0
     - +128.5
     - +128.4
     - +130.6
   * - ``eg_*``
     - +145.7
     - +145.7
     - +143.4
     - +49.9
     - +49.8
     - +52.6
   * - ``req_ready``, ``gnt_*``
     - +91.1
     - +90.5
     - +94.9
     - +31.1
     - +30.9
     - +27.0
   * - ``req_valid``, ``req_data``
     - +62.1
     - +62.2
     - +75.8
     - +83.0
     - +83.1
     - +87.1
   * - ``s_axi_*`` inputs
     - +505.1
     - +527.3
     - +546.7
     - +18.6
     - +29.1
     - +28.9
   * - ``s_axi_*`` outputs
     - +670.9
     - +693.8
     - +695.3
     - +31.4
     - +41.6
     - +41.1
   * - ``scan_in``, ``scan_out``
     - +98.1
     - +98.0
     - +108.0
     - +19.9
     - +19.8
     - +18.1

On both revisions the models stay within 3.5 ps of the flat block on every
``clk`` port. The AXI ports read 22 to 26 ps (SS) and 10 to 12 ps (FF) less
on the models, because the clock path that ``s_axi_aclk`` shares with
``clk_axi`` earns no reconvergence credit once it is cut at the pin. The
flat block differs from the sign-off by up to 25 ps at a port at SS and
10 ps at FF, because the sign-off extracts with its own settings and picks
its reference register per corner. The top's margins should cover that
spread.

Test
----

Scan is full mux-D in 16 chains, from ``scan_in[k]`` to ``scan_out[k]``.
Run 18 stitched 19,778 flops, 1,236 or 1,237 a chain. The reset
synchronizers and the clock divider are outside the chains, and lockup
latches join the ``clk`` and ``clk_axi`` parts of a chain.

================ ===== ===================================================
Pin              Width Function
================ ===== ===================================================
``scan_mode``    1     1 in shift, 0 in the functional mode
``scan_en``      1     1 in shift, 0 in the functional mode
``scan_in``      16    chain inputs
``scan_out``     16    chain outputs, meaningless in the functional mode
================ ===== ===================================================

In shift, ``clk`` runs at 100 MHz and clocks every flop, and
``beira_voq_shift.sdc`` holds the constraints, with 40% of the 10 ns period
on every port. Only the functional and shift modes are constrained. A
capture mode for test patterns would need its own constraints. The chain
order follows the layout, and the layout flow lists it.

Estimates
---------

The fakeram views are typical only (0.7 V, 25 C), and the same view serves
SS and FF. Every figure that passes through a macro is therefore an
estimate, with 10% of derate on the macros' own delays in place of real
corners:

- the models' minimum period (823.0 ps at SS and 493.8 ps at FF, run 23) and
  every register-to-register slack inside the block,
- the block's share of the IR limit, which rests on the specification's
  macro powers,
- the sign-off's power figure (110.88 mW, run 18).

The port figures do not pass through a macro, since every input meets a flop
first and every output leaves a flop. Insertion delays, pin positions and
the abstract are measured, not estimated.
