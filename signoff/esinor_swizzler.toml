include = "signoff/esinor_swizzler.limits.toml"
design = "designs/esinor_swizzler.json"

[files]
synth = "build/esinor_swizzler/synth.v"
def = "build/esinor_swizzler/final.def"
gds = "build/esinor_swizzler/final.gds"

# The bench runs the whole design, so the channel's memories need their models here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/esinor_swizzler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esinor_swizzler.shift.sdc"]

# Port budgets, from the worst context at the top
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_sync_n"
input_ns = [0.0, 0.150]

[[timing.port]]
name = "stop"
input_ns = [0.0, 0.150]

[[timing.port]]
name = "dt_*"
input_ns = [-0.020, 0.380]
output_ns = [-0.020, 0.380]

[[timing.port]]
name = "plane_*"
output_ns = [0.0, 0.550]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and synthesis ties the test enable of the clock gates that it infers until then"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the scan port set includes test_mode for test overrides, and this design has none: the clock gates open through scan_en in shift mode and no reset is bypassed"

[[allow]]
what = "constant_output"
names = [
  "plane_data[0]", "plane_data[23]", "plane_data[24]", "plane_data[25]", "plane_data[26]",
  "plane_data[237]", "plane_data[260]", "plane_data[261]", "plane_data[336]", "plane_data[337]",
  "plane_data[338]", "plane_data[339]", "plane_data[340]", "plane_data[341]", "plane_data[342]",
  "plane_data[343]", "plane_data[344]", "plane_data[345]", "plane_data[346]", "plane_data[347]",
  "plane_data[348]", "plane_data[349]", "plane_data[350]", "plane_data[351]", "plane_data[352]",
  "plane_data[353]", "plane_data[354]", "plane_data[355]", "plane_data[356]", "plane_data[357]",
  "plane_data[358]", "plane_data[359]", "plane_data[360]", "plane_data[361]", "plane_data[362]",
  "plane_data[363]", "plane_data[364]", "plane_data[365]", "plane_data[366]", "plane_data[367]",
  "plane_data[368]", "plane_data[369]", "plane_data[370]", "plane_data[371]", "plane_data[372]",
  "plane_data[373]", "plane_data[374]", "plane_data[375]", "plane_data[376]", "plane_data[377]",
  "plane_data[378]", "plane_data[379]", "plane_data[380]", "plane_data[381]", "plane_data[382]",
  "plane_data[383]", "plane_data[384]", "plane_data[385]", "plane_data[386]", "plane_data[387]",
  "plane_data[388]", "plane_data[389]", "plane_data[390]", "plane_data[391]", "plane_data[392]",
  "plane_data[393]", "plane_data[394]", "plane_data[395]", "plane_data[396]", "plane_data[397]",
  "plane_data[398]", "plane_data[399]", "plane_data[400]", "plane_data[401]", "plane_data[402]",
  "plane_data[403]", "plane_data[404]", "plane_data[405]", "plane_data[406]", "plane_data[407]",
  "plane_data[408]", "plane_data[409]", "plane_data[410]", "plane_data[411]", "plane_data[412]",
  "plane_data[413]", "plane_data[414]", "plane_data[415]", "plane_data[416]", "plane_data[417]",
  "plane_data[418]", "plane_data[419]", "plane_data[420]", "plane_data[421]", "plane_data[422]",
  "plane_data[423]", "plane_data[424]", "plane_data[425]", "plane_data[426]", "plane_data[427]",
  "plane_data[428]", "plane_data[429]", "plane_data[430]", "plane_data[431]", "plane_data[474]",
  "plane_data[497]", "plane_data[498]", "plane_data[499]", "plane_data[500]", "plane_data[711]",
  "plane_data[734]", "plane_data[735]", "plane_data[810]", "plane_data[811]", "plane_data[812]",
  "plane_data[813]", "plane_data[814]", "plane_data[815]", "plane_data[816]", "plane_data[817]",
  "plane_data[818]", "plane_data[819]", "plane_data[820]", "plane_data[821]", "plane_data[822]",
  "plane_data[823]", "plane_data[824]", "plane_data[825]", "plane_data[826]", "plane_data[827]",
  "plane_data[828]", "plane_data[829]", "plane_data[830]", "plane_data[831]", "plane_data[832]",
  "plane_data[833]", "plane_data[834]", "plane_data[835]", "plane_data[836]", "plane_data[837]",
  "plane_data[838]", "plane_data[839]", "plane_data[840]", "plane_data[841]", "plane_data[842]",
  "plane_data[843]", "plane_data[844]", "plane_data[845]", "plane_data[846]", "plane_data[847]",
  "plane_data[848]", "plane_data[849]", "plane_data[850]", "plane_data[851]", "plane_data[852]",
  "plane_data[853]", "plane_data[854]", "plane_data[855]", "plane_data[856]", "plane_data[857]",
  "plane_data[858]", "plane_data[859]", "plane_data[860]", "plane_data[861]", "plane_data[862]",
  "plane_data[863]", "plane_data[864]", "plane_data[865]", "plane_data[866]", "plane_data[867]",
  "plane_data[868]", "plane_data[869]", "plane_data[870]", "plane_data[871]", "plane_data[872]",
  "plane_data[873]", "plane_data[874]", "plane_data[875]", "plane_data[876]", "plane_data[877]",
  "plane_data[878]", "plane_data[879]", "plane_data[880]", "plane_data[881]", "plane_data[882]",
  "plane_data[883]", "plane_data[884]", "plane_data[885]", "plane_data[886]", "plane_data[887]",
  "plane_data[888]", "plane_data[889]", "plane_data[890]", "plane_data[891]", "plane_data[892]",
  "plane_data[893]", "plane_data[894]", "plane_data[895]", "plane_data[896]", "plane_data[897]",
  "plane_data[898]", "plane_data[899]", "plane_data[900]", "plane_data[901]", "plane_data[902]",
  "plane_data[903]", "plane_data[904]", "plane_data[905]",
]
reason = "fixed by the plane access format: the plane bit of each of the four request slots, the low address bits of a 16-byte depth quad and a 4-byte stencil quad, and the upper 96 data bits of a stencil access, which are zero"
