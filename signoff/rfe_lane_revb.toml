include = "signoff/rfe_lane.limits.toml"
name = "rfe_lane-revb"
design = "designs/rfe_lane.json"

[files]
synth = "build/rfe_lane/synth/1_synth.v"
odb = "build/rfe_lane_revb/final/6_final.odb"
gds = "build/rfe_lane_revb/final/6_final.gds"

[frozen]
start = "build/rfe_lane/final/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["eco/constraints/rfe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/rfe_lane_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after synthesis"

[[timing.port]]
name = ["row_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
