include = "signoff/rfe_top.limits.toml"
design = "design.json"

[files]
synth = "build/rfe_top/synth/1_synth.v"
odb = "build/rfe_top/final/6_final.odb"
gds = "build/rfe_top/final/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]
