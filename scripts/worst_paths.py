#!/usr/bin/env python3
"""Print the five worst setup (SS) and hold (FF) paths of each sign-off mode as an RST table."""

import argparse
import os
import re
import sys

CHECKS = (("setup", "SS", "setup.rpt", "max"), ("hold", "FF", "hold.rpt", "min"))

ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$")
MACRO = re.compile(r"fakeram")


class ReportError(Exception):
    pass


def split_paths(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    blocks = re.split(r"\n(?=Startpoint: )", text.strip())
    if not blocks or not blocks[0].startswith("Startpoint: "):
        raise ReportError(f"{path}: no path found")
    return blocks


def parse_path(block, source):
    lines = block.split("\n")
    head = " ".join(line.strip() for line in lines[:6])
    found = re.match(r"Startpoint: (\S+) \(([^)]*)\) Endpoint: (\S+) \(([^)]*)\)", head)
    group = re.search(r"^Path Group: (.+)$", block, re.M)
    kind = re.search(r"^Path Type: (max|min)$", block, re.M)
    slack_lines = [SLACK.match(line) for line in lines if "slack (" in line]
    if not found or not group or not kind or len(slack_lines) != 1 or not slack_lines[0]:
        raise ReportError(f"{source}: unparsed path: {head[:160]}")
    if "data arrival time" not in block or "data required time" not in block:
        raise ReportError(f"{source}: path to {found.group(3)} is cut short")
    start, start_kind, end, end_kind = found.groups()

    arrival, required = block.split("data arrival time", 1)
    rows = []
    for line in arrival.split("\n"):
        row = ROW.match(line)
        if row:
            rows.append({"cap": float(row.group(2) or 0), "slew": float(row.group(3)) * 1000,
                         "delay": float(row.group(4)) * 1000, "time": float(row.group(5)) * 1000,
                         "pin": row.group(7), "cell": row.group(8)})
    if not rows:
        raise ReportError(f"{source}: path to {end} has no rows")

    # Data path from the startpoint's output, or from the input port
    launch = None
    for index, row in enumerate(rows):
        if row["pin"] == start or row["pin"].rsplit("/", 1)[0] == start and row["cell"] != "in":
            launch = index
            break
    if launch is None:
        raise ReportError(f"{source}: path to {end} never reaches its startpoint {start}")
    if rows[launch]["cell"] != "in" and launch + 1 < len(rows) and rows[launch + 1]["pin"].rsplit("/", 1)[0] == start:
        launch += 1
    clock_at = rows[launch - 1]["time"] if launch > 0 and rows[launch]["cell"] != "in" else 0.0
    data = rows[launch:]

    capture_rows = [ROW.match(line) for line in required.split("data required time")[0].split("\n")]
    capture_rows = [row for row in capture_rows if row]
    capture_at = float(capture_rows[-1].group(5)) * 1000 if capture_rows else None
    check_time = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+library (setup|hold) time", required)
    edges = [re.search(r"(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", part) for part in (arrival, required)]
    pessimism = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", required)

    return {
        "start": start, "start_kind": start_kind, "end": end, "end_kind": end_kind,
        "group": group.group(1).strip(), "slack": float(slack_lines[0].group(1)) * 1000,
        "clock_at": clock_at, "capture_at": capture_at, "launch": data[0], "data": data,
        "check_time": abs(float(check_time.group(1))) * 1000 if check_time else None,
        "launch_edge": float(edges[0].group(1)) * 1000 if edges[0] else 0.0,
        "capture_edge": float(edges[1].group(1)) * 1000 if edges[1] else 0.0,
        "pessimism": float(pessimism.group(1)) * 1000 if pessimism else 0.0,
        "end_pin": data[-1]["pin"], "end_cell": data[-1]["cell"],
    }


def structure(name, kind, cell=""):
    if "port" in kind:
        return "port " + re.sub(r"\[.*", "", name)
    if "/" not in name:
        return name
    parts = name.split("/")
    where = "/".join(re.sub(r"\[.*", "", part) for part in parts[:2] if part.startswith("u_"))
    if MACRO.search(cell):
        where += " macro"
    return where or parts[0]


def period(path):
    return path["capture_edge"] - path["launch_edge"]


def limiter(path, check):
    data = path["data"]
    launch = path["launch"]
    arrival = data[-1]["time"]
    logic = data[1:-1]
    stages = len(logic)
    slowest = max(data[1:], key=lambda row: row["slew"])
    wire = data[-1]["delay"]
    # Skew of the capture clock over the launch, with the common path's pessimism taken back
    skew = None
    if path["capture_at"] is not None and launch["cell"] != "in":
        skew = path["capture_at"] - path["clock_at"]
        skew = skew + path["pessimism"] if check == "hold" else skew + path["pessimism"] - period(path)
    facts = []
    if launch["cell"] == "in":
        facts.append("input port budget")
    elif MACRO.search(launch["cell"]):
        facts.append(f"SRAM clock to output {launch['delay']:.0f} ps")
    else:
        facts.append(f"clock to output {launch['delay']:.0f} ps")
    facts.append(f"{stages} stages, data {arrival - path['clock_at']:.0f} ps")
    padding = sum(row["delay"] for row in logic if row["cell"].startswith("HB"))
    if padding > 0:
        facts.append(f"hold cells {padding:.0f} ps")
    if slowest["slew"] > 100:
        facts.append(f"{slowest['slew']:.0f} ps slew at ``{slowest['pin']}`` ({slowest['cell']}, {slowest['cap']:.0f} fF)")
    if wire > 15:
        facts.append(f"last wire {wire:.0f} ps")
    if path["end_pin"].endswith("/SI"):
        facts.append("scan SI link")
    if MACRO.search(path["end_cell"]):
        facts.append(f"macro {check} {path['check_time']:.0f} ps" if path["check_time"] is not None else "macro input")
    if skew is not None and check == "hold":
        facts.append(f"skew {skew:+.0f} ps")
    elif skew is not None and abs(skew) > 20:
        facts.append(f"skew {skew:+.0f} ps")
    return "; ".join(facts)


def worst(report_dir, mode, check, corner, name, side, count):
    source = os.path.join(report_dir, mode, corner, name)
    paths = []
    for block in split_paths(source):
        path = parse_path(block, source)
        if not re.search(rf"^Path Type: {side}$", block, re.M):
            raise ReportError(f"{source}: a {check} report holds a path that is not {side}")
        paths.append(path)
    if len(paths) < count:
        raise ReportError(f"{source}: {len(paths)} paths, fewer than {count}")
    paths.sort(key=lambda path: path["slack"])
    return [(mode, check, corner, path) for path in paths[:count]]


def rst(rows):
    header = ["#", "Mode", "Check", "Slack (ps)", "Startpoint", "Endpoint", "Structure", "Limited by"]
    body = []
    for number, (mode, check, corner, path) in enumerate(rows, start=1):
        start_cell = path["launch"]["cell"]
        where = (f"{structure(path['start'], path['start_kind'], start_cell)} to "
                 f"{structure(path['end'], path['end_kind'], path['end_cell'])}")
        body.append([str(number), mode, f"{check} {corner}", f"{path['slack']:+.1f}",
                     f"``{path['start']}``", f"``{path['end_pin']}``", where, limiter(path, check)])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for line in [header] + body:
        lines.append(f"   * - {line[0]}")
        lines += [f"     - {cell}" for cell in line[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing_dir", help="the sign-off's timing folder, with MODE/CORNER/setup.rpt and hold.rpt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    try:
        rows = []
        for mode in args.modes:
            for check, corner, name, side in CHECKS:
                rows += worst(args.timing_dir, mode, check, corner, name, side, args.count)
    except (ReportError, OSError, ValueError) as error:
        print(f"worst_paths: FAIL: {error}", file=sys.stderr)
        return 1
    print(rst(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
