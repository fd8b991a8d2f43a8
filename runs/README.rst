Runs
====

One row for each flow run that decided something. Slack is at the SS corner
with OCV and uncertainty, in ps; hold is at the FF corner. A dash means the
stage that measures the figure was not reached. Cell counts leave out taps,
fill and decap cells. Each run's record is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - NUM_VOQ
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - 01
     - 30f8d3f, d8b5d01
     - 64
     - synthesis
     - +2 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 9,381
     - 57,151
   * - 02
     - 30f8d3f, d8b5d01
     - 64
     - detailed placement
     - +62.3
     - 0
     - \-
     - 0 (derated 0.3)
     - \-
     - 12,216
     - 67,304
   * - 03
     - 95cb462, CTS
     - 64
     - clock tree
     - -882
     - -718k
     - -643
     - \-
     - \-
     - 14,555
     - 85,588
   * - 04
     - 95cb462, CTS
     - 64
     - clock tree
     - -65.0
     - -1,825
     - +9.6
     - \-
     - \-
     - 14,086
     - 85,312
   * - 05
     - 95cb462, route
     - 64
     - final (scratch)
     - +20.8
     - 0
     - -4.7
     - 0
     - 0
     - 14,147
     - 87,868
   * - 06
     - d25c435, route
     - 48
     - global route (stopped)
     - -189
     - -356
     - +9.7
     - 0
     - \-
     - 12,510
     - 71,103
   * - 07
     - d25c435, route
     - 48
     - final, sign-off timing
     - -23.6 (sign-off -71.9)
     - -111
     - +6.8 (sign-off -4.3)
     - 0
     - 0
     - 12,546
     - 71,169
   * - 10
     - d25c435, route
     - 48
     - final
     - +46.9
     - 0
     - +0.3
     - 0
     - 0
     - 12,419
     - 69,315
   * - 11
     - d25c435, route
     - 48
     - final
     - +24.3
     - 0
     - +8.8
     - 0
     - 0
     - 12,753
     - 74,918
   * - 12
     - d25c435, df8cd8e
     - 48
     - final, sign-off timing
     - +17.4 (sign-off +46.3)
     - 0
     - +5.7 (sign-off +0.0)
     - 0
     - 0
     - 12,769
     - 75,089
   * - 13
     - d25c435, route
     - 48
     - final
     - -129.6
     - -1,693
     - +5.3
     - 0
     - 0
     - 13,159
     - 79,691
   * - 14
     - d25c435, ECO stage
     - 48
     - final, whole sign-off of run 12
     - +47.9 (sign-off of run 12: +46.3)
     - 0
     - +5.7 (sign-off of run 12: +0.0)
     - 0
     - 0
     - 12,482 (sign-off)
     - 75,130
   * - 15
     - d25c435, f4942d5
     - 48
     - whole make signoff from a clean checkout
     - +47.9 (sign-off +73.0)
     - 0
     - +5.7 (sign-off -0.65)
     - 0
     - 0
     - 12,485 (sign-off)
     - 75,130
   * - 17
     - d25c435, ece7ce0
     - 48
     - final, sign-off slack and electrical
     - +47.9 (sign-off +73.0)
     - 0
     - +10.3 (sign-off +9.5)
     - 0
     - 0
     - \-
     - 75,714
   * - 18
     - d25c435, d7df643
     - 48
     - whole make signoff from a clean checkout, SIGNOFF PASS
     - +47.9 (sign-off +73.0)
     - 0
     - +10.3 (sign-off +9.5)
     - 0
     - 0
     - 12,518 (sign-off)
     - 75,714
   * - 19
     - d25c435, placement without kept repairs
     - 48
     - clock tree (stopped: insertion 352.5 ps)
     - +30.6
     - 0
     - +8.1
     - \-
     - \-
     - \-
     - 65,632
   * - 20
     - d25c435, scan hold margin 10 ps
     - 48
     - final, sign-off slack and electrical
     - +10.1 (sign-off +20.5)
     - 0
     - +10.0 (sign-off +4.3)
     - 0
     - 0
     - \-
     - 72,087
   * - 21
     - d25c435, run 18's layout
     - 48
     - run 18's final database timed again, flow against sign-off by endpoint
     - +47.9 (sign-off +73.0)
     - 0
     - +10.3 (sign-off +9.5)
     - \-
     - \-
     - \-
     - 75,714
   * - 22
     - d25c435, revision B ECO
     - 48
     - revision B from run 18's layout, sign-off timing, equiv, rtl, placement, routing and frozen
     - +41.9 (sign-off +48.4)
     - 0
     - +10.3 (sign-off +9.5)
     - \-
     - 0
     - \-
     - 75,714
   * - 23
     - d25c435, views of runs 18 and 22
     - 48
     - hand-off views of both revisions, flat block and models timed
     - +66.7 (views, revision A; sign-off +73.0)
     - 0
     - +10.3 (sign-off +9.5)
     - \-
     - \-
     - \-
     - 75,714
   * - 24
     - bf414ea, e462ef6
     - 48
     - final, sign-off slack, electrical, parasitics and clocks; both netlists proved under free unknowns
     - +33.5 (sign-off +54.5)
     - 0
     - +10.8 (sign-off +10.4)
     - 0
     - \-
     - \-
     - 74,140
   * - 25
     - bf414ea, 08cd150
     - 48
     - whole make signoff, stopped at sign-off: the die had grown to 311.364 um (targets, goals) and the lock copy outside the repository was old
     - +33.5
     - 0
     - +10.8
     - 0
     - \-
     - \-
     - 74,140
   * - 26
     - bf414ea, d093022
     - 48
     - whole make signoff, revision A: SIGNOFF PASS and every own check; revision B's part cut off with the session
     - +60.8 (sign-off +76.6)
     - 0
     - +8.3 (sign-off +5.4)
     - 0
     - 0
     - 12,449
     - 74,926
   * - 27
     - bf414ea, a17ac51
     - 48
     - make release from a clean clone: flow and own checks passed, the sign-off command refused --release with --record
     - +60.8
     - 0
     - +8.3
     - 0
     - 0
     - 12,449
     - 74,926
   * - 28
     - bf414ea, 9bfecd9
     - 48
     - whole make signoff from a clean clone: revision A SIGNOFF PASS and every own check; revision B built, its sign-off cut off with the machine after 22 checks had passed; build folder and record lost with the cache
     - A +60.8 (sign-off +76.6); B +45.8
     - 0
     - A +8.3 (sign-off +5.4); B +8.3
     - 0
     - 0
     - 12,449
     - 74,926
   * - 29
     - bf414ea, 9bfecd9
     - 48
     - hand-off views of both revisions of run 28, flat block and models timed; revision A's models miss the 5 ps bar on ``in_voq[1]`` hold
     - +61.4 (views, revision A)
     - 0
     - +8.3 (views, revision A)
     - \-
     - \-
     - \-
     - 74,926
   * - 30
     - bf414ea, 9bfecd9
     - 48
     - run 28 repeated: whole make signoff from a clean clone, both revisions; SIGNOFF PASS on both configurations and every own check; revision A the same as run 28 to the last printed digit
     - A +60.8 (sign-off +76.6); B +45.8 (sign-off +30.9)
     - 0
     - A +8.3 (sign-off +5.4); B +8.3 (sign-off +5.4)
     - 0
     - 0
     - 12,449
     - 74,926
   * - 31
     - bf414ea, 9bfecd9
     - 48
     - hand-off views of both revisions of run 30, flat block and models timed against run 30's sign-off; the models miss the 5 ps bar on ``in_voq[1]`` hold in both revisions
     - +61.4 (views, revision A)
     - 0
     - +8.3 (views, revision A)
     - \-
     - \-
     - \-
     - 74,926
   * - 32
     - bf414ea, fd24f8a
     - 48
     - revision A with the release bars from a clean clone: SIGNOFF PASS, 30 passed, faults 7 of 7, record 20 of 20, every own check
     - +60.8 (sign-off +76.6)
     - 0
     - +8.3 (sign-off +5.4)
     - 0
     - 0
     - 12,449
     - 74,926
   * - 33
     - bf414ea, 16eca01
     - 48
     - revision B with the release bars from a clean clone: SIGNOFF PASS, 30 passed, record 20 of 20 (no faults listed for B), every own check of B
     - +45.8 (sign-off +30.9)
     - 0
     - +8.3 (sign-off +5.4)
     - 0
     - 0
     - 12,449
     - 74,926
   * - 34
     - bf414ea, working tree before 1a47979
     - 48
     - port cells, area recovery at global route: stopped at global route, setup -198.6
     - -198.6 (global route)
     - \-
     - -21.1 (global route)
     - \-
     - \-
     - \-
     - 69,818
   * - 35
     - bf414ea, working tree before 1a47979
     - 48
     - no area recovery, hold with HB3 and HB4 only: stopped at global route
     - -213.3 (global route)
     - \-
     - -12.6 (global route)
     - \-
     - \-
     - \-
     - 69,983
   * - 36
     - bf414ea, working tree before 1a47979
     - 48
     - last repair on global-route parasitics: stopped at global route
     - -64.0 (global route)
     - -64.0
     - -11.9 (global route)
     - \-
     - \-
     - \-
     - 70,577
   * - 37
     - bf414ea, working tree before 1a47979
     - 48
     - repair rounds after legalization: final database
     - +25.0
     - 0
     - +9.7
     - 0
     - 0
     - \-
     - 70,873
   * - 38
     - bf414ea, working tree before 1a47979
     - 48
     - flop inputs at 10 ps, placement without the placer's repairs: stopped at global route on hold
     - -104.8 (global route)
     - -119.9
     - -103.5 (global route)
     - \-
     - \-
     - \-
     - 68,163
   * - 39
     - bf414ea, working tree before 1a47979
     - 48
     - flop inputs at 10 ps, rounds keep buffers: final database
     - +47.6
     - 0
     - +8.6
     - 0
     - 0
     - \-
     - 69,446
   * - 40
     - bf414ea, working tree before 1a47979
     - 48
     - scan order along the clock tree: final database
     - +12.8
     - 0
     - +8.1
     - 0
     - 0
     - \-
     - 69,053
   * - 41
     - bf414ea, 1a47979
     - 48
     - flop inputs at the ECO margin of 8 ps: final database, flow of release 1.1
     - +69.6
     - 0
     - +8.2
     - 0
     - 0
     - 11,956 (flow)
     - 68,487
   * - 43
     - bf414ea, 1a47979 with a power recovery at global route
     - 48
     - power recovery with the delay cells barred, taken back by the repair: stopped after global route
     - +28.6 (global route)
     - 0
     - -58.4 (global route)
     - \-
     - \-
     - \-
     - 68,260
   * - 44
     - bf414ea, f0fd3b2
     - 48
     - revision B and the views of both revisions on run 41's layout: revision B's sign-off slack passes, and views-timing passes on both revisions within 5 ps
     - +87.4 (sign-off, A), +39.8 (sign-off, B)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 11,956 (flow)
     - 68,487
   * - 42
     - bf414ea, f0fd3b2
     - 48
     - make signoff-a from a clean clone: SIGNOFF PASS, 29 passed, our own checks 9 of 9
     - +69.6 (sign-off +87.4)
     - 0
     - +8.2 (sign-off +8.4)
     - 0
     - 0
     - 12,070
     - 68,487
   * - 45
     - bf414ea, 2712985
     - 48
     - make signoff-b on run 42's revision A: SIGNOFF PASS, 29 passed, our own checks 7 of 7; revision B's figures recorded
     - +37.8 (sign-off +39.8)
     - 0
     - +8.1 (sign-off +8.4)
     - 0
     - 0
     - 12,070
     - 68,487
   * - 46
     - bf414ea, 0375208
     - 48
     - make release from a clean clone: SIGNOFF PASS on both configurations with the release bars (A 30 passed, faults 7 of 7, record 20 of 20; B 30 passed, record 20 of 20), our own checks 10 of 10 and 7 of 7
     - +87.4 (A), +39.8 (B), sign-off
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 12,070
     - 68,487
   * - 47
     - bf414ea, 0375208
     - 48
     - make views and views-timing on the databases of runs 42 and 45: both revisions pass within 5 ps
     - +70.8 (flat, A), +38.0 (flat, B)
     - 0
     - +8.1 (flat)
     - 0
     - 0
     - \-
     - 68,487
   * - 48
     - bf414ea, 92157d0
     - 48
     - make signoff-a in a clean clone: release 1.2's base with 60 spare clusters (780 cells), SIGNOFF PASS, 29 passed, our own checks 10 of 10
     - +31.0 (sign-off +43.7)
     - 0
     - +8.8 (sign-off +6.6)
     - 0
     - 0
     - 12,183
     - 68,470 and 780 spares
   * - 49
     - bf414ea, 5b62800
     - 48
     - make signoff-b on run 48's revision A: SIGNOFF PASS, 29 passed, our own checks 7 of 7; the base DEFs' checksums recorded
     - +14.9 (sign-off +21.8)
     - 0
     - +8.8 (sign-off +6.6)
     - 0
     - 0
     - 12,183
     - 68,470 and 780 spares
   * - 50
     - bf414ea, 3fc1e5c
     - 48
     - make signoff-fix-a on run 48's base: metal fix 1 on revision A, 124 nets rerouted; the command failed electrical's port buffers (a spare gate on the s_axi_bready port net), fixed in 78c3be1; our own checks 5 of 5
     - +30.2 (flow)
     - 0
     - +8.8 (flow)
     - 0
     - 0
     - 12,183
     - 68,470 and 780 spares
   * - 51
     - bf414ea, 3c367b8
     - 48
     - make release in a clean clone with an empty build folder: base A and B rebuilt to their recorded checksums, metal fix 1 on both; revision A's fixed configuration passed 30 checks and failed the record (no recorded row), revision B's release sign-off stopped; our own checks 5 of 5 on A
     - +43.7
     - 0
     - +6.9
     - 0
     - 0
     - 12,183
     - 68,470 and 780 spares
   * - 52
     - bf414ea, 3c367b8
     - 48
     - make signoff-fix-b on run 51's build: metal fix 1 on revision B, SIGNOFF PASS, 29 passed, row recorded; our own checks 6 of 6; views-timing passes
     - +20.9
     - 0
     - +6.9
     - 0
     - 0
     - 12,183
     - 68,470 and 780 spares
   * - 53
     - bf414ea, 3c367b8
     - 48
     - make signoff-fix-a on run 51's build: metal fix 1 on revision A, SIGNOFF PASS, 29 passed, row recorded; our own checks 5 of 5; views-timing passes (run 51's views)
     - +43.7
     - 0
     - +6.9
     - 0
     - 0
     - 12,183
     - 68,470 and 780 spares
   * - 54
     - b9bac7d with the fix's RTL patch, insertion under OCV
     - 48
     - clock tree: the insertion check with the constraints' derates failed, 362.7 ps against 350 with the LVT tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 55
     - working tree between 3929c0a and dce8ae9
     - 48
     - GDS and revision B: SLVT tree, 317.6 ps of insertion under OCV; set aside, since the credit window turned over in 3 edges
     - +25.8 (flow)
     - 0
     - +8.3 (flow)
     - 0
     - 0
     - \-
     - 70,253 with 793 spares
   * - 56
     - 7695c7a (revision B again at 1264540)
     - 48
     - GDS and revision B, the layout of release 1.2: insertion 301.5 / 214.6 ps under OCV
     - +41.5 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0
     - 12,141
     - 68,737 and 806 spares
   * - 57
     - 7695c7a
     - 48
     - make signoff-a on run 56's build: SIGNOFF PASS, 29 passed, row recorded; our own checks 10 of 10
     - +51.5
     - 0
     - +9.3
     - 0
     - 0
     - 12,141
     - 68,737 and 806 spares
   * - 58
     - 1264540
     - 48
     - revision B of run 56: the sign-off command's slack and electrical checks pass; our own checks (insertion, proof, scan chains and shift, four-state reset, port budgets and changed cells) pass
     - +19.9
     - 0
     - +9.3
     - 0
     - 0
     - 12,141
     - 68,737 and 806 spares
   * - 59
     - d10fb26
     - 48
     - make views and views-timing of run 56's layouts, revision B against run 58: both pass, models within 4.4 ps of flat at SS and 0.5 ps at FF
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,141
     - 68,737 and 806 spares
   * - 60
     - 17dfcf0
     - 48
     - make signoff-b on run 56's build: revision B, SIGNOFF PASS, 29 passed, row recorded; our own checks 7 of 7
     - +19.9
     - 0
     - +9.3
     - 0
     - 0
     - 12,141
     - 68,737 and 806 spares
   * - 61
     - 17dfcf0
     - 48
     - clean clone: both final DEFs rebuilt to run 56's checksums; make signoff-a with the release bars: SIGNOFF PASS, 29 passed, faults 7 of 7, record 20 of 20; our own checks 10 of 10
     - +51.5
     - 0
     - +9.3
     - 0
     - 0
     - 12,141
     - 68,737 and 806 spares
   * - 62
     - 17dfcf0
     - 48
     - make views-timing-b against run 60: passes, models within 4.4 ps of flat at SS and 0.5 ps at FF
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,141
     - 68,737 and 806 spares
   * - 63
     - 9ddc023
     - 48
     - run 61's clone: make signoff-b with the release bars: SIGNOFF PASS, 30 passed, faults 1 of 1, record 20 of 20, frozen 6 of 6; our own checks 7 of 7
     - +19.9
     - 0
     - +9.3
     - 0
     - 0
     - 12,141
     - 68,737 and 806 spares
   * - 64
     - 5fbd24f
     - 48
     - make macro-leads-a and macro-leads-b on run 56's views: macro clock leads 69.7 to 92.6 ps at SS on ten macros, 150.7 and 151.6 ps on two; 44.3 to 62.5 ps and 106.0 and 103.1 ps at FF
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 65
     - c234a60
     - 48
     - clean clone: make final revb after a comment change in flow/settings.tcl; both final DEFs byte for byte run 56's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
