include = "signoff/mfib_way.limits.toml"
design = "designs/mfib_way.json"

[files]
synth = "build/synth/mfib_way/synth.v"
def = "build/mfib_way/final.def"
gds = "build/mfib_way/final.gds"

# The slew ECO on the routed way may only resize cells and route nets
# again: the routed database before it is the start.
[frozen]
start = "build/mfib_way/5_route.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = []
reason = "the ECO stage may only resize drivers and reroute nets; on this layout it found no slew miss and changed nothing, so no cell is excepted"

[[mode]]
name = "func"
sdc = ["constraints/mfib_way_io.sdc", "constraints/mfib_way_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib_way_io.sdc", "constraints/mfib_way_shift.sdc"]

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

# near and far budgets of the specification, section Budgets, which shift mode
# keeps: inputs held 30 ps (key) and 15 ps (result) after the clock, and
# outputs held for the receiving input's budget plus the 30 ps clock bound
[[timing.port]]
name = "near_key_*"
modes = ["func", "shift"]
input_ns = [0.030, 0.45]

[[timing.port]]
name = "far_res_*"
modes = ["func", "shift"]
input_ns = [0.015, 0.45]

[[timing.port]]
name = "far_key_*"
modes = ["func", "shift"]
output_ns = [-0.060, 0.6]

[[timing.port]]
name = "near_res_*"
modes = ["func", "shift"]
output_ns = [-0.045, 0.6]

# scan ports, 5 ns on each side of the shift cycle (the top keeps 4 ns at its
# own ports), and scan_out held to the other outputs' budget in functional
# mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so the RTL leaves the scan ports unconnected"

[[crossing]]
scheme = "static"
from = ["way_id"]
reason = "a tie-off at the top that never changes"
