include = "signoff/mti_top.limits.toml"
design = "design.json"
# the timing audit of the routed top took 84 and 87 minutes in release 1.0's clean runs, against 120 at
# six. seven gives it 140 minutes, more than one and a half times the longest run seen
patience = 7

[files]
synth = "build/mti_top/synth.v"
def = "build/mti_top/9_final.def"
gds = "build/mti_top/9_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "mti_tile"
lef = "build/mti_tile/final_views/mti_tile.lef"
gds = "build/mti_tile/9_final.gds"
lib = { slow = "build/mti_tile/final_views/mti_tile_ss.lib", typical = "build/mti_tile/final_views/mti_tile_tt.lib", fast = "build/mti_tile/final_views/mti_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mti_top_func.sdc", "constraints/mti_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mti_top_shift.sdc", "constraints/mti_top.sdc"]

[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["ray_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fetch_*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*", "fabric_rst_n"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["scan_en", "test_mode"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement, each share of the top's flops behind a tile's chain, and again behind the clock tree"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
stages = 2
reason = "the core reset pin is asynchronous and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode forces the synchronized core reset inactive, so in shift the pin reaches only the idle synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].g_present.u_tile.scan_in"]
modes = ["func"]
reason = "scan_in[0] to scan_in[31] lead straight to the tiles' chains, whose first scan flops take the data only while scan_en is high, and scan_en is held at 0 in the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n"]
to = ["u_ahb.u_core.u_fabric_rst_sync.*"]
stages = 2
reason = "the fabric reset pin, synchronous in its own domain, reaches the core only as status through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_slave.cfg_req*", "u_ahb.u_slave.snap_req*"]
reason = "configuration and snapshot request toggles, synchronized into the core by three and two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_slave.cfg_held_*"]
reason = "configuration words held under the request and acknowledge handshake, loaded only when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_core.cfg_ack*", "u_ahb.u_core.snap_ack*", "u_ahb.u_core.core_reset_flag*", "u_ahb.u_core.core_idle_flag*", "u_ahb.u_core.cfg_valid*"]
stages = 2
reason = "acknowledge toggles and core status, synchronized into the fabric domain by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_core.g_counter*snapshot*", "u_ahb.u_core.leaf_lat_max_snapshot*"]
reason = "counter snapshots held in the core between snapshot requests; a counter read waits until the synchronized acknowledge equals the request"

[[allow]]
what = "unread_input"
names = ["fetch_ret_data[488]", "fetch_ret_data[489]", "fetch_ret_data[49*]", "fetch_ret_data[50*]", "fetch_ret_data[51*]"]
reason = "bits 488 to 511 of a leaf block are spare, and the decoder ignores them (leaf block format in the specification)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells a transfer from IDLE and BUSY by htrans[1] alone, and serves NONSEQ and SEQ alike"
