Runs 27 to 33: both revisions signed off, their views, and the release bars
===========================================================================

Run 27: a release refused
-------------------------

``make release`` at a17ac51, in a clean clone with an empty build folder
and an empty HOME, passed ``--release`` and ``--record`` together to the
sign-off command. The flow and our own checks ran, but the command stopped
at once on both configurations:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with the committed runs/signoff.csv, so
``make signoff`` now records and ``make release`` only compares (9bfecd9).
The same commit added ``make insertion-revb`` to revision B's sign-off;
on run 27's revision B it read clk 320.2 ps and clk_axi 204.9 ps, the same
as revision A. Run 27's final DEF is byte for byte run 28's.

Run 28: make signoff, cut off in revision B
-------------------------------------------

``make signoff`` ran in a clean clone at 9bfecd9 with an empty build folder
and an empty HOME from 02:49 UTC. Revision A ended in SIGNOFF PASS with
every own check passing beside it, in 87 minutes of sign-off. Revision B
was built (04:24 to 04:25) and its sign-off had passed 22 of its checks
when the machine was shut down at about 05:45, which ended the run. The
build folder and the record of run 28 were lost with the machine's cache,
so run 30 repeated the run at the same commit.

Run 30: make signoff
--------------------

``make signoff`` ran again in a clean clone at 9bfecd9 with an empty build
folder and an empty HOME, from 05:43 to 08:48 UTC. It rebuilt revision A
from synthesis to GDS in 7 minutes on 8 threads, ran the sign-off command on
``signoff/beira_voq.toml`` (95 minutes) with our own checks beside it, then
built revision B from revision A's final database (1 minute) and ran the
sign-off command on ``signoff/beira_voq_revb.toml`` (81 minutes)
with revision B's own checks. Both configurations ended in SIGNOFF PASS.
Every figure of revision A below is the same in run 28's log as read while
it ran, to the last digit that the report prints.

Revision A
~~~~~~~~~~

The flow's final log: 74,926 cells (LVT 25,598, RVT 46,992, SLVT 2,336),
setup +60.8 ps at SS and hold +8.3 ps at FF on the flow's extraction, no
global-route overflow (16,044 gcell edges over the adjusted capacity, all
with free tracks), no router violation. The layout is the same as runs 26 and 28's.

.. code-block:: text

   signoff 1.6d: beira_voq (block, asap7); logs in build/signoff/beira_voq
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 83 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  bench        15 of 15 items passed, 712 s
   PASS  rtl          6 of 6 items passed, 732 s
   PASS  coverage     3 of 3 items passed, 759 s
   PASS  crossings    4 of 4 items passed, 1100 s
   PASS  gatesim      24 of 24 items passed, 1130 s
   PASS  mutants      2 of 2 items passed, 1145 s
           note: survivor 3 (all): rtl/beira_voq_commit_tracker.sv:41: bit 2 of a constant inverted in 'pending_next < (POINTER_BITS + 1)'(DEPTH)', in the logic of u_store.u_commit.room (Yosys's $lt, pin B, bit 2 of 4)
   PASS  placement    4 of 4 items passed, 1945 s
   PASS  lvs          7 of 7 items passed, 2258 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 2528 s
   PASS  electrical   13 of 13 items passed, 2528 s
   PASS  slack        36 of 36 items passed, 2530 s
   PASS  corners      11 of 11 items passed, 2530 s
   PASS  power        3 of 3 items passed, 2790 s
   PASS  grid         7 of 7 items passed, 2889 s
   PASS  drc          3 of 3 items passed, 3435 s
           note: the deck ran on 167 of the die's 832 windows; --seed draws others
           note: 162871 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 4378 s
           note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 5263 s
   PASS  clocks       16 of 16 items passed, 5263 s
   PASS  constrained  19 of 19 items passed, 5264 s
   PASS  sdc          20 of 20 items passed, 5265 s
   PASS  macros       19 of 19 items passed, 5331 s
   PASS  routing      5 of 5 items passed, 5689 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 8 s
           note: 6 faults are planted only at a release
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_conflict_stall_pct=0.08 bench_ingress_rate_pct=99.92 bench_egress_rate_pct=99.679 bench_grant_latency_max_cycles=5 bench_cycles=8103 synth_cells=53230 die_area_um2=80860 core_area_um2=80580 cell_area_um2=12449 wire_length_um=1.5291e+06 power_mw=109.42 period_ns=0.889 setup_slack_ns=0.076558 hold_slack_ns=0.005397 timed_endpoints=86260 exceptions=6 excepted_endpoints=8 max_delays_ns=10.889
   SIGNOFF PASS beira_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Other items of the report: static IR 0.970% (6.79 mV) on VDD and 0.914%
