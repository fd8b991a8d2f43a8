# METAL-ONLY ECO
# The layout script of a metal fix maps its patch logic onto the free spare cells'
# masters by synthesis, through this command and the script's words: top module,
# output netlist, Verilog of the logic, then the cut-down libraries.
ECO_MAP_COMMAND := $(SYNTHESIS) tools/eco_map.tcl
