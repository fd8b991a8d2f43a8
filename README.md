# Beira-VOQ

Beira-VOQ is the cell-fabric virtual-output-queue ingress packer of one 400G
port group. It takes whole packets on a 512-bit valid/ready stream, packs
each of its 48 queues into a linked list of 256-byte cells held in twelve
ASAP7 fakeram macros, asks the fabric scheduler for credit, and sends a
granted cell as four 512-bit beats. It is one flat block on ASAP7, built for
1.125 GHz (889 ps) at the SS corner with an AXI4-Lite port on the core clock
divided by two.

<img src="doc/images/layout.png" width="480" alt="Routed layout of revision A">

*Run 18 as signed off: standard cells in blue (registers dark, buffers and inverters grey), macros in sand, M8 and M9 power straps in teal and rose, and the ports coloured by interface.*

The picture is drawn by `make final` from the routed DEF; the congestion
map of its global route is doc/images/congestion.png. Both are of run 18,
the signed-off layout (see runs/).

**Status: signed off (revision A).** The RTL is frozen at d25c435 with the
die fixed at 311.31 x 259.74 um (80,860 um²), as the specification's RTL
freeze section states. `make signoff` from a clean checkout at d7df643
(run 18) rebuilt every stage to GDS and ended in SIGNOFF PASS: 28 checks
passed in both modes and six did not apply. Our own checks beside it all
passed. Revision B is not started. The open items are listed below.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 25 ps uncertainty | 889 ps, slack >= 0 | +73.0 ps, func and shift | sign-off slack, run 18 |
| Hold at FF and SS, 10 ps uncertainty | slack >= 0 | +9.5 ps at FF, func and shift | sign-off slack, run 18 |
| Slew, capacitance, fanout | Liberty's | no pin over | sign-off electrical, run 18 |
| Ingress rate, sustained | >= 98% | 99.92% | bench `workload`, sign-off bench |
| Egress rate, sustained | >= 98% | 99.47% | bench `workload`, sign-off bench |
| Conflict stalls | < 2% of ingress cycles | 0.08% | bench `workload`, sign-off bench |
| Grant to first beat | <= 8 cycles | 5 | bench `workload` and `grants` |
| Insertion delay, clk / clk_axi | 350 / 420 ps | 335.1 / 208.5 ps at SS, extracted | `make insertion`, run 18 |
| SLVT share of cells | <= 25% | 2.5% of 75,714 cells | `make targets`, run 18 |
| Outline | about 1.2:1 at 46% | die 311.31 x 259.74 um, 1.199:1, 46.0% at the floorplan | `make targets` and `check-floorplan`, run 18 |
| Static IR drop per rail | <= 2% | 0.97% (6.8 mV), ideal supplies on the M9 pins | sign-off ir, run 18 |
| Coverage | 90% lines and branches | 100% of lines and branches | sign-off coverage, run 18 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | sign-off mutants, run 18 |
| Scan chains | 16, balanced to one flop | 1,236 to 1,237 flops, all shift clean | `make scan-flush`, run 18 |
| No unknown control output after reset | four-state simulation | none, RTL and final netlist, both divider phases | `make reset-x`, run 18 |
| Placed cells | about 50,000 estimated, corrected to about 76,000 (specification, Planned size) | 75,714 | run 18 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `make signoff`, run 18 |

The bench figures are the sign-off bench check's, from a random start. All
layout figures are at 48 queues with the RTL at d25c435; runs/ has the
table of every run that decided something and runs/signoff.csv the figures
of run 18. The fakeram timing views are typical-only, so every figure that
involves a macro is an estimate. The block is flat, so the sign-off
command's timing is already flat timing of the whole block.

## Using the repository

The project needs these installed: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts' ASAP7 platform, OpenSTA, Verilator,
Python 3 with the KLayout module, make, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`make model` also needs rumur, and `make prove-commit-room` SymbiYosys.

| Command | What it does |
|---|---|
| `make` | Every stage to GDS, the final database with its pictures, and the hand-off views |
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants; the flow through placement with the floorplan and scan check; the equivalence proof of the placed netlist; the early sign-off on the placed DEF |
| `make synth`, `floorplan`, `place` | The flow stage by stage; each stage reruns only when the content of its inputs changes |
| `make cts`, `route`, `eco`, `final`, `gds` | Clock tree, routing, the ECO stage on the routed design, the final database with its DEF, IR estimate and pictures, and the GDS |
| `make model` | The two Murphi protocol models (outside CI) |
| `make signoff` | Both revisions in turn. Revision A: every stage to GDS, the whole sign-off command in both modes (it records runs/signoff.csv), and beside it our own checks (floorplan and scan, insertion, outline and SLVT share, scan chains and shift, four-state reset, bad tags in four states, the proof of the final netlist, the proof of the commit tracker's room). Revision B: built from revision A's final database, the sign-off command on its own configuration, the proof of its netlist, its scan chains and shift, the four-state reset, and its own port budgets and changed cells |
| `make release` | `make signoff` with the sign-off command's release bars on both configurations: the faults of our own checks that need a layout are planted too, and an open item fails |
| `make revb` | Revision B, the ECO script in eco/ on revision A's final database, into build/revb |
| `make views` | The hand-off views of each revision in build/views/a and build/views/b: database, DEF, GDS, netlist, abstract LEF, pin order, an SDC for each mode, and a timing model and SPEF for SS and FF, each corner in a session of its own (specification, Hand-off views); `make views-timing` times them |
| `make scan-flush`, `reset-x`, `bad-tags-gate`, `insertion`, `targets`, `revb-targets` | Our own checks one at a time (tb/gate/README.rst) |
| `make prove-commit-room` | The k-induction proof that the commit tracker never fills (outside CI, tb/README.rst) |
| `make spread` | Flow against sign-off slack at every endpoint, after a sign-off run (specification, Repair margins) |

`build/` may be a link to a cache folder; everything in it is rebuilt by make.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour, written to verify from
- [doc/integration.rst](doc/integration.rst): what a top level needs to place, power, clock, time and test the block
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models and what they found
- [tb/README.rst](tb/README.rst): the testbench and its runs
- [runs/README.rst](runs/README.rst): the run table and records

## Open items

- The equivalence proof takes the reference's unknown values as don't-care,
  because at 48 queues five table reads can pass the end of a 48-entry table.
  What the netlist does at queue numbers 48 to 63 there is not proved (see
  tools/README.rst). Guarding those reads in the RTL would lift this.
- The plan's estimate of about 50,000 placed cells missed the inverter that
  synthesis adds to most flops (the kit's scan flop has only QN) and most of
  the hold and repair cells of layout. The specification's Planned size
  corrects it to about 53,000 cells from synthesis and about 76,000 placed,
  with the breakdown of run 18 (75,714). Two ways to fewer layout cells were
  tried and not taken (runs 19 and 20): one changed the clock tree and broke
  the insertion limit, the other cut 3,600 cells but left 20 ps of setup and
  4 ps of hold at sign-off.
- Two mutants survive, and no run catches them (tb/README.rst, Surviving
  mutants). The commit tracker's room limit is never reached after reset, by
  a written argument and a k-induction proof on a part of the store that was
  run outside the repository. The close timer's I3 term changes only which
  of a close and a first beat wins a race that the specification leaves
  open.
- ``in_valid`` passes three gates before its first flop (review row O7).
- At power-up ``rst_n`` must stay low for 8 cycles of ``clk`` (review row
  O8): with its 4-cycle minimum from power-up the four-state netlist
  simulation shows unknown timers.
- Revision B is not started.
