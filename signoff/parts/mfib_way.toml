# Settings of the way that both clock grades share: its macros, its port
# drivers and loads, its input and scan budgets and its inserted ports. The
# output budgets follow the grade's period and stand in each grade's
# configuration.

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# macros of the top that the bench around the way needs as models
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

# every port faces the spine or the other way across a channel, driven by a
# port buffer and loaded by a short wire and a port register
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# near and far input budgets of the specification, section Budgets, which
# shift mode keeps, at both clock grades: inputs arrive 450 ps after the
# clock and are held 30 ps (key) and 15 ps (result) after it
[[timing.port]]
name = "near_key_*"
modes = ["func", "shift"]
input_ns = [0.030, 0.45]

[[timing.port]]
name = "far_res_*"
modes = ["func", "shift"]
input_ns = [0.015, 0.45]


# scan ports, 5 ns on each side of the shift cycle (the top keeps 4 ns at its
# own ports)
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL leaves the scan ports unconnected"

[[crossing]]
scheme = "static"
from = ["way_id"]
reason = "a tie-off at the top that never changes"
