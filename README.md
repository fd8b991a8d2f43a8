# Beira-VOQ

Beira-VOQ is the cell-fabric virtual-output-queue ingress packer of one 400G
port group. It takes whole packets on a 512-bit valid/ready stream, packs
each of its 48 queues into a linked list of 256-byte cells held in twelve
ASAP7 fakeram macros, asks the fabric scheduler for credit, and sends a
granted cell as four 512-bit beats. It is one flat block on ASAP7, built for
1.125 GHz (889 ps) at the SS corner with an AXI4-Lite port on the core clock
divided by two.

<img src="doc/images/layout.png" width="480" alt="Routed layout of revision A">

*Revision A of release 1.1 as signed off in run 42: standard cells in blue (registers dark, buffers and inverters grey), macros in sand, M8 and M9 power straps in teal and rose, and the ports coloured by interface. Revision B moves the 25 request and grant pins from the east edge to the east end of the north edge.*

The picture is drawn by `make final` from the routed DEF; the congestion
map of its global route is doc/images/congestion.png. Both are of run 42,
whose final DEF has the same checksum as run 41's (see runs/).

**Status: release 1.2 under way; release 1.1 is the signed-off release.**
Release 1.2 adds 60 clusters of spare cells to the base layout and makes
metal fix 1 (SLVERR for unmapped register words, ID 0x4256_0002) in the
metal layers of both revisions. Its base has signed off on both revisions
(runs 48 and 49), and a clean `make release` (run 51) rebuilt both base DEFs
byte for byte against their recorded checksums. Both fixed revisions have
signed off with the sign-off command's record (run 52 for revision B, run 53
for revision A; SIGNOFF PASS with every check of our own), and their views
time within the 5 ps bar. The release bars have not passed yet: run 51's
revision A passed every check but the record, since the fixed configurations
had no row in runs/signoff.csv before runs 52 and 53, so release 1.2 is not
signed off until `make release` runs again. The section Release 1.2 so far
gives its figures.

**Release 1.1, both revisions signed off** (release note
[doc/release_1.1.rst](doc/release_1.1.rst); release 1.0 is commit 86f7690,
note [doc/release_1.0.rst](doc/release_1.0.rst); the repository has no
tags). Release 1.1 keeps 1.0's frozen RTL, outline, pins, macro places and
clock structure, and changes the layout flow from placement on: each port's
first or last cell stands next to its pin, hold is repaired by endpoint
class, and the scan chains follow the clock tree. `make release` from a clean
checkout of 0375208 with an empty build folder (run 46) rebuilt every stage
to GDS, built revision B from revision A's final database, and ended in
SIGNOFF PASS on both configurations with the sign-off command's release
bars, with every check of our own passing beside them. Release 1.1 is
commit 54dc65e; the commits after 0375208 up to it change documents,
run records and the layout pictures only, none of them an input of the
flow, the views or the design's checks. The RTL
is frozen with the die fixed at 311.31 x 259.74 um (80,860 um²), as the
specification's RTL freeze section states. What stays open is listed below.

## Targets and results

Revision A is the block as built by `make`; revision B is the ECO script in
eco/ on revision A's routed database, with the request and grant pins on the
north edge and tighter port budgets (specification, Revision B). Every
figure is release 1.1's, from the runs that the source names; release 1.0's
figure (run 30 at 9bfecd9) stands beside it in brackets where it changed.
Run 42 is `make signoff-a` in a clean clone of f0fd3b2, run 45 `make
signoff-b` at 2712985 on run 42's revision A, run 47 `make views` and `make views-timing` of both at 0375208, and
run 46 `make release` in a clean clone of 0375208.

