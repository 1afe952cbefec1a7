include = "signoff/mti_tile.limits.toml"
design = "designs/mti_tile.json"

[files]
synth = "build/mti_tile/synth.v"
def = "build/mti_tile/9_final.def"
gds = "build/mti_tile/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mti_tile_func.sdc", "constraints/mti_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mti_tile_shift.sdc", "constraints/mti_tile.sdc"]

[[timing.port]]
name = ["core_clk"]
driver = "BUFx8_ASAP7_75t_R"

# the broadcast inputs change no earlier than 40 ps after the tile's register arrival, measured per
# tile on the routed top (design specification, Constraints)
[[timing.port]]
name = ["tile_index*", "leaf_*", "ray_*"]
input_ns = [0.04, 0.65]

[[timing.port]]
name = ["hit", "hit_*"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, are stitched by location after global placement and again behind the clock tree"

[power]
workload = "test=stream"
