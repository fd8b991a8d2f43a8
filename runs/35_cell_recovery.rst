Runs 34 to 44: fewer layout cells, and port cells at their pins
===============================================================

Run 34's breakdown (runs/, record of run 34) put 4,353 of run 30's 9,394 hold
cells on scan links that meet hold without them, and the margins of the tree
and global-route stages had never been measured. These runs change the
flow from placement on. The RTL, the floorplan, the macro and pin places and
the clock tree settings are those of run 30. Every run started from run 30's
synthesis and floorplan. Most runs were built twice side by side, the second
copy with another setting on 7 threads; at the same inputs it gave the same
databases as 8 threads.

Changes
-------

- Port cells (``flow/port_cells.tcl``). After every repair of placement, the
  clock tree and global routing, each input port's first cell and each output
  port's last cell is moved beside its pin before legalization. Clock ports
  are left to the tree. A port net with several cells would get a buffer of
  its own, and none has. ``report_port_nets`` prints the longest port net at
  each stage.
- Hold by endpoint class at global route. Flop inputs are repaired to 8 ps,
  the ECO margin, and then taken out of the hold checks while macro inputs
  and ports are repaired to the route margin of 15 ps. Before, every endpoint
  was repaired to 15 ps.
- Repair rounds after the last legalization of global route. Each round
  routes the moved cells, times the global routes, and repairs slew and
  setup without taking out buffers or changing the clock tree, until setup
  is met with at most 10 slew misses (the ECO repairs slew on the
  extraction), or three rounds have run.
- Scan order along the clock tree. Within each chain segment the leaf nets
  follow a walk down the tree, so that a link between leaves leaves few
  clock stages outside the branch they share.

Runs
----

Cells leave out taps, fill and decap. Slack is the flow's, on its extraction
(setup SS, hold FF), or at global route where the run stopped there.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Run
     - Flow
     - Stage reached
     - Cells
     - Setup / hold
   * - 34
     - port cells, area recovery at global route, scan inputs at 10 ps
     - global route (fail)
     - 69,818
     - -198.6 / -21.1
   * - 35
     - no area recovery, hold with HB3 and HB4 only
     - global route (fail)
     - 69,983
     - -213.3 / -12.6
   * - 36
     - last repair of global route on global-route parasitics
     - global route (fail)
     - 70,577
     - -64.0 / -11.9
   * - 37
     - repair rounds after legalization
     - final
     - 70,873
     - +25.0 / +9.7
   * - 38
     - flop inputs at 10 ps, placement without the placer's repairs
     - global route (fail)
     - 68,163
     - -104.8 / -103.5
   * - 39
     - flop inputs at 10 ps, setup repair in the rounds keeps buffers
     - final
     - 69,446
     - +47.6 / +8.6
   * - 40
     - scan order along the tree, rounds leave the clock tree alone
     - final
     - 69,053
     - +12.8 / +8.1
   * - 41
     - flop inputs at 8 ps, rounds end with up to 10 slew misses
     - final
     - 68,487
     - +69.6 / +8.2

What decided each step:

- Run 34 first split the ``clk`` port net with a buffer, and the tree's
  insertion rose to 444 ps. Clock ports are now left out. With that mended,
  ``repair_timing -recover_power`` at global route gave slack to area and
  power as asked, but it swapped repeaters into HB1xp67 delay cells, which
  the stage allows for hold, and INVx1 onto long wires (312 ps edges). Setup
  fell to -198.6 ps after legalization. Area recovery was taken out; a
  recovery that keeps each cell's footprint changed no cell on run 30's
  final database. The second copy, placed without the placer's own repairs,
  had 59,775 cells after placement but failed the same way (-661 ps).
- Run 35 allowed only HB3xp67 and HB4xp67 for hold. The tree stage still
  added as many cells, so the setting was dropped. Setup at global route was
  still -213 ps.
