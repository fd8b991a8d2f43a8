# Beira-VOQ

Beira-VOQ is the cell-fabric virtual-output-queue ingress packer of one 400G
port group. It takes whole packets on a 512-bit valid/ready stream, packs
each of its 48 queues into a linked list of 256-byte cells held in twelve
ASAP7 fakeram macros, asks the fabric scheduler for credit, and sends a
granted cell as four 512-bit beats. It is one flat block on ASAP7, built for
1.125 GHz (889 ps) at the SS corner with an AXI4-Lite port on the core clock
divided by two.

<img src="doc/images/layout.png" width="480" alt="Routed layout of revision A">

*Revision A of release 1.2 as signed off in run 57: standard cells in blue (registers dark, buffers and inverters grey), macros in sand, M8 and M9 power straps in teal and rose, and the ports coloured by interface. Revision B moves the 25 request and grant pins from the east edge to the east end of the north edge.*

The picture is drawn by `make final` from the routed DEF; the congestion
map of its global route is doc/images/congestion.png. Both are of run 56,
whose final DEF run 57 signed off (see runs/).

**Status: release 1.2, both revisions signed off with the record
(revision A in run 57, revision B in run 60) and under the release bars in
a clean clone (revision A in run 61, revision B in run 63).** Release 1.2
is one new layout of
both revisions with release 1.1's outline, pins, macro places and flow,
and four changes:

- the register block answers a read or write of an unmapped word with
  SLVERR, and ID reads 0x4256_0002 (interface specification, Responses);
- a cell's credit window slot is freed as its last bank read is issued, so
  the block adds 7 cycles to the scheduler's round trip and full egress
  rate holds up to a round trip of 57 cycles (1.1 added 11, which needed 53);
- the clock insertion check judges the late arrival under the 5% OCV, and
  the clock tree is built of SLVT buffers to meet it (the LVT tree read
  362.7 ps under the derate at the tree stage, run 54);
- the layout holds 62 clusters of spare cells for a later metal fix
  (specification, Spare cells).

The bus errors were first made as metal fix 1 on an earlier base of 1.2
(runs 48 to 53). Its patches, ECO script, configurations and make rules
stay in eco/metal_fix1, eco/metal_fix1.mk and tools/eco_map.*, outside the
build and CI; they run at commit b9bac7d.

**Release 1.2 has both revisions signed off under the release bars**
(release note [doc/release_1.2.rst](doc/release_1.2.rst)). Its release runs
ran at 17dfcf0 (revision A) and 9ddc023 (revision B), which differ in
documents only; the later commits change documents, run records, a figure
script and a comment of the flow, and run 65 rebuilt both final DEFs byte
for byte at c234a60. Release 1.1 is commit 54dc65e (note
[doc/release_1.1.rst](doc/release_1.1.rst)) and release 1.0 commit 86f7690
(note [doc/release_1.0.rst](doc/release_1.0.rst)); the repository has no
tags. The die
is fixed at 311.31 x 259.74 um (80,860 um²), as the specification's RTL
freeze section states. What stays open is listed below.

## Targets and results

Revision A is the block as built by `make`; revision B is the ECO script in
eco/ on revision A's routed database, with the request and grant pins on the
north edge and tighter port budgets (specification, Revision B). Every
figure is release 1.2's, from the runs that the source names; release 1.1's
figure (runs 42 and 45) stands beside it in brackets where it changed.
Run 56 built both revisions with the flow's make targets at the RTL and
flow of 7695c7a (revision B again at 1264540); run 57 is `make signoff-a`
on that build and run 60 `make signoff-b`; run 59 is `make views` and
`make views-timing` of both revisions, and run 62 times revision B's views
again against run 60.