on VSS, both at the link macro, with ideal supplies on the 15 M9 shapes of
each rail; branch coverage 320 of 324; 29 of 30 and 20 of 20 mutants; port
skew of ``clk`` 16.9 ps at SS against 44.5 ps; clock slew 31.2 ps at TT.

Our own checks beside it, from the summary of ``make signoff``:

================== ======= ==================================================
Step               Result  Figure
================== ======= ==================================================
floorplan          pass    22 of 22 checks after placement, 46.9% after
                           placement
insertion          pass    clk 320.2 ps, clk_axi 204.9 ps at SS, extracted
targets            pass    die 311.31 x 259.74 um as frozen, SLVT 3.1% of
                           74,926 cells (0.99 times the planned 76,000)
scan_chains        pass    16 chains, 19,778 flops, 179 clock gates with
                           ``scan_en`` on SE, one lockup latch
scan_flush         pass    1,236 to 1,237 flops a chain, 60,942 compares, no
                           mismatch or unknown
reset_x            pass    RTL and final netlist, both divider phases, both
                           resets at their minimums (6 and 4 edges), also 12
                           edges at power-up
bad_tags           pass    final netlist, 68 ERR_BAD_VOQ, 129 grant drops,
                           4,511 edges without an unknown output
equivalence_final  pass    exit 0, registers and unknowns free
commit_room        pass    k-induction proof closed
================== ======= ==================================================

Worst paths of revision A
~~~~~~~~~~~~~~~~~~~~~~~~~

