#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# PORT BUDGETS
# ns at the port's -max, against the mean clock arrival unless a clock is named.
# The first row whose direction and pattern match a port binds it.
FUNC_BUDGETS = [
    ("input", ["rst_n", "s_axi_aresetn"], None, "asynchronous"),
    ("input", ["in_*"], 0.445, "clk"),
    ("output", ["in_ready"], 0.400, "clk"),
    ("output", ["eg_*"], 0.400, "clk"),
    ("input", ["req_*", "gnt_*"], 0.445, "clk"),
    ("output", ["req_*", "gnt_*"], 0.445, "clk"),
    ("output", ["s_axi_aclk"], 0.900, "clk_axi"),
    ("input", ["s_axi_*"], 0.900, "s_axi_aclk"),
    ("output", ["s_axi_*"], 0.900, "s_axi_aclk"),
    ("input", ["scan_*"], 0.356, "clk"),
    ("output", ["scan_*"], 0.356, "clk"),
]
SHIFT_BUDGETS = [
    ("input", ["rst_n", "s_axi_aresetn"], None, "asynchronous"),
    ("output", ["s_axi_aclk"], 4.000, "clk_axi"),
    ("input", ["s_axi_*"], 4.000, "s_axi_aclk"),
    ("output", ["s_axi_*"], 4.000, "s_axi_aclk"),
    ("input", ["*"], 4.000, "clk"),
    ("output", ["*"], 4.000, "clk"),
]
BUDGETS = {"func": FUNC_BUDGETS, "shift": SHIFT_BUDGETS}
REQUIRED_PORTS = ["in_valid", "in_ready", "req_ready", "req_valid", "gnt_valid"]

# The share of revision A's standard cells that revision B may change. Removed cells
# are counted with the added, resized, swapped and moved ones.
CHANGED_SHARE_PCT = 4.0
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake")

DELAY_LINE = re.compile(
    r"^set_(input|output)_delay (-?[0-9.eE+-]+) -clock \[get_clocks \{([^}]+)\}\](.*?)"
    r"\[get_ports \{([^}]+)\}\]\s*$")
COMPONENT_LINE = re.compile(
    r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) "
    r"\( (-?\d+) (-?\d+) \) (\S+))? ;$")

faults = 0
checked = 0


def fault(text):
    global faults
    print(f"FAIL {text}")
    faults += 1


def passed(text):
    global checked
    print(f"ok   {text}")
    checked += 1


def budget_for(rows, direction, port):
    for row_direction, patterns, budget, clock in rows:
        if row_direction == direction and any(fnmatch.fnmatchcase(port, p) for p in patterns):
            return budget, clock
    return None


def read_delays(path):
    """{(direction, port): [(minmax, edge, value, clock, against_mean)]} and unread lines"""
    delays = {}
    unread = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY_LINE.match(line)
        if not match:
            unread.append(f"{path}:{number}")
            continue
        direction, value, clock, options, ports = match.groups()
        flags = options.split()
        minmax = [m for m in ("-min", "-max") if m in flags] or ["-min", "-max"]
        edge = " ".join(f for f in flags if f in ("-rise", "-fall", "-clock_fall"))
        for port in ports.split():
            for side in minmax:
                delays.setdefault((direction, port), []).append(
                    (side, edge, float(value), clock, "-reference_pin" in flags))
    return delays, unread


