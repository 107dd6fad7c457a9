include = "signoff/soe_lane.limits.toml"
design = "designs/soe_lane.json"

[files]
synth = "build/soe_lane/1_synth.v"
def = "build/soe_lane/6_final.def"
gds = "build/soe_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/soe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/soe_lane_shift.sdc"]

# the plain write of the SRAM, as the macro's datasheet intends
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
