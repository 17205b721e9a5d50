include = "signoff/rfe_lane.limits.toml"
design = "designs/rfe_lane.json"

[files]
synth = "build/rfe_lane/synth/1_synth.v"
odb = "build/rfe_lane/final/6_final.odb"
gds = "build/rfe_lane/final/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]
