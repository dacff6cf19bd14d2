include = "signoff/mfib.limits.toml"
design = "designs/mfib.json"

[files]
synth = "build/synth/mfib/synth.v"
def = "build/mfib/final.def"
gds = "build/mfib/final.gds"

# the way's abstract and timing views, which the layout of the placed way
# writes and an early run of the top reads
[vars]
way_views = "build/mfib_way/views"

[[mode]]
name = "func"
sdc = ["constraints/mfib_io.sdc", "constraints/mfib_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib_io.sdc", "constraints/mfib_shift.sdc"]

[[macro]]
name = "mfib_way"
lef = "$way_views/mfib_way.lef"
gds = "build/mfib_way/final.gds"
lib = { slow = "$way_views/mfib_way_ss.lib", typical = "$way_views/mfib_way_tt.lib", fast = "$way_views/mfib_way_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

[[macro]]
name = "tvsense"
lef = "views/tvsense.lef"
lib = { slow = "views/tvsense_ss.lib", typical = "views/tvsense_tt.lib", fast = "views/tvsense_ff.lib" }
model = ["model/tvsense.sv"]

# the parser, the replication engine and the APB requester each drive a port
# through a buffer and load it with a short wire and a port buffer
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "presetn"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]

# shift mode keeps the functional budgets of the specification, section
# Budgets, and gives the scan ports 4 ns on each side of the cycle
[[timing.port]]
name = "req_rpf_iif*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan_out is read only in shift, so in functional mode each chain keeps a
# token 100 ps of its clock at the port
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL leaves the scan ports unconnected"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous and enters through the two-stage synchronizer of the reset unit"
