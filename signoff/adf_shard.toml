include = "signoff/adf_shard.limits.toml"
design = "designs/adf_shard.json"

[files]
synth = "build/adf_shard/1_synth.v"
odb = "build/adf_shard/6_eco.odb"
gds = "build/adf_shard/6_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/adf_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adf_shard_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Bus fields that carry no information: the responses' zero padding leaves
# every station as zero, and is not read on the way in. Each response's
# drained flags, and the lane 1 response's stepped flags, shift by one
# station, so the top flag that comes in is dropped.
[[allow]]
what = "constant_output"
names = [
  "rsp_out_lane0[142]", "rsp_out_lane0[143]", "rsp_out_lane0[144]",
  "rsp_out_lane0[145]", "rsp_out_lane0[146]", "rsp_out_lane0[147]",
  "rsp_out_lane0[148]", "rsp_out_lane0[149]", "rsp_out_lane0[150]",
  "rsp_out_lane0[151]", "rsp_out_lane0[152]", "rsp_out_lane0[153]",
  "rsp_out_lane0[154]", "rsp_out_lane0[155]", "rsp_out_lane0[156]",
  "rsp_out_lane0[157]", "rsp_out_lane0[158]", "rsp_out_lane0[159]",
  "rsp_out_lane1[72]", "rsp_out_lane1[73]", "rsp_out_lane1[74]",
  "rsp_out_lane1[75]", "rsp_out_lane1[76]", "rsp_out_lane1[77]",
  "rsp_out_lane1[78]", "rsp_out_lane1[79]", "rsp_out_lane1[80]",
  "rsp_out_lane1[81]", "rsp_out_lane1[82]", "rsp_out_lane1[83]",
  "rsp_out_lane1[84]", "rsp_out_lane1[85]", "rsp_out_lane1[86]",
  "rsp_out_lane1[87]", "rsp_out_lane1[88]", "rsp_out_lane1[89]",
  "rsp_out_lane1[90]", "rsp_out_lane1[91]", "rsp_out_lane1[92]",
  "rsp_out_lane1[93]", "rsp_out_lane1[94]", "rsp_out_lane1[95]",
  "rsp_out_lane1[96]", "rsp_out_lane1[97]", "rsp_out_lane1[98]",
  "rsp_out_lane1[99]", "rsp_out_lane1[100]", "rsp_out_lane1[101]",
  "rsp_out_lane1[102]", "rsp_out_lane1[103]", "rsp_out_lane1[104]",
  "rsp_out_lane1[105]", "rsp_out_lane1[106]", "rsp_out_lane1[107]",
  "rsp_out_lane1[108]", "rsp_out_lane1[109]", "rsp_out_lane1[110]",
  "rsp_out_lane1[111]", "rsp_out_lane1[112]", "rsp_out_lane1[113]",
  "rsp_out_lane1[114]", "rsp_out_lane1[115]", "rsp_out_lane1[116]",
  "rsp_out_lane1[117]", "rsp_out_lane1[118]", "rsp_out_lane1[119]",
  "rsp_out_lane1[120]", "rsp_out_lane1[121]", "rsp_out_lane1[122]",
  "rsp_out_lane1[123]", "rsp_out_lane1[124]", "rsp_out_lane1[125]",
  "rsp_out_lane1[126]", "rsp_out_lane1[127]", "rsp_out_lane1[128]",
  "rsp_out_lane1[129]", "rsp_out_lane1[130]", "rsp_out_lane1[131]",
  "rsp_out_lane1[132]", "rsp_out_lane1[133]", "rsp_out_lane1[134]",
  "rsp_out_lane1[135]", "rsp_out_lane1[136]", "rsp_out_lane1[137]",
  "rsp_out_lane1[138]", "rsp_out_lane1[139]", "rsp_out_lane1[140]",
  "rsp_out_lane1[141]", "rsp_out_lane1[142]", "rsp_out_lane1[143]",
  "rsp_out_lane1[144]", "rsp_out_lane1[145]", "rsp_out_lane1[146]",
  "rsp_out_lane1[147]", "rsp_out_lane1[148]", "rsp_out_lane1[149]",
  "rsp_out_lane1[150]", "rsp_out_lane1[151]", "rsp_out_lane1[152]",
  "rsp_out_lane1[153]", "rsp_out_lane1[154]", "rsp_out_lane1[155]",
  "rsp_out_lane1[156]", "rsp_out_lane1[157]", "rsp_out_lane1[158]",
  "rsp_out_lane1[159]"
]
reason = "zero padding of both responses, driven low by every station"

