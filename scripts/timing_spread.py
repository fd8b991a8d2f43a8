#!/usr/bin/env python3
"""Compare the flow's per-endpoint slacks with the sign-off's, for setup at SS and hold at FF."""

import argparse
import math
import os
import sys

CHECKS = (("setup", "max", "slow", "SS"), ("hold", "min", "fast", "FF"))
FLOW_CORNERS = {side: corner for _, side, corner, _ in CHECKS}


class SpreadError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise SpreadError(f"{path}: missing")
    with open(path) as handle:
        lines = handle.read().split("\n")
    while lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise SpreadError(f"{path}: no closing 'end' line, the table is cut short")
    return lines[:-1]


def keep_worst(table, side, endpoint, slack, startpoint):
    key = (side, endpoint)
    if key not in table or slack < table[key][0]:
        table[key] = (slack, startpoint)


# Escaped dividers in flattened names, as the flow's timer prints them
def plain(name):
    return name.replace("\\", "")


def read_flow(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t")[:4] != ["check", "corner", "role", "slack_ps"]:
        raise SpreadError(f"{path}: no header line")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6 or fields[0] not in ("max", "min"):
            raise SpreadError(f"{path}:{number}: unparsed line: {line[:120]}")
        side, corner, _, slack, endpoint, startpoint = fields
        if corner != FLOW_CORNERS[side]:
            continue
        try:
            value = float(slack)
        except ValueError:
            raise SpreadError(f"{path}:{number}: slack is not a number: {slack}")
        keep_worst(table, side, plain(endpoint), value, plain(startpoint))
    return table


# Sign-off facts: "slack SIDE ROLE PORT NS END START" and "worst SIDE NS"
def read_signoff(path, side):
    table = {}
    worst = None
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            worst = float(fields[2]) * 1000.0
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise SpreadError(f"{path}:{number}: unparsed slack line: {line[:120]}")
        if fields[1] != side:
            continue
        try:
            value = float(fields[4]) * 1000.0
        except ValueError:
            raise SpreadError(f"{path}:{number}: slack is not a number: {fields[4]}")
        keep_worst(table, side, plain(fields[5]), value, plain(fields[6]))
    if worst is None:
        raise SpreadError(f"{path}: no worst {side} slack line")
    if not table:
        raise SpreadError(f"{path}: no {side} endpoints")
    listed = min(slack for slack, _ in table.values())
    if abs(listed - worst) > 0.01:
        raise SpreadError(f"{path}: worst {side} slack {worst:.3f} ps is not the worst listed ({listed:.3f} ps)")
    return table


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share / 100.0
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    count = len(values)
    mean = sum(values) / count
    deviation = math.sqrt(sum((value - mean) ** 2 for value in values) / max(count - 1, 1))
    row = {"n": count, "mean": mean, "std": deviation, "min": min(values), "max": max(values)}
    for share in (1, 5, 50, 95, 99):
        row[f"p{share}"] = percentile(values, share)
    row["optimistic"] = sum(1 for value in values if value > 0)
    return row


COLUMNS = ("n", "mean", "std", "p1", "p5", "p50", "p95", "p99", "min", "max", "optimistic")


def rst_table(rows):
    header = ["Mode", "Check", "Endpoints"] + list(COLUMNS)
    body = []
    for mode, check, group, row in rows:
        cells = [mode, check, group]
        for column in COLUMNS:
            value = row[column]
            cells.append(f"{value:,}" if isinstance(value, int) else f"{value:+.1f}")
        body.append(cells)
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule] + [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in [header]]
    lines.append(rule)
    lines += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines)


def compare(mode, flow, signoff_dir, window, out_dir, least_match):
    rows = []
    table = ["check\tendpoint\tstartpoint\tflow_ps\tsignoff_ps\tflow_minus_signoff_ps\tcritical"]
    for check, side, _, corner in CHECKS:
        signoff = read_signoff(os.path.join(signoff_dir, mode, corner, "sta.tsv"), side)
        flow_side = {key: value for key, value in flow.items() if key[0] == side}
        if not flow_side:
            raise SpreadError(f"{mode} {check}: the flow's table has no endpoints")
        shared = sorted(set(signoff) & set(flow_side))
        share = len(shared) / len(signoff)
        if share < least_match:
            raise SpreadError(f"{mode} {check}: only {len(shared)} of {len(signoff)} sign-off endpoints "
                              f"are in the flow's table ({100 * share:.1f}%)")
        flow_worst = min(slack for slack, _ in flow_side.values())
        signoff_worst = min(slack for slack, _ in signoff.values())
        deltas = []
        critical = []
        for key in shared:
            flow_slack = flow_side[key][0]
            signoff_slack, startpoint = signoff[key]
            delta = flow_slack - signoff_slack
            near = signoff_slack <= signoff_worst + window or flow_slack <= flow_worst + window
            deltas.append(delta)
            if near:
                critical.append(delta)
            table.append(f"{check}\t{key[1]}\t{startpoint}\t{flow_slack:.3f}\t{signoff_slack:.3f}\t{delta:.3f}\t{int(near)}")
        rows.append((mode, check, "all", summary(deltas)))
        rows.append((mode, check, f"within {window:g}", summary(critical)))
        missing_flow = len(signoff) - len(shared)
        missing_signoff = len(flow_side) - len(shared)
        print(f"{mode} {check}: worst flow {flow_worst:+.1f} ps, sign-off {signoff_worst:+.1f} ps; "
              f"{len(shared)} endpoints in both, {missing_flow} only at sign-off, {missing_signoff} only in the flow")
    table.append("end")
    with open(os.path.join(out_dir, f"endpoints_{mode}.tsv"), "w") as out:
        out.write("\n".join(table) + "\n")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-dir", required=True, help="folder with flow_MODE.tsv from flow/spread.tcl")
    parser.add_argument("--signoff-dir", required=True, help="the sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--window", type=float, default=50.0, help="ps above the worst slack that counts as critical")
    parser.add_argument("--least-match", type=float, default=0.99,
                        help="share of the sign-off's endpoints that must be found in the flow's table")
    parser.add_argument("--out", required=True, help="folder for the per-endpoint tables")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        rows = []
        for mode in args.modes:
            flow = read_flow(os.path.join(args.flow_dir, f"flow_{mode}.tsv"))
            rows += compare(mode, flow, args.signoff_dir, args.window, args.out, args.least_match)
    except (SpreadError, OSError, ValueError) as error:
        print(f"timing_spread: FAIL: {error}", file=sys.stderr)
        return 1

    print()
    print("Flow minus sign-off slack, ps (positive where the flow is optimistic)")
    print()
    print(rst_table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
