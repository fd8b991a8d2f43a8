# Beira-VOQ

Beira-VOQ is the cell-fabric virtual-output-queue ingress packer of one 400G
port group. It takes whole packets on a 512-bit valid/ready stream, packs
each of its 48 queues into a linked list of 256-byte cells held in twelve
ASAP7 fakeram macros, asks the fabric scheduler for credit, and sends a
granted cell as four 512-bit beats. It is one flat block on ASAP7, built for
1.125 GHz (889 ps) at the SS corner with an AXI4-Lite port on the core clock
divided by two.

![Routed layout of revision A](doc/images/layout.png)

The picture is drawn by `make final` from the routed DEF of run 12 (see
runs/); the congestion map of its global route is doc/images/congestion.png.

**Status: not signed off.** The RTL and testbench are complete at full size
and the block is placed and routed, but no whole sign-off run has been made
yet, and the items below marked open are misses or unmeasured.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 25 ps uncertainty | 889 ps, slack >= 0 | +46.3 ps, func and shift | sign-off slack, run 12 |
| Hold at FF and SS, 10 ps uncertainty | slack >= 0 | +0.0 ps at FF, +24.4 ps at SS | sign-off slack, run 12 |
| Slew, capacitance, fanout | Liberty's | 27 slew pins over (open) | sign-off electrical, run 12 |
| Ingress rate, sustained | >= 98% | 99.92% | bench `workload`, sign-off bench |
| Egress rate, sustained | >= 98% | 99.47% | bench `workload`, sign-off bench |
| Conflict stalls | < 2% of ingress cycles | 0.08% | bench `workload`, sign-off bench |
| Grant to first beat | <= 8 cycles | 5 | bench `workload` and `grants` |
| Insertion delay, clk / clk_axi | 350 / 420 ps | 333.4 / 212.2 ps at SS | `flow/insertion.tcl`, run 12 |
| SLVT share of cells | <= 25% | 2.5% | run 12 |
| Outline | about 1.2:1 at 46% | 311.3 x 259.7 um, 1.199:1, 46% at the floorplan | run 12 |
| Static IR drop per rail | <= 2% | 0.99% VDD, 1.02% VSS (own estimate; sign-off `ir` not run) | run 12 |
| Mutants caught | 85% of 30, 70% of 20 | 26 of 30, 20 of 20 | sign-off mutants |
| Placed cells | about 50,000 | 75,089 (open) | run 12 |
| Sign-off | SIGNOFF PASS | not run in full | |

The bench figures are the sign-off bench check's, from a random start. All
layout figures are at 48 queues, with the flow at df8cd8e and the RTL at
d25c435; runs/ has the table of every run that decided something. The
fakeram timing views are typical-only, so every figure that involves a macro
is an estimate.

## Using the repository

The project needs these installed: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts' ASAP7 platform, Verilator, Python 3, make,
and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `make model` also needs rumur.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off groups lock, design, bench and mutants; the flow through placement with the floorplan and scan check; the equivalence proof of the placed netlist (a listed miss, see signoff/pending); the early sign-off on the placed DEF |
| `make synth`, `floorplan`, `place` | The flow stage by stage; each stage reruns only when the content of its inputs changes |
| `make cts`, `route`, `final`, `gds` | Clock tree, routing, the final database with its DEF, IR estimate and pictures, and the GDS |
| `make model` | The two Murphi protocol models (outside CI) |
| `signoff run signoff/beira_voq.toml` | The whole sign-off |

`build/` may be a link to a cache folder; everything in it is rebuilt by make.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour, written to verify from
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models and what they found
- [tb/README.rst](tb/README.rst): the testbench and its runs
- [runs/README.rst](runs/README.rst): the run table and records

## Open items

- No whole sign-off run yet: gate-level simulation, coverage, structure,
  crossings, clocks, routing, macros, power, sign-off's IR, DRC and LVS are
  unmeasured. The static IR figure is our own estimate.
- 27 slew pins over the limit where bank read registers drive wires that
  detour out of the crowded channels (run 12).
- The equivalence of the routed netlist with the RTL is not proven.
- 75,089 placed cells against about 50,000 planned. The flops, the inverters
  of ASAP7's QN-only flops and the hold buffers dominate; 48 queues, the
  smallest count the specification accepts, is already set.
- Four mutants survive: the commit tracker's room limit, a close while the
  queue's beat is in I3, and the descriptor and link memories enabled while
  idle.
- ``in_valid`` passes three gates before its first flop (review row O7).
- Coverage is not yet in CI, the RTL is not frozen, and revision B is not
  started.
