include = "signoff/mfib.limits.toml"
design = "designs/mfib.json"

[files]
synth = "build/synth/mfib/synth.v"
def = "build/mfib/final.def"
gds = "build/mfib/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mfib_io.sdc", "constraints/mfib_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib_io.sdc", "constraints/mfib_shift.sdc"]

[[macro]]
name = "mfib_way"
lef = "build/mfib_way/views/mfib_way.lef"
gds = "build/mfib_way/final.gds"
lib = { slow = "build/mfib_way/views/mfib_way_ss.lib", typical = "build/mfib_way/views/mfib_way_tt.lib", fast = "build/mfib_way/views/mfib_way_ff.lib" }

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

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 4.0]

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
