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
# The start cells that the ECO run on lane-15 moved or turned (29), written by eco/frozen_except.py
except = [
  "hold16540", "_26206_", "hold16594", "_28140_", "_28377_", "hold16719", "_29067_", "_29253_", "_29316_",
  "_29793_", "_29949_", "_30733_", "place11556", "_33547_", "_35815_", "_35854_", "_36662_", "_36980_", "_39325_",
  "place14338", "place14335", "_40448_", "hold16074", "hold16019", "place13286", "place13755", "hold16951",
  "hold17145", "wire20910",
]
reason = "legalizing revision B's new and resized cells moved or turned these 29 start cells, which the ECO stage records; every other unchanged start cell stayed locked"

[[allow]]
what = "constant_output"
names = ["edge_req_start[0]", "edge_req_start[1]", "edge_req_start[2]"]
reason = "an edge request starts on a word of 8 samples along the edge, so the three low bits of edge_req_start are zero by the lane's port definition"

[[allow]]
what = "unread_input"
names = [
  "disp_data[72]", "disp_data[73]", "disp_data[74]", "disp_data[75]", "disp_data[76]", "disp_data[77]",
  "disp_data[78]", "disp_data[79]", "disp_data[80]", "disp_data[81]", "disp_data[82]", "disp_data[83]",
]
reason = "the lane takes bounds from disp_data bits 151:96, which the dispatcher looked up by the tile entry, and its lane number is tile_col mod 4, so it reads neither the tile field (bits 77:72) nor tile_col (bits 83:78)"

[[allow]]
what = "unread_input"
names = [
  "fill_data[0]", "fill_data[1]", "fill_data[2]", "fill_data[3]", "fill_data[4]", "fill_data[5]",
  "fill_data[16]", "fill_data[17]", "fill_data[18]", "fill_data[19]", "fill_data[20]", "fill_data[21]",
  "fill_data[32]", "fill_data[33]", "fill_data[34]", "fill_data[35]", "fill_data[36]", "fill_data[37]",
  "fill_data[48]", "fill_data[49]", "fill_data[50]", "fill_data[51]", "fill_data[52]", "fill_data[53]",
  "fill_data[64]", "fill_data[65]", "fill_data[66]", "fill_data[67]", "fill_data[68]", "fill_data[69]",
  "fill_data[80]", "fill_data[81]", "fill_data[82]", "fill_data[83]", "fill_data[84]", "fill_data[85]",
  "fill_data[96]", "fill_data[97]", "fill_data[98]", "fill_data[99]", "fill_data[100]", "fill_data[101]",
  "fill_data[112]", "fill_data[113]", "fill_data[114]", "fill_data[115]", "fill_data[116]", "fill_data[117]",
  "fill_data[128]", "fill_data[129]", "fill_data[130]", "fill_data[131]", "fill_data[132]", "fill_data[133]",
  "fill_data[144]", "fill_data[145]", "fill_data[146]", "fill_data[147]", "fill_data[148]", "fill_data[149]",
  "fill_data[160]", "fill_data[161]", "fill_data[162]", "fill_data[163]", "fill_data[164]", "fill_data[165]",
  "fill_data[176]", "fill_data[177]", "fill_data[178]", "fill_data[179]", "fill_data[180]", "fill_data[181]",
  "fill_data[192]", "fill_data[193]", "fill_data[194]", "fill_data[195]", "fill_data[196]", "fill_data[197]",
  "fill_data[208]", "fill_data[209]", "fill_data[210]", "fill_data[211]", "fill_data[212]", "fill_data[213]",
  "fill_data[224]", "fill_data[225]", "fill_data[226]", "fill_data[227]", "fill_data[228]", "fill_data[229]",
  "fill_data[240]", "fill_data[241]", "fill_data[242]", "fill_data[243]", "fill_data[244]", "fill_data[245]",
]
reason = "fill_data carries P010 samples, each 10-bit sample in bits 16i+15 to 16i+6 with bits 16i+5 to 16i zero, and the lane stores only the 10 sample bits"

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

[[coverage.exclude]]
module = "rfe_row_stream"
text = ["scan_offset == '0 && retire && !scan_step"]
reason = "every request has at least three rows and the edge scanner passes the head entry while its first row waits, so the scan offset is never zero when a request retires"
