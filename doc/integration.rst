Beira-VOQ integration
=====================

Beira-VOQ is one hard block, ``beira_voq``, of 311.31 x 259.74 um on ASAP7,
with twelve fakeram macros and 69,543 placed cells, 806 of them spares
(release 1.2, run 56). It takes packets on
the west edge, sends cells on the east edge, trades credit with the fabric
scheduler near its north-east corner, and has its clock, reset, test and
AXI4-Lite pins in a 20 um window on the south edge. This note gives what a
top needs to place, power, clock, time and test the block. The ports and
their behaviour are in the Beira-VOQ interface specification, and the
internal design in the Beira-VOQ specification.

This note is of release 1.2. Run 56 built both revisions, and both are
signed off with the sign-off command's record: revision A in run 57
(``make signoff-a``) and revision B in run 60 (``make signoff-b``).
Revision A is the block as ``make`` builds it. Revision B is an ECO on revision A's routed database that moves
the 25 request and grant pins to the north edge and meets tighter budgets
on the ingress and credit ports (specification, Revision B). Run 59 built
the hand-off views of both revisions and timed them, and run 62 timed
revision B's again against its whole sign-off (run 60), with the same
figures. Every figure below names the run that it
comes from. Release 1.2 keeps release 1.1's outline, pins and macro places.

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

Revision A (run 59's views of run 56's layout; the east, west and north pins stand where they stood in release 1.1):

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
``scan_mode``     input     158.988
``scan_en``       input     159.276
``s_axi_aresetn`` input     163.884
``clk``           input     165.036
``s_axi_aclk``    output    169.644
``scan_in[15:0]`` input     172.908 to 174.348
================= ========= ========

Note that ``clk`` is 9.4 um east of the centre of the south edge, not at the
window's west end as the specification's Pins section first planned. The
same pins stood elsewhere in the window in release 1.1's layout, so a top
must take the positions from the pin order file of the views that it uses.

Revision B keeps every pin of revision A except the 25 request and grant
pins, which leave the east edge (585 pins remain, ending at
``eg_data[511]``) for the north edge above the east column. Its pin script
places them on M5 from west to east in this order: ``req_valid``,
``req_ready``, ``req_data[0]`` to ``req_data[15]``, ``gnt_valid``,
``gnt_voq[0]`` to ``gnt_voq[5]``. They are spread evenly from the halo of
the descriptor macro to 2 um short of the east edge, each on the free track
nearest its even place. In run 56 that gave x 277.596 um for
``req_valid``, 278.940 um for ``req_ready``, 280.236 to 300.060 um for
``req_data``, 301.356 um for ``gnt_valid`` and 302.700 to 309.276 um for
``gnt_voq``, as revision B's final DEF reads, the same as in release 1.1.
Every other pin of revision B equals revision A's.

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
the block's pins add. Run 57's sign-off read 0.97% (6.80 mV) on VDD and
0.91% (6.40 mV) on VSS in revision A, with ideal supplies at the 15 shapes
of each rail and the macro powers of the specification's Memories section,
as release 1.1 did (runs 42 and 45). That leaves the top 1.03% of the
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
The figures of record are the insertion checks of run 56 (``make
insertion`` and ``make insertion-revb``), on the extracted tree at SS with
the constraints' 5% late derate: the latest arrival at any register or
macro clock pin, counted from the ``clk`` pin. The models give their own
clock tree path on ``clk``, and the flat timing of run 59 gives the arrival
of ``s_axi_aclk`` at its pin, counted from the ``clk`` edge at the top port
with the driver of the constraints. Release 1.1's figures stand beside
them; they were measured without the derate, and 1.2's tree is built of
SLVT buffers where 1.1's was LVT.

========================================= ============= ============= ======= ============================
Figure                                    SS            FF            Run     Release 1.1 (runs 42, 47)
========================================= ============= ============= ======= ============================
Insertion, ``clk``, A and B, late derate  301.5 ps      \-            56      332.1 ps without the derate
Insertion, ``clk_axi``, A and B           214.6 ps      \-            56      209.4 ps without the derate
Mean arrival at the ``clk`` registers     283.9 ps      \-            56      317.5 ps without the derate
Clock tree path of the models, A and B    273.3 ps      198.6 ps      59      314.0 ps, 200.6 ps
``s_axi_aclk`` at its pin, A, early, late 208.0, 241.8  102.9, 118.8  59      198.5, 232.2; 99.1, 114.8
``s_axi_aclk`` at its pin, B, early, late 208.0, 241.8  102.9, 118.8  59      as revision A
========================================= ============= ============= ======= ============================

