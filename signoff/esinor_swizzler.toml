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
input_ns = [-0.015, 0.380]
output_ns = [-0.015, 0.380]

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

