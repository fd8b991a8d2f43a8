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

Worst paths
-----------

``scripts/worst_paths.py build/signoff/beira_voq/timing`` reads the sign-off
command's setup report at SS and hold report at FF in each mode and lists the
five worst paths of each. Skew is the capture clock's lead over the launch
clock with the common path's pessimism taken back, and for setup less the
period. The script exits 1 on a missing report, on a path that it cannot
parse (a report cut inside a path, or a slack line of another form) and on a
report without paths, each tried on a scratch copy of run 18's reports. For
run 18:

.. list-table::
   :header-rows: 1

   * - #
     - Mode
     - Check
     - Slack (ps)
     - Startpoint
     - Endpoint
     - Structure
     - Limited by
   * - 1
     - func
     - setup SS
     - +73.0
     - ``u_store/u_free_list/free_map[67]$_SDFFE_PP1P_``
     - ``u_store/u_free_list/alloc_cell[0]$_DFFE_PP_/D``
     - u_store/u_free_list to u_store/u_free_list
     - clock to output 118 ps; 20 stages, data 757 ps
   * - 2
     - func
     - setup SS
     - +78.7
     - ``u_axi_regs/close_age[0]$_DFFE_PP_``
     - ``u_ingress/u_close_timer/age[44][0]$_DFFE_PP_/D``
     - u_axi_regs to u_ingress/u_close_timer
     - clock to output 69 ps; 24 stages, data 833 ps; hold cells 97 ps; skew +71 ps
   * - 3
     - func
     - setup SS
     - +78.8
     - ``u_store/u_free_list/free_map[67]$_SDFFE_PP1P_``
     - ``u_store/u_free_list/spare_cell[0]$_DFFE_PP_/D``
     - u_store/u_free_list to u_store/u_free_list
     - clock to output 118 ps; 20 stages, data 752 ps
   * - 4
     - func
     - setup SS
     - +81.5
     - ``u_store/u_bank2/u_fifo/read_pointer[0]$_SDFFE_PP0P_``
     - ``u_store/u_bank2/u_ram0/u_macro/wd_in[99]``
     - u_store/u_bank2 to u_store/u_bank2 macro
     - clock to output 79 ps; 9 stages, data 615 ps; 233 ps slew at ``_056677_/Y`` (INVx2_ASAP7_75t_R, 28 fF); last wire 34 ps; macro setup 50 ps; skew -117 ps
   * - 5
     - func
     - setup SS
     - +86.4
     - ``u_axi_regs/close_age[0]$_DFFE_PP_``
     - ``u_ingress/u_close_timer/age[31][0]$_DFFE_PP_/D``
     - u_axi_regs to u_ingress/u_close_timer
     - clock to output 69 ps; 24 stages, data 822 ps; hold cells 95 ps; skew +68 ps
   * - 6
     - func
     - hold FF
     - +9.5
     - ``u_store/u_bank2/read_register[174]$_SDFF_PP0_``
     - ``u_store/u_bank2/read_register[179]$_SDFF_PP0_/SI``
     - u_store/u_bank2 to u_store/u_bank2
     - clock to output 35 ps; 0 stages, data 36 ps; scan SI link; skew +10 ps
   * - 7
     - func
     - hold FF
     - +10.4
     - ``u_store/u_bank3/read_register[468]$_SDFF_PP0_``
     - ``u_store/u_bank3/read_register[500]$_SDFF_PP0_/SI``
     - u_store/u_bank3 to u_store/u_bank3
     - clock to output 38 ps; 0 stages, data 39 ps; scan SI link; skew +13 ps
   * - 8
     - func
     - hold FF
     - +10.4
     - ``u_store/u_bank2/read_register[447]$_SDFF_PP0_``
     - ``u_store/u_bank2/read_register[389]$_SDFF_PP0_/SI``
     - u_store/u_bank2 to u_store/u_bank2
     - clock to output 29 ps; 0 stages, data 29 ps; scan SI link; skew +3 ps
   * - 9
     - func
     - hold FF
     - +10.5
     - ``u_store/u_bank2/read_register[359]$_SDFF_PP0_``
     - ``u_store/u_bank2/read_register[344]$_SDFF_PP0_/SI``
     - u_store/u_bank2 to u_store/u_bank2
     - clock to output 32 ps; 0 stages, data 33 ps; scan SI link; skew +6 ps
   * - 10
     - func
     - hold FF
     - +10.7
     - ``u_store/u_bank2/read_register[210]$_SDFF_PP0_``
     - ``u_store/u_bank2/read_register[218]$_SDFF_PP0_/SI``
     - u_store/u_bank2 to u_store/u_bank2
     - clock to output 30 ps; 0 stages, data 30 ps; scan SI link; skew +3 ps
   * - 11
     - shift
     - setup SS
     - +4667.5
     - ``scan_lockup_7``
     - ``u_axi_regs/r_data[18]$_DFFE_PP_/SI``
     - scan_lockup_7 to u_axi_regs
     - clock to output 53 ps; 0 stages, data 53 ps; scan SI link; skew -238 ps
   * - 12
     - shift
     - setup SS
     - +4878.7
     - ``u_store/u_bank3/u_fifo/g_entry[2].entry_data[94]$_DFF_P_``
     - ``scan_lockup_7/D``
     - u_store/u_bank3 to scan_lockup_7
     - clock to output 94 ps; 0 stages, data 94 ps
   * - 13
     - shift
     - setup SS
     - +5605.0
     - ``in_valid``
     - ``u_ingress/u_skid/g_entry[0].u_gate/u_icg/ENA``
     - port in_valid to u_ingress/u_skid
     - input port budget; 3 stages, data 4494 ps; 116 ps slew at ``u_ingress/u_skid/g_entry[0].u_gate/u_icg/ENA`` (ICGx4_ASAP7_75t_SL, 0 fF)
   * - 14
     - shift
     - setup SS
     - +5609.5
     - ``in_data[487]``
     - ``u_ingress/u_skid/g_entry[0].entry_register[487]$_DFF_P_/D``
     - port in_data to u_ingress/u_skid
     - input port budget; 2 stages, data 4627 ps; hold cells 288 ps; 278 ps slew at ``input11146/Y`` (HB1xp67_ASAP7_75t_R, 12 fF)
   * - 15
     - shift
     - setup SS
     - +5610.9
     - ``in_valid``
     - ``u_ingress/u_skid/g_entry[1].u_gate/u_icg/ENA``
     - port in_valid to u_ingress/u_skid
     - input port budget; 3 stages, data 4447 ps
   * - 16
     - shift
     - hold FF
     - +9.5
     - ``u_store/u_bank2/read_register[174]$_SDFF_PP0_``
     - ``u_store/u_bank2/read_register[179]$_SDFF_PP0_/SI``
     - u_store/u_bank2 to u_store/u_bank2
     - clock to output 35 ps; 0 stages, data 36 ps; scan SI link; skew +10 ps
   * - 17
     - shift
     - hold FF
     - +10.4
     - ``u_store/u_bank3/read_register[468]$_SDFF_PP0_``
     - ``u_store/u_bank3/read_register[500]$_SDFF_PP0_/SI``
     - u_store/u_bank3 to u_store/u_bank3
     - clock to output 38 ps; 0 stages, data 39 ps; scan SI link; skew +13 ps
   * - 18
     - shift
     - hold FF
     - +10.4
     - ``u_store/u_bank2/read_register[447]$_SDFF_PP0_``
     - ``u_store/u_bank2/read_register[389]$_SDFF_PP0_/SI``
     - u_store/u_bank2 to u_store/u_bank2
     - clock to output 29 ps; 0 stages, data 29 ps; scan SI link; skew +3 ps
   * - 19
     - shift
     - hold FF
     - +10.5
     - ``u_store/u_bank2/read_register[359]$_SDFF_PP0_``
     - ``u_store/u_bank2/read_register[344]$_SDFF_PP0_/SI``
     - u_store/u_bank2 to u_store/u_bank2
     - clock to output 32 ps; 0 stages, data 33 ps; scan SI link; skew +6 ps
   * - 20
     - shift
     - hold FF
     - +10.7
     - ``u_store/u_bank2/read_register[210]$_SDFF_PP0_``
     - ``u_store/u_bank2/read_register[218]$_SDFF_PP0_/SI``
     - u_store/u_bank2 to u_store/u_bank2
     - clock to output 30 ps; 0 stages, data 30 ps; scan SI link; skew +3 ps

