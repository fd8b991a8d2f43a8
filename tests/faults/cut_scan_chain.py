#!/usr/bin/env python3
import re
import sys

NETLIST = "build/flow/final/6_final.v"

# CUT
# The first scan flop of the netlist gets its scan input tied low, as an ECO
# that lost the stitch would leave it. The flop before it then feeds nothing.
text = open(NETLIST).read()
flop = re.compile(r"\n\s*(SDFH\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
for match in flop.finditer(text):
    pins = match.group(3)
    stitch = re.search(r"\.SI\(([^()]+)\)", pins)
    if stitch is None:
        continue
    start = match.start(3) + stitch.start(1)
    end = match.start(3) + stitch.end(1)
    text = text[:start] + "1'b0" + text[end:]
    open(NETLIST, "w").write(text)
    print(f"fault: scan input of {match.group(2)} cut from {stitch.group(1)} in {NETLIST}")
    break
else:
    sys.exit(f"fault: no scan flop with a scan input in {NETLIST}")
