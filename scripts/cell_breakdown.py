#!/usr/bin/env python3
"""Break a layout's standard cells down by the stage that added them and by their role."""
import argparse
import collections
import json
import re
import sys

from def_components import read_components

SKIP = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STAGES = ["placement", "clock tree", "global route", "ECO", "final"]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
OUTPUT_BUSES = ("rd_out[",)
# Name prefixes of the cells that the layout steps make
ADDED = [
    ("hold", re.compile(r"^hold\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|macro_clock_|cts)")),
    ("scan lockup", re.compile(r"^scan_lockup")),
    ("repair", re.compile(r"^(rebuffer|load_slew|wire|split|remap|max_length|max_cap|fanout|gate_clone|clone|buffer|place)\d*")),
]


def read_def(path):
    """Components (name -> (master, x, y))."""
    _, components = read_components(path)
    comps = {name.replace("\\", ""): (master, x, y) for name, master, x, y, _, _ in components}
    if not comps:
        sys.exit(f"cell_breakdown: no components read from {path}")
    return comps


def read_netlist(path):
    """Instances (name -> (master, {pin: net})) and the module's port names."""
    text = open(path).read()
    body = text.split(");", 1)[1]
    ports = set()
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?(\S+);", body, re.M):
        ports.add(match.group(3))
    insts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        conns = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+ |[^()\s]+)\s*\)", pins):
            value = pin.group(2).strip()
            if value.startswith("{"):
                # A bus pin of a macro, most significant bit first
                bits = [b.strip().replace("\\", "") for b in value[1:-1].split(",")]
                for index, net in enumerate(reversed(bits)):
                    conns[f"{pin.group(1)}[{index}]"] = net
            else:
                conns[pin.group(1)] = value.replace("\\", "")
        insts[name.strip().replace("\\", "")] = (master, conns)
    if len(insts) < 1000:
        sys.exit(f"cell_breakdown: only {len(insts)} instances read from {path}")
    return insts, ports


