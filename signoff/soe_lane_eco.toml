include = "signoff/soe_lane_eco.limits.toml"
design = "designs/soe_lane.json"

[files]
synth = "build/soe_lane/1_synth.v"
def = "build/soe_lane_eco/6_final.def"
gds = "build/soe_lane_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/soe_lane_func.sdc", "constraints/eco_margins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soe_lane_shift.sdc", "constraints/eco_margins.sdc"]

# every lane port is registered inside, so each side of the boundary
# takes 60% of the period
[[timing.port]]
name = ["fwd_in_*", "ret_in_*", "rst_n", "lane_id*", "scan_in*", "fwd_out_*", "ret_out_*", "rst_out_n", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the plain write of the SRAM, as the macro is meant to behave
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# the lane's reset comes up the column from the top's synchronizer, which
# takes test mode there, so the lane's own port is read by nothing inside
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port keeps the lane's test interface whole; the reset bypass for test sits in the top's synchronizer"

# The base stays as built: only cells added or resized by the repair differ,
# and the fill that they displace.
[frozen]
start = "build/soe_lane/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the ECO adds and resizes cells on the routed base and changes nothing else"
