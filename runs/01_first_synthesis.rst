Run 01: first synthesis and the choice of NUM_VOQ
=================================================

The whole RTL was synthesized at the slow corner (SS, LVT, RVT and SLVT
offered, flops and clock gates in LVT) with the one SDC, at 889 ps.

==================== ========== ========== ===========
NUM_VOQ              64         48         change
==================== ========== ========== ===========
Cells                57,151     52,764     -4,387
Registers            21,126     not read   
==================== ========== ========== ===========

At 64 queues the flops (21,126) and the inverters that ASAP7's QN-only flops
bring with them (9,549) make up over half of the cells. The ingress came to
25,135 cells and the store to 29,109 in their trial synthesis, against about
15,900 and 15,800 in the plan's estimate. The plan's estimate left out those
inverters and the two 512-bit residue base registers that the residue read in
I1 needs (about 2,500 cells).

Placement of the 64-queue netlist (run 02) gave 67,304 cells before the clock
tree and hold repair. One queue costs about 277 cells, so 48 queues save
about 4,400 and land near 63,000 placed cells. The specification accepts 48 to
64 queues with throughput unchanged, and 48 is the setting nearest to the
planned 50,000 placed cells, so we set ``NUM_VOQ`` to 48. The remaining gap
to 50,000 is not in the queue tables and is listed as open in the README.

The synthesis estimate of +2 ps at 889 ps is the tool's own wire model. It
sizes cells only until the clock is met, so it is no margin.