| Target | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (run 42); with the release bars, 30 passed (run 46) | SIGNOFF PASS, 29 passed (run 45); with the release bars, 30 passed (run 46) | `make signoff-a`, `make signoff-b`; `make release` |
| Setup at SS, 5% OCV, 25 ps uncertainty | 889 ps, slack >= 0 | +87.4 ps func (1.0: +76.6), +4,655.9 ps shift (+4,670) | +39.8 ps func, at `in_valid` (1.0: +30.9 at `gnt_voq[2]`), +4,655.9 ps shift (+4,670) | sign-off slack |
| Hold at FF and SS, 10 ps uncertainty | slack >= 0 | +8.4 ps at FF, both modes (1.0: +5.4) | +8.4 ps at FF, both modes (1.0: +5.4) | sign-off slack |
| Slew, capacitance, fanout | Liberty's | no pin over | no pin over | sign-off electrical |
| Port budgets | interface specification, Port timing | met; least port slack `scan_in` +128.5 ps and `in_valid` +128.8 ps (SS setup; 1.0: `in_valid` +159.6), `in_voq` +10.7 ps (FF hold; 1.0: `in_data` +10.3) | met, 1,287 port delays within revision B's budgets; least port slack `in_valid` +39.8 ps (SS setup; 1.0: `gnt_voq[2]` +30.9), `in_voq` +10.7 ps (FF hold; 1.0: `in_data` +10.3) | sign-off slack (run 47's views-timing tables in the integration note, section Timing); `make revb-targets` for revision B |
| Clock port skew, `clk` | 44.5 ps | 11.7 ps at SS (1.0: 16.9) | 11.7 ps at SS (1.0: 16.9) | sign-off clocks |
| Ingress rate, sustained | >= 98% | 99.92% | same RTL | sign-off bench, goals |
| Egress rate, sustained | >= 98% | 99.68% | same RTL | sign-off bench, goals |
| Conflict stalls | < 2% of ingress cycles | 0.08% | same RTL | sign-off bench, goals |
| Grant to first beat | <= 8 cycles | 5 | same RTL | sign-off bench, goals |
| Insertion delay, clk / clk_axi | 350 / 420 ps | 332.1 / 209.4 ps at SS, extracted (1.0: 320.2 / 204.9) | 332.1 / 209.4 ps, as revision A (1.0: 320.2 / 204.9) | `make insertion`, `make insertion-revb` |
| SLVT share of cells | <= 25% | 3.4% of 68,487 cells (1.0: 3.1% of 74,926) | 3.4% of 68,487 cells (1.0: 3.1% of 74,926) | `make targets`; revision B from `make revb-targets` |
| Outline | about 1.2:1 at 46%; goal 80,850 to 80,870 um² | die 311.31 x 259.74 um (80,860 um²), 1.199:1, 46.0% at the floorplan | same outline (frozen) | `make targets`, sign-off goals and frozen |
| Changed standard cells against revision A | revision B: at most 4% | \- | 25 of 68,487 (0.04%): the 25 pins' buffers moved, none added, resized, swapped or removed | `make revb-targets` |
| Static IR drop per rail | <= 2% | 0.97% VDD (6.8 mV), 0.91% VSS, ideal supplies on the M9 pins | 0.97% VDD, 0.91% VSS | sign-off ir |
| Placed standard cells | release 1.1: at most 68,500, layout-added cells down by 30% | 68,487 (1.0: 74,926), within 68,500; 53,230 from synthesis; hold cells 3,082 (9,394). Cells added by layout: 15,257 beyond synthesis (1.0: 21,696), 29.7% fewer, short of the 30% (29.0% by the breakdown's count, 15,921 against 22,422) | 68,487 | `make targets`, sign-off size; breakdown in runs/ (records of run 34 and of runs 34 to 44) |
| Cell area | release 1.1: below 1.0's | 12,070.4 um² (1.0: 12,448.9) | 12,070.4 um² (1.0: 12,448.9) | sign-off record |
| Power (estimate, TT, workload) | release 1.1: below 1.0's | 109.38 mW (1.0: 109.42) | 109.39 mW (1.0: 109.42) | sign-off power |
| Wire length | \- | 1.497 m (1.0: 1.529 m) | 1.497 m (1.0: 1.530 m) | sign-off record |
| Coverage | 90% lines and branches | 100% of lines, 98.8% of branches (320 of 324) | same RTL | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | same RTL | sign-off mutants |
| Equivalence of the final netlist with the RTL | proof | proved, unknowns free (exit 0); sign-off equiv and rtl pass | proved (exit 0); sign-off equiv and rtl pass | `make equivalence-final`, `equivalence-revb` |
| Scan chains | 16, balanced to one flop | 1,236 to 1,237 flops, all shift clean | the same 16 chains, all shift clean | `make scan-chains`, `scan-flush` |
| No unknown control output after reset | four-state simulation | none, RTL and final netlist, both resets at their minimums | none, final netlist | `make reset-x` |
| Tags 48 to 63 | dropped and counted, no unknown | 68 bad first beats, 129 dropped grants, no unknown output (final netlist) | same netlist logic (proved) | `make bad-tags-gate` |
| Hand-off models against the flat block | `make views-timing`: models at most 5 ps above flat | passes; `clk` ports within 1.7 ps at SS, 0.8 ps at FF (1.0: fails, `in_voq[1]` 6.3 ps) | passes, the same (1.0: fails) | `make views-timing`, runs 44 and 47 |
| Release bars | `signoff run --release` | SIGNOFF PASS, 30 passed, faults 7 of 7, record 20 of 20 (run 46) | SIGNOFF PASS, 30 passed, record 20 of 20; no fault is listed for revision B (run 46) | `make release`, run 46 |

What 1.1 gained and gave up against 1.0, from the rows above: 6,439 fewer
placed cells (8.6%; the cells that layout added beyond synthesis fell
29.7%, short of the issue's 30%, and hold cells by 6,312), 378.5 um² less cell area (3.0%), 2.1% less wire, and
0.03 mW less power. Worst setup slack rose by 10.8 ps in revision A and
8.9 ps in revision B, and worst hold by 3.0 ps. Given up: 11.9 ps
of clock insertion (17.9 ps left to the 350 ps limit, where 1.0 left 29.8),
and port slack: at SS setup `in_valid` lost 30.8 ps in revision A and
28.5 ps in revision B, the outputs `in_ready` 41.2 ps and
`req_valid`/`req_data` 40.8 ps (21.0 ps in revision B); at FF hold
`scan_in` lost 7.7 ps and `in_voq` 6.3 ps. Probes of `in_valid` and
`in_ready` put their loss on the clock's later arrival (the input budgets
start later, and `in_ready`'s flop launches later) and on the cells that
repair chose on those paths. `req_valid`'s own path read the same slack in
both releases, and the pin that sets its group's loss was not traced; the
other groups were not probed (runs/, record of runs 45 to 47). Every port keeps its budget (the integration note, section Timing, has the tables).

The bench figures are the sign-off bench check's, from a random start; the
RTL is the same in both revisions. runs/ has the table of every run that
decided something. runs/signoff.csv holds revision A's figures of run 42
and revision B's of run 45. The fakeram
timing views are typical-only, so every figure that involves a macro is an
estimate. The block is flat, so the sign-off command's timing is already
flat timing of the whole block.

## Release 1.2 so far

The base is release 1.1's flow with spare cells (specification, Spare
cells) on the same RTL, outline, macro places, pins and clock settings. The
base is commit 92157d0: no input of its flow has changed since, and its
final DEFs (sha256 91ce38e7… for revision A, 982634cc… for revision B) are
recorded in eco/metal_fix1/base.sha256, against which `make signoff` checks
every rebuild. Run
48 is `make signoff-a` in a clean clone of 92157d0, run 49 `make
signoff-b` at 5b62800 on run 48's revision A. Metal fix 1 is a patch
to a copy of the RTL and bench (eco/metal_fix1/) and one ECO script on each
revision's routed base (specification, Metal fix 1); its figures below are
the sign-off of runs 52 and 53 in a clean clone of 3c367b8, on the layouts
that run 51's `make release` built there from an empty build folder (runs/,
records of runs 48 to 53).

