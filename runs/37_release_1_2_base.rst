Runs 48 and 49: release 1.2's base with spare cells
===================================================

Release 1.2 adds spare cells to release 1.1's layout flow (specification,
Spare cells) and makes metal fix 1 on that base. These runs build the base
and sign it off on both revisions under the existing configurations. The
RTL, outline, macro places, pins and clock settings are release 1.1's.

Spare cells
-----------

``flow/spares.tcl`` places the clusters after global placement. A first
build counted the cells that global placement leaves over the macros and in
the bank channels where they stood, and so asked for 107 clusters, 41 of
them chasing logic that no row could reach within 40 um. Counting those
cells from the nearest row, and leaving the channels' cells out, gave the
plan's figure:

.. code-block:: text

   spares: 60 clusters (clk 53, clk_axi 7; 15 of units, 43 on the grid, 2 more), 780 cells, 105.0 um2
   spares: farthest logic 39.6 um from a cluster, 0 bins out of reach, 2911 fenced channel cells left out

Before the full sign-off, the sign-off command ran ``--only
equiv,structure,crossings`` on the first placed DEF with spares (in a copy of
the configuration that names ``3_place.def``): 3 passed, with no entry for
the spare gates or the clocked spare flops in the chains.

Legalization left one spare flop, ``spare_43_flop_1``, 98 um from its
cluster on the bottom row east of the AXI window, where the port cells fill
the row. Its cluster keeps its other flop, and the reach figure is
unchanged, but the flop is not where the plan puts it.

Run 48: revision A
------------------

``make signoff-a`` ran in a clean clone of 92157d0 with an empty HOME from
07:02 to 08:31 UTC. The flow wrote the same final DEF as the build in the
working tree (sha256 91ce38e7de113505…). Flow figures: setup +31.0 ps at
slow, hold +8.8 ps at fast, router violations 0.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2165 s
   PASS  clocks       16 of 16 items passed, 4178 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS beira_voq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   insertion clk       335.2 ps at u_store/u_request/eligible[3]$_SDFF_PP0_/CLK, mean 322.7 over 19915 pins, limit 350: ok
   insertion clk_axi   212.1 ps at u_axi_regs/r_data[26]$_SDFFE_PP0P_/CLK, mean 210.4 over 165 pins, limit 420: ok
   note cells: 68470 placed other than spares, against about 68500 planned (1.00 times)
   note spare cells: 780 in 60 clusters (1.1% of the placed cells)
   scan shift PASS: 16 chains of 1243 to 1244 flops, 5072 edges at 10.0 ns, 61270 compares, no mismatch or unknown
   sign-off of signoff/beira_voq.toml: 10 passed, 0 listed misses, 0 failed

========================== ===================== =====================
Figure (revision A)        Release 1.1 (run 42)  Base 1.2 (run 48)
========================== ===================== =====================
Placed cells               68,487                68,470 and 780 spares
Cell area                  12,070.4 um²          12,182.6 um² (spares
                                                 105.0)
Setup, func at SS          +87.4 ps              +43.7 ps
Hold, FF                   +8.4 ps               +6.6 ps (shift),
                                                 +7.4 ps (func)
Insertion clk / clk_axi    332.1 / 209.4 ps      335.2 / 212.1 ps
Clock port skew            11.7 ps               9.3 ps
Power                      109.384 mW            108.771 mW
Wire length                1.497 m               1.440 m
IR drop (sign-off)         0.97%                 0.97%
SLVT share                 3.4%                  1.0%
Scan chains                1,236 to 1,237        1,243 to 1,244
========================== ===================== =====================

The worst setup path is the commit tracker's queue into a head-table
entry's unrequested count (``commit_voq[3]`` to ``g_entry[35]``), and the
worst hold a shift-mode path from ``u_axi_regs/req_age[8]`` into the
request generator's ``age_limit[8]``. The spare cells changed the clock tree
stage's repair more than their size suggests: it resized 19,371 cells and
legalized over 7,187 um of moves, against 6,375 resizes and 717 um in
release 1.1, and the later stages then found fewer cells to add, so the
cell count fell by 17 beside the 780 spares.

Port slack at SS against release 1.1 (sign-off tables of runs 46 and 48):

============== =========== ===========
Port           1.1         Base 1.2
============== =========== ===========
eg_data        +172.5      +109.1 (``eg_data[471]``)
in_ready       +175.5      +180.9
req_data       +180.3      +192.6
req_valid      +294.9      +312.8
scan_out       +147.1      +129.6
============== =========== ===========

``eg_data[471]`` lost 132.7 ps. A probe in the layout tool on both
databases with the sign-off's SS parasitics put 134.1 ps of it in the data
path: in the base the tree stage's repair moved the inverter between the
flop and the port buffer 34 um away and made it an INVx1 (RVT) where 1.1 has
an INVx2 (LVT), so the flop drives 48 um of wire (11.7 fF, 2.6 in 1.1) with
a 120 ps edge and the inverter takes 110 ps where it took 35. No spare cell
is on the path. The probe's slacks run 29 to 36 ps below the sign-off's,
which appears to take the reference register's late latency, so its loss
reads 139.1 ps.

