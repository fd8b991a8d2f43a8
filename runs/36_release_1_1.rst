Runs 45 to 47: release 1.1
==========================

Runs 41 to 44 (runs/, record of runs 34 to 44) built release 1.1's layout
and signed off its revision A (run 42, ``make signoff-a`` in a clean clone
of f0fd3b2). These runs record revision B's figures, sign off both
revisions with the release bars from a clean clone, and write and time the
hand-off views at the release's commit.

Run 45: revision B's sign-off and record
----------------------------------------

``make signoff-b`` ran at 2712985 in run 42's clone, on run 42's revision A
databases, with an empty HOME, from 00:54 to 02:35 UTC. The flow's content
stamps found revision A's stages unchanged (the commits after f0fd3b2 change
documents, records and a planned figure of ``flow/targets.tcl``, which no
stage reads), so only revision B was built: the ECO script moved the 25
pins' buffers (25 of 68,487 cells, none added, resized, swapped or removed;
flow setup +37.8 ps, hold +8.1 ps). Then the sign-off command ran on
``signoff/beira_voq_revb.toml`` with ``--record`` and our own checks beside
it.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 519 s
           note: pins: frozen.except allows 25 changes
           note: pin_order: frozen.except allows 25 changes
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS beira_voq_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   ok   changes: 25 of 68487 standard cells changed (0.04%, at most 4%): added 0, resized 0, vt-swapped 0, moved 25, removed 0
   revb targets: 8 passed, 0 failed
   sign-off of signoff/beira_voq_revb.toml: 7 passed, 0 listed misses, 0 failed

Its figures went into runs/signoff.csv at 0375208. Revision B's cell area
equals revision A's (12,070.4 um²), and its power (109.387 against
109.384 mW) and wire length (1,497,010 against 1,496,660 um) differ
little, since the ECO only moves 25 cells and routes their nets again.

Run 46: make release
--------------------

``make release`` (``make signoff`` with the sign-off command's release bars
on both configurations) ran in a clean clone of 0375208 with an empty build
folder and an empty HOME from 02:36 UTC. It rebuilt revision A from
synthesis to GDS and wrote the same final DEF as runs 41 and 42 (sha256
75349a764fcdb7c4…), then ran the sign-off command on
``signoff/beira_voq.toml`` with ``--release`` (02:50 to 04:21) and our own
checks beside it:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 431 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS beira_voq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sign-off of signoff/beira_voq.toml: 10 passed, 0 listed misses, 0 failed

Each of the seven planted faults made our own check fail as it should
(``reset X FAIL`` twice, a cut scan chain, clocks over their limit, scan
shift FAIL, a macro off its row, FAIL slvt), and every recorded figure
equalled runs/signoff.csv's (run 42's).

Then it built revision B from that database with the ECO script (25 of
68,487 cells moved; the same final DEF as run 45's, sha256
d5b1f6113dc6e7e4…) and ran the sign-off command on
``signoff/beira_voq_revb.toml`` with ``--release`` (04:23 to 05:50) and our
own checks beside it:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS beira_voq_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   revb targets: 8 passed, 0 failed
   sign-off of signoff/beira_voq_revb.toml: 7 passed, 0 listed misses, 0 failed

Every recorded figure equalled run 45's row of runs/signoff.csv. The make
ended with exit 0 at 05:50, about 3 hours 14 minutes after it started.
Revision B's configuration lists no fault, so no fault was planted on it.

Run 47: the views at the release's commit
-----------------------------------------

``make views views-timing THREADS=4`` ran at 0375208 in run 42's clone on
the final databases of runs 42 (revision A) and 45 (revision B), beside run
46's flow on other cores, from 02:36 to 02:41 UTC. It wrote both
revisions' views and timed them against the sign-off of runs 42 and 45.
Both pass:

.. code-block:: text

   view ss clock_to_output 581.2, minimum_period 819.2, clock_insertion 314.0
   view ff clock_to_output 332.2, minimum_period 493.4, clock_insertion 200.6
   flat ss worst setup 70.8 hold 20.9           (revision A; B: 38.0, 20.9)
   flat ff worst setup 256.8 hold 8.1           (revision A; B: 210.6, 8.1)
   compare ss: no port check reads more than 5.0 ps more slack on the models than on the flat block
   compare ff: no port check reads more than 5.0 ps more slack on the models than on the flat block

(the same four compare lines for each revision). ``scripts/port_table.py``
printed the same tables from these logs as from run 44's; they are in the
integration note, section Timing.

Worst paths
-----------

The sign-off command's slack check, functional mode (run 42 for revision A,
run 45 for revision B; the shift mode's hold paths are the same):

============================ ========= =======================================================
Check                        Slack     Path
============================ ========= =======================================================
A setup, SS                  +87.4 ps  ``u_store/u_bank1/u_fifo/read_pointer[1]`` to the
                                       bank 1 macro's ``wd_in[193]``
A output setup, SS           +147.1 ps ``u_axi_regs/req_age[8]`` to ``scan_out[7]``
B setup, SS                  +39.8 ps  ``in_valid`` to the skid buffer's clock gate enable,
                                       ``u_ingress/u_skid/g_entry[0].u_gate/u_icg/ENA``
B output setup, SS           +74.4 ps  ``u_store/u_request/req_data[7]`` to ``req_data[7]``
A and B hold, FF             +8.4 ps   scan link ``u_store/u_bank1/read_register[46]`` to
                                       ``read_register[42]/SI``
A and B hold, SS             +21.3 ps  scan link ``u_store/u_bank2/read_register[356]`` to
                                       ``read_register[181]/SI``
