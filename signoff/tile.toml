include = "signoff/tile.limits.toml"
design = "designs/tile.json"

# engine views
[vars]
engine_views = "build/engine/abstract"

[files]
synth = "build/tile/1_synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "atb_engine"
lef = "$engine_views/atb_engine.lef"
gds = "build/engine/6_final.gds"
lib = { slow = "$engine_views/atb_engine_slow.lib", typical = "$engine_views/atb_engine_typical.lib", fast = "$engine_views/atb_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine_0/scan_in[0]" = 0, "u_engine_0/scan_in[1]" = 0, "u_engine_1/scan_in[0]" = 0, "u_engine_1/scan_in[1]" = 0, "u_engine_2/scan_in[0]" = 0, "u_engine_2/scan_in[1]" = 0, "u_engine_3/scan_in[0]" = 0, "u_engine_3/scan_in[1]" = 0, "u_engine_4/scan_in[0]" = 0, "u_engine_4/scan_in[1]" = 0, "u_engine_5/scan_in[0]" = 0, "u_engine_5/scan_in[1]" = 0, "u_engine_6/scan_in[0]" = 0, "u_engine_6/scan_in[1]" = 0, "u_engine_7/scan_in[0]" = 0, "u_engine_7/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement, and the test enables of the inferred clock gates move to test_mode; each engine's scan input then comes from the spine's part of its chain through a lockup latch, not from scan_in, and is read inside the engine only while scan_en is 1"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch (DLLx1) ahead of each engine opens while clk is low, so the shift into the engine, whose own tree clocks it later than the spine, has half a cycle of hold margin"

[[allow]]
what = "unread_input"
names = ["kv_tlast"]
reason = "kv_tlast marks beat 2,047 of a load, which the tile finds by counting beats, so the input is not used"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and release through two-flop synchronizers in each domain they reach"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "with test_mode set the synchronizers are bypassed and the reset pins drive the flip-flops directly"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
modes = ["func", "bist"]
reason = "the request enters u_reg_file.u_request_sync, two flip-flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_ack"]
modes = ["func", "bist"]
reason = "the core acknowledge enters u_reg_port.u_ack_sync, two flip-flops on clk_reg"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
modes = ["func", "bist"]
reason = "the requester holds direction, address and data from before reg_req rises until reg_ack rises, and the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_rdata"]
modes = ["func", "bist"]
reason = "the core read data is loaded with the core acknowledge and stays until the acknowledge falls, and the clk_reg side copies it as the synchronized acknowledge rises"

