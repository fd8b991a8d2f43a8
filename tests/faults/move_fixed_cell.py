#!/usr/bin/env python3
# deliberate test bug: one spare cell of a fixed layout moves up by one row, which a
# metal-only change must never do
import re
import sys

ROW_HEIGHT = 270  # database units, one ASAP7 row
FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
COMPONENT = re.compile(r"^(\s*- spare_\d+_nand2_0 \S+ .*\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)( ;\s*)$")

path = sys.argv[1]
lines = open(path).read().splitlines(keepends=True)
for index, line in enumerate(lines):
    match = COMPONENT.match(line)
    if match:
        head, x, y, middle, orient, tail = match.groups()
        lines[index] = f"{head}{x} {int(y) + ROW_HEIGHT}{middle}{FLIPPED.get(orient, orient)}{tail}"
        print(f"fault: {line.split()[1]} moved from y {y} to {int(y) + ROW_HEIGHT} in {path}")
        break
else:
    sys.exit(f"fault: no placed spare NAND2 in {path}")
open(path, "w").write("".join(lines))
