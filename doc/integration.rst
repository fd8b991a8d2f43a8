Beira-VOQ integration
=====================

Beira-VOQ is one hard block, ``beira_voq``, of 311.31 x 259.74 um on ASAP7,
with twelve fakeram macros and 68,487 placed cells (release 1.1, run 42). It takes packets on
the west edge, sends cells on the east edge, trades credit with the fabric
scheduler near its north-east corner, and has its clock, reset, test and
AXI4-Lite pins in a 20 um window on the south edge. This note gives what a
top needs to place, power, clock, time and test the block. The ports and
their behaviour are in the Beira-VOQ interface specification, and the
internal design in the Beira-VOQ specification.

This note is of release 1.1. There are two revisions, both signed off in
release 1.1: revision A in run 42 (``make signoff-a`` from a clean clone)
and revision B in run 45 (``make signoff-b``), and both again with the
sign-off command's release bars in run 46 (``make release`` from a clean
clone of 0375208, with the same final databases). Revision A is the block as ``make`` builds it. Revision B is an
ECO on revision A's routed database that moves the 25 request and grant pins
to the north edge and meets tighter budgets on the ingress and credit ports
(specification, Revision B). Run 47 built the hand-off views of both
layouts at 0375208 and timed them. Every figure below names the run that it comes
from. Release 1.1 keeps release 1.0's outline, pins, macro places and
clock structure, and places each port's first or last cell next to its pin.

Views
-----

``make views`` writes each revision's views into a folder of its own,
``build/views/a`` and ``build/views/b``, from the final database. Each
corner comes from a layout session of its own with only that corner's
libraries loaded.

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

Revision A (run 47's views of run 42's layout; the same places as in release 1.0):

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
``scan_en``       input     156.396
``clk``           input     160.140
``s_axi_aresetn`` input     162.060
``rst_n``         input     162.924
``scan_mode``     input     171.084
``s_axi_aclk``    output    171.276
``scan_in[15:0]`` input     172.908 to 174.348
================= ========= ========

Note that ``clk`` is 4.5 um east of the centre of the south edge, not at the
window's west end as the specification's Pins section first planned. The
same pins of run 18's layout stood elsewhere in the window, so a top must
take the positions from the pin order file of the views that it uses.

Revision B keeps every pin of revision A except the 25 request and grant
pins, which leave the east edge (585 pins remain, ending at
``eg_data[511]``) for the north edge above the east column. Its pin script
places them on M5 from west to east in this order: ``req_valid``,
``req_ready``, ``req_data[0]`` to ``req_data[15]``, ``gnt_valid``,
``gnt_voq[0]`` to ``gnt_voq[5]``. They are spread evenly from the halo of
the descriptor macro to 2 um short of the east edge, each on the free track
nearest its even place. In runs 30 and 47 that gave x 277.596 um for ``req_valid``,
278.940 um for ``req_ready``, 280.236 to 300.060 um for ``req_data``,
301.356 um for ``gnt_valid`` and 302.700 to 309.276 um for ``gnt_voq``, as
the pin orders of runs 31 and 47 read. Every other pin of revision B's pin
order equals revision A's.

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
the block's pins add. Run 42's sign-off read 0.97% (6.79 mV) on VDD and
0.91% (6.40 mV) on VSS in revision A, at the link macro, with ideal supplies
at the 15 shapes of each rail and the macro powers of the specification's
Memories section; revision B read the same, 0.97% and 0.91% (run 45), and
so did release 1.0 (run 30). That leaves the top 1.03% of the
supply on VDD and 1.09% on VSS at the block's pins. The macro powers are
estimates, so the block's share is one as well.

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
The figures of record are the insertion checks of runs 42 and 45 (``make
insertion`` and ``make insertion-revb``), on the extracted tree at SS: the
latest arrival at any register or macro clock pin, counted from the ``clk``
pin. The models give their own clock tree path on ``clk``, and the flat
timing of run 47 gives the arrival of ``s_axi_aclk`` at its pin, counted
from the ``clk`` edge at the top port with the driver of the constraints.
Release 1.0's figures stand beside them; the tree of 1.1 is built with the
same settings on the new placement.