Run 49: revision B
------------------

``make signoff-b`` ran at 5b62800 in run 48's clone, on run 48's revision A
databases, with an empty HOME, from 08:34 to 10:16 UTC. The content stamps
found revision A's stages unchanged (the commits after 92157d0 add
documents, records, the fault of revision B and the metal fix's files, none
an input of the base's stages), so only revision B was built: the ECO script
moved the 25 pins' buffers and nothing else (flow setup +14.9 ps, hold
+8.8 ps). Its final DEF equals the working tree's (sha256
982634ccc45286e9…).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 384 s
   PASS  slack        36 of 36 items passed, 2933 s
   SIGNOFF PASS beira_voq_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ok   changes: 25 of 69250 standard cells changed (0.04%, at most 4%): added 0, resized 0, vt-swapped 0, moved 25, removed 0
   sign-off of signoff/beira_voq_revb.toml: 7 passed, 0 listed misses, 0 failed

Revision B's setup slack is +21.8 ps (1.1: +39.8), again at ``in_valid``
into the skid buffer's clock gate, and its hold +6.6 ps, as revision A's.
The path's data arrives 1.9 ps later, but the gate's clock arrives 37.8 ps
earlier than in 1.1, because the tree builder put the gate three buffers
from the root where 1.1 had four. The setup and common-path terms of the
new gate, an ICGx5 of LVT where 1.1 had an ICGx8DC of SLVT, gave 23 ps of
that back, so the path lost 17.9 ps. ``req_data`` reads
+75.8 ps in revision B (1.1: +74.4). The figures went into runs/signoff.csv,
and ``make record-base`` wrote both final DEFs' checksums into
eco/metal_fix1/base.sha256.

Release 1.1's loss on ``req_data``
----------------------------------

Release 1.1 lost 40.8 ps of ``req_valid``/``req_data`` port slack against
1.0 in revision A (21.0 ps in revision B), which its record left untraced.
A probe of 1.0's (run 30) and 1.1's (run 46) final databases with the
sign-off's SS parasitics and constraints found the worst pin moved from
``req_data[6]`` to ``req_data[7]``, which lost 65.1 ps in revision A and
68.1 ps in revision B:

=============================================== ==========
Stage of ``req_data[7]``, revision A            1.0 to 1.1
=============================================== ==========
launch clock latency at the flop                +24.3 ps
flop clock to output (load 6.6 to 13.9 fF)      +27.4 ps
net from the flop to the inverter               +8.7 ps
INVx1                                           +20.6 ps
port cell HB1xp67, the same cell in both        +2.1 ps
=============================================== ==========

The flop's output net keeps the same 39.6 um M5 run in both releases, but in
1.1 the router put two of the descriptor RAM's read data nets on the tracks
on both sides of it, 48 nm away (192 nm in 1.0), which took its wire
capacitance from 5.4 to 12.4 fF. Nine other bits lost 26 to 61 ps because
their port cell became an HB1xp67 in place of 1.0's BUFx2 at the tree stage;
none of them sets the worst. On the 1.2 base ``req_data[7]`` reads
+239.5 ps again. The probe's slacks run 16 to 29 ps below the sign-off's;
the sign-off's are the figures of record.

Metal fix 1 on the base
-----------------------

These are builds in the working tree, not sign-off runs. ``make
metal-fix1-a`` and ``metal-fix1-b`` ran the ECO script on the base of run
48 and on revision B built from it:

.. code-block:: text

   spares: 720, free clk_axi flops 14, NAND2x1 120, NOR2x1 120, INVx1 120, AOI22x1 60, OAI22x1 60, XOR2x1 60, BUFx2 60
   gates: 64 on spares of 12 clusters, 887.5 um of bounding boxes, 6 signals weighted
   rewired: 124 nets touched, 64 of them new
   nets rerouted 124
   router violations 0, wiring faults 0

============================ ============== ==============
Figure                       Base           Fixed
============================ ============== ==============
A: setup func slow           +31.0 ps       +30.2 ps
A: hold fast                 +8.8 ps        +8.8 ps
B: setup func slow           +20.4 ps       +20.4 ps
B: hold fast                 +8.8 ps        +8.8 ps
A: insertion clk / clk_axi   335.2 / 212.1  335.3 / 213.0
============================ ============== ==============

Slacks are the flow's own extraction. On revision A's fixed layout the
sign-off command ran ``--only frozen,equiv,rtl,structure,crossings,goals``:
frozen 5 of 5 (cells added, removed, resized and moved 0, nets rerouted
124), equiv 6 of 6, rtl 6 of 6, structure and crossings passed; goals failed
only on the bench and outline figures, which that partial run does not
measure. Our own checks on it passed: insertion, port nets (longest
4.4 um), scan shift, and the four-state reset of the patched RTL and the
fixed netlist (twelve runs). Revision B's fixed layout differs from
revision A's by the same 25 moved cells. Neither fixed revision has had a
whole sign-off run yet.
