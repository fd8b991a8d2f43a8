# Beira-VOQ

Beira-VOQ is the cell-fabric virtual-output-queue ingress packer of one 400G
port group. It takes whole packets on a 512-bit valid/ready stream, packs
each of its 48 queues into a linked list of 256-byte cells held in twelve
ASAP7 fakeram macros, asks the fabric scheduler for credit, and sends a
granted cell as four 512-bit beats. It is one flat block on ASAP7, built for
1.125 GHz (889 ps) at the SS corner with an AXI4-Lite port on the core clock
divided by two.

<img src="doc/images/layout.png" width="480" alt="Routed layout of revision A">

*Revision A as signed off in run 30: standard cells in blue (registers dark, buffers and inverters grey), macros in sand, M8 and M9 power straps in teal and rose, and the ports coloured by interface. Revision B moves the 25 request and grant pins from the east edge to the east end of the north edge.*

The picture is drawn by `make final` from the routed DEF; the congestion
map of its global route is doc/images/congestion.png. Both are of run 30
(see runs/).

**Status: release 1.0, both revisions signed off** (commit 86f7690; release
note [doc/release_1.0.rst](doc/release_1.0.rst)). Release 1.1 is in work: the
flow from commit 1a47979 on places the port cells at their pins and 68,487
cells in all (run 41, against 74,926). Revision A of that flow passed `make
signoff-a` from a clean clone (run 42: SIGNOFF PASS, 29 passed, and our own
checks), with cell area 12,070 um², power 109.38 mW, setup +87.4 ps and
hold +8.4 ps. Revision B's whole sign-off and 1.1's release bars have not run
yet. The
table below gives 1.0's figures. `make signoff` from a
clean checkout at 9bfecd9 with an empty build folder (run 30) rebuilt every
stage to GDS, built revision B from revision A's final database, and ended
in SIGNOFF PASS for both configurations, with every check of our own
passing beside them. The sign-off command's release bars passed on each
configuration from a clean clone: revision A in run 32 (`make signoff-a
SIGNOFF_FLAGS=--release` at fd24f8a), revision B in run 33 (`make
signoff-b SIGNOFF_FLAGS=--release` at 16eca01). The RTL is
frozen with the die fixed at 311.31 x 259.74 um (80,860 um²), as the
specification's RTL freeze section states. What stays open is listed below.

## Targets and results

Revision A is the block as built by `make`; revision B is the ECO script in
eco/ on revision A's routed database, with the request and grant pins on the
north edge and tighter port budgets (specification, Revision B). Every
figure is from run 30 at 9bfecd9 unless the source says otherwise.

| Target | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | `make signoff`, run 30 |
| Setup at SS, 5% OCV, 25 ps uncertainty | 889 ps, slack >= 0 | +76.6 ps (func), +4,670 ps (shift) | +30.9 ps (func, at `gnt_voq[2]`), +4,670 ps (shift) | sign-off slack |
| Hold at FF and SS, 10 ps uncertainty | slack >= 0 | +5.4 ps at FF, both modes | +5.4 ps at FF, both modes | sign-off slack |
| Slew, capacitance, fanout | Liberty's | no pin over | no pin over | sign-off electrical |
| Port budgets | interface specification, Port timing | met; least port slack `in_valid` +159.6 ps (SS setup), `in_data` +10.3 ps (FF hold) | met, 1,287 port delays within revision B's budgets; least port slack `gnt_voq` +30.9 ps (SS setup), `in_data` +10.3 ps (FF hold) | sign-off slack and clocks; `make revb-targets` for revision B |
| Clock port skew, `clk` | 44.5 ps | 16.9 ps at SS | 16.9 ps at SS | sign-off clocks |
| Ingress rate, sustained | >= 98% | 99.92% | same RTL | sign-off bench, goals |
| Egress rate, sustained | >= 98% | 99.68% | same RTL | sign-off bench, goals |
| Conflict stalls | < 2% of ingress cycles | 0.08% | same RTL | sign-off bench, goals |
| Grant to first beat | <= 8 cycles | 5 | same RTL | sign-off bench, goals |
| Insertion delay, clk / clk_axi | 350 / 420 ps | 320.2 / 204.9 ps at SS, extracted | 320.2 / 204.9 ps, as revision A | `make insertion`, `make insertion-revb` |
| SLVT share of cells | <= 25% | 3.1% of 74,926 cells | 3.1% of 74,926 cells | `make targets`; revision B from `make revb-targets` |
| Outline | about 1.2:1 at 46%; goal 80,850 to 80,870 um² | die 311.31 x 259.74 um (80,860 um²), 1.199:1, 46.0% at the floorplan | same outline (frozen) | `make targets`, sign-off goals and frozen |
| Changed standard cells against revision A | revision B: at most 4% | \- | 25 of 74,926 (0.03%): the 25 pins' buffers moved, none added, resized, swapped or removed | `make revb-targets` |
| Static IR drop per rail | <= 2% | 0.97% VDD (6.8 mV), 0.91% VSS, ideal supplies on the M9 pins | 0.97% VDD, 0.91% VSS | sign-off ir |
| Power (estimate, TT, workload) | \- | 109.4 mW | 109.4 mW | sign-off power |
| Coverage | 90% lines and branches | 100% of lines, 98.8% of branches (320 of 324) | same RTL | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | same RTL | sign-off mutants |
| Equivalence of the final netlist with the RTL | proof | proved, unknowns free (exit 0); sign-off equiv and rtl pass | proved (exit 0); sign-off equiv and rtl pass | `make equivalence-final`, `equivalence-revb` |
| Scan chains | 16, balanced to one flop | 1,236 to 1,237 flops, all shift clean | the same 16 chains, all shift clean | `make scan-chains`, `scan-flush` |
| No unknown control output after reset | four-state simulation | none, RTL and final netlist, both resets at their minimums | none, final netlist | `make reset-x` |
| Tags 48 to 63 | dropped and counted, no unknown | 68 bad first beats, 129 dropped grants, no unknown output (final netlist) | same netlist logic (proved) | `make bad-tags-gate` |
| Placed cells | about 50,000 estimated, corrected to about 68,500 (specification, Planned size) | 74,926 (53,230 from synthesis) | 74,926 | `make targets`, sign-off size |
| Release bars | `signoff run --release` | SIGNOFF PASS, 30 passed, faults 7 of 7, record 20 of 20 (run 32) | SIGNOFF PASS, 30 passed, record 20 of 20; no fault is listed for revision B (run 33) | `make signoff-a` and `make signoff-b` with `SIGNOFF_FLAGS=--release` |