The five worst paths of each check in each mode, from the sign-off
command's reports (``scripts/worst_paths.py`` on
``build/signoff/beira_voq/timing``). Hold at FF is the same in both modes.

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
     - +76.6
     - ``u_ingress/u_packer/stage3_voq[2]$_DFFE_PP_``
     - ``u_ingress/u_close_timer/candidate_voq[0]$_DFF_P_/D``
     - u_ingress/u_packer to u_ingress/u_close_timer
     - clock to output 68 ps; 24 stages, data 763 ps; hold cells 27 ps
   * - 2
     - func
     - setup SS
     - +82.0
     - ``u_store/u_request/chosen[1]$_DFF_P_``
     - ``u_store/u_request/window_used[4]$_SDFF_PP0_/D``
     - u_store/u_request to u_store/u_request
     - clock to output 91 ps; 21 stages, data 754 ps
   * - 3
     - func
     - setup SS
     - +82.7
     - ``u_store/u_free_list/free_map[225]$_SDFFE_PP1P_``
     - ``u_store/u_free_list/alloc_cell[0]$_DFFE_PP_/D``
     - u_store/u_free_list to u_store/u_free_list
     - clock to output 149 ps; 18 stages, data 746 ps
   * - 4
     - func
     - setup SS
     - +86.2
     - ``u_store/u_bank2/read_register[459]$_SDFF_PP0_``
     - ``u_store/u_egress/eg_data[459]$_SDFF_PP0_/D``
     - u_store/u_bank2 to u_store/u_egress
     - clock to output 135 ps; 6 stages, data 723 ps; 226 ps slew at ``rebuffer13427/Y`` (INVx2_ASAP7_75t_R, 28 fF); skew -29 ps
   * - 5
     - func
     - setup SS
     - +87.6
     - ``u_store/u_dequeue/u_grant_fifo/read_pointer[1]$_SDFFE_PP0P_``
     - ``u_store/u_dequeue/read_cell[3]$_DFFE_PP_/D``
     - u_store/u_dequeue to u_store/u_dequeue
     - clock to output 76 ps; 17 stages, data 729 ps; hold cells 51 ps; skew -30 ps
   * - 6
     - func
     - hold FF
     - +5.4
     - ``u_ingress/u_residue/slot_data[286]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[30]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 61 ps; macro hold 50 ps; skew -4 ps
   * - 7
     - func
     - hold FF
     - +6.0
     - ``u_store/u_desc/u_buffer/g_entry[1].entry_data[63]$_DFF_P_``
     - ``u_store/u_desc/u_ram/u_macro/wd_in[63]``
     - u_store/u_desc to u_store/u_desc macro
     - clock to output 32 ps; 1 stages, data 53 ps; macro hold 50 ps; skew -13 ps
   * - 8
     - func
     - hold FF
     - +7.0
     - ``u_ingress/u_residue/slot_data[361]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[105]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 31 ps; 2 stages, data 62 ps; macro hold 50 ps; skew -6 ps
   * - 9
     - func
     - hold FF
     - +7.1
     - ``u_ingress/u_residue/slot_data[282]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[26]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 64 ps; macro hold 50 ps; skew -4 ps
   * - 10
     - func
     - hold FF
     - +7.2
     - ``u_ingress/u_residue/slot_data[280]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[24]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 63 ps; macro hold 50 ps; skew -4 ps
   * - 11
     - shift
     - setup SS
     - +4670.0
     - ``scan_lockup_7``
     - ``u_axi_regs/r_data[19]$_SDFFE_PP0P_/SI``
     - scan_lockup_7 to u_axi_regs
     - clock to output 53 ps; 0 stages, data 53 ps; scan SI link; skew -235 ps
   * - 12
     - shift
     - setup SS
     - +4907.3
     - ``u_store/u_bank2/u_fifo/g_entry[1].entry_data[150]$_DFF_P_``
     - ``scan_lockup_7/D``
     - u_store/u_bank2 to scan_lockup_7
     - clock to output 68 ps; 0 stages, data 69 ps
   * - 13
     - shift
     - setup SS
     - +5582.5
     - ``scan_in[12]``
     - ``u_store/u_bank1/read_register[453]$_SDFF_PP0_/SI``
     - port scan_in to u_store/u_bank1
     - input port budget; 5 stages, data 4629 ps; hold cells 22 ps; 272 ps slew at ``u_store/u_bank1/read_register[453]$_SDFF_PP0_/SI`` (SDFHx1_ASAP7_75t_L, 0 fF); last wire 59 ps; scan SI link
   * - 14
     - shift
     - setup SS
     - +5587.1
     - ``scan_in[13]``
     - ``u_store/u_egress/eg_data[107]$_SDFF_PP0_/SI``
     - port scan_in to u_store/u_egress
     - input port budget; 3 stages, data 4631 ps; 200 ps slew at ``u_store/u_egress/eg_data[107]$_SDFF_PP0_/SI`` (SDFHx1_ASAP7_75t_L, 0 fF); scan SI link
   * - 15
     - shift
     - setup SS
     - +5613.6
     - ``u_store/u_bank2/u_fifo/g_entry[0].entry_data[210]$_DFF_P_``
     - ``scan_out[4]``
     - u_store/u_bank2 to port scan_out
     - clock to output 66 ps; 3 stages, data 358 ps; hold cells 121 ps; 194 ps slew at ``output11515/Y`` (HB1xp67_ASAP7_75t_L, 10 fF)
   * - 16
     - shift
     - hold FF
     - +5.4
     - ``u_ingress/u_residue/slot_data[286]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[30]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 61 ps; macro hold 50 ps; skew -4 ps
   * - 17
     - shift
     - hold FF
     - +6.0
     - ``u_store/u_desc/u_buffer/g_entry[1].entry_data[63]$_DFF_P_``
     - ``u_store/u_desc/u_ram/u_macro/wd_in[63]``
     - u_store/u_desc to u_store/u_desc macro
     - clock to output 32 ps; 1 stages, data 53 ps; macro hold 50 ps; skew -13 ps
   * - 18
     - shift
     - hold FF
     - +7.0
     - ``u_ingress/u_residue/slot_data[361]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[105]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 31 ps; 2 stages, data 62 ps; macro hold 50 ps; skew -6 ps
   * - 19
     - shift
     - hold FF
     - +7.1
     - ``u_ingress/u_residue/slot_data[282]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[26]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 64 ps; macro hold 50 ps; skew -4 ps
   * - 20
     - shift
     - hold FF
     - +7.2
     - ``u_ingress/u_residue/slot_data[280]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[24]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 63 ps; macro hold 50 ps; skew -4 ps

