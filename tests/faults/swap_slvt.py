#!/usr/bin/env python3
import glob
import os
import re
import sys

DEF_FILE = "build/flow/final/6_final.def"
PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# SLVT MASTERS
slvt_lefs = glob.glob(os.path.join(PLATFORM_DIR, "lef", "asap7sc7p5t_28_SL_1x_*.lef"))
if not slvt_lefs:
    sys.exit(f"fault: no SLVT LEF under {PLATFORM_DIR}/lef")
slvt = set()
for lef in slvt_lefs:
    slvt.update(re.findall(r"^MACRO (\S+_ASAP7_75t_SL)\s*$", open(lef).read(), re.M))

# SWAP
# Every RVT logic cell that has an SLVT twin takes it, as a timing ECO on the
# whole netlist would. Taps, fillers and decaps keep their flavor.
component = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_R( .*)$")
swapped = 0
in_components = False
with open(DEF_FILE) as source, open(DEF_FILE + ".fault", "w") as target:
    for line in source:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = component.match(line)
            if match and not re.match(r"(TAPCELL|FILLER|DECAP)", match.group(2)) \
                    and match.group(2) + "_ASAP7_75t_SL" in slvt:
                line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}\n"
                swapped += 1
        target.write(line)
if swapped == 0:
    os.remove(DEF_FILE + ".fault")
    sys.exit(f"fault: no RVT cell found in {DEF_FILE}")
os.replace(DEF_FILE + ".fault", DEF_FILE)
print(f"fault: {swapped} RVT cells swapped to SLVT in {DEF_FILE}")