| Target | Limit | Revision A | Revision B | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, with the record (run 57); our own checks 10 of 10 | SIGNOFF PASS, 29 passed, with the record (run 60); our own checks 7 of 7 | `make signoff-a`, `make signoff-b` |
| Setup at SS, 5% OCV, 25 ps uncertainty | 889 ps, slack >= 0 | +51.5 ps func (1.1: +87.4), +4,719.0 ps shift (+4,655.9) | +19.9 ps func, at `req_ready` (1.1: +39.8 at `in_valid`), +4,719.0 ps shift (+4,655.9) | sign-off slack |
| Hold at FF and SS, 10 ps uncertainty | slack >= 0 | +9.3 ps at FF, both modes (1.1: +8.4) | +9.3 ps at FF, both modes (1.1: +8.4) | sign-off slack |
| Slew, capacitance, fanout | Liberty's | no pin over | no pin over | sign-off electrical |
| Port budgets | interface specification, Port timing | met; least port slack `scan_out[7]` +126.5 ps and `eg_data[206]` +130.2 ps (SS setup; 1.1: `scan_in` +128.5, `in_valid` +128.8), `in_data[98]` +10.1 ps (FF hold; 1.1: `in_voq` +10.7) | met, 1,287 port delays within revision B's budgets; least port slack `req_ready` +19.9 ps (SS setup; 1.1: `in_valid` +39.8), `in_data[98]` +10.1 ps (FF hold; 1.1: `in_voq` +10.7) | sign-off slack; `make revb-targets` for revision B |
| Clock port skew, `clk` | 44.5 ps | 14.8 ps, the sign-off figure, at FF (11.7 at SS, 13.2 at TT; 1.1's figure: 11.7) | the same | sign-off clocks |
| Ingress rate, sustained | >= 98% | 99.86% (1.1: 99.92%) | same RTL | sign-off bench, goals |
| Egress rate, sustained | >= 98% | 99.88% with the workload's scheduler, which grants at the edge that takes a request (1.1: 99.68%); 99.90% with every grant 56 edges after its request, the longest round trip that the specification allows (1.1's RTL: 95.47%) | same RTL | sign-off bench, goals; bench `grants`, credit window cases |
| Next request after a cell's last bank read | 2 edges (specification, Credit and dequeue) | 2 edges (1.1's RTL: 6) | same RTL | bench `grants`, credit window cases |
| Conflict stalls | < 2% of ingress cycles | 0.14% (1.1: 0.08%) | same RTL | sign-off bench, goals |
| Grant to first beat | <= 8 cycles | 5 | same RTL | sign-off bench, goals |
| Insertion delay, clk / clk_axi, at SS with the 5% OCV | 350 / 420 ps | 301.5 / 214.6 ps, extracted (1.1, without the derate: 332.1 / 209.4) | 301.5 / 214.6 ps | `make insertion`, `make insertion-revb` |
| SLVT share of cells | <= 25% | 3.7% of 69,543 cells (1.1: 3.4% of 68,487) | 3.7% | `make targets`; revision B from `make revb-targets` |
| Outline | about 1.2:1 at 46%; goal 80,850 to 80,870 um² | die 311.31 x 259.74 um (80,860 um²), 1.199:1, 46.0% at the floorplan | same outline | `make targets`, sign-off goals |
| Changed standard cells against revision A | revision B: at most 4% | \- | 26 of 69,543 (0.04%): 24 pin buffers moved, 2 cells Vt-swapped, none added, resized or removed | `make revb-targets` |
| Static IR drop per rail | <= 2% | 0.97% (6.80 mV) on VDD, 0.91% on VSS, ideal supplies on the M9 pins | the same | sign-off ir |
| Placed standard cells | \- | 68,737 and 806 spare cells (1.1: 68,487, no spares); 53,368 from synthesis | 69,543 | sign-off size, `make targets` |
| Cell area | \- | 12,141.1 um² (1.1: 12,070.4) | as revision A | sign-off record |
| Power (estimate, TT, workload) | \- | 109.24 mW (1.1: 109.38); clock 8.79 mW, leakage 1.70 mW | 109.24 mW; clock 8.79 mW, leakage 1.70 mW | sign-off power |
| Wire length | \- | 1.437 m (1.1: 1.497 m) | 1.438 m | sign-off record |
| Coverage | 90% lines and branches | 100% of lines, 98.8% of branches (324 of 328) | same RTL | sign-off coverage |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | same RTL | sign-off mutants |
| Equivalence of the final netlist with the RTL | proof | proved (exit 0); sign-off equiv and rtl pass | proved (exit 0) | `make equivalence-final`, `equivalence-revb` |
| Scan chains | 16, balanced to one flop | 1,243 to 1,244 flops, all shift clean | the same 16 chains, all shift clean | `make scan-chains`, `scan-flush` |
| No unknown control output after reset | four-state simulation | none, RTL and final netlist, both resets at their minimums | none, final netlist | `make reset-x` |
| Tags 48 to 63 | dropped and counted, no unknown | 68 bad first beats, 129 dropped grants, no unknown output (final netlist) | same netlist logic (proved) | `make bad-tags-gate` |
| Hand-off models against the flat block | `make views-timing`: models at most 5 ps above flat | passes; on every `clk` port the models read within 4.4 ps of the flat block at SS (`in_valid` setup, the models reading less) and 0.5 ps at FF (1.1: 1.7 and 0.8 ps) | passes, the same (runs 59 and 62) | `make views-timing`, run 59 |
| Release bars | `signoff run --release` | SIGNOFF PASS, 29 passed, faults 7 of 7, record 20 of 20, in a clean clone (run 61; 1.1: 30 passed, run 46); our own checks 10 of 10 | SIGNOFF PASS, 30 passed, faults 1 of 1, record 20 of 20, frozen 6 of 6, in the same clone (run 63; 1.1: 30 passed, run 46); our own checks 7 of 7 | `make signoff-a SIGNOFF_FLAGS=--release`, `make signoff-b SIGNOFF_FLAGS=--release` |

