include = "signoff/beira_voq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/beira_voq.v"
def = "build/flow/final/6_final.def"
gds = "build/flow/final/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/beira_voq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/beira_voq.sdc"]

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
reason = "only OKAY and SLVERR are answered, so bit 0 of each response is always 0 (interface specification, Registers)"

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

# FAULTS IN THE PROJECT'S OWN CHECKS
# The make targets reach their inputs through the stage stamps, so each fault on
# a layout lists every stage database up to the one that its check reads. Without
# them the copy lacks those databases and runs the layout stages again.
[[fault]]
name = "macro_off_row"
build = "python3 tests/faults/move_macro.py"
command = "make check-floorplan"
says = "is flush with neither the top nor the bottom edge"
release = true
needs = ["build/flow/synth/beira_voq.v", "build/flow/floorplan/2_floorplan.odb", "build/flow/floorplan/2_floorplan.def",
         "build/flow/place/3_place.odb", "build/flow/place/3_place.def"]

[[fault]]
name = "weak_clock_root"
build = "make -f tests/faults/faults.mk fault-weak-clock-root"
command = "make insertion"
says = "clocks over their limit"
release = true
needs = ["build/flow/synth/beira_voq.v", "build/flow/floorplan/2_floorplan.odb", "build/flow/place/3_place.odb",
         "build/flow/cts/4_cts.odb", "build/flow/route/5_1_grt.odb", "build/flow/route/5_2_route.odb",
         "build/flow/eco/5_3_eco.odb", "build/flow/final/6_final.odb"]

[[fault]]
name = "slvt_everywhere"
build = "python3 tests/faults/swap_slvt.py"
command = "make targets"
says = "FAIL slvt"
release = true
needs = ["build/flow/synth/beira_voq.v", "build/flow/floorplan/2_floorplan.odb", "build/flow/place/3_place.odb",
         "build/flow/cts/4_cts.odb", "build/flow/route/5_1_grt.odb", "build/flow/route/5_2_route.odb",
         "build/flow/eco/5_3_eco.odb", "build/flow/final/6_final.odb", "build/flow/final/6_final.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py"
command = "make scan-chains"
says = "whose output reaches no scan input"
release = true
needs = ["build/flow/final/6_final.v"]

[[fault]]
name = "scan_mode_tied_off"
build = "python3 tests/faults/scan_mode_tied_off.py"
command = "make scan-flush"
says = "scan shift FAIL"
release = true
needs = ["build/flow/final/6_final.v"]

[[fault]]
name = "axi_ready_without_reset"
patch = "tests/faults/axi_ready_no_reset.patch"
command = "make reset-x-rtl"
says = "reset X FAIL"

[[fault]]
name = "reset_stage_bypassed"
build = "python3 tests/faults/bypass_reset_stage.py"
command = "make reset-x"
says = "reset X FAIL"
release = true
needs = ["build/flow/final/6_final.v"]
