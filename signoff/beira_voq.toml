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