| Figure | Release 1.1, revision A (run 42) | 1.2 base, revision A (run 48) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed; our own checks 10 of 10. Revision B (run 49): SIGNOFF PASS, 29 passed, our own checks 7 of 7, 25 of 69,250 cells moved against revision A |
| Setup at SS, revision B | +39.8 ps at `in_valid` (run 45) | +21.8 ps at `in_valid` (run 49) |
| Placed cells other than spares (at most 68,500) | 68,487 | 68,470 |
| Spare cells | \- | 780 in 60 clusters, 105.0 um² (0.9% of the cell area, 1.1% of the placed cells); farthest logic 39.6 um from a cluster |
| Cell area | 12,070.4 um² | 12,182.6 um² |
| Setup at SS / hold at FF | +87.4 / +8.4 ps | +43.7 / +6.6 ps |
| Insertion clk / clk_axi | 332.1 / 209.4 ps | 335.2 / 212.1 ps |
| Power (estimate) | 109.384 mW | 108.771 mW |
| SLVT share | 3.4% | 1.0% |
| IR drop | 0.97% | 0.97% |
| Least port slack at SS | `in_valid` +128.8 ps (inputs), `scan_out` +147.1 ps (outputs) | `eg_data[471]` +109.1 ps (lost 132.7 ps, traced in runs/) |
| Scan chains | 1,236 to 1,237 flops | 1,243 to 1,244 flops, shift clean |

