include = "signoff/esinor_channel.limits.toml"
design = "designs/esinor_channel.json"

[files]
synth = "build/esinor_channel/synth.v"
def = "build/esinor_channel/final.def"
gds = "build/esinor_channel/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/esinor_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esinor_channel.shift.sdc"]

# Port budgets of the one channel constraint set, from the worst of the four instance contexts
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_sync_n"
input_ns = [0.0, 0.150]

[[timing.port]]
name = "channel_index*"
input_ns = [0.0, 0.150]

[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "credit_return*"
output_ns = [0.0, 0.550]

[[timing.port]]
name = "axi_*"
input_ns = [-0.016, 0.470]
output_ns = [-0.008, 0.470]

[[timing.port]]
name = "rsp_*"
output_ns = [-0.008, 0.470]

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
what = "unread_input"
names = ["req_data[23]", "req_data[24]", "req_data[203]", "req_data[204]"]
reason = "fixed by the plane access format: address bits 1 and 0 are zero for every plane, and metadata line bits 7 and 6 hold the channel's own index"
