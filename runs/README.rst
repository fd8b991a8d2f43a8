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
