#!/usr/bin/env python3
import re
import sys

NETLIST = "build/flow/final/6_final.v"
MUX = r"\u_clock_div/u_test_mux"

# TIE-OFF
# The test multiplexer's select pins are tied to their functional values, so
# in shift the clk_axi flops still run on the divided clock.
text = open(NETLIST).read()
match = re.search(r"\s" + re.escape(MUX) + r"\s*\((.*?)\);", text, re.S)
if match is None:
    sys.exit(f"fault: no {MUX} in {NETLIST}")
pins = match.group(1)
tied = re.sub(r"\.A2\([^()]*\)", ".A2(1'b0)", pins)
tied = re.sub(r"\.B2\([^()]*\)", ".B2(1'b1)", tied)
if tied.count("1'b") != 2:
    sys.exit(f"fault: {MUX} has no A2 and B2 pins")
text = text[:match.start(1)] + tied + text[match.end(1):]
open(NETLIST, "w").write(text)
print(f"fault: {MUX} select tied to functional mode in {NETLIST}")