Revision B keeps revision A's clock-tree cells where they are
(specification, Revision B), and its insertion check reads the same figures
to 0.1 ps (run 56).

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
run 59, the flat block in OpenSTA). Release 1.1 named
``u_ingress/u_tail_table/g_entry[40].state_register[34]``, at 282.0, 335.4
ps (SS) and 177.5, 209.8 ps (FF); the SLVT tree brings the clock earlier,
and the budgets, which count from it, move with it.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Revision
     - Reference register
     - SS
     - FF
   * - A
     - ``u_store/u_bank1/u_fifo/g_entry[0].entry_data[256]``
     - 241.4, 283.4
     - 167.3, 194.9
   * - B
     - the same register
     - 241.4, 283.4
     - 167.3, 194.9

A top times the block in one of two ways.

- Flat, with the netlist, the SPEF of the corner and the functional SDC. On
  revision A, run 59 read SS setup +41.7 ps and FF hold +9.7 ps in OpenSTA
  (worst of the block), where the sign-off of run 57 read +51.5 ps and
  +9.3 ps on its own extraction. On revision B it read +26.1 ps and
  +9.7 ps, where the sign-off of run 60 read +19.9 ps and +9.3 ps. The constraints need
  propagated clocks, which they set, and the port drivers, which they hold.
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