A and B output hold, FF      +44.0 ps  ``u_axi_regs/r_data[30]`` to ``s_axi_rdata[30]``
============================ ========= =======================================================

Release 1.0's worst setup was +76.6 ps in revision A and +30.9 ps at
``gnt_voq[2]`` in revision B, and its worst hold +5.4 ps at the residue
macro's ``wd_in`` (run 30).

Revision B's worst path moved from the credit inputs to ``in_valid``, which
lost 28.5 ps against 1.0 (+68.3 to +39.8 ps). A probe on the revision B
databases of runs 30 and 45 (a layout session that loads the final
database, revision B's constraints and the flow's extraction, then
``report_checks`` from ``in_valid`` to the clock gate's enable and to
``in_ready``'s flop) read the path to the clock gate at +82.4 ps in 1.0 and
+37.8 ps in 1.1:

============================================ ========= =========
Part of the path, SS, flow extraction        1.0       1.1
============================================ ========= =========
Input delay, from the reference register     760.6 ps  780.6 ps
Pin to the clock gate's enable               128.9 ps  145.1 ps
Slew at the enable                           84.2 ps   101.7 ps
Setup time of the clock gate                 68.6 ps   77.6 ps
Clock at the clock gate                      212.9 ps  213.8 ps
Slack                                        +82.4 ps  +37.8 ps
============================================ ========= =========

Both paths pass the same three cells: the pin's cell, an AND2x2 and a
BUFx3 repair buffer that drives the skid buffer's clock gates.

============================================ =================== ===================
Cell, SS delay                               1.0                 1.1
============================================ =================== ===================
Pin's cell                                   HB1xp67, SLVT, 22.1 BUFx2, LVT, 26.0
AND2x2                                       LVT, 47.7           LVT, 47.7
BUFx3 repair buffer (21.4 and 22.7 fF load)  SLVT, 55.5          LVT, 67.6
============================================ =================== ===================

The budget starts 20 ps later, because the reference register's clock
arrives later with 1.1's tree. The data path is 16 ps longer, 12 ps of it
because the repair buffer is an LVT cell where 1.0's was SLVT, and its
slower slew adds 9 ps of setup time at the clock gate. The clock gate's own
clock is where it was. No repair of 1.1's flow swapped that buffer, since
the path met the flow's margin. The path to ``in_ready``'s flop read +76.0 ps in 1.0 and +47.8 ps in 1.1.

A second probe of the same kind on revision A's final databases of runs 30
and 42 timed the output ``in_ready`` (the sign-off read 41.2 ps less in
1.1) and ``req_valid``. On ``in_ready`` it read +186.0 ps in 1.0 and
+141.9 ps in 1.1: the flop's clock arrives 19.7 ps later (328.4 against
308.7 ps), and the port's last cell, beside the pin, is now an HB1xp67
delay cell that takes 95.0 ps with a 159.5 ps slew into the port's load,
where 1.0 had a BUFx2 of 60.0 ps; the capture reference is 11.6 ps later,
which gives some back. On ``req_valid`` it read +269.0 ps in 1.0 and
+268.1 ps in 1.1, so the sign-off's loss on the ``req_valid``/``req_data``
group lies on another pin of the group, which was not probed. The probes
are layout sessions of our own in the scratch folder, not committed; they
load the final database and the revision's constraints, extract with the
flow's rules and call ``report_checks``.

Cells before and after
----------------------

Run 42 rebuilt the same final DEF as run 41 (checksum 75349a76…), so run
41's breakdown (runs/, record of runs 34 to 44) is release 1.1's:

============================================ ============ ============
Cells (taps, fill and decap left out)        1.0 (run 30) 1.1 (run 41)
============================================ ============ ============
Placed standard cells                        74,926       68,487
Synthesized cells left in the netlist        52,504       52,566
Hold cells                                   9,394        3,082
Repair cells                                 10,442       10,209
Clock tree cells                             1,339        1,383
Port buffers                                 1,246        1,246
Added by layout beyond synthesis             22,422       15,921
============================================ ============ ============

Run 46 rebuilt revision A from synthesis in a clean clone and wrote the same
final DEF once more (sha256 75349a764fcdb7c4…, as runs 41 and 42), so the
breakdown holds for the release's layout too. The hold cells by endpoint
class, 1.0 against 1.1 (cells; record of run 34 for 1.0's classes, record
of runs 34 to 44 for 1.1's):

============================== ======= =======
Endpoint class                 1.0     1.1
============================== ======= =======
Scan link on one leaf net      4,353   261
Functional flop                1,963   1,122
Scan link across leaves        1,143   684
Input port to flop             1,270   664
Input port through logic       346     256
Through logic                  128     60
Macro input                    140     20
============================== ======= =======

1.1's breakdown also counts 8 cells at scan input ports and 7 at an output
port, all 3,082; 1.0's table lists 9,343 of its 9,394 hold cells in the
classes above, and has no row for scan inputs or outputs.

Power
-----

The sign-off power check (TT, the workload run, functional mode, activity
from a run without cell delays) read 109.384 mW in revision A (run 42) and
109.387 mW in revision B (run 45), against 109.418 and 109.422 mW in
release 1.0 (run 30): 0.034 and 0.035 mW less. Run 41's probe of the same
check split it into the macros 66.8 mW (the powers that the limits give
them), the clock 8.1 mW, sequential cells 15.4 mW, combinational cells
19.0 mW and leakage 1.6 mW (runs/, record of runs 34 to 44). The cells that
1.1 took out are mostly hold cells on scan links, which toggle only with
their flops' data, so they carried little power.
