Run 22: revision B on run 18's layout
=====================================

Revision B is the ECO script ``eco/revb.tcl`` on revision A's final
database (``build/flow/final/6_final.odb``). We ran ``make revb`` in a
scratch clone whose ``build/flow`` was a copy of run 18's, with the RTL of
run 18 (d25c435), so that every content stamp matched and no revision A
stage ran again. The sign-off command then ran on revision B under
``signoff/beira_voq_revb.toml`` with
``--only timing,equiv,rtl,placement,routing``, and again with
``--only frozen,structure,crossings``.

The script takes the final database rather than the ECO stage's, because
that is the layout that signed off. It removes the fill, moves the pins and
their port buffers, routes the changed nets again, repairs timing only where
revision B's budgets leave a path inside the ECO margins, and fills again.
Every unchanged cell is locked while the legalizer runs, and only the nets
of changed cells lose their wires before detailed routing.

Pins
----

The 25 request and grant pins leave the north end of the east edge for the
east end of the north edge. They are M5 pins with revision A's pin shape
turned for the edge, spread evenly over the east column from the
descriptor macro's halo (x 277.6 um) to 2 um short of the die's east edge,
each on the free track nearest its even place. Tracks beside the M5 straps
are left out. From west to east:

============================================== ======================
Pins                                           x (um)
============================================== ======================
``req_valid``, ``req_ready``                   277.596, 278.940
``req_data[0]`` to ``req_data[15]``            280.236 to 300.060
``gnt_valid``                                  301.356
``gnt_voq[0]`` to ``gnt_voq[5]``               302.700 to 309.276
============================================== ======================

Every other pin keeps revision A's shape, layer and place.

What the ECO changed
--------------------

On run 18's layout no repair round was needed. After the pins moved, the
flow's extraction read slow setup +41.9 ps and fast hold +10.3 ps, above
the 10 ps setup margin and the 5 ps hold floor, so the only changes are the
25 port buffers, each moved to the top row under its pin. The router
reported no violation.

.. code-block:: text

   changes against revision A: 25 of 75714 cells (0.03%), added 0, resized 0, Vt-swapped 0, moved 25, removed 0
   timing slow setup wns 41.9 tns 0.0 hold wns 26.5 tns 0.0
   timing fast setup wns 198.8 tns 0.0 hold wns 10.3 tns 0.0
   router violations left: 0

The same make target was also tried on the newer revision A with the
queue-table reads of bf414ea, in a second scratch copy of that build. make
rebuilt revision A from synthesis, then ran the ECO. There the grant path
read -2.1 ps after the pins moved, and the repair round mended it with one
Vt swap (26 changed cells, slow setup +29.4 ps). That layout was not signed
off.

Sign-off command
----------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 117 s
   PASS  rtl          6 of 6 items passed, 131 s
   PASS  placement    4 of 4 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 1679 s
   PASS  parasitics   3 of 3 items passed, 1682 s
   PASS  slack        36 of 36 items passed, 1684 s
   PASS  corners      11 of 11 items passed, 1684 s
   PASS  exceptions   3 of 3 items passed, 3623 s
   PASS  constrained  19 of 19 items passed, 3624 s
   PASS  clocks       16 of 16 items passed, 3624 s
   PASS  sdc          20 of 20 items passed, 3625 s
           note: the design's flow.sdc names constraints/beira_voq.sdc, which the main [[mode]] does not list
   PASS  routing      5 of 5 items passed, 4164 s
   figures: ... setup_slack_ns=0.048354 hold_slack_ns=0.009543 ...
   SIGNOFF PARTIAL beira_voq_revb (not signed off): 12 passed

   PASS  structure    7 of 7 items passed, 64 s
   PASS  crossings    4 of 4 items passed, 164 s
   PASS  frozen       6 of 6 items passed, 234 s
           note: pins: frozen.except allows 25 changes
           note: pin_order: frozen.except allows 25 changes