Run 59 (``make views`` and ``make views-timing`` on run 56's layouts) timed
the models of each revision in this way and compared them port by port with
the flat block and with the sign-off of the same layout (run 57 for
revision A; run 62 repeated revision B's against run 60). Worst slack of each group in
ps, functional mode; the tables are printed by ``scripts/port_table.py`` from
the comparison lines of the timing logs.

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
     - +196.0
     - +195.6
     - +200.5
     - +12.4
     - +12.4
     - +10.1
   * - ``in_valid``
     - +195.3
     - +199.7
     - +204.4
     - +41.1
     - +40.8
     - +40.2
   * - ``in_voq``
     - +212.1
     - +211.7
     - +209.9
     - +28.3
     - +28.2
     - +20.7
   * - ``in_sop``, ``in_eop``, ``in_empty``
     - +215.6
     - +215.0
     - +222.4
     - +26.1
     - +25.9
     - +16.2
   * - ``in_ready``
     - +161.0
     - +161.4
     - +169.4
     - +112.3
     - +112.1
     - +111.4
   * - ``eg_*``
     - +125.2
     - +125.4
     - +130.2
     - +57.4
     - +57.2
     - +58.4
   * - ``req_ready``, ``gnt_*``
     - +157.1
     - +156.6
     - +156.1
     - +18.8
     - +18.7
     - +12.5
   * - ``req_valid``, ``req_data``
     - +187.9
     - +188.0
     - +190.2
     - +107.9
     - +107.7
     - +108.5
   * - ``s_axi_*`` inputs
     - +483.5
     - +506.2
     - +557.3
     - +13.1
     - +23.5
     - +23.0
   * - ``s_axi_*`` outputs
     - +670.9
     - +693.7
     - +696.7
     - +29.8
     - +40.2
     - +39.8
   * - ``scan_in``, ``scan_out``
     - +119.9
     - +119.9
     - +126.5
     - +30.5
     - +30.3
     - +26.8

Revision B, against the sign-off of run 60 (run 62; run 59 had read the
same figures against the slack and electrical checks of run 58):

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
     - +107.0
     - +106.6
     - +111.5
     - +12.4
     - +12.4
     - +10.1
   * - ``in_valid``
     - +106.3
     - +110.7
     - +111.6
     - +41.1
     - +40.8
     - +40.2
   * - ``in_voq``
     - +123.1
     - +122.7
     - +120.9
     - +28.3
     - +28.2
     - +20.7
   * - ``in_sop``, ``in_eop``, ``in_empty``
     - +126.6
     - +126.0
     - +133.4
     - +26.1
     - +25.9
     - +16.2
   * - ``in_ready``
     - +161.0
     - +161.4
     - +169.4
     - +112.3
     - +112.1
     - +111.4
   * - ``eg_*``
     - +125.2
     - +125.4
     - +130.2
     - +57.4
     - +57.2
     - +58.4
   * - ``req_ready``, ``gnt_*``
     - +26.4
     - +26.1
     - +19.9
     - +29.7
     - +29.6
     - +26.7
   * - ``req_valid``, ``req_data``
     - +83.3
     - +83.4
     - +87.6
     - +110.9
     - +110.7
     - +116.0
   * - ``s_axi_*`` inputs
     - +483.5
     - +506.2
     - +557.3
     - +13.1
     - +23.5
     - +23.0
   * - ``s_axi_*`` outputs
     - +670.9
     - +693.7
     - +696.7
     - +29.8
     - +40.2
     - +39.8
   * - ``scan_in``, ``scan_out``
     - +119.9
     - +119.9
     - +126.5
     - +30.5
     - +30.3
     - +26.8

On every ``clk`` port the models stay within 4.4 ps of the flat block at SS
(``in_valid`` setup, where the models read less) and 0.5 ps at FF, in both
revisions, and ``make views-timing`` passes on both (run 59). Every port's first
or last cell stands next to its pin, so the port wire lies inside the
model's arcs.

The AXI ports read 22 to 31 ps (SS) and 10 to 14 ps (FF) less on the
models (run 59), because the clock path that ``s_axi_aclk`` shares with
``clk_axi`` earns no reconvergence credit once it is cut at the pin; that
errs on the safe side. The models and the flat block differ from the
sign-off by up to 20.7 ps at a port at SS (``req_ready`` hold) and 11.8 ps
at FF (``scan_in`` setup), because the sign-off extracts with its own
settings and picks its reference register per corner. The top's margins
should cover that spread.

Test
----

Scan is full mux-D in 16 chains, from ``scan_in[k]`` to ``scan_out[k]``.
Run 56 stitched 19,903 flops, 1,243 or 1,244 a chain, in both revisions,
with ``scan_en`` on the test enable of all 179 clock gates (run 57's chain
check). The 124 spare flops are among them. The reset synchronizers and the
clock divider are outside the chains. A lockup latch joins the ``clk`` and
``clk_axi`` parts where a chain crosses between them; run 56's chains need
one (``scan_lockup_7``). Within each chain the flops follow the clock tree's
leaves, so the order differs from release 1.1's.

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

Spare cells
-----------

The layout holds spare cells so that a late logic change can be made in the
metal layers alone (specification, Spare cells).

- Run 56 placed 62 clusters (806 cells, 108.5 um2). A cluster is two NAND2,
  two NOR2, two inverters, an AOI22, an OAI22, an XOR2 and a BUFx2 with
  their inputs on the cluster's tie-low cell, and two scan flops on the
  clock tree and in the chains with D tied low. No standard cell outside the
  bank channels is farther than 40 um from a cluster. Seven clusters with
  ``clk_axi`` flops stand among the AXI registers and at the response pins.
- The spares change nothing at the ports. A top sees them only as cells in
  the views, and as 124 more flops in the chains.
- Bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` is tied low through a BUFx2
  beside its pin, so a fix that drives it keeps the port net a stub. Bit 1
  carries SLVERR for an unmapped register word (interface specification,
  Responses), so a top that checks the responses only for OKAY must handle
  SLVERR.

Estimates
---------

The fakeram views are typical only (0.7 V, 25 C), and the same view serves
SS and FF. Every figure that passes through a macro is therefore an
estimate, with 10% of derate on the macros' own delays in place of real
corners:

- the models' minimum period (847.5 ps at SS and 501.9 ps at FF in both
  revisions, run 59; release 1.1: 819.2 and 493.4 ps) and every
  register-to-register slack inside the block,
- the block's share of the IR limit, which rests on the specification's
  macro powers,
- the sign-off's power figure (109.2 mW in revision A, run 57; release 1.1
  read 109.4 mW, runs 42 and 45).

The port figures do not pass through a macro, since every input meets a flop
first and every output leaves a flop. Insertion delays, pin positions and
the abstract are measured, not estimated.
