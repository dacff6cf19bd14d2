include = ["signoff/mfib_eco1.limits.toml", "signoff/parts/mfib_top.toml"]
design = "designs/mfib_eco1.json"

# the patched copy's synthesis is the reference, and the layout is the
# ECO's on the routed top of release 1.1
[files]
synth = "build/eco/synth/mfib/synth.v"
def = "build/mfib_eco1/final.def"
gds = "build/mfib_eco1/final.gds"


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

# Each way draws the power that its own whole sign-off run measured on the
# workload: 63.46 mW at TT, release 1.1's way (run signoff-5). That run is
# written outside build/signoff, where the top would otherwise look for it.
[power]
macro_mw.mfib_way = 63.46

[frozen]
start = "build/mfib/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["u_tag_shift.g_stage[2].g_check.rpf_match", "u_result.priority_rpf", "u_result.priority_bitmap"]
reason = "the ECO changes the next state of exactly these registers: the first reverse-path match of the tag pipeline takes the no-route term, and the priority stage's two reverse-path registers take the displaced-result term"

# The logic difference is two terms. The no-route term takes two AND4, a
# NAND2 and an AND2 at the first match register. The displaced-result term
# takes four NAND2 over the flag registers and an AND2 at each of the two
# priority registers. Ten cells are added, and none is removed, resized or
# moved.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ten new nets and the sixteen that gain or lose a pin (eight request
# interface bits, five flag registers, three old D inputs) are 26. The router
# may move up to two neighbours for each where their wires cross the new
# pins' access, which allows 52 more.
[[goal]]
figure = "nets_rerouted"
max = 78

# the reset bench of tests/ (make test-resets), a second bench of the same
# top, whose runs the coverage and mutant checks count beside the locked
# bench's twelve
[[extra_bench]]
top = "mfib_reset_tb"
files = ["tests/mfib_reset_tb.sv"]
plusargs = ["+test=counter_reset", "+test=sensor_reset", "+test=sensor_power_up", "+test=trie_clear"]
