#!/usr/bin/env python3
"""Summarize the hold chains that flow/hold_sample.tcl timed in both modes."""
import argparse
import collections
import statistics
import sys

from quantiles import quantile

MARGINS = (0.0, 5.0, 8.0, 10.0, 15.0)
HOLD_UNCERTAINTY = 10.0  # ps, the constraints' hold uncertainty, which the timer's skew includes


def read(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["class", "endpoint", "slack"]:
            sys.exit(f"hold_summary: {path} has no header line")
        for number, line in enumerate(handle, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != len(header):
                sys.exit(f"hold_summary: {path}:{number}: {len(parts)} fields, not {len(header)}")
            row = dict(zip(header, parts))
            for key in ("slack", "cell_delay", "skew", "library_hold", "crpr"):
                row[key] = float(row[key])
            row["cells"] = int(row["cells"])
            rows[(row["class"], row["endpoint"])] = row
    if not rows:
        sys.exit(f"hold_summary: no rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    args = parser.parse_args()
    modes = {"func": read(args.func), "shift": read(args.shift)}

    groups = collections.defaultdict(list)
    for key in set(modes["func"]) | set(modes["shift"]):
        present = {m: modes[m][key] for m in modes if key in modes[m]}
        worst_mode = min(present, key=lambda m: present[m]["slack"] - present[m]["cell_delay"])
        row = present[worst_mode]
        groups[key[0]].append((row, worst_mode, {m: present[m]["slack"] - present[m]["cell_delay"] for m in present}))

    print("\nhold chain ends timed at FF on the flow's extraction, the worse mode of each end (ps):")
    print(f"{'class':<34}{'ends':>6}{'cells':>7}{'with':>8}{'without':>9}{'p10 w/o':>9}"
          f"{'lib hold':>9}{'late':>7}{'shift':>7}" + "".join(f"{'<' + format(m, '.0f'):>6}" for m in MARGINS))
    total = collections.Counter()
    for name, rows in sorted(groups.items(), key=lambda item: -len(item[1])):
        withs = [r["slack"] for r, _, _ in rows]
        withouts = [r["slack"] - r["cell_delay"] for r, _, _ in rows]
        holds = [r["library_hold"] for r, _, _ in rows]
        skews = [-r["skew"] - HOLD_UNCERTAINTY for r, _, _ in rows]
        shift = sum(1 for _, mode, _ in rows if mode == "shift")
        cells = sum({r["head"]: r["cells"] for r, _, _ in rows}.values())
        need = [sum(1 for w in withouts if w < m) for m in MARGINS]
        for m, n in zip(MARGINS, need):
            total[m] += n
        print(f"{name[:33]:<34}{len(rows):>6}{cells:>7}{statistics.median(withs):>8.1f}"
              f"{statistics.median(withouts):>9.1f}{quantile(withouts, 0.1):>9.1f}"
              f"{statistics.median(holds):>9.1f}{statistics.median(skews):>7.1f}{shift:>7}"
              + "".join(f"{n:>6}" for n in need))
    print("ends that would need a cell at each margin: "
          + ", ".join(f"{m:.0f} ps {total[m]}" for m in MARGINS))
    print("with: median slack with the cells; without: median slack less the cells' delays;"
          " late: how much later the capture clock arrives than the launch clock, with the"
          " reconvergence pessimism removed (for ports, against the port's reference register);"
          " shift: ends whose worse mode is shift.")


if __name__ == "__main__":
    main()