What we would try next on each:

- Close timer candidate (setup 1): the queue select from the packer's stage 3
  runs through 24 stages to the candidate register. Its priority encoder
  would be split over the compare, so that the encoder starts from the
  registered ages.
- Request generator window (setup 2) and the dequeue's read cell (setup 5):
  both read a queue table through the new guard. The guard's compare could be
  folded into the index decode, and the hold cells on setup 5 (51 ps) moved
  off the path by a hold repair that sees setup.
- Free list allocation (setup 3): 149 ps of clock-to-output from a heavily
  loaded ``free_map`` flop. A duplicate flop for the search tree would take
  most of it.
- Bank 2 read into the egress (setup 4): a 226 ps edge at an INVx2 repair
  buffer driving 28 fF. A larger buffer in the ECO stage would mend it.
- Residue and descriptor macro inputs (hold 1 to 5, +5.4 to +7.2 ps): these
  are the endpoints where the flow's extraction is most optimistic (run 21,
  up to 14 ps). The flow read the block's least hold at +8.3 ps. A hold margin
  of its own for macro inputs in the ECO stage would keep them near the flow's
  figure.
- Shift setup has more than 4.6 ns everywhere and needs nothing.

Revision B
~~~~~~~~~~

``make revb`` (07:25 to 07:26 UTC) ran the ECO script of eco/ on revision
A's final database. Its log, before and after the ECO's repair (the
repair found nothing to do):

.. code-block:: text

   changes against revision A: 25 of 74926 cells (0.03%), added 0, resized 0, Vt-swapped 0, moved 25, removed 0
   timing slow setup wns 45.8 tns 0.0 hold wns 30.0 tns 0.0
   timing fast setup wns 228.6 tns 0.0 hold wns 8.3 tns 0.0
   port in_valid   setup slow    76.0  hold fast    23.9
   port in_data    setup slow    77.3  hold fast    11.8
   port in_ready   setup slow   186.0  hold fast    88.4
   port eg         setup slow   133.6  hold fast    36.1
   port req_ready  setup slow   123.2  hold fast    29.8
   port gnt        setup slow    45.8  hold fast    33.6
   port req_out    setup slow    53.2  hold fast    62.7
   port s_axi_in   setup slow   559.5  hold fast    20.8
   port s_axi_out  setup slow   669.5  hold fast    14.9
   cells: 74926 placed, LVT 25598, RVT 46992, SLVT 2336 (3.1%)

The 25 moved cells are the buffers of the 25 request and grant pins (8
input and 17 output buffers, as a comparison of the two final DEFs lists),
which follow their pins to the north edge; nothing was added, resized,
Vt-swapped or removed, and the cell count by kind is revision A's.

The sign-off command on ``signoff/beira_voq_revb.toml`` ran from 07:27 to
08:47 UTC:

.. code-block:: text

   signoff 1.6d: beira_voq_revb (block, asap7); logs in build/signoff/beira_voq_revb
   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 149 s
   PASS  placement    4 of 4 items passed, 173 s
   PASS  crossings    4 of 4 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  bench        15 of 15 items passed, 271 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  rtl          6 of 6 items passed, 294 s
   PASS  frozen       6 of 6 items passed, 366 s
           note: pins: frozen.except allows 25 changes
           note: pin_order: frozen.except allows 25 changes
   PASS  mutants      2 of 2 items passed, 404 s
           note: survivor 3 (all): rtl/beira_voq_commit_tracker.sv:41: bit 2 of a constant inverted in 'pending_next < (POINTER_BITS + 1)'(DEPTH)', in the logic of u_store.u_commit.room (Yosys's $lt, pin B, bit 2 of 4)
   PASS  grid         7 of 7 items passed, 486 s
   PASS  lvs          7 of 7 items passed, 576 s
   PASS  gatesim      24 of 24 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 1938 s
           note: the deck ran on 167 of the die's 832 windows; --seed draws others
           note: 162918 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  parasitics   3 of 3 items passed, 1990 s
   PASS  electrical   13 of 13 items passed, 1990 s
   PASS  slack        36 of 36 items passed, 1995 s
   PASS  corners      11 of 11 items passed, 1995 s
   PASS  exceptions   3 of 3 items passed, 3720 s
   PASS  constrained  19 of 19 items passed, 3721 s
   PASS  clocks       16 of 16 items passed, 3722 s
   PASS  sdc          20 of 20 items passed, 3722 s
   PASS  power        3 of 3 items passed, 3944 s
   PASS  macros       19 of 19 items passed, 3945 s
   PASS  ir           2 of 2 items passed, 4439 s
   PASS  routing      5 of 5 items passed, 4871 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_conflict_stall_pct=0.08 bench_ingress_rate_pct=99.92 bench_egress_rate_pct=99.679 bench_grant_latency_max_cycles=5 bench_cycles=8103 synth_cells=53230 die_area_um2=80860 core_area_um2=80580 cell_area_um2=12449 wire_length_um=1.5296e+06 power_mw=109.42 period_ns=0.889 setup_slack_ns=0.030852 hold_slack_ns=0.005397 timed_endpoints=86260 exceptions=6 excepted_endpoints=8 max_delays_ns=10.889
   SIGNOFF PASS beira_voq_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Other items of revision B's report: static IR 0.970% (6.79 mV) on VDD and