def role(name):
    for label, pattern in ADDED:
        if pattern.match(name.split("/")[-1]):
            return label
    return "synthesized"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--defs", nargs=5, required=True, metavar="DEF",
                        help="the DEFs of placement, clock tree, global route, ECO and final")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--json", help="where to write the figures and the hold chains")
    parser.add_argument("--chains", help="where to write the hold chains as Tcl lists, one a line")
    parser.add_argument("--long-net", type=float, default=100.0,
                        help="half-perimeter in um from which a net counts as long")
    parser.add_argument("--fanout", type=int, default=8,
                        help="sink count from which a net counts as a fanout net")
    args = parser.parse_args()

    stages = [read_def(path) for path in args.defs]

    def is_port(net):
        return net is not None and net.split("[")[0] in ports
    final = stages[-1]
    insts, ports = read_netlist(args.netlist)

    cells = {n: v for n, v in final.items() if not SKIP.match(v[0]) and not v[0].startswith("fakeram")}
    first = {}
    for name in cells:
        for index, comps in enumerate(stages):
            if name in comps:
                first[name] = STAGES[index]
                break
    missing = [n for n in cells if n not in insts]
    if missing:
        sys.exit(f"cell_breakdown: {len(missing)} placed cells missing from the netlist, such as {missing[0]}")

    # Connectivity: the driver and the sinks of each net
    driver = {}
    sinks = collections.defaultdict(list)
    for name, (master, conns) in insts.items():
        for pin, net in conns.items():
            if pin in OUTPUT_PINS or pin.startswith(OUTPUT_BUSES):
                driver[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    def is_hold(name):
        return role(name) == "hold"

    def hold_end(name):
        """Endpoints behind a chain of hold cells that starts at name."""
        ends = []
        stack = [name]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            out = insts[cell][1].get("Y")
            if is_port(out):
                ends.append(("port", out))
            for sink, pin in sinks.get(out, []):
                if is_hold(sink):
                    stack.append(sink)
                else:
                    ends.append((sink, pin))
        return ends

    def hold_start(name):
        cell = name
        for _ in range(1000):
            net = insts[cell][1].get("A")
            if is_port(net):
                return ("port", net)
            source = driver.get(net)
            if source is None:
                return ("undriven", net)
            if not is_hold(source[0]):
                return source
            cell = source[0]
        sys.exit(f"cell_breakdown: a loop of hold cells at {name}")

    def clock_net(cell):
        conns = insts[cell][1]
        return conns.get("CLK") or conns.get("clk")

    def is_flop(master):
        return bool(re.match(r"^(SDF|DFF|ICG|DHL|DLL)", master))

    # Hold chains: one entry per chain head (a hold cell whose input is not a hold cell)
    def fed_by_hold(name):
        source = driver.get(insts[name][1].get("A"))
        return source is not None and is_hold(source[0])

    heads = [n for n in cells if role(n) == "hold" and not fed_by_hold(n)]
    chain_cells = collections.Counter()
    classes = collections.Counter()
    chains = []
    for head in heads:
        members = []
        stack = [head]
        while stack:
            cell = stack.pop()
            members.append(cell)
            for sink, _ in sinks.get(insts[cell][1].get("Y"), []):
                if is_hold(sink):
                    stack.append(sink)
        start = hold_start(head)
        ends = hold_end(head)
        kinds = set()
        for sink, pin in ends:
            if sink == "port":
                kinds.add("output port")
                continue
            master = insts[sink][0]
            if master.startswith("fakeram"):
                kinds.add("macro input")
            elif is_flop(master) and pin == "SI":
                launch = start[0]
                if start[0] == "port" or role(start[0]) == "port buffer":
                    kinds.add("scan input port")
                elif insts.get(launch, ("",))[0].startswith("DLL"):
                    kinds.add("scan link from a lockup latch")
                elif clock_net(launch) and clock_net(launch) == clock_net(sink):
                    kinds.add("scan link on one leaf net")
                else:
                    kinds.add("scan link across leaves")
            elif is_flop(master):
                kinds.add("functional flop" if start[0] != "port" and role(start[0]) != "port buffer"
                          else "input port to flop")
            else:
                kinds.add("through logic" if start[0] != "port" and role(start[0]) != "port buffer"
                          else "input port through logic")
        kind = " + ".join(sorted(kinds)) if len(kinds) > 1 else (kinds.pop() if kinds else "no load")
        classes[kind] += len(members)
        chain_cells[kind] += 1
        chains.append({"class": kind, "cells": [head] + sorted(m for m in members if m != head), "start": list(start),
                       "ends": [list(e) for e in ends],
                       "stage": first[head]})

    # Repair cells: by stage and by the class of the net that they drive
    repair = collections.Counter()
    repair_stage = collections.Counter()
    for name in cells:
        if role(name) != "repair":
            continue
        conns = insts[name][1]
        out = conns.get("Y")
        loads = sinks.get(out, [])
        points = [cells[s][1:] for s, _ in loads if s in cells] + [cells[name][1:]]
        xs = [p[0] for p in points if p[0] is not None]
        ys = [p[1] for p in points if p[1] is not None]
        hpwl = (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0.0
        if is_port(out):
            kind = "output port"
        elif any(insts[s][0].startswith("fakeram") for s, _ in loads):
            kind = "macro pins"
        elif any(s.startswith("u_egress/") for s, _ in loads) or name.startswith("u_egress/"):
            kind = "egress multiplexer"
        elif len(loads) >= args.fanout:
            kind = "fanout"
        elif hpwl >= args.long_net:
            kind = "long net"
        else:
            kind = "other (short, few loads)"
        repair[kind] += 1
        repair_stage[first[name]] += 1

    by_role = collections.Counter(role(n) for n in cells)
    by_stage = collections.Counter((first[n], role(n)) for n in cells)

    print(f"placed standard cells: {len(cells)} (taps, fill and decap left out)")
    print("\nby role and the stage that first holds them:")
    header = f"{'role':<16}" + "".join(f"{s:>14}" for s in STAGES) + f"{'total':>10}"
    print(header)
    for label in ["synthesized"] + [a[0] for a in ADDED]:
        row = [by_stage[(s, label)] for s in STAGES]
        print(f"{label:<16}" + "".join(f"{v:>14}" for v in row) + f"{by_role[label]:>10}")
    print(f"\nhold cells by endpoint class ({len(heads)} chains):")
    for kind, count in classes.most_common():
        print(f"  {kind:<40} {count:>6} cells in {chain_cells[kind]:>5} chains")
    print("\nrepair cells by the net that they drive:")
    for kind, count in repair.most_common():
        print(f"  {kind:<40} {count:>6}")
    print("repair cells by stage: " + ", ".join(f"{s} {repair_stage[s]}" for s in STAGES))

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"cells": len(cells), "by_role": by_role,
                       "by_stage": {f"{s}|{r}": v for (s, r), v in by_stage.items()},
                       "hold_classes": classes, "hold_chains": chain_cells,
                       "repair_nets": repair, "repair_stage": repair_stage,
                       "chains": chains}, handle, indent=1)
    if args.chains:
        with open(args.chains, "w") as handle:
            for chain in chains:
                ends = " ".join("{" + " ".join(tcl_word(part) for part in end) + "}" for end in chain["ends"])
                cells_list = " ".join(tcl_word(c) for c in chain["cells"])
                handle.write(f"{tcl_word(chain['class'])} {{{cells_list}}} {{{ends}}}\n")


def tcl_word(text):
    return "{" + text + "}"


if __name__ == "__main__":
    main()
