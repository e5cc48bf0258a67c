include = "signoff/engine.limits.toml"
design = "designs/engine.json"

[files]
synth = "build/engine/1_synth.v"
def = "build/engine/6_final.def"
gds = "build/engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine.sdc"]

# partition budgets of the engine pins, as a share of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# the spine's banks stand in the testbench that tests the engine in place
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement, and the test enables of the inferred clock gates move to test_mode"