0.914% on VSS, as in revision A; no slew or capacitance over its limit
(worst slew 283 ps against 320 ps at SS); port skew of ``clk`` 16.9 ps at
SS; power 109.4 mW; wire 1.5296e6 um against 1.5291e6 um in revision A.

Revision B's own checks, from the summary of ``make signoff``:

================== ======= ==================================================
Step               Result  Figure
================== ======= ==================================================
revb_insertion     pass    clk 320.2 ps, clk_axi 204.9 ps at SS, extracted,
                           the same as revision A
revb_equivalence   pass    exit 0, registers and unknowns free
revb_scan_chains   pass    16 chains, 19,778 flops, 179 clock gates with
                           ``scan_en`` on SE, one lockup latch
revb_scan_flush    pass    1,236 to 1,237 flops a chain, 60,942 compares, no
                           mismatch or unknown
revb_reset_x       pass    final netlist, both divider phases, both resets at
                           their minimums
revb_targets       pass    1,287 port delays within revision B's budgets in
                           each mode and corner; 12 macros as in revision A;
                           25 of 74,926 cells changed (0.03%, at most 4%)
================== ======= ==================================================

Before and after
~~~~~~~~~~~~~~~~

Sign-off figures of the two configurations in run 30, and the least port
slack of each group at SS setup (the sign-off's per-port slacks as
``make views-timing`` reads them in run 31):

================================ =============== ===============
Figure                           Revision A      Revision B
================================ =============== ===============
Setup, SS, worst                 +76.6 ps        +30.9 ps
Hold, FF, worst                  +5.4 ps         +5.4 ps
``in_data`` setup                +164.5 ps       +73.2 ps
``in_valid`` setup               +159.6 ps       +68.3 ps
``in_voq`` setup                 +226.6 ps       +135.4 ps
``in_sop``, ``in_eop``,          +220.9 ps       +129.6 ps
``in_empty`` setup
``in_ready`` setup               +216.7 ps       +219.0 ps
``req_ready``, ``gnt_*`` setup   +182.0 ps       +30.9 ps
``req_valid``, ``req_data``      +221.1 ps       +95.4 ps
setup
Wire length                      1.5291e6 um     1.5296e6 um
Cells                            74,926          74,926
================================ =============== ===============

The ingress inputs lose 91 ps each, which is revision B's tighter budget
and nothing else: their paths did not change. The request and grant ports
lose the budget and the longer wires from the north pins to their
registers in the north-east corner.

