include = ["signoff/esinor_top.limits.toml", "signoff/esinor_top.power.toml"]
design = "designs/esinor_top.json"
# The top holds every level: each tool of the run gets three times its usual time-out.
patience = 3

[files]
synth = "build/esinor_top/synth.v"
def = "build/esinor_top/final.def"
gds = "build/esinor_top/final.gds"

# Hardened partitions, with the views that their own layouts write
[[macro]]
name = "esinor_channel"
lef = "build/esinor_channel/esinor_channel.lef"
gds = "build/esinor_channel/final.gds"
lib = { slow = "build/esinor_channel/esinor_channel.slow.lib", typical = "build/esinor_channel/esinor_channel.typical.lib", fast = "build/esinor_channel/esinor_channel.fast.lib" }

[[macro]]
name = "esinor_swizzler"
lef = "build/esinor_swizzler/esinor_swizzler.lef"
gds = "build/esinor_swizzler/final.gds"
lib = { slow = "build/esinor_swizzler/esinor_swizzler.slow.lib", typical = "build/esinor_swizzler/esinor_swizzler.typical.lib", fast = "build/esinor_swizzler/esinor_swizzler.fast.lib" }

# Memories inside the channel
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/esinor_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esinor_top.shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Shift mode keeps the functional budgets of the specification on the functional ports.
[[timing.port]]
name = "dt_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "axi*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "rsp*"
modes = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Clock-domain crossings
# rst_n also reaches each channel's rst_n pin, where it only gates the AXI valids and feeds no
# register, so that path is no crossing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each synchronized by two flops in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.cdc_core_idle_q", "u_reset.cdc_handshake_q", "u_reset.cdc_ring_ack_q"]
reason = "reset handshake between the core and ring sides of the ring crossing: request, idle state and acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_cdc.u_inbound.write_gray_q", "u_ring_cdc.u_inbound.read_gray_q", "u_ring_cdc.u_outbound.write_gray_q", "u_ring_cdc.u_outbound.read_gray_q"]
reason = "Gray-coded pointers of the two asynchronous FIFOs of the register ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_cdc.u_inbound.storage", "u_ring_cdc.u_outbound.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and synthesis ties the test enable of the clock gates that it infers until then"