========================================= ============= ============= ======= ============================
Figure                                    SS            FF            Run     Release 1.0 (runs 30, 31)
========================================= ============= ============= ======= ============================
Insertion, ``clk``, A and B               332.1 ps      \-            42, 45  320.2 ps
Insertion, ``clk_axi``, A and B           209.4 ps      \-            42, 45  204.9 ps
Mean arrival at the ``clk`` registers     317.5 ps      \-            42, 45  304.9 ps
Clock tree path of the models, A and B    314.0 ps      200.6 ps      47      301.6 ps, 195.6 ps
``s_axi_aclk`` at its pin, A, early, late 198.5, 232.2  99.1, 114.8   47      195.7, 229.2; 97.9, 113.6
``s_axi_aclk`` at its pin, B, early, late 198.5, 232.2  99.1, 114.8   47      as revision A
========================================= ============= ============= ======= ============================

Revision B keeps revision A's clock-tree cells where they are
(specification, Revision B), and its insertion check reads the same figures
to 0.1 ps (runs 42 and 45).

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
these times after the ``clk`` edge at the top port (early and late, ps,
run 47, the flat block in OpenSTA). Release 1.0 named another register,
``u_store/u_bank1/u_fifo/g_entry[1].entry_data[301]``, at 271.2, 319.8 ps
(SS) and 170.9, 200.4 ps (FF). The clock's mean arrival at the registers
rose from 304.9 to 317.5 ps with 1.1's tree, and the budgets, which count
from it, moved with it.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Revision
     - Reference register
     - SS
     - FF
   * - A
     - ``u_ingress/u_tail_table/g_entry[40].state_register[34]``
     - 282.0, 335.4
     - 177.5, 209.8
   * - B
     - the same register
     - 282.0, 335.4
     - 177.5, 209.8

A top times the block in one of two ways.

- Flat, with the netlist, the SPEF of the corner and the functional SDC. On
  revision A, run 47 read SS setup +70.8 ps and FF hold +8.1 ps in OpenSTA
  (worst of the block), where the sign-off of run 42 read +87.4 ps and
  +8.4 ps on its own extraction. On revision B it read +38.0 ps and +8.1 ps,
  where the sign-off of run 45 read +39.8 ps and +8.4 ps. The constraints need propagated clocks,
  which they set, and the port drivers, which they hold.
- With the timing models, as one cell. The budgets then move to the ``clk``
  pin: the late or early arrival above is added to each input budget and
  taken off each output budget, and ``s_axi_aclk`` becomes a clock of the top
  at the arrival in the clock table. The models check the AXI inputs and
  time the AXI outputs against ``clk``, so the top sets a multicycle of two
  from ``s_axi_aclk`` to ``clk`` (setup, at the end) and from ``clk`` to
  ``s_axi_aclk`` (setup, at the start), with hold at one. The models'
  clock-to-output arcs leave out the design's 5% derate, so the top derates
  the block's cell delays by 0.95 early and 1.05 late.

Time each corner in a session of its own. With SS and FF loaded as two
corners of one OpenSTA session, the fast corner takes slow delays on part
of the clock path and hides hold misses (run 23 read the AXI inputs' FF hold
at -58.2 ps that way).

Run 47 (``make views`` and ``make views-timing`` at 0375208 on the
databases of runs 42 and 45) timed the models of each revision in this way
and compared them port by port with the flat block and with the sign-off of
the same layout (runs 42 and 45). Run 44 had read the same tables on the
same layouts. Worst slack of each group in ps, functional mode; the tables
are printed by ``scripts/port_table.py`` from the comparison lines of the
timing logs.

