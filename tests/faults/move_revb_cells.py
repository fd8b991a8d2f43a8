#!/usr/bin/env python3
import argparse
import os
import re
import sys

REFERENCE_DEF = "build/flow/final/6_final.def"
REVISION_DEF = "build/revb/7_final.def"
# The specification's bound on revision B (section Revision B), kept apart from the
# check's own figure so that a loosened check lets this fault through and shows.
CHANGED_SHARE_PCT = 4.0
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+)(?: \+ SOURCE \S+)?)(?: \+ (PLACED|FIXED|FIRM|LOCKED|COVER)"
                       r" \( (-?\d+) (-?\d+) \) (\S+))?( ;\s*)$")


def read_cells(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside:
                match = COMPONENT.match(line)
                if match and not NOT_COUNTED.match(match.group(3)):
                    cells[match.group(2)] = (match.group(3), match.group(4), match.groups()[4:7])
    sys.exit(f"fault: no complete COMPONENTS section in {path}")


def changed_count(reference, revision):
    count = sum(1 for name in reference if name not in revision)
    for name, (master, _, place) in revision.items():
        if name not in reference or reference[name][0] != master or reference[name][2] != place:
            count += 1
    return count


parser = argparse.ArgumentParser()
parser.add_argument("--over", type=int, default=1, help="changed cells over the bound")
args = parser.parse_args()

reference = read_cells(REFERENCE_DEF)
revision = read_cells(REVISION_DEF)
if not reference or not revision:
    sys.exit("fault: no standard cells read")
bound = int(CHANGED_SHARE_PCT / 100.0 * len(reference))
changed = changed_count(reference, revision)
needed = bound + args.over - changed
if needed < 2:
    sys.exit(f"fault: {changed} cells already changed, against a bound of {bound}")

# ROTATE PLACES
# Unchanged placed cells of one master take each other's places in a ring, so every
# one of them moves and the placement stays free of overlaps.
groups = {}
for name, (master, status, place) in sorted(revision.items()):
    if status == "PLACED" and reference.get(name) == (master, status, place):
        groups.setdefault(master, []).append(name)
new_place = {}
for master, names in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
    remaining = needed - len(new_place)
    take = min(len(names), remaining)
    if remaining - take == 1:
        take -= 1
    if take < 2:
        continue
    ring = names[:take]
    for name, target in zip(ring, ring[1:] + ring[:1]):
        new_place[name] = revision[target][2]
    if len(new_place) == needed:
        break
if len(new_place) != needed:
    sys.exit(f"fault: only {len(new_place)} of {needed} cells could be moved")

with open(REVISION_DEF) as source, open(REVISION_DEF + ".fault", "w") as target:
    inside = False
    for line in source:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if match and match.group(2) in new_place:
                x, y, orient = new_place[match.group(2)]
                line = f"{match.group(1)} + {match.group(4)} ( {x} {y} ) {orient}{match.group(8)}"
        target.write(line)
os.replace(REVISION_DEF + ".fault", REVISION_DEF)

changed = changed_count(reference, read_cells(REVISION_DEF))
print(f"fault: {len(new_place)} cells moved in {REVISION_DEF}, {changed} of {len(reference)} "
      f"changed against a bound of {bound} ({CHANGED_SHARE_PCT:.0f}%)")
if changed != bound + args.over:
    sys.exit(f"fault: {changed} cells changed, not {bound + args.over}")