<img src="doc/images/metal_fix1_a.png" width="480" alt="Revision A with metal fix 1">

*Revision A with metal fix 1, as `make metal-fix1-a` builds it at 78c3be1 on the base of run 48 (the picture is drawn by that target; run 51 rebuilt the same fixed DEF from a clean checkout): the 60 spare clusters framed in green, the 66 spares that the fix uses in magenta among the AXI registers at the south window. The box near the south edge under bank 3 is the one spare flop that legalization took from its cluster.*

| Metal fix 1 | Revision A (run 53) | Revision B (run 52) |
|---|---|---|
| Sign-off | SIGNOFF PASS, 29 passed, our own checks 5 of 5; with the release bars (run 51) 30 passed and record failed, for want of a recorded row | SIGNOFF PASS, 29 passed, our own checks 6 of 6 |
| Spares used | 64 gates of 12 clusters, 2 flops | the same |
| Frozen against the base DEF | base layers, clock tree, pins, pin order and outline kept; 0 cells added, removed, resized or moved; 124 nets rerouted | the same |
| Setup at SS / hold at FF | +43.7 / +6.9 ps (base +43.7 / +6.6) | +20.9 / +6.9 ps at `in_valid` (base +21.8 / +6.6) |
| Insertion clk / clk_axi | 335.3 / 212.9 ps (base 335.2 / 212.1) | the same |
| Power, wire length | 108.774 mW, 1.4407 m (base 108.771 mW, 1.4399 m) | 108.776 mW, 1.4412 m |
| Bench, coverage, mutants of the patched copy | 15 of 15; 100% lines, 98.8% branches; 29 of 30, 20 of 20 | same RTL |
| Equivalence with the patched RTL | sign-off equiv and rtl pass | sign-off equiv and rtl pass |
| Views against the flat block | `make views-timing` passes; models within 1.0 ps at SS, 0.8 ps at FF | the same |
| Least `s_axi_*` input slack at SS | +470.4 ps at `s_axi_bready` (base +684.0; 1.1's least, +572.3 at `s_axi_rready`) | the same |

## Using the repository

The project needs these installed: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts' ASAP7 platform, OpenSTA, Verilator,
Python 3 with the KLayout module, make, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst).
`make model` also needs rumur, and `make prove-commit-room` SymbiYosys.

