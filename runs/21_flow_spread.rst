Run 21: flow extraction against sign-off, and the ECO margins
=============================================================

Run 18 read setup +47.9 ps and hold +10.3 ps on the flow's extraction, and
+73.0 ps and +9.5 ps at sign-off. The ECO stage repairs on the flow's
extraction, so its margins should cover exactly the endpoints that the flow
reads better than the sign-off. We timed run 18's final database again as
the final stage does (same constraints, corners, derates and uncertainty,
the flow's own extraction), kept the worst setup path of every endpoint at
the slow corner and the worst hold path at the fast corner, and compared them
by endpoint name with the slacks in the sign-off command's timing tables of
the same layout (SS for setup, FF for hold). No new layout was made.

The new session read the same figures as run 18's final log (slow setup
+47.9 ps, fast hold +10.3 ps). Every sign-off endpoint was found in the
flow's table: 43,130 for setup and 43,128 for hold. The forwarded clock
``s_axi_aclk`` is an endpoint of the flow alone.

Spread
------

Flow minus sign-off slack in ps, so a positive value is optimism of the flow.
"Within 50" takes the endpoints within 50 ps of the worst slack of either
side.

.. code-block:: text

   ===== ===== ========= ====== ===== ==== ===== ===== ===== ==== ==== ===== ===== ==========
   Mode  Check Endpoints n      mean  std  p1    p5    p50   p95  p99  min   max   optimistic
   ===== ===== ========= ====== ===== ==== ===== ===== ===== ==== ==== ===== ===== ==========
   func  setup all       43,130 -6.0  +5.9 -24.1 -17.8 -4.3  -0.5 +0.8 -59.4 +29.5 686
   func  setup within 50 238    -12.6 +4.9 -23.6 -18.7 -11.9 -7.4 -6.5 -59.4 -5.4  0
   func  hold  all       43,128 +0.6  +3.7 -14.0 -6.7  +0.6  +6.1 +8.8 -28.5 +14.1 36,437
   func  hold  within 50 28,631 +0.5  +2.6 -8.9  -4.9  +0.5  +3.2 +8.0 -22.3 +12.1 25,728
   shift setup all       43,130 -6.0  +5.9 -24.1 -17.7 -4.3  -0.5 +0.8 -58.7 +29.5 679
   shift setup within 50 1      +3.8  +0.0 +3.8  +3.8  +3.8  +3.8 +3.8 +3.8  +3.8  1
   shift hold  all       43,128 +0.6  +3.7 -14.0 -6.6  +0.6  +6.1 +8.8 -28.8 +14.1 36,484
   shift hold  within 50 28,625 +0.5  +2.5 -8.1  -4.6  +0.5  +3.2 +8.0 -28.8 +12.1 25,761
   ===== ===== ========= ====== ===== ==== ===== ===== ===== ==== ==== ===== ===== ==========

Shift setup has more than 4.6 ns of slack everywhere, so its one endpoint
near the worst (the lockup latch into ``u_axi_regs``) does not bear on the
margins. By kind of endpoint, in the functional mode:

================== ====== ========== ======== ======== ========== =============
Endpoints          Count  Setup p99  Setup    Hold p99 Hold       Least flow
                          (ps)       max (ps) (ps)     max (ps)   hold (ps)
================== ====== ========== ======== ======== ========== =============
Scan SI            19,778 +0.8       +13.9    +2.9     +5.7       10.3
Other register D   18,556 +0.1       +9.1     +8.0     +12.7      16.6
Macro inputs       2,748  -7.6       -1.3     +11.8    +14.1      21.0
From input ports   1,143  +11.7      +22.6    +6.7     +7.8       18.3
Output ports       656    -1.3       -0.8     +1.1     +1.3       35.5
Clock-gate enables 177    -5.0       -0.4     +4.9     +5.6       69.7
Macro reads (D)    72     +25.9      +29.5    +1.4     +2.1       110.3
================== ====== ========== ======== ======== ========== =============

The counts are of the setup paths. A register's worst hold path can start
elsewhere than its worst setup path, so at hold 950 endpoints start at a
macro read and 17,695 are other register D pins.

Cause
-----