- Run 36 showed why. After legalization the last repair ran on placement
  estimates (the timer falls back to them once cells move), and a weak
  driver on a detoured net into a macro or the egress read as short. Timing
  it on the global routes first brought the miss to -64 ps. Run 37 repeats
  the repair on the routes until it holds, and reached the final database.
  Its second copy, without port cells, had 71,784 cells at global route, so
  the port cells cost no cells.
- Run 38 failed on hold: the setup repair of the first round took out 354
  buffers, hold cells among them, and left -103.5 ps at FF. Run 39 keeps the
  buffers. Its second copy, placed without the placer's repairs, still left
  -74 ps on scan inputs of the bank read registers, so run 40 also keeps the
  setup repair off the clock tree. Whether tree changes caused those misses
  was not checked.
- Run 40's scan order cut the hold cells on links across leaves from 1,176
  to 699. Those links lose about a tenth of their clock path outside the
  shared branch to the early and late derates, which the order by arrival
  alone had not reduced.
- Run 41 repairs flop inputs to the ECO's 8 ps at global route. Global routes
  read flop inputs within 2 ps of the extraction for nine ends in ten, and the
  ECO added 377 hold cells on the extraction for the rest. The second copy,
  with the tree stage's hold margin at 8 ps too, ended with more cells at
  global route (68,868 against 68,096), so that margin stays at 10 ps.

Run 41 against run 30
---------------------

.. code-block:: text

   role                 placement    clock tree  global route           ECO         final     total
   synthesized              52566             0             0             0             0     52566
   hold                         0          1253          1452           377             0      3082
   port buffer               1246             0             0             0             0      1246
   clock tree                   0          1383             0             0             0      1383
   scan lockup                  1             0             0             0             0         1
   repair                    9203             0           992            14             0     10209

   hold cells by endpoint class (2594 chains):
     functional flop                            1122 cells in   961 chains
     scan link across leaves                     684 cells in   631 chains
     input port to flop                          664 cells in   492 chains
     scan link on one leaf net                   261 cells in   260 chains
     input port through logic                    256 cells in   170 chains
     through logic                                60 cells in    53 chains
     macro input                                  20 cells in    20 chains
     scan input port                               8 cells in     6 chains
     output port                                   7 cells in     1 chains