Worst paths of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``scripts/worst_paths.py`` on ``build/signoff/beira_voq_revb/timing``.
Hold and shift are revision A's paths, since the ECO touched only the
request and grant pins' buffers.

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
     - +30.9
     - ``gnt_voq[2]``
     - ``u_store/u_dequeue/gnt_voq_q[2]$_DFF_P_/D``
     - port gnt_voq to u_store/u_dequeue
     - input port budget; 4 stages, data 1083 ps; hold cells 176 ps; 231 ps slew at ``input10278/Y`` (HB1xp67_ASAP7_75t_R, 10 fF)
   * - 2
     - func
     - setup SS
     - +63.0
     - ``gnt_voq[1]``
     - ``u_store/u_dequeue/gnt_voq_q[1]$_DFF_P_/D``
     - port gnt_voq to u_store/u_dequeue
     - input port budget; 4 stages, data 1050 ps; hold cells 154 ps; 183 ps slew at ``input10277/Y`` (HB1xp67_ASAP7_75t_R, 8 fF)
   * - 3
     - func
     - setup SS
     - +68.3
     - ``in_valid``
     - ``u_ingress/u_skid/in_ready$_DFF_P_/D``
     - port in_valid to u_ingress/u_skid
     - input port budget; 7 stages, data 1030 ps; hold cells 22 ps; 107 ps slew at ``load_slew12640/Y`` (BUFx3_ASAP7_75t_SL, 27 fF)
   * - 4
     - func
     - setup SS
     - +73.2
     - ``in_data[164]``
     - ``u_ingress/u_skid/g_entry[1].entry_register[164]$_DFF_P_/D``
     - port in_data to u_ingress/u_skid
     - input port budget; 5 stages, data 1052 ps; hold cells 279 ps
   * - 5
     - func
     - setup SS
     - +76.6
     - ``u_ingress/u_packer/stage3_voq[2]$_DFFE_PP_``
     - ``u_ingress/u_close_timer/candidate_voq[0]$_DFF_P_/D``
     - u_ingress/u_packer to u_ingress/u_close_timer
     - clock to output 68 ps; 24 stages, data 763 ps; hold cells 27 ps
   * - 6
     - func
     - hold FF
     - +5.4
     - ``u_ingress/u_residue/slot_data[286]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[30]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 61 ps; macro hold 50 ps; skew -4 ps
   * - 7
     - func
     - hold FF
     - +6.0
     - ``u_store/u_desc/u_buffer/g_entry[1].entry_data[63]$_DFF_P_``
     - ``u_store/u_desc/u_ram/u_macro/wd_in[63]``
     - u_store/u_desc to u_store/u_desc macro
     - clock to output 32 ps; 1 stages, data 53 ps; macro hold 50 ps; skew -13 ps
   * - 8
     - func
     - hold FF
     - +7.0
     - ``u_ingress/u_residue/slot_data[361]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[105]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 31 ps; 2 stages, data 62 ps; macro hold 50 ps; skew -6 ps
   * - 9
     - func
     - hold FF
     - +7.1
     - ``u_ingress/u_residue/slot_data[282]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[26]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 64 ps; macro hold 50 ps; skew -4 ps
   * - 10
     - func
     - hold FF
     - +7.2
     - ``u_ingress/u_residue/slot_data[280]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[24]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 63 ps; macro hold 50 ps; skew -4 ps
   * - 11
     - shift
     - setup SS
     - +4670.0
     - ``scan_lockup_7``
     - ``u_axi_regs/r_data[19]$_SDFFE_PP0P_/SI``
     - scan_lockup_7 to u_axi_regs
     - clock to output 53 ps; 0 stages, data 53 ps; scan SI link; skew -235 ps
   * - 12
     - shift
     - setup SS
     - +4907.3
     - ``u_store/u_bank2/u_fifo/g_entry[1].entry_data[150]$_DFF_P_``
     - ``scan_lockup_7/D``
     - u_store/u_bank2 to scan_lockup_7
     - clock to output 68 ps; 0 stages, data 69 ps
   * - 13
     - shift
     - setup SS
     - +5580.2
     - ``scan_in[12]``
     - ``u_store/u_bank1/read_register[453]$_SDFF_PP0_/SI``
     - port scan_in to u_store/u_bank1
     - input port budget; 5 stages, data 4631 ps; hold cells 22 ps; 272 ps slew at ``u_store/u_bank1/read_register[453]$_SDFF_PP0_/SI`` (SDFHx1_ASAP7_75t_L, 0 fF); last wire 59 ps; scan SI link
   * - 14
     - shift
     - setup SS
     - +5584.9
     - ``scan_in[13]``
     - ``u_store/u_egress/eg_data[107]$_SDFF_PP0_/SI``
     - port scan_in to u_store/u_egress
     - input port budget; 3 stages, data 4633 ps; 200 ps slew at ``u_store/u_egress/eg_data[107]$_SDFF_PP0_/SI`` (SDFHx1_ASAP7_75t_L, 0 fF); scan SI link
   * - 15
     - shift
     - setup SS
     - +5586.9
     - ``gnt_voq[2]``
     - ``u_store/u_dequeue/gnt_voq_q[2]$_DFF_P_/D``
     - port gnt_voq to u_store/u_dequeue
     - input port budget; 4 stages, data 4638 ps; hold cells 176 ps; 231 ps slew at ``input10278/Y`` (HB1xp67_ASAP7_75t_R, 10 fF)
   * - 16
     - shift
     - hold FF
     - +5.4
     - ``u_ingress/u_residue/slot_data[286]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[30]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 61 ps; macro hold 50 ps; skew -4 ps
   * - 17
     - shift
     - hold FF
     - +6.0
     - ``u_store/u_desc/u_buffer/g_entry[1].entry_data[63]$_DFF_P_``
     - ``u_store/u_desc/u_ram/u_macro/wd_in[63]``
     - u_store/u_desc to u_store/u_desc macro
     - clock to output 32 ps; 1 stages, data 53 ps; macro hold 50 ps; skew -13 ps
   * - 18
     - shift
     - hold FF
     - +7.0
     - ``u_ingress/u_residue/slot_data[361]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[105]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 31 ps; 2 stages, data 62 ps; macro hold 50 ps; skew -6 ps
   * - 19
     - shift
     - hold FF
     - +7.1
     - ``u_ingress/u_residue/slot_data[282]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[26]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 64 ps; macro hold 50 ps; skew -4 ps
   * - 20
     - shift
     - hold FF
     - +7.2
     - ``u_ingress/u_residue/slot_data[280]$_DFF_P_``
     - ``u_ingress/u_residue/u_sram_high/u_macro/wd_in[24]``
     - u_ingress/u_residue to u_ingress/u_residue macro
     - clock to output 30 ps; 2 stages, data 63 ps; macro hold 50 ps; skew -4 ps