The frozen check against run 18's final DEF found no change to the logic,
the clock tree, the outline, or any pin but the 25 that are listed. Its
figures were 25 cells moved, none added, removed or resized, and 50 nets
routed again (the 25 port nets and the 25 nets on the buffers' other pins).

The sdc note is expected, because revision B's modes read its own file,
which sources revision A's.

Port slack, worst of each group, from the sign-off command's timing tables
(setup at SS, hold at FF, functional mode), in ps. Revision A is run 18 at
its own budgets.

=============================== ========== ========== ========= =========
Ports                           Setup A    Setup B    Hold A    Hold B
=============================== ========== ========== ========= =========
``in_valid``                    +138.0     +48.4      +25.1     +23.8
other ``in_*`` inputs           +142.5     +52.9      +13.8     +12.4
``in_ready``                    +185.3     +186.0     +129.2    +130.6
``eg_*``                        +142.8     +143.4     +51.3     +52.6
``req_ready``                   +200.4     +116.1     +34.7     +29.7
``gnt_*``                       +219.1     +94.9      +17.8     +27.0
``req_valid``, ``req_data``     +204.7     +75.8      +84.3     +87.1
``s_axi_*`` inputs              +546.7     +546.7     +28.9     +28.9
``s_axi_*`` outputs             +695.3     +695.3     +41.1     +41.1
=============================== ========== ========== ========= =========

The ingress inputs lose exactly their 89 ps of budget. The request and grant
paths lose the budget and 35 to 40 ps more, which is the longer wire from
the north edge to the request and dequeue registers around y 160 to 230 um.

``in_valid`` is now the worst setup path of the block. It reaches the clock
gates of the skid buffer's entries through a buffer and two AND gates, and
the gates' clock pins sit near the root of their branch. In the flow's
report their clock arrives 174 ps before the reference register that the
budget counts from. Design review row O7
expected most of 444 ps to spare on this input. Revision B leaves it 48 ps,
which meets the budget but is far less than that row states.

The worst slack of each mode at sign-off, in ps:

======= ======================== ======================== ===================
Mode    Setup at SS, A           Setup at SS, B           Hold at FF, A and B
======= ======================== ======================== ===================
func    +73.0 (free list)        +48.4 (``in_valid``)     +9.5
shift   +4,667.5 (lockup latch)  +4,667.5 (lockup latch)  +9.5
======= ======================== ======================== ===================

Hold is unchanged because its worst paths are scan links between bank read
registers, which the ECO does not touch.

Own targets
-----------

``make revb-targets`` reads the ``effective.sdc`` of each mode and corner
that the sign-off command wrote, and the final DEFs of both revisions. It
holds every port to revision B's budget table, requires one -max and one
-min on each port against the mean clock arrival (the AXI ports against
their own clocks), compares the macros, and counts the standard cells that
were added, removed, resized, Vt-swapped or moved, taps, fill and decaps
left out of both counts.

.. code-block:: text

   ok   budgets/func/SS: 1287 port delays within budget (in_valid -max 0.445 ns)
   ok   budgets/shift/SS: 1287 port delays within budget (in_valid -max 4.000 ns)
   ok   macros: 12 macros with revision A's names, masters and places
   ok   changes: 25 of 75714 standard cells changed (0.03%, at most 4%): added 0, resized 0, vt-swapped 0, moved 25, removed 0
   revb targets: 8 passed, 0 failed
   REVB TARGETS PASS

The check was seen to fail on four bad inputs, each in a scratch copy:

- run 18's own sign-off folder, whose constraints are revision A's: 552
  misses in each functional corner, first ``gnt_valid: -max 0.356 ns, under
  the budget of 0.445``
- revision B's DEF with 4,000 more cells shifted by one site: ``4025 of
  75714 standard cells changed (5.32%, at most 4%)``
- the same DEF cut off inside its components: ``component line not
  understood``
- a sign-off folder that does not exist: ``no effective.sdc``, exit 1

Runtimes
--------

================================================ ===========
Step                                             Wall time
================================================ ===========
``make revb`` on run 18's build (ECO and GDS)    43 s
``make revb`` on bf414ea from synthesis          5 min 25 s
sign-off, timing, equiv, rtl, placement, routing 69 min 34 s
sign-off, frozen, structure, crossings           4 min
``make revb-targets``                            11 s
================================================ ===========

A second ``make revb`` after a change to the script's reports wrote the
same DEF and netlist byte for byte. Its GDS has the same size but other
bytes, which we take to be the file's date stamps. That was not checked,
because no check that reads the GDS was run.

Not run
-------

- The sign-off groups drc, lvs, ir, power, gatesim, macros, grid and goals
  on revision B, and a whole sign-off run.
- Sign-off of the revision B layout made from bf414ea.
- Revision B's hand-off views, and ``make signoff``, which does not yet
  build or check revision B.