| Command | What it does |
|---|---|
| `make` | Every stage to GDS, the final database with its pictures, and the hand-off views |
| `make ci` | The test command: sign-off groups lock, design, bench, coverage and mutants; the bench of metal fix 1's patched copy; the flow through placement with the floorplan and scan check; the equivalence proof of the placed netlist; the early sign-off on the placed DEF |
| `make synth`, `floorplan`, `place` | The flow stage by stage; each stage reruns only when the content of its inputs changes |
| `make cts`, `route`, `eco`, `final`, `gds` | Clock tree, routing, the ECO stage on the routed design, the final database with its DEF, IR estimate and pictures, and the GDS |
| `make model` | The two Murphi protocol models (outside CI) |
| `make signoff` | The base and revision B, checked against the base's recorded checksums (eco/metal_fix1/base.sha256, written by `make record-base`), then metal fix 1 on both and each fixed revision's sign-off with our own checks (insertion, port nets, scan chains and shift, four-state reset, revision B's changed cells against revision A) |
| `make signoff-base` | The base's own sign-off, both revisions in turn. Revision A: every stage to GDS, the whole sign-off command in both modes (it records runs/signoff.csv), and beside it our own checks (floorplan and scan, insertion, outline and SLVT share, scan chains and shift, four-state reset, bad tags in four states, the proof of the final netlist, the proof of the commit tracker's room). Revision B: built from revision A's final database, the sign-off command on its own configuration, the proof of its netlist, its scan chains and shift, the four-state reset, and its own port budgets and changed cells |
| `make release` | `make signoff` with the sign-off command's release bars on the fixed configurations: their faults are planted too, and an open item fails. Run 46 ran it for release 1.1 (then on the two base configurations); run 51 for 1.2, which failed the record for want of the fixed configurations' rows (since recorded by runs 52 and 53); runs 32 and 33 ran 1.0's one configuration at a time |
| `make metal-fix1-a`, `metal-fix1-b` | Metal fix 1 on a revision's base: the patched copy (`metal-fix1-source`), its synthesis, the ECO script, the GDS and the picture, into build/metal_fix1 |
| `make revb` | Revision B, the ECO script in eco/ on revision A's final database, into build/revb |
| `make views` | The hand-off views of each revision in build/views/a and build/views/b, and of each fixed revision in build/views/fix_a and fix_b: database, DEF, GDS, netlist, abstract LEF, pin order, an SDC for each mode, and a timing model and SPEF for SS and FF, each corner in a session of its own (specification, Hand-off views); `make views-timing` times them against the sign-off's port slacks after `make signoff` (it passes on both revisions of 1.1, run 47, and on both fixed revisions of 1.2, runs 51 and 52; it failed on 1.0's) |
| `make scan-flush`, `reset-x`, `bad-tags-gate`, `insertion`, `insertion-revb`, `targets`, `revb-targets` | Our own checks one at a time (tb/gate/README.rst) |
| `make prove-commit-room` | The k-induction proof that the commit tracker never fills (outside CI, tb/README.rst) |
| `make spread` | Flow against sign-off slack at every endpoint, after a sign-off run (specification, Repair margins) |
| `make breakdown`, `make estimate-spread` | The final database's cells by the stage that added them and their role, with hold chains by endpoint class; every endpoint's slack on placement and global-route estimates against the flow's extraction (runs/, record of run 34) |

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

- Power is below 1.0's by 0.04 mW only (109.38 against 109.42 mW, run 42).
  Of it the macros take 66.8 mW at the powers that the limits give them,
  the clock 8.1 mW, sequential cells 15.4 mW, combinational cells 19.0 mW
  and leakage 1.6 mW (run 41); the cells that 1.1 took out were mostly small
  delay cells that switch little. A power recovery at global route with the
  delay cells barred was taken back by the repair itself (run 43). Lower
  power needs changes on the clock tree and the flops, which 1.1 did not
  make.
- The cell target of 68,500 is met by 13 cells (68,487), but the cells that
  layout added fell 29.7% (placed less synthesized cells, 15,257 against
  21,696) or 29.0% by the breakdown's count (15,921 against 22,422), short
  of the 30% that the target names beside it. Placing without the placer's own repairs saved about
  3,400 more cells, but the tree then read 349.2 ps of insertion against
  the 350 ps limit and global routing did not converge (runs 34 and 38).