The bench figures are the sign-off bench check's, from a random start; the
RTL is the same in both revisions. runs/ has the table of every run that
decided something. runs/signoff.csv holds revision A's figures of run 57
and revision B's of run 60.
The fakeram timing views are typical-only, so every figure that involves a
macro is an estimate. The block is flat, so the sign-off command's timing
is already flat timing of the whole block.

What 1.2 gained and gave up against 1.1, from the rows above: the window
turnover and the bus errors; 48.5 ps of margin to the insertion limit now
judged under the OCV (1.1's tree would read about 349 ps under the derate,
1.05 x 332.1 ps by arithmetic), 4% less wire and 0.14 mW less power,
though the SLVT tree takes 0.7 mW more than 1.1's clock (8.79 against
8.1 mW). Given up: 35.9 ps of worst setup slack in revision A and 19.9 ps
in revision B, 70.7 um² of cell area with the 806 spare cells
(108.5 um² of it), and 3.1 ps of clock port skew.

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
| `make signoff` | Both revisions in turn. Revision A (`make signoff-a`): every stage to GDS, the whole sign-off command in both modes (it records runs/signoff.csv), and beside it our own checks (floorplan and scan, insertion, outline and SLVT share, scan chains and shift, four-state reset, bad tags in four states, the proof of the final netlist, the proof of the commit tracker's room). Revision B (`make signoff-b`): built from revision A's final database, the sign-off command on its own configuration, its insertion, the proof of its netlist, its scan chains and shift, the four-state reset, and its own port budgets and changed cells |
| `make release` | `make signoff` with the sign-off command's release bars: its faults that need a layout are planted too, an open item fails, and the figures must agree with runs/signoff.csv, so it follows a `make signoff` whose record has been committed. `make signoff-a SIGNOFF_FLAGS=--release` (or `-b`) runs one revision. Run 46 ran it for release 1.1; on release 1.2 runs 61 and 63 ran revision A's and revision B's halves in one clean clone |
| `make revb` | Revision B, the ECO script in eco/ on revision A's final database, into build/revb |
| `make views` | The hand-off views of each revision in build/views/a and build/views/b: database, DEF, GDS, netlist, abstract LEF, pin order, an SDC for each mode, and a timing model and SPEF for SS and FF, each corner in a session of its own (specification, Hand-off views); `make views-timing` times them against the sign-off's port slacks after `make signoff` |
| `make scan-flush`, `reset-x`, `bad-tags-gate`, `insertion`, `insertion-revb`, `targets`, `revb-targets` | Our own checks one at a time (tb/gate/README.rst) |
| `make prove-commit-room` | The k-induction proof that the commit tracker never fills (outside CI, tb/README.rst) |
| `make spread` | Flow against sign-off slack at every endpoint, after a sign-off run (specification, Repair margins) |
| `make macro-leads-a`, `make macro-leads-b` | How far each macro's clock runs ahead of the flops that launch into it and of those that capture from it, at SS and FF, read from the revision's hand-off views (runs/, record of run 64) |
| `make breakdown`, `make estimate-spread` | The final database's cells by the stage that added them and their role, with hold chains by endpoint class; every endpoint's slack on placement and global-route estimates against the flow's extraction (runs/, record of run 34) |

`build/` may be a link to a cache folder; everything in it is rebuilt by make.

## Documents

- [doc/specification.rst](doc/specification.rst): the block specification, with floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, formats and reset behaviour, written to verify from
- [doc/integration.rst](doc/integration.rst): what a top level needs to place, power, clock, time and test the block
- [doc/release_1.2.rst](doc/release_1.2.rst), [doc/release_1.1.rst](doc/release_1.1.rst), [doc/release_1.0.rst](doc/release_1.0.rst): the release notes
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/protocol_models.rst](doc/protocol_models.rst): the Murphi models and what they found
- [tb/README.rst](tb/README.rst): the testbench and its runs
- [runs/README.rst](runs/README.rst): the run table and records

