include = "signoff/rfe_top.limits.toml"
name = "rfe_top-revb"
design = "design.json"

[files]
synth = "build/rfe_top/synth/1_synth.v"
odb = "build/rfe_top_revb/final/6_final.odb"
gds = "build/rfe_top_revb/final/6_final.gds"

[frozen]
start = "build/rfe_top/final/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rfe_lane"
lef = "build/rfe_lane_revb/views/rfe_lane.lef"
lib = { slow = "build/rfe_lane_revb/views/rfe_lane_slow.lib", typical = "build/rfe_lane_revb/views/rfe_lane_typical.lib", fast = "build/rfe_lane_revb/views/rfe_lane_fast.lib" }
gds = "build/rfe_lane_revb/final/6_final.gds"
report = "build/signoff/rfe_lane_revb/report.json"

[[mode]]
name = "func"
sdc = ["eco/constraints/rfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/rfe_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after synthesis, in the lanes too"

[[coverage.exclude]]
module = "rfe_row_stream"
text = ["scan_offset == '0 && retire && !scan_step"]
reason = "every request has at least three rows and the edge scanner passes the head entry while its first row waits, so the scan offset is never zero when a request retires"