Revision A:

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
     - +179.7
     - +179.2
     - +159.6
     - +14.9
     - +14.7
     - +11.8
   * - ``in_valid``
     - +127.6
     - +127.0
     - +128.8
     - +22.8
     - +22.6
     - +18.8
   * - ``in_voq``
     - +215.0
     - +214.5
     - +226.9
     - +17.4
     - +17.1
     - +10.7
   * - ``in_sop``, ``in_eop``, ``in_empty``
     - +221.1
     - +220.5
     - +222.9
     - +17.7
     - +17.2
     - +11.5
   * - ``in_ready``
     - +173.9
     - +174.1
     - +175.5
     - +120.6
     - +120.3
     - +121.9
   * - ``eg_*``
     - +171.1
     - +171.3
     - +172.5
     - +50.7
     - +50.5
     - +51.5
   * - ``req_ready``, ``gnt_*``
     - +162.8
     - +162.2
     - +163.6
     - +23.6
     - +23.4
     - +18.0
   * - ``req_valid``, ``req_data``
     - +179.0
     - +179.0
     - +180.3
     - +84.5
     - +84.3
     - +85.0
   * - ``s_axi_*`` inputs
     - +541.2
     - +563.4
     - +572.3
     - +14.2
     - +24.5
     - +23.7
   * - ``s_axi_*`` outputs
     - +649.2
     - +672.0
     - +675.8
     - +34.3
     - +44.4
     - +44.0
   * - ``scan_in``, ``scan_out``
     - +122.0
     - +121.5
     - +128.5
     - +14.9
     - +14.6
     - +13.2

Revision B:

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
     - +90.7
     - +90.2
     - +70.6
     - +14.9
     - +14.7
     - +11.8
   * - ``in_valid``
     - +38.6
     - +38.0
     - +39.8
     - +22.8
     - +22.6
     - +18.8
   * - ``in_voq``
     - +126.0
     - +125.5
     - +137.9
     - +17.4
     - +17.1
     - +10.7
   * - ``in_sop``, ``in_eop``, ``in_empty``
     - +132.1
     - +131.5
     - +133.9
     - +17.7
     - +17.2
     - +11.5
   * - ``in_ready``
     - +173.9
     - +174.1
     - +175.5
     - +120.6
     - +120.3
     - +121.9
   * - ``eg_*``
     - +171.1
     - +171.3
     - +172.5
     - +50.7
     - +50.5
     - +51.5
   * - ``req_ready``, ``gnt_*``
     - +54.3
     - +53.8
     - +52.2
     - +24.9
     - +24.7
     - +22.6
   * - ``req_valid``, ``req_data``
     - +79.9
     - +79.9
     - +74.4
     - +82.2
     - +81.9
     - +83.0
   * - ``s_axi_*`` inputs
     - +541.2
     - +563.4
     - +572.3
     - +14.2
     - +24.5
     - +23.7
   * - ``s_axi_*`` outputs
     - +649.2
     - +672.0
     - +675.8
     - +34.3
     - +44.4
     - +44.0
   * - ``scan_in``, ``scan_out``
     - +122.0
     - +121.5
     - +128.5
     - +14.9
     - +14.6
     - +13.2

On every ``clk`` port the models stay within 1.7 ps of the flat block at SS
and 0.8 ps at FF, in both revisions, and ``make views-timing`` passes on
both (runs 44 and 47). Release 1.0's models read ``in_voq[1]``'s hold 6.3 ps above
the flat block, because that pin's port net ran 86 um to its first inverter
and the model kept only its capacitance. In 1.1 every port's first or last
cell stands next to its pin (the longest port net is 1.8 um, run 41), so the
wire lies inside the model's arcs; ``in_voq`` reads 53.6 ps of SS hold on
the models against 52.8 ps flat and 42.9 ps at sign-off, and 17.4 ps at FF
against 17.1 ps and 10.7 ps.

The AXI ports read 22 to 26 ps (SS) and 10 to 11 ps (FF) less on the
models, because the clock path that ``s_axi_aclk`` shares with ``clk_axi``
earns no reconvergence credit once it is cut at the pin; that errs on the
safe side. The models and the flat block differ from the sign-off by up to
33.0 ps at a port at SS (``in_data`` setup, where the sign-off reads less)
and 12.6 ps at FF, because the sign-off extracts with its own settings and
picks its reference register per corner. The top's margins should cover
that spread.

