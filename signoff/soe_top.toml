include = "signoff/soe_top.limits.toml"
design = "design.json"

[files]
synth = "build/soe_top/1_synth.v"
def = "build/soe_top/6_final.def"
gds = "build/soe_top/6_final.gds"
