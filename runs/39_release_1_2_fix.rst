Runs 51 to 53: metal fix 1 signed off on both revisions
=======================================================

These runs sign off metal fix 1 on both revisions' bases (records of runs 48
to 50 give the base and the first fixed build). All ran in one clean clone
of 3c367b8 under /var/cache with an empty HOME; the commits after 3c367b8
that this record's commit lands change records and documents only.

Run 51: make release
--------------------

``make release`` ran from 12:15 UTC with an empty build folder. It rebuilt
every stage to GDS and revision B, and ``check-base`` found both final DEFs
equal to the recorded checksums (91ce38e7… and 982634cc…), so the base
rebuilds byte for byte from committed files. The ECO script then wrote both
fixed layouts; revision A's fixed DEF (sha256 f03fd7bf098def8c…) equals
the working tree's build at 78c3be1.

Revision A's fixed configuration ran with the release bars from 12:17 to
13:58 UTC. Every check passed but ``record``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 394 s
   PASS  bench        15 of 15 items passed, 371 s
   PASS  electrical   13 of 13 items passed, 2350 s
   PASS  slack        36 of 36 items passed, 2353 s
   PASS  ir           2 of 2 items passed, 5015 s
   PASS  routing      5 of 5 items passed, 5202 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 470 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for beira_voq_metal_fix1: run once with --record, and commit it
   SIGNOFF FAIL beira_voq_metal_fix1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   sign-off of signoff/beira_voq_metal_fix1.toml: 5 passed, 0 listed misses, 1 failed

The release bars compare the run's figures with the configuration's row in
runs/signoff.csv, and the fixed configurations had none: run 50 ended
before its record was written, and this run went to the release without a
recording run first, as release 1.1 had with runs 42 and 45. The fix is
procedural: each fixed configuration is signed off once with ``--record``
(runs 52 and 53) and its row committed before the release run. Revision B's
release sign-off would have failed in the same way, and was stopped seven
minutes in. Run 51 is therefore not the release; the release run is still
to be made.

Our own checks on revision A's fixed layout all passed: insertion 335.3 /
212.9 ps (clk / clk_axi), port nets (longest 1.5 um, at ``scan_in[4]``),
16 scan chains of 1,243 to 1,244 flops with shift clean, and the four-state
reset of the patched RTL and the fixed netlist.

Run 52: revision B's fixed sign-off
-----------------------------------

