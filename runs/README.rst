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