At setup the flow is pessimistic near the worst, by 5.4 to 59.4 ps. The flow's
worst endpoint, ``scan_out[7]`` at +47.9 ps, reads +107.3 ps at sign-off.
Timed again in the open timer on the sign-off's SPEF, its data arrived 9 ps
earlier than in the flow, so most of the difference is in the required time,
which is about 50 ps later at sign-off. The port budgets count from the
register whose clock arrives nearest the mean, and with both corners loaded
the flow chooses one register for both. In the flow that is
``u_store/u_head_table/g_entry[28].age[0]``, whose clock the path reaches at
287 ps at the slow corner. The sign-off, timing SS alone, chose
``u_store/u_bank2/u_fifo/g_entry[2].entry_data[155]`` (312 ps as the mean of
its early and late arrival). Output ports read 22.5 ps worse in the flow on
average, which fits a reference that arrives earlier in the flow. Setup
optimism is largest on the reads of the descriptor macro into
``u_store/u_egress`` (+29.5 ps), which have 584 ps of slack.

At hold the flow is optimistic on 85% of the endpoints, mostly by a few ps.
The scan links, which the repair leaves nearest the margin (all 576 ends
under 15 ps in the flow are scan SI pins), show at most 5.7 ps. The 769
endpoints with more than 8 ps of optimism are 598 macro inputs and 171 entries
of the bank write FIFOs fed from ``u_ingress/u_aligner/beat_data``. The flow
read all of them at 21.8 ps or more.

The comparison covers everything that differs between the two analyses, not
the extraction alone. The sign-off extracts with its own via resistances,
reads its own copies of the SEQ libraries and times each corner in a session
of its own.

Margins
-------

Each ECO margin is the 99th percentile of the optimism within 50 ps of the
worst, and never below zero. The sign-off passes at zero slack, and the
uncertainty is already in both analyses. The reasoning is in the
specification (Timing budgets, Repair margins).

==================== ====== ====== ==============================================
Setting              Before After  Measured figure
==================== ====== ====== ==============================================
eco_setup_margin     10.0   0.0    p99 -6.5 ps, largest -5.4 ps (pessimistic)
eco_hold_margin      10.0   8.0    p99 +8.0 ps within 50 ps of the worst
route_setup_margin   15.0   15.0   not measured here
route_hold_margin    15.0   15.0   not measured here
hold_margin          10.0   10.0   not measured here
==================== ====== ====== ==============================================

The tree and global-route margins cover the step from estimated to extracted
wires. We tried to measure it with a variant of the session that routed
5_1_grt.odb again and timed it on the estimates, against the extraction of
5_2_route.odb. The new global routes read setup -44.7 ps and hold -5.1 ps,
where the global-route stage had read +47.8 ps and -1.7 ps on its incremental
routes. They are not what that stage repaired against, so the figures were
not used.

Commands
--------

.. code-block:: text

   make spread
   python3 scripts/timing_spread.py --flow-dir build/flow/spread \
     --signoff-dir build/signoff/beira_voq/timing --modes func shift --out build/flow/spread

``make spread`` runs flow/spread.tcl once for each mode through the layout
tool and then the comparison. The per-endpoint tables
(``endpoints_func.tsv``, ``endpoints_shift.tsv``) are written beside the
flow's tables in build/flow/spread. For run 18 the target was run in a
scratch copy of the repository whose build folder pointed at run 18's final
database and sign-off reports. A session took about a minute.

Failing inputs
--------------

The comparison exited 1 with a reason on each of these inputs, made in a
scratch copy:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Message
   * - Flow table missing
     - ``flow/flow_func.tsv: missing``
   * - Sign-off SS table cut at line 20,000
     - ``timing/func/SS/sta.tsv: no closing 'end' line, the table is cut short``
   * - Flow table cut at line 20,000
     - the same, for ``flow/flow_func.tsv``
   * - Flow line 5,000 with ``n/a`` as its slack
     - ``flow/flow_func.tsv:5000: unparsed line``
   * - Flow names with ``$_DFF`` changed to ``_dff``
     - ``func setup: only 11365 of 43130 sign-off endpoints are in the flow's table (26.4%)``
   * - Sign-off ``worst`` line removed
     - ``timing/func/SS/sta.tsv: no worst max slack line``

It wrote no table in any of these cases.

Not checked
-----------

No layout has been made with the new margins, so their effect on cell count
and on the sign-off is not known. The spread was measured on one layout. The
sign-off's SPEF was not timed again in the flow's session, so the share of the
extraction in the spread is not separated from that of the libraries and
timers. The port reference chosen across both corners is left as it is.