The tree stage's repairs take out as many cells as they add, so their
repair cells are counted with placement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (flow)
     - Run 30
     - Run 41
   * - Placed standard cells
     - 74,926
     - 68,487
   * - Hold cells
     - 9,394
     - 3,082
   * - Repair cells
     - 10,442
     - 10,209
   * - Standard-cell area, um² (flow's report less the macros)
     - 12,335
     - 11,956
   * - Setup WNS at SS, ps
     - +60.8
     - +69.6
   * - Hold WNS at FF, ps
     - +8.3
     - +8.2
   * - Longest port net, um
     - 86 (``in_voq[1]``)
     - 1.8
   * - ``clk`` insertion at the final database, ps
     - 320.2
     - 332.1 (run 42's check of the same final DEF; an earlier version of
       this table gave 320.2, run 30's figure)
   * - Router violations after the ECO
     - 0
     - 0

Layout added 15,921 cells beyond the 52,566 synthesized cells left in the
netlist, against 22,422 in run 30 (29% fewer). The placement's repairs are
now the largest share (9,203). Placing without them saved 3,400 cells in
runs 34 and 38, but the tree then read 349.2 ps of insertion at its stage
(limit 350) and global routing did not converge, so that setting is not
taken.

Run 41 on the sign-off command
------------------------------

``signoff run signoff/beira_voq.toml --only slack,electrical,clocks,power,ir``
on run 41's final database passed all five checks:

.. code-block:: text

   PASS  power        3 of 3 items passed, 1549 s
   PASS  electrical   13 of 13 items passed, 2016 s
   PASS  slack        36 of 36 items passed, 2018 s
   PASS  clocks       16 of 16 items passed, 3831 s
   PASS  ir           2 of 2 items passed, 4331 s
   figures: power_mw=109.38 period_ns=0.889 setup_slack_ns=0.087385 hold_slack_ns=0.00837

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Sign-off figure
     - Run 30 (1.0)
     - Run 41
   * - Setup WNS at SS, ps
     - +76.6
     - +87.4
   * - Hold WNS at FF, ps
     - +5.4
     - +8.4
   * - Power, mW
     - 109.42
     - 109.38
   * - IR drop, VDD
     - 0.97%
     - 0.97%

Power is below 1.0's by 0.04 mW only. Of run 41's 109.38 mW, the macros
take 66.8 mW (the powers that the limits give them), the clock 8.1,
sequential cells 15.4, combinational cells 19.0, and leakage is 1.6 mW. The
6,300 hold cells taken out barely toggle in the workload, so they saved
little power. A power recovery at global route with the delay cells barred
(``repair_timing -recover_power``, run 43, stopped after global route) was taken
back by the repair itself, which reported that it saved no area, and was not
kept. Lower power needs changes on the clock and the flops, which this
release has not made.

Run 44: revision B and the views on run 41's layout
---------------------------------------------------

Run 42 (``make signoff-a`` in a clean clone of f0fd3b2) rebuilt the flow and
wrote a final DEF with the same checksum as run 41's, so run 41's sign-off
tables serve its views. From run 42's databases, ``make revb`` rebuilt
revision B with the same ECO script (25 of 68,487 cells moved, all port
buffers that follow their pins, setup +37.8 ps and hold +8.1 ps in the flow),
and ``make views`` wrote both revisions' views. ``signoff run
signoff/beira_voq_revb.toml --only slack`` passed 36 of 36 items on revision
B: setup +39.8 ps (1.0: +30.9), hold +8.4 ps.

``make views-timing`` with those sign-off tables passed on both revisions:

.. code-block:: text

   compare ff in_voq input         hold      6     17.4     17.1     10.7    0.2 to    0.5    0.3 to    6.7
   compare ss in_voq input         hold      6     53.6     52.8     42.9    0.5 to    0.9    0.4 to   10.7
   compare ff: no port check reads more than 5.0 ps more slack on the models than on the flat block
   compare ss: no port check reads more than 5.0 ps more slack on the models than on the flat block

The columns are ports, abstract, flat and sign-off slack (worst, ps), then
abstract less flat and abstract less sign-off (range over the ports).
``in_voq`` hold now reads at most 0.9 ps better on the models than flat,
where 1.0 read 6.3 ps at SS and 5.3 ps at FF on ``in_voq[1]``. The lines are
the same for revision B. The models' clock insertion is 314.0 ps at SS and
200.6 ps at FF.

Not run on this layout yet: one ``make signoff`` of both revisions, the
release bars, and the integration note's tables.

Run 42: revision A's whole sign-off
-----------------------------------

``make signoff-a`` in a clean clone of f0fd3b2, with an empty build folder
and an empty HOME, 22:50 to 00:39. It rebuilt every stage to GDS (the final
DEF equal to run 41's) and ended in SIGNOFF PASS, with every check of our
own passing beside it:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1999 s
   PASS  slack        36 of 36 items passed, 2548 s
   PASS  power        3 of 3 items passed, 5083 s
   PASS  routing      5 of 5 items passed, 5927 s
   figures: ... cell_area_um2=12070 wire_length_um=1.4967e+06 power_mw=109.38 period_ns=0.889 setup_slack_ns=0.087385 hold_slack_ns=0.00837 ...
   SIGNOFF PASS beira_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   sign-off of signoff/beira_voq.toml: 10 passed, 0 listed misses, 0 failed

The insertion check read 332.1 ps on ``clk`` (limit 350) and 209.4 ps on
``clk_axi`` (limit 420). Against run 30, cell area is 12,070 um² (12,449),
power 109.38 mW (109.42), wire length 1.497 m (1.529), setup +87.4 ps
(+76.6) and hold +8.4 ps (+5.4). runs/signoff.csv now holds these figures
for revision A, and run 30's for revision B.

