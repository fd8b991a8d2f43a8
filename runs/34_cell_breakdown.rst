Run 34: where run 30's layout cells go
======================================

Run 30 placed 74,926 standard cells, of which 52,504 are synthesized cells
that survived sizing. We broke the other 22,422 down on run 30's own
databases (the DEFs of every stage and the final netlist, kept from the
clean run) before changing the flow. ``make breakdown`` and ``make
estimate-spread`` make the same tables for whatever final database the build
folder holds. The scripts are ``scripts/cell_breakdown.py``,
``flow/hold_sample.tcl``, ``scripts/hold_summary.py``,
``flow/estimate_spread.tcl`` and ``scripts/estimate_spread.py``.

By role and stage
-----------------

Each cell of the final DEF is counted at the first stage whose DEF holds
it, and sorted by the name that the step which made it gives.

.. code-block:: text

   role                 placement    clock tree  global route           ECO         final     total
   synthesized              52504             0             0             0             0     52504
   hold                         0          1950          7444             0             0      9394
   port buffer               1246             0             0             0             0      1246
   clock tree                   0          1339             0             0             0      1339
   scan lockup                  1             0             0             0             0         1
   repair                    8380          1598           442            22             0     10442

   repair cells by the net that they drive:
     other (short, few loads)                   6913
     fanout (8 loads or more)                   2623
     long net (100 um or more)                   653
     macro pins                                  253

The placement DEF holds 7,852 ``rebuffer`` cells from the timing-driven
global placement (which reports 6.6% of area added) and the placement's setup
repair, 773 ``load_slew`` buffers of ``repair_design`` and 687 cells of logic
that the setup repair rebuilt. 8,380 of them are left in the final netlist.
The egress multiplexer is synthesized logic, and no class of net on it stands
out among the repair cells.

Hold cells by endpoint class
----------------------------

A chain is a run of hold cells from a driver to the endpoints behind it. For
every chain, ``flow/hold_sample.tcl`` times its end at FF on the flow's
extraction in both modes, and takes off the delays of the chain's own cells on
the worst path. "Late" is how much later the capture clock reaches the end
than the launch clock reaches the start, with the reconvergence pessimism
removed. For ports it is measured against the port's reference register and
says little. The last columns count the ends that would still need a cell
at each margin. Figures in ps.

.. code-block:: text

   class                               ends  cells    with  without  p10 w/o lib hold   late  shift    <0    <5    <8   <10   <15
   scan link on one leaf net           4353   4353    28.3     12.8     11.7      6.7    0.5      0     0     0     0     2  4313
   functional flop                     1509   1963    29.0     13.3      5.9      6.5   17.8     46    33    98   296   417   999
   scan link across leaves              979   1143    28.9      8.2     -0.0      6.0   15.3      0    98   312   480   648   926
   input port to flop                   952   1270    38.6    -22.8    -35.7      6.3  205.4      0   765   776   786   798   827
   input port through logic             201    346    38.1     -6.8    -27.1      6.4  205.8      0   135   145   150   152   155
   through logic                        156    128    41.8     23.1     -3.6      5.5   28.4     74    24    35    44    49    54
   macro input                          140    140    84.4     28.4      1.0     50.0  -23.5      0     4    35    45    49    49
   ends that would need a cell at each margin: 0 ps 1066, 5 ps 1409, 8 ps 1824, 10 ps 2151, 15 ps 7400

Sample ends, one per class, from ``report_checks -path_delay min -corner
fast`` on run 30's final database:

- Scan link on one leaf net, ``u_store/u_bank3/u_fifo/g_entry[1].entry_data[243]``
  to ``entry_data[466]/SI``: both flops hang on ``clkbuf_leaf_7__022599_``.
  Clock to QN 30.0 ps, hold cell ``hold28069`` 15.3 ps, 0.7 ps of skew after
  28.9 ps of reconvergence pessimism is removed, library hold 7.0 ps, hold
  uncertainty 10 ps. Slack 27.7 ps with the cell and 12.4 ps without.
- Functional flop, ``u_axi_regs/req_threshold[4]`` (``clk_axi``) to
  ``u_store/u_request/threshold[0]/D`` (``clk``): six hold cells, 184 ps, and
  135.0 ps of slack in the functional mode. The chain was built for the
  shift mode, in which ``clk_axi`` leaves the root about 100 ps ahead of the
  ``clk`` tree.
- Input port, ``in_data[457]`` to the skid buffer: the port's data leaves at
  the reference register's early clock and is caught at the skid flop's late
  clock, so the path needs about 23 ps more than its buffer and wire give.

What this shows:

- 4,353 of the 9,394 hold cells sit on scan links between two flops of one
  leaf net, one cell each. Without the cell such a link meets hold at FF by
  11.7 to 14 ps, with hold uncertainty included. The leaf-ordered stitch
  works (the skew on these links is under 1 ps), but global routing repaired
  every endpoint to 15 ps, and 15 ps is above what any of these links has
  alone. The cause is the margin, not the order.
- Scan links across leaves carry 15 ps of skew in the wrong direction on the
  ends that needed cells; they are the only scan class that needs cells at
  a margin of 8 to 10 ps.
- Input ports need their cells at any margin: their hold comes from the port
  budget's reference clock, not from the layout.
- Macro inputs take few cells, since the macro clock lead covers their hold.

Estimates against extraction
----------------------------

The tree and global-route margins had never been measured. ``make
estimate-spread`` times run 30's final database three ways in one session:
on the placement estimate, on fresh global routes, and on the flow's
extraction. Only the wire model changes. Estimate minus extraction (positive
means the estimate is optimistic), endpoints within 30 ps of each check's
worst:

.. code-block:: text

   global_route estimate minus extraction, hold FF:
     class                ends  median     p90     p99  largest
     flop data (D)        4184    -0.9     1.9    12.0     22.9
     macro pin             277     7.3    10.0    14.1     15.2
     port                   24     4.8     5.1     6.1      6.1
     scan input (SI)     18188     0.0     1.5     5.6     33.4

   placement estimate minus extraction, hold FF:
     flop data (D)        4184    -0.0     7.8    29.1     43.3
     macro pin             277    -4.3     1.1     9.0     12.6
     scan input (SI)     18188    -0.3     0.8     6.3     58.1

Global routes read flop inputs within 2 ps of the extraction for nine ends
in ten, and read macro inputs about 7 ps too well. A margin of 10 ps on flop
inputs at global route, with the ECO stage's 8 ps on the extraction behind
it, covers the flop inputs. Macro inputs keep 15 ps.

Run 30's cells against 1.0's figures: cell area 12,449 um², sign-off power
109.4 mW, both from run 30's sign-off.