What we would try next, by path:

1. The free-list allocation cone (20 stages) after a 118 ps clock to output
   from ``free_map[67]``, whose QN drives four loads (10 fF, 135 ps edge).
   Take that load off with a copy of the flop, then compute the find-first
   over ``free_map`` by groups a cycle earlier.
2. The close timer's 24-stage age compare from ``u_axi_regs`` carries 97 ps
   of hold cells (``hold16521``, ``hold16555``), while the endpoint's worst
   hold path, from its own QN, has 51 ps in both modes. Swap those two cells
   for plain buffers in an ECO and read the hold of the other ends behind
   them. ``clk_axi`` launches this path 71 ps ahead of its capture clock, so
   the ends fed from ``clk_axi`` are the ones to read.
3. The same cone as path 1, into ``spare_cell[0]``.
4. An INVx2 (``_056677_``) drives 28 fF to ``wd_in[99]`` with a 233 ps edge,
   against the macro's 50 ps setup and its clock lead. Size the driver up or
   put a repeater beside the macro pin.
5. The same as path 2, into ``age[31][0]``.
6. A QN-to-SI scan link in ``u_store/u_bank2`` with 36 ps of data and 10 ps of
   skew between two leaf buffers under the bank's read gate. Order each chain
   within a leaf buffer's flops, so that launch and capture share the leaf.
7. As path 6, in ``u_store/u_bank3`` (13 ps of skew).
8. As path 6, but with 3 ps of skew the short link itself (29 ps) sets the
   slack. Only a delay cell on the link would add to it, and at +10.4 ps
   none is needed.
9. As path 6 (6 ps of skew).
10. As path 8 (30 ps of data, 3 ps of skew).
11. The lockup latch into ``u_axi_regs`` at the 10 ns shift period, 4.7 ns to
    spare. Nothing to try.
12. Into the lockup latch, 4.9 ns to spare. Nothing to try.
13. ``in_valid`` to a skid clock gate under the 4 ns shift port budget, 5.6 ns
    to spare. Nothing to try.
14. ``in_data[487]`` passes 288 ps of hold cells, and its port buffer is an
    HB1xp67 with a 278 ps edge on 12 fF (the slew limit is 320 ps). Make the
    port buffer an ordinary buffer and put the hold delay behind it.
15. As path 13, into the second skid entry's clock gate.
16. to 20. The same five scan links as paths 6 to 10, because the links do
    not change with the mode.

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
