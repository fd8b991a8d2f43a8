#!/usr/bin/env python3
"""Per-endpoint slack of the placement and global-route estimates against the flow's extraction."""
import argparse
import collections
import os
import sys

from quantiles import quantile

VIEWS = ("placement", "global_route")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"estimate_spread: {path} is missing")
    lines = open(path).read().split("\n")
    while lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        sys.exit(f"estimate_spread: {path} has no closing 'end' line")
    table = {}
    for line in lines[1:-1]:
        check, slack, endpoint = line.split("\t")
        key = (check, endpoint)
        table[key] = min(float(slack), table.get(key, float("inf")))
    return table


def kind(endpoint):
    pin = endpoint.rsplit("/", 1)[-1]
    if "/" not in endpoint:
        return "port"
    if "u_macro" in endpoint:
        return "macro pin"
    if pin == "SI":
        return "scan input (SI)"
    if pin == "D":
        return "flop data (D)"
    return "other pin"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--window", type=float, default=30.0,
                        help="ps above the worst extracted slack of each check")
    args = parser.parse_args()
    extraction = read(os.path.join(args.dir, "estimate_extraction.tsv"))
    for view in VIEWS:
        estimate = read(os.path.join(args.dir, f"estimate_{view}.tsv"))
        for check, label in (("min", "hold FF"), ("max", "setup SS")):
            keys = [k for k in extraction if k[0] == check and k in estimate]
            if not keys:
                sys.exit(f"estimate_spread: no {label} endpoints in both tables")
            worst = min(extraction[k] for k in keys)
            groups = collections.defaultdict(list)
            for key in keys:
                if extraction[key] <= worst + args.window:
                    groups[kind(key[1])].append(estimate[key] - extraction[key])
            print(f"\n{view} estimate minus extraction, {label}, endpoints within "
                  f"{args.window:.0f} ps of the worst ({worst:.1f} ps):")
            print(f"  {'class':<18}{'ends':>7}{'median':>8}{'p90':>8}{'p99':>8}{'largest':>9}")
            for name, values in sorted(groups.items()):
                print(f"  {name:<18}{len(values):>7}{quantile(values, 0.5):>8.1f}"
                      f"{quantile(values, 0.9):>8.1f}{quantile(values, 0.99):>8.1f}{max(values):>9.1f}")


if __name__ == "__main__":
    main()
