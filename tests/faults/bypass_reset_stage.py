#!/usr/bin/env python3
import re
import sys

NETLIST = "build/flow/final/6_final.v"
FIRST = r"\u_reset_core/u_stage1"
SECOND = r"\u_reset_core/u_stage2"

# BYPASS
# The second stage of the core reset synchronizer takes the pin's net that
# feeds the first stage. Each stage inverts, so the core reset now follows the
# inverted pin and holds the core in reset once rst_n is released.
text = open(NETLIST).read()


def instance(name):
    match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"fault: no {name} in {NETLIST}")
    return match


pin_net = re.search(r"\.D\(([^()]+)\)", instance(FIRST).group(1))
second = instance(SECOND)
data = re.search(r"\.D\(([^()]+)\)", second.group(1))
if pin_net is None or data is None:
    sys.exit(f"fault: no D pin on {FIRST} or {SECOND}")
start = second.start(1) + data.start(1)
end = second.start(1) + data.end(1)
text = text[:start] + pin_net.group(1) + text[end:]
open(NETLIST, "w").write(text)
print(f"fault: {SECOND} D moved from {data.group(1)} to {pin_net.group(1)} in {NETLIST}")