- Clock insertion rose to 332.1 ps (1.0: 320.2), 17.9 ps under the limit.
- `in_valid` passes a buffer and two AND gates to the skid buffer's clock
  gates before it meets a flop (review row O7). In revision B it keeps
  +39.8 ps of its 445 ps budget at SS (1.0: +68.3), the least of any port,
  where the review row expected most of 444 ps to spare. A probe on both
  releases' revision B databases with the flow's extraction read the path
  to the skid's clock gate at +37.8 ps in 1.1 against +82.4 ps in 1.0: the
  budget starts 20 ps later, since the reference register's clock arrives
  later with the new tree, the data path is 16 ps longer, mostly because
  its repair buffer is an LVT cell where 1.0's was SLVT, and the gate's
  setup time is 9 ps longer under that buffer's slower slew (runs/, record
  of runs 45 to 47).
- Hold at FF is thin: +8.4 ps at a scan link between two read registers of
  bank 1 (revision A, run 42). The flow repairs flop inputs to 8 ps at
  global route (specification, Repair margins), so many scan links sit near
  that figure.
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
  corrects it to about 53,000 cells from synthesis and about 68,500 placed.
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
  not merged, since the RTL is frozen. Of the four shape-level pairs among
  1.1's scripts, three were merged in release 1.2. The clock-tree walk of
  flow/scan_order.tcl and that of flow/check_floorplan.tcl stay apart: the
  first lists every net from the root to a flop's clock pin to sort the
  tree's leaves, the second returns only the root. Release 1.2 adds three
  shape-level pairs: the spare flops' nearest-point loop in flow/spares.tcl
  against the clk_axi run in flow/scan_stitch.tcl, the DEF rewriting of
  tests/faults/move_revb_cells.py against tests/faults/swap_slvt.py, and a
  command-line parsers of two of the fix's scripts (eco/metal_fix1/cones.py
  and def_nets.py), which read different arguments.

Release 1.2, open so far:

- The release bars have not passed on release 1.2. Run 51, `make release`
  from a clean checkout of 3c367b8, rebuilt the base byte for byte and
  passed every check of revision A's fixed configuration but the record,
  which found no row for it in runs/signoff.csv; revision B's release
  sign-off was stopped, since it would fail the same way. Runs 52 and 53
  then signed off both fixed revisions with the record, and their rows are
  committed; `make release` has to run again from a clean checkout (about
  3.5 hours). Run 50 had failed electrical's port buffers on the first fixed
  layout (fixed in 78c3be1; runs/, records of runs 50 to 53).
- The fix puts `s_axi_bready` into the write response flop's next state:
  its SS setup slack fell from +684.0 to +470.4 ps, the least of the AXI
  inputs, and `s_axi_rready`'s FF hold from +42.6 to +25.0 ps, both within
  budget; no other port moved by more than 13 ps (revision B's sign-off,
  run 49 against run 52; the integration note, section Spare cells and
  metal fixes).
- Revision B's setup slack fell to +21.8 ps in the base and +20.9 ps with the
  fix (1.1: +39.8) at `in_valid`, whose
  clock gate in the skid buffer is now clocked 37.8 ps earlier by the new
  tree (runs/, record of runs 48 and 49).
- Legalization left one spare flop (`spare_43_flop_1`) 98 um from its
  cluster on the bottom row east of the AXI window (run 48).
- The base gave up setup slack (+43.7 ps against +87.4), hold (+6.6 ps
  against +8.4) and 3.1 ps of clk insertion (14.8 ps left under 350), and
  `eg_data[471]` lost 132.7 ps of port slack, still within its budget: the
  tree stage's repair moved and shrank the inverter after its flop (runs/,
  record of runs 48 and 49).
- The fix's own proof of the fixed netlist with the equivalence tool ends
  undecided on the renamed spare flops, so the sign-off command's equiv and
  rtl checks stand alone for it; a proof on a copy with the spare flops
  renamed and the unused ones tied passed on both revisions.
- Release 1.1's loss of `req_data` port slack is traced (runs/, record of
  runs 48 and 49): a read data net of the descriptor RAM routed beside the
  flop's output.
