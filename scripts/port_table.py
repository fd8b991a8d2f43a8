#!/usr/bin/env python3
"""Port-slack table of the hand-off views for doc/integration.rst, Timing.

Reads the 'compare' lines that flow/views_timing.tcl writes in the abstract
sessions at SS and FF (build/views/<rev>/run/abstract_ss.log and
abstract_ff.log) and prints an RST list-table of the worst slack of each port
group: SS setup and FF hold, on the models, the flat block and the sign-off.
A line that does not parse, or a group that is missing, stops the script.
"""
import argparse
import re
import sys

GROUPS = [
    ("``in_data``", ["in_data input"]),
    ("``in_valid``", ["in_valid input"]),
    ("``in_voq``", ["in_voq input"]),
    ("``in_sop``, ``in_eop``, ``in_empty``", ["in_sop input", "in_eop input", "in_empty input"]),
    ("``in_ready``", ["in_ready output"]),
    ("``eg_*``", ["eg_data output", "eg_desc output", "eg_first output", "eg_last output",
                  "eg_valid output", "eg_voq output"]),
    ("``req_ready``, ``gnt_*``", ["req_ready input", "gnt_valid input", "gnt_voq input"]),
    ("``req_valid``, ``req_data``", ["req_valid output", "req_data output"]),
    ("``s_axi_*`` inputs", ["s_axi_* input"]),
    ("``s_axi_*`` outputs", ["s_axi_* output"]),
    ("``scan_in``, ``scan_out``", ["scan_in input", "scan_out output"]),
]

LINE = re.compile(r"^compare (ss|ff) (\S+ (?:input|output))\s+(setup|hold)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+|-)\s")


def read(path, corner):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("compare "):
                continue
            if line.startswith(f"compare {corner}:") or line.startswith("corner"):
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"port_table: cannot read this line of {path}: {line.rstrip()}")
            if match.group(1) != corner:
                sys.exit(f"port_table: {path} holds corner {match.group(1)}, not {corner}")
            _, group, check, _, models, flat, signoff = match.groups()
            rows[(group, check)] = (float(models), float(flat), None if signoff == "-" else float(signoff))
    if not rows:
        sys.exit(f"port_table: no compare lines in {path}")
    return rows


def worst(rows, members, check, path):
    values = []
    for member in members:
        if (member, check) not in rows:
            sys.exit(f"port_table: no {check} line for {member} in {path}")
        values.append(rows[(member, check)])
    signed = [value[2] for value in values if value[2] is not None]
    return (min(value[0] for value in values), min(value[1] for value in values),
            min(signed) if signed else None)


def cell(value):
    return "\\-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ss_log")
    parser.add_argument("ff_log")
    args = parser.parse_args()
    slow = read(args.ss_log, "ss")
    fast = read(args.ff_log, "ff")
    print(".. list-table::\n   :header-rows: 1\n   :widths: 28 12 12 12 12 12 12\n")
    for index, title in enumerate(["Ports", "SS setup, models", "SS setup, flat", "SS setup, sign-off",
                                   "FF hold, models", "FF hold, flat", "FF hold, sign-off"]):
        print(f"   {'*' if index == 0 else ' '} - {title}")
    for name, members in GROUPS:
        cells = worst(slow, members, "setup", args.ss_log) + worst(fast, members, "hold", args.ff_log)
        print(f"   * - {name}")
        for value in cells:
            print(f"     - {cell(value)}")


if __name__ == "__main__":
    main()