# feed points, written by scripts/power/feed_points
[power]
sources.VDD = [
  ["M9", 6.800, 10.800],
  ["M9", 6.800, 54.000],
  ["M9", 6.800, 97.200],
  ["M9", 6.800, 140.400],
  ["M9", 6.800, 183.600],
  ["M9", 50.000, 10.800],
  ["M9", 50.000, 54.000],
  ["M9", 50.000, 97.200],
  ["M9", 50.000, 140.400],
  ["M9", 50.000, 183.600],
  ["M9", 93.200, 10.800],
  ["M9", 93.200, 54.000],
  ["M9", 93.200, 97.200],
  ["M9", 93.200, 140.400],
  ["M9", 93.200, 183.600],
  ["M9", 136.400, 10.800],
  ["M9", 136.400, 54.000],
  ["M9", 136.400, 97.200],
  ["M9", 136.400, 140.400],
  ["M9", 136.400, 183.600],
  ["M9", 179.600, 10.800],
  ["M9", 179.600, 54.000],
  ["M9", 179.600, 97.200],
  ["M9", 179.600, 140.400],
  ["M9", 179.600, 183.600],
  ["M9", 222.800, 10.800],
  ["M9", 222.800, 54.000],
  ["M9", 222.800, 97.200],
  ["M9", 222.800, 140.400],
  ["M9", 222.800, 183.600],
  ["M9", 266.000, 10.800],
  ["M9", 266.000, 54.000],
  ["M9", 266.000, 97.200],
  ["M9", 266.000, 140.400],
  ["M9", 266.000, 183.600],
  ["M9", 309.200, 10.800],
  ["M9", 309.200, 54.000],
  ["M9", 309.200, 97.200],
  ["M9", 309.200, 140.400],
  ["M9", 309.200, 183.600],
  ["M9", 352.400, 10.800],
  ["M9", 352.400, 54.000],
  ["M9", 352.400, 97.200],
  ["M9", 352.400, 140.400],
  ["M9", 352.400, 183.600],
  ["M9", 395.600, 10.800],
  ["M9", 395.600, 54.000],
  ["M9", 395.600, 97.200],
  ["M9", 395.600, 140.400],
  ["M9", 395.600, 183.600],
  ["M9", 438.800, 10.800],
  ["M9", 438.800, 54.000],
  ["M9", 438.800, 97.200],
  ["M9", 438.800, 140.400],
  ["M9", 438.800, 183.600],
  ["M9", 482.000, 10.800],
  ["M9", 482.000, 54.000],
  ["M9", 482.000, 97.200],
  ["M9", 482.000, 140.400],
  ["M9", 482.000, 183.600],
  ["M9", 525.200, 10.800],
  ["M9", 525.200, 54.000],
  ["M9", 525.200, 97.200],
  ["M9", 525.200, 140.400],
  ["M9", 525.200, 183.600],
  ["M9", 568.400, 10.800],
  ["M9", 568.400, 54.000],
  ["M9", 568.400, 97.200],
  ["M9", 568.400, 140.400],
  ["M9", 568.400, 183.600],
  ["M9", 611.600, 10.800],
  ["M9", 611.600, 54.000],
  ["M9", 611.600, 97.200],
  ["M9", 611.600, 140.400],
  ["M9", 611.600, 183.600],
  ["M9", 654.800, 10.800],
  ["M9", 654.800, 54.000],
  ["M9", 654.800, 97.200],
  ["M9", 654.800, 140.400],
  ["M9", 654.800, 183.600],
  ["M9", 698.000, 10.800],
  ["M9", 698.000, 54.000],
  ["M9", 698.000, 97.200],
  ["M9", 698.000, 140.400],
  ["M9", 698.000, 183.600],
  ["M9", 741.200, 10.800],
  ["M9", 741.200, 54.000],
  ["M9", 741.200, 97.200],
  ["M9", 741.200, 140.400],
  ["M9", 741.200, 183.600],
  ["M9", 784.400, 10.800],
  ["M9", 784.400, 54.000],
  ["M9", 784.400, 97.200],
  ["M9", 784.400, 140.400],
  ["M9", 784.400, 183.600],
]
sources.VSS = [
  ["M9", 9.400, 10.800],
  ["M9", 9.400, 54.000],
  ["M9", 9.400, 97.200],
  ["M9", 9.400, 140.400],
  ["M9", 9.400, 183.600],
  ["M9", 52.600, 10.800],
  ["M9", 52.600, 54.000],
  ["M9", 52.600, 97.200],
  ["M9", 52.600, 140.400],
  ["M9", 52.600, 183.600],
  ["M9", 95.800, 10.800],
  ["M9", 95.800, 54.000],
  ["M9", 95.800, 97.200],
  ["M9", 95.800, 140.400],
  ["M9", 95.800, 183.600],
  ["M9", 139.000, 10.800],
  ["M9", 139.000, 54.000],
  ["M9", 139.000, 97.200],
  ["M9", 139.000, 140.400],
  ["M9", 139.000, 183.600],
  ["M9", 182.200, 10.800],
  ["M9", 182.200, 54.000],
  ["M9", 182.200, 97.200],
  ["M9", 182.200, 140.400],
  ["M9", 182.200, 183.600],
  ["M9", 225.400, 10.800],
  ["M9", 225.400, 54.000],
  ["M9", 225.400, 97.200],
  ["M9", 225.400, 140.400],
  ["M9", 225.400, 183.600],
  ["M9", 268.600, 10.800],
  ["M9", 268.600, 54.000],
  ["M9", 268.600, 97.200],
  ["M9", 268.600, 140.400],
  ["M9", 268.600, 183.600],
  ["M9", 311.800, 10.800],
  ["M9", 311.800, 54.000],
  ["M9", 311.800, 97.200],
  ["M9", 311.800, 140.400],
  ["M9", 311.800, 183.600],
  ["M9", 355.000, 10.800],
  ["M9", 355.000, 54.000],
  ["M9", 355.000, 97.200],
  ["M9", 355.000, 140.400],
  ["M9", 355.000, 183.600],
  ["M9", 398.200, 10.800],
  ["M9", 398.200, 54.000],
  ["M9", 398.200, 97.200],
  ["M9", 398.200, 140.400],
  ["M9", 398.200, 183.600],
  ["M9", 441.400, 10.800],
  ["M9", 441.400, 54.000],
  ["M9", 441.400, 97.200],
  ["M9", 441.400, 140.400],
  ["M9", 441.400, 183.600],
  ["M9", 484.600, 10.800],
  ["M9", 484.600, 54.000],
  ["M9", 484.600, 97.200],
  ["M9", 484.600, 140.400],
  ["M9", 484.600, 183.600],
  ["M9", 527.800, 10.800],
  ["M9", 527.800, 54.000],
  ["M9", 527.800, 97.200],
  ["M9", 527.800, 140.400],
  ["M9", 527.800, 183.600],
  ["M9", 571.000, 10.800],
  ["M9", 571.000, 54.000],
  ["M9", 571.000, 97.200],
  ["M9", 571.000, 140.400],
  ["M9", 571.000, 183.600],
  ["M9", 614.200, 10.800],
  ["M9", 614.200, 54.000],
  ["M9", 614.200, 97.200],
  ["M9", 614.200, 140.400],
  ["M9", 614.200, 183.600],
  ["M9", 657.400, 10.800],
  ["M9", 657.400, 54.000],
  ["M9", 657.400, 97.200],
  ["M9", 657.400, 140.400],
  ["M9", 657.400, 183.600],
  ["M9", 700.600, 10.800],
  ["M9", 700.600, 54.000],
  ["M9", 700.600, 97.200],
  ["M9", 700.600, 140.400],
  ["M9", 700.600, 183.600],
  ["M9", 743.800, 10.800],
  ["M9", 743.800, 54.000],
  ["M9", 743.800, 97.200],
  ["M9", 743.800, 140.400],
  ["M9", 743.800, 183.600],
  ["M9", 787.000, 10.800],
  ["M9", 787.000, 54.000],
  ["M9", 787.000, 97.200],
  ["M9", 787.000, 140.400],
  ["M9", 787.000, 183.600],
]
# end of feed points
