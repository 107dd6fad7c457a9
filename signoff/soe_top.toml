include = "signoff/soe_top.limits.toml"
design = "design.json"

[files]
synth = "build/soe_top/1_synth.v"
def = "build/soe_top/6_final.def"
gds = "build/soe_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/soe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soe_top_shift.sdc"]

# scan ports hold still in the functional mode; 10% outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "soe_lane"
lef = "build/soe_lane/soe_lane.lef"
gds = "build/soe_lane/6_final.gds"
lib = { slow = "build/soe_lane/soe_lane_slow.lib", typical = "build/soe_lane/soe_lane_typical.lib", fast = "build/soe_lane/soe_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