The bench figures are the sign-off bench check's, from a random start; the
RTL is the same in both revisions. runs/ has the table of every run that
decided something. runs/signoff.csv holds revision A's figures of run 42
(the 1.1 flow) and revision B's of run 30. The fakeram
timing views are typical-only, so every figure that involves a macro is an
estimate. The block is flat, so the sign-off command's timing is already
flat timing of the whole block.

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
| `make release` | `make signoff` with the sign-off command's release bars on both configurations: the faults of our own checks that need a layout are planted too (revision A's configuration lists them; revision B's lists none), and an open item fails. Runs 32 and 33 ran it one configuration at a time |
| `make revb` | Revision B, the ECO script in eco/ on revision A's final database, into build/revb |
| `make views` | The hand-off views of each revision in build/views/a and build/views/b: database, DEF, GDS, netlist, abstract LEF, pin order, an SDC for each mode, and a timing model and SPEF for SS and FF, each corner in a session of its own (specification, Hand-off views); `make views-timing` times them against the sign-off's port slacks after `make signoff` (it fails on both revisions, see Open items) |
| `make scan-flush`, `reset-x`, `bad-tags-gate`, `insertion`, `insertion-revb`, `targets`, `revb-targets` | Our own checks one at a time (tb/gate/README.rst) |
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

Nothing is on signoff/pending: every check of the sign-off command and of
our own passes on both revisions. These weaknesses stay listed.

- `in_valid` passes a buffer and two AND gates to the skid buffer's clock
  gates before it meets a flop (review row O7). It meets revision B's
  445 ps budget with +68.3 ps of slack at SS (run 30), the third least of
  any port after `gnt_voq[2]` (+30.9 ps) and `gnt_voq[1]` (+63.0 ps), where
  the review row expected most of 444 ps to spare.
- `make views-timing` fails on both revisions (run 31): the timing model reads
  `in_voq[1]`'s hold 6.3 ps above the flat block at SS (75.5 against
  69.2 ps; the sign-off read 65.9 ps) and 5.3 ps above at FF, where the
  check allows 5 ps. That pin's port net runs 86 um to its first inverter
  (1.23 kOhm, 17.6 fF), and the model keeps only its capacitance; the flat
  figure itself moves by 6 ps with the timer's delay calculator on that
  net. A top that times the block with the models should take 10 ps off
  that pin's hold slack, or time it flat (doc/integration.rst, Timing). A
  port buffer near the pin would remove the long net; the layout was not
  changed for it in this release.
- Hold at FF is thin at the macro inputs: +5.4 ps at the residue macro's
  `wd_in` in revision A, where the flow's extraction reads a few ps more
  than the sign-off's (runs 21 and 30).
- One mutant survives in the sign-off draw (29 of 30): the commit tracker's
  room compare, which no run reaches after reset. `make prove-commit-room`
  proves by k-induction that the tracker never holds more than four
  pending commits, so the compare never decides (tb/README.rst).
- Branch coverage is 98.8% (320 of 324). The four branches left are the
  `'0` arms of the queue-table guards in the dequeue, the tail table and
  the request generator (two), which legal traffic and the bad-tags test
  never reach, since a bad tag is dropped before those reads.
- The plan's estimate of about 50,000 placed cells missed the inverter that
  synthesis adds to most flops (the kit's scan flop has only QN) and most of
  the hold and repair cells of layout. The specification's Planned size
  corrects it to about 53,000 cells from synthesis and about 68,500 placed;
  run 30 (release 1.0) placed 74,926, and run 41 of the 1.1 flow 68,487.
- The fakeram views are typical-only (0.7 V, 25 C) and have no layout, so
  every figure through a macro is an estimate, the GDS holds the macros as
  their LEF pins, and the sign-off's DRC and LVS take them as black boxes.
  The sign-off's LVS traces metal and vias to the cells' pins only, since
  the kit has no LVS deck, and its DRC ran on a drawn sample of 167 of the
  die's 832 windows.
- Only the functional and scan-shift modes are constrained; a capture mode
  for test patterns would need its own constraints.
- The duplicates tool lists the port lists that the RTL modules and the
  benches repeat, and runs of similar lines in the bank store; they were
  not merged, since the RTL is frozen.
