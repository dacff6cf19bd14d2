include = ["signoff/mfib_way.limits.toml", "signoff/parts/mfib_way.toml"]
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

# outputs valid 400 ps after the clock, which the receiving input's 450 ps
# budget and the channel between them need at either grade, so the output
# delay is the rest of the period; held for the receiving input's early
# budget plus the 30 ps clock bound (specification, Budgets)
[[timing.port]]
name = "far_key_*"
modes = ["func", "shift"]
output_ns = [-0.060, 0.6]

[[timing.port]]
name = "near_res_*"
modes = ["func", "shift"]
output_ns = [-0.045, 0.6]

# scan_out held to the other outputs' budget in functional mode
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]