Test
----

Scan is full mux-D in 16 chains, from ``scan_in[k]`` to ``scan_out[k]``.
Run 42 stitched 19,778 flops, 1,236 or 1,237 a chain, as release 1.0 did,
in both revisions, with ``scan_en`` on the test enable of all 179 clock
gates. The reset synchronizers and the clock divider are outside the chains.
A lockup latch joins the ``clk`` and ``clk_axi`` parts where a chain crosses
between them; run 42's chains need one (``scan_lockup_7``). Within each
chain the flops follow the clock tree's leaves, so the order differs from
release 1.0's.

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

Spare cells and metal fixes
---------------------------

Release 1.2 adds spare cells to the base layout so that a late logic change
can be made in the metal layers alone, and carries one such change, metal
fix 1, on both revisions. Both fixed revisions have signed off (runs 52 and
53), but release 1.2's release run has not passed yet, so the views and
figures above stay release 1.1's until it does.

- The base has 60 clusters of 13 spare cells (780 cells, 105.0 um2, run 48):
  two NAND2, two NOR2, two inverters, an AOI22, an OAI22, an XOR2 and a BUFx2
  with their inputs on the cluster's tie-low cell, and two scan flops on the
  clock tree and in the chains with D tied low. No standard cell outside the
  bank channels is farther than 40 um from a cluster. Seven clusters with
  ``clk_axi`` flops stand among the AXI registers and at the response pins.
  The spare flops make the chains 1,243 or 1,244 flops long (run 48).
- The spares change nothing at the ports. A top sees them only as cells in
  the views, and as 120 more flops in the chains.
- Each bit of ``s_axi_bresp`` and ``s_axi_rresp`` is driven by a BUFx2
  beside its pin, so a fix that drives a response keeps the port net a stub.
- Metal fix 1 answers a read or write of an unmapped register word with
  SLVERR and reads ID as 0x4256_0002 (interface specification, Metal fix 1).
  It uses 64 spare gates of 12 clusters and two spare flops, and reroutes 124
  nets. No cell is added, moved or resized, so only the metal and via masks
  change; the sign-off's frozen check keeps the base layers, clock tree,
  pins, pin order and outline of each revision's base DEF (runs 52 and 53).
- With the fix, ``s_axi_bready`` feeds the write response flop. Against the
  base's sign-off (revision B, run 49 against run 52, each port's worst
  path in functional mode), its SS setup slack fell from +684.0 to
  +470.4 ps, the least of the AXI inputs; ``s_axi_bvalid`` lost 12.9 ps,
  ``s_axi_rready`` 8.9 ps and ``scan_in[7]`` 8.3 ps, and every other port
  moved by less than 5 ps. At FF hold ``s_axi_rready`` fell from +42.6 to
  +25.0 ps, and no other port moved by more than 1.1 ps. The fixed
  revisions' models read within 1.0 ps of the flat block at
  SS and 0.8 ps at FF on every ``clk`` port, and ``make views-timing``
  passes on both (run 51's views of revision A, run 52's of revision B).
- A fixed block has bit 1 of each response live. A top that tied the
  responses off, or that checks them only for OKAY, must handle SLVERR.

Estimates
---------

The fakeram views are typical only (0.7 V, 25 C), and the same view serves
SS and FF. Every figure that passes through a macro is therefore an
estimate, with 10% of derate on the macros' own delays in place of real
corners:

- the models' minimum period (819.2 ps at SS and 493.4 ps at FF in both
  revisions, run 47; release 1.0: 828.2 and 485.4 ps) and
  every register-to-register slack inside the block,
- the block's share of the IR limit, which rests on the specification's
  macro powers,
- the sign-off's power figure (109.4 mW in both revisions, runs 42 and 45;
  release 1.0 read 109.4 mW too, run 30).

The port figures do not pass through a macro, since every input meets a flop
first and every output leaves a flop. Insertion delays, pin positions and
the abstract are measured, not estimated.
