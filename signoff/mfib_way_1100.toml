# The way of the 1,100 MHz grade: the sources of release 1.2, synthesized and
# laid out at a 909 ps clock
include = ["signoff/mfib_way_1100.limits.toml", "signoff/parts/mfib_way.toml"]
design = "designs/mfib_way_1100.json"

[files]
synth = "build/synth_1100/mfib_way/synth.v"
def = "build/mfib_way_1100/final.def"
gds = "build/mfib_way_1100/final.gds"

# The slew ECO on the routed way may only resize cells and route nets
# again: the routed database before it is the start.
[frozen]
start = "build/mfib_way_1100/5_route.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["load_slew4448"]
reason = "the ECO stage may only resize drivers and reroute nets; on this layout it sized up one driver whose net the router led round the SRAMs, which moved (load_slew4448); the drivers of the two outputs over the grade's 250 ps output limit (_08879_, _08892_) were sized in place, which logic allows"

[[mode]]
name = "func"
sdc = ["constraints/mfib_way_io.sdc", "constraints/mfib_way_func.sdc"]
vars = { MFIB_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/mfib_way_io.sdc", "constraints/mfib_way_shift.sdc"]
vars = { MFIB_GRADE = "1100" }

# outputs valid 400 ps after the clock, which the receiving input's 450 ps
# budget and the channel between them need at either grade, so the output
# delay is the rest of the period; held for the receiving input's early
# budget plus the 30 ps clock bound (specification, Budgets)
[[timing.port]]
name = "far_key_*"
modes = ["func", "shift"]
output_ns = [-0.060, 0.509]

[[timing.port]]
name = "near_res_*"
modes = ["func", "shift"]
output_ns = [-0.045, 0.509]

# scan_out held to the other outputs' budget in functional mode
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.509]