``make signoff-fix-b`` ran in run 51's clone from 13:59 to 15:21 UTC. The
content stamps found every stage unchanged, so it judged the fixed layout
that run 51 built (revision B's base with the same 64 spare gates, two
spare flops and 124 rerouted nets as revision A's).

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 326 s
   PASS  bench        15 of 15 items passed, 574 s
   PASS  equiv        6 of 6 items passed, 646 s
   PASS  slack        36 of 36 items passed, 2075 s
   PASS  drc          3 of 3 items passed, 2983 s
   PASS  routing      5 of 5 items passed, 4901 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS beira_voq_revb_metal_fix1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   insertion clk       335.3 ps at u_store/u_request/eligible[3]$_SDFF_PP0_/CLK, mean 322.8 over 19915 pins, limit 350: ok
   port nets PASS: longest 1.5 um at scan_in[4], limit 10.0 um
   scan shift PASS: 16 chains of 1243 to 1244 flops, 5072 edges at 10.0 ns, 61270 compares, no mismatch or unknown
   ok   changes: 25 of 69250 standard cells changed (0.04%, at most 4%): added 0, resized 0, vt-swapped 0, moved 25, removed 0
   sign-off of signoff/beira_voq_revb_metal_fix1.toml: 7 passed, 0 listed misses, 0 failed

The record wrote the configuration's row into runs/signoff.csv. Against the
base's row (run 49): setup +20.9 ps (base +21.8), hold +6.9 ps (+6.6),
power 108.776 mW (108.774), wire 1.4412 m (1.4403), 86,508 timed endpoints
(86,500). The synthesis cell
count is the patched copy's, 52,888 (base 53,230).

Worst paths at SS setup and FF hold (``scripts/worst_paths.py`` on the
sign-off's timing folder):

=== ====== ========= ======= ============================================ ======================================================
#   Mode   Check     Slack   Start and end                                Limited by
=== ====== ========= ======= ============================================ ======================================================
1   func   setup SS  +20.9   ``in_valid`` to the skid's entry 1 gate ENA  input port budget; 3 stages, data 936 ps
2   func   setup SS  +25.9   ``in_valid`` to ``u_skid/in_ready`` D        input port budget; 7 stages, data 1,091 ps
3   func   setup SS  +36.1   ``in_valid`` to ``entry_valid[0]`` D         input port budget; 6 stages, data 1,089 ps
4   func   hold FF   +7.4    descriptor buffer entry 1 bit 45 to RAM      macro hold 50 ps; skew -15 ps
5   shift  hold FF   +6.9    ``u_axi_regs/req_age[8]`` to ``age_limit``   7 stages, hold cells 89 ps; skew +153 ps
=== ====== ========= ======= ============================================ ======================================================

What to try next on them: the ``in_valid`` paths are revision B's (records
of runs 48 and 49) and untouched by the fix; the two hold paths are the
base's. A fix cannot resize or move cells to win any of them back.

Port slack against the base, each port's worst path in functional mode
(sign-off of run 49 against run 52): at SS setup ``s_axi_bready`` fell from
+684.0 to +470.4 ps, since it now feeds the write response flop
(``spare_14_flop_0``); ``s_axi_bvalid`` lost 12.9 ps, ``s_axi_rready``
8.9 ps and ``scan_in[7]`` 8.3 ps; every other port moved by less than 5 ps.
At FF hold ``s_axi_rready`` fell from +42.6 to +25.0 ps and no other port
moved by more than 1.1 ps.

Views of the fixed revisions
----------------------------

``make views-fix_a views-timing-fix_a`` ran in run 51's clone while run 52
ran, against run 51's sign-off of revision A's fixed layout, and ``make
views-fix_b views-timing-fix_b`` after run 52, against run 52's; both on
cores of their own (three layout sessions and four timing sessions a
revision, about five minutes).
Both pass: on every ``clk`` port the models read within 1.0 ps of the flat
block at SS and within 0.8 ps at FF (release 1.1, run 47: 1.7 and 0.8 ps).
The AXI ports read 10 to 23 ps less slack on the models than flat, as in
1.1, which is on the safe side.

Run 53: revision A's fixed sign-off
-----------------------------------

``make signoff-fix-a`` ran in the same clone from 15:32 to 16:53 UTC, on
the fixed layout that run 51 built and signed off with the release bars.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 369 s
   PASS  bench        15 of 15 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 1832 s
   PASS  electrical   13 of 13 items passed, 2125 s
   PASS  slack        36 of 36 items passed, 2128 s
   PASS  ir           2 of 2 items passed, 3705 s
   PASS  routing      5 of 5 items passed, 4846 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS beira_voq_metal_fix1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   sign-off of signoff/beira_voq_metal_fix1.toml: 6 passed, 0 listed misses, 0 failed

Its figures equal run 51's: setup +43.7 ps at SS (base +43.7; the same
path, ``commit_voq[3]`` into a head-table entry's unrequested count), hold
+6.9 ps at FF in shift mode (base +6.6), power 108.774 mW (108.771), wire
1.4407 m (1.4399), 124 nets rerouted, IR drop 0.97%, clock port skew
9.3 ps, mutants 29 of 30 and 20 of 20, branches 98.8%. Our own checks
passed as in run 51. The record wrote the configuration's row into
runs/signoff.csv.

Worst paths of revision A's fixed layout (run 51's timing folder, equal to
run 53's figures):

=== ====== ========= ======= =================================================== ======================================================
#   Mode   Check     Slack   Start and end                                       Limited by
=== ====== ========= ======= =================================================== ======================================================
1   func   setup SS  +43.7   ``u_commit/commit_voq[3]`` to ``g_entry[35]`` count  16 stages, data 769 ps; skew -33 ps
2   func   setup SS  +46.9   ``u_commit/commit_valid`` to ``g_entry[2]`` count    14 stages, data 782 ps
3   func   setup SS  +47.4   ``u_commit/commit_voq[3]`` to ``g_entry[18]`` count  14 stages, data 752 ps; skew -47 ps
4   func   hold FF   +7.4    descriptor buffer entry 1 bit 45 to RAM             macro hold 50 ps; skew -15 ps
5   shift  hold FF   +6.9    ``u_axi_regs/req_age[8]`` to ``age_limit``          7 stages, hold cells 89 ps; skew +153 ps
=== ====== ========= ======= =================================================== ======================================================

These are the base's paths; the fix's new logic is on ``clk_axi`` and on
none of them. What to try next on them belongs to a new base,
since a metal fix cannot resize or move cells: the commit-to-head-table
cone is the block's longest logic (record of runs 48 and 49), and the hold
paths sit near the 8 ps to which the flow repairs flop inputs.

With both rows committed, ``make release`` can run again from a clean
checkout. It is the release's remaining run; it was not made in this
session, since it takes about 3.5 hours.
