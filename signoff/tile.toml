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
from = ["u_reg_port.core_req"]
modes = ["func", "bist"]
reason = "the request forwarded by the clk_reg side enters u_reg_file.u_request_sync, two flip-flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.core_ack"]
modes = ["func", "bist"]
reason = "the core acknowledge enters u_reg_port.u_ack_sync, two flip-flops on clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_write", "u_reg_port.core_addr", "u_reg_port.core_wdata"]
modes = ["func", "bist"]
reason = "the clk_reg side holds direction, address and data from the edge at which it raises core_req until the next request, and the core takes them only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_rdata"]
modes = ["func", "bist"]
reason = "the core read data is loaded with the core acknowledge and stays until the acknowledge falls, and the clk_reg side copies it as the synchronized acknowledge rises"

# feed points, written by scripts/power/feed_points
[power]
sources.VDD = [
  ["M9", 3.900, 10.800],
  ["M9", 3.900, 54.000],
  ["M9", 3.900, 97.200],
  ["M9", 3.900, 140.400],
  ["M9", 3.900, 183.600],
  ["M9", 47.100, 10.800],
  ["M9", 47.100, 54.000],
  ["M9", 47.100, 97.200],
  ["M9", 47.100, 140.400],
  ["M9", 47.100, 183.600],
  ["M9", 90.300, 10.800],
  ["M9", 90.300, 54.000],
  ["M9", 90.300, 97.200],
  ["M9", 90.300, 140.400],
  ["M9", 90.300, 183.600],
  ["M9", 133.500, 10.800],
  ["M9", 133.500, 54.000],
  ["M9", 133.500, 97.200],
  ["M9", 133.500, 140.400],
  ["M9", 133.500, 183.600],
  ["M9", 176.700, 10.800],
  ["M9", 176.700, 54.000],
  ["M9", 176.700, 97.200],
  ["M9", 176.700, 140.400],
  ["M9", 176.700, 183.600],
  ["M9", 219.900, 10.800],
  ["M9", 219.900, 54.000],
  ["M9", 219.900, 97.200],
  ["M9", 219.900, 140.400],
  ["M9", 219.900, 183.600],
  ["M9", 263.100, 10.800],
  ["M9", 263.100, 54.000],
  ["M9", 263.100, 97.200],
  ["M9", 263.100, 140.400],
  ["M9", 263.100, 183.600],
  ["M9", 306.300, 10.800],
  ["M9", 306.300, 54.000],
  ["M9", 306.300, 97.200],
  ["M9", 306.300, 140.400],
  ["M9", 306.300, 183.600],
  ["M9", 349.500, 10.800],
  ["M9", 349.500, 54.000],
  ["M9", 349.500, 97.200],
  ["M9", 349.500, 140.400],
  ["M9", 349.500, 183.600],
  ["M9", 392.700, 10.800],
  ["M9", 392.700, 54.000],
  ["M9", 392.700, 97.200],
  ["M9", 392.700, 140.400],
  ["M9", 392.700, 183.600],
  ["M9", 435.900, 10.800],
  ["M9", 435.900, 54.000],
  ["M9", 435.900, 97.200],
  ["M9", 435.900, 140.400],
  ["M9", 435.900, 183.600],
  ["M9", 479.100, 10.800],
  ["M9", 479.100, 54.000],
  ["M9", 479.100, 97.200],
  ["M9", 479.100, 140.400],
  ["M9", 479.100, 183.600],
  ["M9", 522.300, 10.800],
  ["M9", 522.300, 54.000],
  ["M9", 522.300, 97.200],
  ["M9", 522.300, 140.400],
  ["M9", 522.300, 183.600],
  ["M9", 565.500, 10.800],
  ["M9", 565.500, 54.000],
  ["M9", 565.500, 97.200],
  ["M9", 565.500, 140.400],
  ["M9", 565.500, 183.600],
  ["M9", 608.700, 10.800],
  ["M9", 608.700, 54.000],
  ["M9", 608.700, 97.200],
  ["M9", 608.700, 140.400],
  ["M9", 608.700, 183.600],
  ["M9", 651.900, 10.800],
  ["M9", 651.900, 54.000],
  ["M9", 651.900, 97.200],
  ["M9", 651.900, 140.400],
  ["M9", 651.900, 183.600],
  ["M9", 695.100, 10.800],
  ["M9", 695.100, 54.000],
  ["M9", 695.100, 97.200],
  ["M9", 695.100, 140.400],
  ["M9", 695.100, 183.600],
  ["M9", 738.300, 10.800],
  ["M9", 738.300, 54.000],
  ["M9", 738.300, 97.200],
  ["M9", 738.300, 140.400],
  ["M9", 738.300, 183.600],
  ["M9", 781.500, 10.800],
  ["M9", 781.500, 54.000],
  ["M9", 781.500, 97.200],
  ["M9", 781.500, 140.400],
  ["M9", 781.500, 183.600],
]
sources.VSS = [
  ["M9", 1.300, 10.800],
  ["M9", 1.300, 54.000],
  ["M9", 1.300, 97.200],
  ["M9", 1.300, 140.400],
  ["M9", 1.300, 183.600],
  ["M9", 44.500, 10.800],
  ["M9", 44.500, 54.000],
  ["M9", 44.500, 97.200],
  ["M9", 44.500, 140.400],
  ["M9", 44.500, 183.600],
  ["M9", 87.700, 10.800],
  ["M9", 87.700, 54.000],
  ["M9", 87.700, 97.200],
  ["M9", 87.700, 140.400],
  ["M9", 87.700, 183.600],
  ["M9", 130.900, 10.800],
  ["M9", 130.900, 54.000],
  ["M9", 130.900, 97.200],
  ["M9", 130.900, 140.400],
  ["M9", 130.900, 183.600],
  ["M9", 174.100, 10.800],
  ["M9", 174.100, 54.000],
  ["M9", 174.100, 97.200],
  ["M9", 174.100, 140.400],
  ["M9", 174.100, 183.600],
  ["M9", 217.300, 10.800],
  ["M9", 217.300, 54.000],
  ["M9", 217.300, 97.200],
  ["M9", 217.300, 140.400],
  ["M9", 217.300, 183.600],
  ["M9", 260.500, 10.800],
  ["M9", 260.500, 54.000],
  ["M9", 260.500, 97.200],
  ["M9", 260.500, 140.400],
  ["M9", 260.500, 183.600],
  ["M9", 303.700, 10.800],
  ["M9", 303.700, 54.000],
  ["M9", 303.700, 97.200],
  ["M9", 303.700, 140.400],
  ["M9", 303.700, 183.600],
  ["M9", 346.900, 10.800],
  ["M9", 346.900, 54.000],
  ["M9", 346.900, 97.200],
  ["M9", 346.900, 140.400],
  ["M9", 346.900, 183.600],
  ["M9", 390.100, 10.800],
  ["M9", 390.100, 54.000],
  ["M9", 390.100, 97.200],
  ["M9", 390.100, 140.400],
  ["M9", 390.100, 183.600],
  ["M9", 433.300, 10.800],
  ["M9", 433.300, 54.000],
  ["M9", 433.300, 97.200],
  ["M9", 433.300, 140.400],
  ["M9", 433.300, 183.600],
  ["M9", 476.500, 10.800],
  ["M9", 476.500, 54.000],
  ["M9", 476.500, 97.200],
  ["M9", 476.500, 140.400],
  ["M9", 476.500, 183.600],
  ["M9", 519.700, 10.800],
  ["M9", 519.700, 54.000],
  ["M9", 519.700, 97.200],
  ["M9", 519.700, 140.400],
  ["M9", 519.700, 183.600],
  ["M9", 562.900, 10.800],
  ["M9", 562.900, 54.000],
  ["M9", 562.900, 97.200],
  ["M9", 562.900, 140.400],
  ["M9", 562.900, 183.600],
  ["M9", 606.100, 10.800],
  ["M9", 606.100, 54.000],
  ["M9", 606.100, 97.200],
  ["M9", 606.100, 140.400],
  ["M9", 606.100, 183.600],
  ["M9", 649.300, 10.800],
  ["M9", 649.300, 54.000],
  ["M9", 649.300, 97.200],
  ["M9", 649.300, 140.400],
  ["M9", 649.300, 183.600],
  ["M9", 692.500, 10.800],
  ["M9", 692.500, 54.000],
  ["M9", 692.500, 97.200],
  ["M9", 692.500, 140.400],
  ["M9", 692.500, 183.600],
  ["M9", 735.700, 10.800],
  ["M9", 735.700, 54.000],
  ["M9", 735.700, 97.200],
  ["M9", 735.700, 140.400],
  ["M9", 735.700, 183.600],
  ["M9", 778.900, 10.800],
  ["M9", 778.900, 54.000],
  ["M9", 778.900, 97.200],
  ["M9", 778.900, 140.400],
  ["M9", 778.900, 183.600],
]
# end of feed points