def check_budgets(signoff_dir):
    timing = signoff_dir / "timing"
    for mode, rows in BUDGETS.items():
        files = sorted(timing.glob(f"{mode}/*/effective.sdc"))
        if not files:
            fault(f"budgets/{mode}: no effective.sdc under {timing / mode}")
            continue
        for path in files:
            corner = path.parent.name
            delays, unread = read_delays(path)
            if unread:
                fault(f"budgets/{mode}/{corner}: {len(unread)} delay lines not understood, first {unread[0]}")
                continue
            if not delays:
                fault(f"budgets/{mode}/{corner}: no port delay in {path}")
                continue
            misses = []
            ports = 0
            for (direction, port), entries in sorted(delays.items()):
                ports += 1
                rule = budget_for(rows, direction, port)
                if rule is None:
                    misses.append(f"{port}: no budget for this {direction}")
                    continue
                budget, clock = rule
                if budget is None:
                    continue
                for side in ("-max", "-min"):
                    found = {}
                    for entry_side, edge, value, entry_clock, against_mean in entries:
                        if entry_side == side:
                            found.setdefault(edge, []).append((value, entry_clock, against_mean))
                    if not found:
                        misses.append(f"{port}: no {side} delay")
                    for edge, values in found.items():
                        if len(values) != 1:
                            misses.append(f"{port}: {len(values)} {side} delays {edge}".rstrip())
                            continue
                        value, entry_clock, against_mean = values[0]
                        if entry_clock != clock:
                            misses.append(f"{port}: {side} against {entry_clock}, not {clock}")
                        elif side == "-max" and value < budget - 0.0005:
                            misses.append(f"{port}: -max {value:.3f} ns, under the budget of {budget:.3f}")
                        elif side == "-min" and value > 0.0005:
                            misses.append(f"{port}: -min {value:.3f} ns, over 0")
                        elif clock == "clk" and not against_mean:
                            misses.append(f"{port}: {side} not against the mean clock arrival")
            named = {port for _, port in delays}
            misses.extend(f"{name}: no delay at all" for name in REQUIRED_PORTS if name not in named)
            if misses:
                fault(f"budgets/{mode}/{corner}: {len(misses)} misses, first {misses[0]}")
                for miss in misses[1:6]:
                    print(f"       {miss}")
            else:
                in_valid = [v for s, _, v, _, _ in delays[("input", "in_valid")] if s == "-max"]
                passed(f"budgets/{mode}/{corner}: {ports} port delays within budget (in_valid -max {in_valid[0]:.3f} ns)")


def read_components(path):
    """{name: (master, x, y, orient)} of the DEF's components"""
    components = {}
    inside = False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            if not inside:
                continue
            match = COMPONENT_LINE.match(line.rstrip("\n"))
            if not match:
                raise ValueError(f"{path}:{number}: component line not understood")
            name, master, x, y, orient = match.groups()
            components[name] = (master, x, y, orient)
    raise ValueError(f"{path}: no complete COMPONENTS section")


def flavor_split(master):
    match = re.match(r"^(.*)_([A-Z]+)$", master)
    return match.groups() if match else (master, "")


def check_changes(reference_def, revision_def):
    try:
        reference = read_components(reference_def)
        revision = read_components(revision_def)
    except (OSError, ValueError) as error:
        fault(f"changes: {error}")
        return

    macros_a = {n: c for n, c in reference.items() if MACRO.match(c[0])}
    macros_b = {n: c for n, c in revision.items() if MACRO.match(c[0])}
    if not macros_a:
        fault("macros: revision A has no macro")
    elif macros_a != macros_b:
        differ = sorted(set(macros_a.items()) ^ set(macros_b.items()))
        fault(f"macros: {len(differ)} macro entries differ, first {differ[0][0]}")
    else:
        passed(f"macros: {len(macros_a)} macros with revision A's names, masters and places")

    def counted(components):
        return {n: c for n, c in components.items() if not NOT_COUNTED.match(c[0]) and not MACRO.match(c[0])}

    cells_a = counted(reference)
    cells_b = counted(revision)
    if not cells_a:
        fault("changes: revision A has no standard cell")
        return
    kinds = {"added": 0, "resized": 0, "vt_swapped": 0, "moved": 0, "removed": 0}
    for name, (master, x, y, orient) in cells_b.items():
        if name not in cells_a:
            kinds["added"] += 1
            continue
        old_master, old_x, old_y, old_orient = cells_a[name]
        if master != old_master:
            same_base = flavor_split(master)[0] == flavor_split(old_master)[0]
            kinds["vt_swapped" if same_base else "resized"] += 1
        elif (x, y, orient) != (old_x, old_y, old_orient):
            kinds["moved"] += 1
    kinds["removed"] = sum(1 for name in cells_a if name not in cells_b)
    changed = sum(kinds.values())
    share = 100.0 * changed / len(cells_a)
    summary = ", ".join(f"{kind.replace('_', '-')} {count}" for kind, count in kinds.items())
    text = f"{changed} of {len(cells_a)} standard cells changed ({share:.2f}%, at most {CHANGED_SHARE_PCT:.0f}%): {summary}"
    if share > CHANGED_SHARE_PCT:
        fault(f"changes: {text}")
    else:
        passed(f"changes: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, help="out folder of the sign-off run on revision B, for the budgets")
    parser.add_argument("--reference", type=Path, required=True, help="revision A's final DEF")
    parser.add_argument("--revision", type=Path, required=True, help="revision B's final DEF")
    args = parser.parse_args()

    if args.signoff:
        check_budgets(args.signoff)
    check_changes(args.reference, args.revision)

    print(f"revb targets: {checked} passed, {faults} failed")
    print("REVB TARGETS PASS" if faults == 0 and checked > 0 else "REVB TARGETS FAIL")
    return 0 if faults == 0 and checked > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
