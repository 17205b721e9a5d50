include = "signoff/rfe_top.limits.toml"
design = "design.json"

[files]
synth = "build/rfe_top/synth/1_synth.v"
odb = "build/rfe_top/final/6_final.odb"
gds = "build/rfe_top/final/6_final.gds"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/rfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into chains after synthesis, in the lanes too"

[[macro]]
name = "rfe_lane"
lef = "build/rfe_lane/views/rfe_lane.lef"
lib = { slow = "build/rfe_lane/views/rfe_lane_slow.lib", typical = "build/rfe_lane/views/rfe_lane_typical.lib", fast = "build/rfe_lane/views/rfe_lane_fast.lib" }
gds = "build/rfe_lane/final/6_final.gds"

[[coverage.exclude]]
module = "rfe_row_stream"
text = ["scan_offset == '0 && retire && !scan_step"]
reason = "every request has at least three rows and the edge scanner passes the head entry while its first row waits, so the scan offset is never zero when a request retires"
