Run 02: first placement at full size
====================================

The 64-queue netlist of run 01 was taken through the floorplan, scan swap,
global placement, scan stitching, one setup repair and detailed placement.

Result
------

============================= ==============
Outline                       314.3 x 262.2 um (1.199 : 1)
Utilization after placement   47.0% (macros 26,510 um2, cells 12,216 um2)
Placed cells                  67,304
Scan chains                   16 of 1,320 or 1,321 flops
WNS / TNS at SS               +62.3 ps / 0
WNS before the setup repair   +9.4 ps
============================= ==============

Worst paths after placement:

- ``u_store/u_commit/commit_voq`` to the head table's unrequested counts,
  +62 ps, about 16 stages.
- ``u_ingress/u_packer/stage2_voq`` to ``u_close_timer/candidate_voq``,
  +63 ps.
- ``u_dequeue/gnt_voq_q`` to the head table's requested counts, +67 ps.
- The request generator's round-robin pick, +78 to +81 ps.

The fill-offset loop and the residue read, the two paths that the plan named
as risks, are not among the worst.

Earlier attempts
----------------

Placements of earlier RTL read -127 ps and -349 ps before repair. The two
causes were the bank write FIFO's 3:1 output multiplexer in front of the
macro inputs, with its select fanning out over 520 bits and a long wire into
the channel, and the core reset gating every bank read register's load
(2,048 AND gates). Both are candidates for an RTL change before freeze.

Congestion and power
--------------------

Global routing on the placed database with capacity derated by 0.3 left
every edge with free tracks. The crowded edges are at the bank channels'
mouths (45%) and inside the macro rows (47%). A rough static IR estimate of
our own (uniform activity, all M9 straps as sources) read 3.2% on VDD and 3.1%
on VSS against the 2% limit, every node above 2% at a bank channel mouth. That
estimate is not sign-off's; the power grid is sized at the first routed run.

Not checked here: hold, the shift mode's timing, clock insertion, routing.