## Open items

Nothing is on signoff/pending. These stay open or listed:

- Revision B's least slack is +19.9 ps at `req_ready` (1.1: +39.8 at
  `in_valid`). Its ECO repairs setup to a 20 ps margin, since its first
  round left `req_ready` at +9.0 ps by the flow's extraction behind two
  hold delay cells that it keeps from revision A; it now changes 26 cells
  against revision A (24 moved pin buffers and 2 Vt swaps; runs/, record of
  runs 54 to 59).
- Revision A's worst setup slack is +51.5 ps (1.1: +87.4), on a path of
  12 stages from the dequeue's grant register (`gnt_voq_q[1]`) to a
  head-table entry's `requested_count`: the granted queue's decode, then a
  carry chain of four full adders, 762.8 ps of data. In the sign-off's
  path report (run 57) the launch clock comes through seven SLVT tree
  buffers at 290.6 ps (late), and the capture clock through five, the
  entry's clock gate and a leaf buffer at 244.1 ps (early), so it arrives
  31.4 ps before the launch once the 15.1 ps of common-path pessimism is
  given back. How much of the loss against 1.1 comes from the clock tree
  was not traced.
- Power is 109.24 mW, about what 1.0 and 1.1 read (109.4 mW); the macros
  take 66.7 mW of it at the powers that the limits give them, and the clock
  8.8 mW. A power recovery at global
  route with the delay cells barred was taken back by the repair itself
  (run 43). Lower power needs changes on the clock tree and the flops.
- Hold at FF is thin: about 9 ps at scan links between read registers of
  banks 0 and 2 (run 57). The flow repairs flop inputs to 8 ps (specification,
  Repair margins), so many scan links sit near that figure.
- The testbench's `grants` run fails at NUM_VOQ 64 before the credit window
  cases (the source cannot place its beats while grants are held, since
  16 cells, three rounds of 64 cells and the open cells do not fit in 256),
  before the credit window change as after it. The sign-off bench runs at 48 queues,
  and the credit window cases pass at 64 when run alone.
- One mutant survives in the sign-off draw (29 of 30): the commit tracker's
  room compare, which no run reaches after reset. `make prove-commit-room`
  proves by k-induction that the tracker never holds more than four
  pending commits, so the compare never decides (tb/README.rst).
- Branch coverage leaves four branches: the `'0` arms of the queue-table
  guards in the dequeue, the tail table and the request generator (two),
  which legal traffic and the bad-tags test never reach, since a bad tag is
  dropped before those reads.
- The fakeram views are typical-only (0.7 V, 25 C) and have no layout, so
  every figure through a macro is an estimate, the GDS holds the macros as
  their LEF pins, and the sign-off's DRC and LVS take them as black boxes.
  The sign-off's LVS traces metal and vias to the cells' pins only, since
  the kit has no LVS deck, and its DRC ran on a drawn sample of 167 of the
  die's 832 windows.
- The macro clock leads that the layout reaches fall short of the flow's
  110 ps aim on ten macros and pass it on two. The figures, and the budgets
  at the macros worked at them, are in the specification, Hold at the
  macros. Those budgets are estimates; the sign-off's setup and hold at the
  macros pass.
- The GDS rules go by file dates, where every layout stage goes by its
  inputs' content: after a fresh checkout `make` streams the GDS again from
  the same DEF (only the GDS header's dates change), and it rewrites the
  hand-off views from it.
- Only the functional and scan-shift modes are constrained; a capture mode
  for test patterns would need its own constraints.
- The duplicates tool lists the port lists that the RTL modules and the
  benches repeat, runs of similar lines in the bank store, and in release
  1.2 the two word decodes of the register block, which list the same
  eleven words (rtl/beira_voq_axi_regs.sv); they were not merged. Shape-level
  pairs among the scripts: the clock-tree walks of flow/scan_order.tcl and
  flow/check_floorplan.tcl (the first lists every net from the root to a
  flop's clock pin, the second returns only the root), the spare flops'
  nearest-point loop in flow/spares.tcl against the clk_axi run in
  flow/scan_stitch.tcl, and the DEF rewriting of
  tests/faults/move_revb_cells.py against tests/faults/swap_slvt.py.
