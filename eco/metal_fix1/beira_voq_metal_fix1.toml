include = "signoff/beira_voq.limits.toml"
design = "eco/metal_fix1/design.json"
patience = 3

[files]
synth = "build/metal_fix1/synth/beira_voq.v"
def = "build/metal_fix1/a/8_final.def"
gds = "build/metal_fix1/a/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/beira_voq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beira_voq.sdc"]

# BASE
# The fix is made in the metal layers of revision A's routed base. Every cell stays
# where it was, fill included, and only the nets that the ECO script touched are
# routed again.
[frozen]
start = "build/flow/final/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "metal fix 1 maps its logic onto spare cells of the base and changes wiring only (specification, Metal fix 1)"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO script's own count of the nets it routed (runs/, record of the fix)
[[goal]]
figure = "nets_rerouted"
max = 124

# MACROS
# The kit's fakeram models OR a write into the old word, and fakeram7_64x256
# ships only a stub, so simulation uses our own models.
[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

# SCAN PORTS IN FUNCTIONAL MODE
# The chains exist in both modes, so the scan ports keep the shift budget in
# func too and no endpoint goes untimed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a chain passes from the clk tree to the clk_axi tree"

# PORTS THE REGISTER FILE DOES NOT USE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "only OKAY and SLVERR are answered, so bit 0 of each response is always 0 (interface specification, Metal fix 1)"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]",
         "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
         "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
         "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
         "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the protection bits and address bits 1:0 are ignored, and no register field lies above bit 15 (interface specification, Registers)"

# RESETS
# In shift the reset pins are held, and the chains are the only paths.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.u_stage1"]
modes = ["func"]
reason = "the core reset pin is asynchronous and reaches only the first stage of its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_reset_axi.u_stage1"]
modes = ["func"]
reason = "the AXI4-Lite reset pin is asynchronous and reaches only the first stage of its two-flop synchronizer on clk_axi"

# FAULTS
# A spare cell moved by one row in the fixed DEF, which the frozen base layers must
# catch
[[fault]]
name = "metal_fix1_cell_moved"
build = "python3 tests/faults/move_fixed_cell.py build/metal_fix1/a/8_final.def"
fails = "frozen"
release = true
needs = ["build/flow/final/6_final.def", "build/metal_fix1/a/8_final.def"]