[[allow]]
what = "unread_input"
names = [
  "rsp_in_lane0[141]", "rsp_in_lane0[142]", "rsp_in_lane0[143]",
  "rsp_in_lane0[144]", "rsp_in_lane0[145]", "rsp_in_lane0[146]",
  "rsp_in_lane0[147]", "rsp_in_lane0[148]", "rsp_in_lane0[149]",
  "rsp_in_lane0[150]", "rsp_in_lane0[151]", "rsp_in_lane0[152]",
  "rsp_in_lane0[153]", "rsp_in_lane0[154]", "rsp_in_lane0[155]",
  "rsp_in_lane0[156]", "rsp_in_lane0[157]", "rsp_in_lane0[158]",
  "rsp_in_lane0[159]", "rsp_in_lane1[40]", "rsp_in_lane1[48]",
  "rsp_in_lane1[72]", "rsp_in_lane1[73]", "rsp_in_lane1[74]",
  "rsp_in_lane1[75]", "rsp_in_lane1[76]", "rsp_in_lane1[77]",
  "rsp_in_lane1[78]", "rsp_in_lane1[79]", "rsp_in_lane1[80]",
  "rsp_in_lane1[81]", "rsp_in_lane1[82]", "rsp_in_lane1[83]",
  "rsp_in_lane1[84]", "rsp_in_lane1[85]", "rsp_in_lane1[86]",
  "rsp_in_lane1[87]", "rsp_in_lane1[88]", "rsp_in_lane1[89]",
  "rsp_in_lane1[90]", "rsp_in_lane1[91]", "rsp_in_lane1[92]",
  "rsp_in_lane1[93]", "rsp_in_lane1[94]", "rsp_in_lane1[95]",
  "rsp_in_lane1[96]", "rsp_in_lane1[97]", "rsp_in_lane1[98]",
  "rsp_in_lane1[99]", "rsp_in_lane1[100]", "rsp_in_lane1[101]",
  "rsp_in_lane1[102]", "rsp_in_lane1[103]", "rsp_in_lane1[104]",
  "rsp_in_lane1[105]", "rsp_in_lane1[106]", "rsp_in_lane1[107]",
  "rsp_in_lane1[108]", "rsp_in_lane1[109]", "rsp_in_lane1[110]",
  "rsp_in_lane1[111]", "rsp_in_lane1[112]", "rsp_in_lane1[113]",
  "rsp_in_lane1[114]", "rsp_in_lane1[115]", "rsp_in_lane1[116]",
  "rsp_in_lane1[117]", "rsp_in_lane1[118]", "rsp_in_lane1[119]",
  "rsp_in_lane1[120]", "rsp_in_lane1[121]", "rsp_in_lane1[122]",
  "rsp_in_lane1[123]", "rsp_in_lane1[124]", "rsp_in_lane1[125]",
  "rsp_in_lane1[126]", "rsp_in_lane1[127]", "rsp_in_lane1[128]",
  "rsp_in_lane1[129]", "rsp_in_lane1[130]", "rsp_in_lane1[131]",
  "rsp_in_lane1[132]", "rsp_in_lane1[133]", "rsp_in_lane1[134]",
  "rsp_in_lane1[135]", "rsp_in_lane1[136]", "rsp_in_lane1[137]",
  "rsp_in_lane1[138]", "rsp_in_lane1[139]", "rsp_in_lane1[140]",
  "rsp_in_lane1[141]", "rsp_in_lane1[142]", "rsp_in_lane1[143]",
  "rsp_in_lane1[144]", "rsp_in_lane1[145]", "rsp_in_lane1[146]",
  "rsp_in_lane1[147]", "rsp_in_lane1[148]", "rsp_in_lane1[149]",
  "rsp_in_lane1[150]", "rsp_in_lane1[151]", "rsp_in_lane1[152]",
  "rsp_in_lane1[153]", "rsp_in_lane1[154]", "rsp_in_lane1[155]",
  "rsp_in_lane1[156]", "rsp_in_lane1[157]", "rsp_in_lane1[158]",
  "rsp_in_lane1[159]"
]
reason = "zero padding of both responses, and the drained and stepped flags that shift out at the top"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

# Port budgets from the shard budget derivation: the input maximum is the
# A4 to B2 hop, the minimum a 12 um hop
[[timing.port]]
name = ["req_in_lane*", "rsp_in_lane*"]
modes = ["func"]
input_ns = [0.020, 0.330]

[[timing.port]]
name = ["req_out_lane*", "rsp_out_lane*"]
modes = ["func"]
output_ns = [-0.010, 0.695]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.020, 0.420]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.010, 0.330]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM power for the drop analysis: the requirement's full-load figure less
# the Liberty power that the workload already gives each macro (the plan,
# Power grid)
[power]
macro_mw.fakeram_256x128 = 2.44
macro_mw.fakeram_256x64 = 1.24
