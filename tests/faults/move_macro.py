#!/usr/bin/env python3
import re
import sys

DEF_FILE = "build/flow/floorplan/2_floorplan.def"
MACRO = r"u_store\/u_bank2\/u_ram1\/u_macro"
SHIFT_UM = 20.0

# MACRO MOVE
# The east macro of bank 2 leaves the south row, as a hand edit of the
# floorplan that forgot the row would leave it.
text = open(DEF_FILE).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if units is None:
    sys.exit(f"fault: no UNITS line in {DEF_FILE}")
shift = round(SHIFT_UM * int(units.group(1)))
pattern = re.compile(r"^(\s*- " + re.escape(MACRO) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \).*)$", re.M)
text, moved = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}", text)
if moved != 1:
    sys.exit(f"fault: {MACRO} found {moved} times in {DEF_FILE}")
open(DEF_FILE, "w").write(text)
print(f"fault: {MACRO.replace(chr(92), '')} moved {SHIFT_UM:.0f} um north in {DEF_FILE}")