What we would try next on each:

- ``gnt_voq[2]`` and ``gnt_voq[1]`` (setup 1 and 2, +30.9 and +63.0 ps):
  the pin's input buffer is an HB1xp67 in revision A's database, where the
  pin was on the east edge beside its register, and after its move it drives
  10 fF with a 231 ps edge, followed by 176 ps of hold cells. An ECO that
  upsized the port buffer and let the hold repair put its delay behind it
  would win most of the edge; the moved buffers were not resized in this
  ECO, which moves cells only where a check calls for nothing else.
- ``in_valid`` (setup 3, +68.3 ps): its seven stages include the buffer and
  two gates of review row O7 and a 107 ps edge at a load-splitting buffer
  driving 27 fF. Registering ``in_valid`` first would remove the gates, but
  that is an RTL change.
- ``in_data[164]`` (setup 4, +73.2 ps): 279 ps of hold cells on a
  five-stage path; the hold margin at FF (+10.3 ps at ``in_data``) leaves
  little to take back.
- The close timer (setup 5) and the hold paths are revision A's, with
  revision A's list.


Run 31: the hand-off views
--------------------------

``make views`` ran in a clean clone at 9bfecd9 into which run 30's flow
folder was copied once run 30's final stage had written it, so that the
views are of run 30's layouts; no stage reran, since each stage's inputs
were unchanged, and revision B was built again from revision A's final
database by the same script. Each corner and mode ran in a layout session
of its own (05:51 to 05:55 UTC). From the log:

.. code-block:: text

   view pins 1288
   view ss clock_to_output 574.9, minimum_period 828.2, clock_insertion 301.6
   view ff clock_to_output 331.2, minimum_period 485.4, clock_insertion 195.6

Both revisions read the same three lines; their pin order files differ
only in the 25 request and grant pins (``diff`` of the files without those
lines is empty).

``make views-timing-a``, pointed at run 30's sign-off timing, timed the
flat block and the models of revision A in OpenSTA, each corner in a
session of its own. It failed at SS, as in run 29:

.. code-block:: text

   views: 1 port checks have no path in the models, or read more than 5.0 ps more slack there than on the flat block: {in_voq[1] min: abstract 75.5, flat 69.2}

Run again with ``VIEW_TOLERANCE=10`` to read every figure, both corners
passed; ``in_voq[1]`` hold reads 5.3 ps more on the models at FF (24.6
against 19.3 ps) and every other ``clk`` port stays within 3.0 ps. The
sign-off of run 30 read that pin's hold at 65.9 ps (SS) and 17.0 ps (FF),
below both. The port table of doc/integration.rst, Timing, is printed from
these logs by ``scripts/port_table.py``.

A probe by hand (not a make target) timed the flat block at each corner
with each of OpenSTA's delay calculators on the same path from
``in_voq[1]`` to ``u_ingress/u_skid/g_entry[0].entry_register[521]``:

============ ================= ======= =================
Corner       dmp_ceff_elmore   arnoldi dmp_ceff_two_pole
============ ================= ======= =================
SS hold (ps) 69.2              75.0    76.3
FF hold (ps) 19.3              18.3    23.2
============ ================= ======= =================

The pin's port net runs from the west edge at y 131.580 um to its first
inverter (``rebuffer13231``, INVx1, placed at x 85.752 um), with
1.23 kOhm and 17.6 fF of wire in the SS SPEF. The other ``in_voq`` port
nets carry 7.7 fF (bits 3 and 4, whose hold reads 2.9 ps more on the models
at SS) or at most 3.1 fF (bits 0, 2 and 5). The model gives the pin 18.2 fF and no
resistance, and the flat figure moves by up to 7 ps with the reduction of
that net, so the difference is the long resistive port net rather than an
error of the model's constraint tables (which the table at the pin's slew
reproduces to 0.1 ps). The fix would be a buffer at the pin; the layout was
not changed for it.

The same steps on revision B (``make views-timing-b`` against run 30's
revision B sign-off) failed on the same pin with the same figures, since
the ingress pins and their nets did not move; with ``VIEW_TOLERANCE=10``
both corners passed. The reference register and its clock arrivals are
revision A's (271.2 and 319.8 ps at SS, 170.9 and 200.4 ps at FF), the flat
block reads SS setup +41.9 ps and FF hold +8.3 ps, and the request and
grant ports stay within 0.8 ps of the flat block on the models.

Run 32: the release bars on revision A
--------------------------------------

``make signoff-a SIGNOFF_FLAGS=--release`` ran in a clean clone at fd24f8a
(with run 30's runs/signoff.csv) with an empty build folder and an empty
HOME, from 09:23 UTC. The flow rebuilt every stage to GDS, and our own
checks passed beside the sign-off command:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 506 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS beira_voq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Revision B's release run was not made in the same session; it is run 33.

Run 33: the release bars on revision B
--------------------------------------

``make signoff-b SIGNOFF_FLAGS=--release`` ran in a clean clone at 16eca01
(the same runs/signoff.csv as run 32) with an empty build folder and an
empty HOME, from 13:52 to 15:17 UTC on 8 threads. The flow rebuilt revision
A to its final database in about 5 minutes, and the ECO script built
revision B from it with the same result as in run 30:

.. code-block:: text

   changes against revision A: 25 of 74926 cells (0.03%), added 0, resized 0, Vt-swapped 0, moved 25, removed 0
   timing slow setup wns 45.8 tns 0.0 hold wns 30.0 tns 0.0
   timing fast setup wns 228.6 tns 0.0 hold wns 8.3 tns 0.0

The sign-off command on revision B's configuration, in release mode:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 292 s
   PASS  slack        36 of 36 items passed, 1940 s
   PASS  routing      5 of 5 items passed, 4695 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS beira_voq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 30's for revision B: setup +30.9 ps, hold +5.4 ps,
wire 1.5296e6 um, power 109.42 mW. Our own checks of revision B passed
beside it (``sign-off of signoff/beira_voq_revb.toml: 7 passed, 0 listed
misses, 0 failed``, the sign-off command and six checks: insertion, the
proof of the final netlist, scan chains, scan shift, four-state reset, and
revision B's port budgets and changed cells).

Revision B's configuration lists no fault of its own, so the release bars
planted none on it. Its own checks are the scripts of revision A's, run on
revision B's files, and revision A's configuration plants their faults
(run 32, faults 7 of 7); no fault was planted in revision B's inputs.

