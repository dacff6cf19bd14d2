# The top of the 1,100 MHz grade: the sources of release 1.2, synthesized and
# laid out at a 909 ps clock, with the grade's way
include = ["signoff/mfib_1100.limits.toml", "signoff/parts/mfib_top.toml"]
design = "designs/mfib_1100.json"

[files]
synth = "build/synth_1100/mfib/synth.v"
def = "build/mfib_1100/final.def"
gds = "build/mfib_1100/final.gds"

# the way's abstract and timing views, which the layout of the placed way
# writes and an early run of the top reads
[vars]
way_views = "build/mfib_way_1100/views"

[[mode]]
name = "func"
sdc = ["constraints/mfib_io.sdc", "constraints/mfib_func.sdc"]
vars = { MFIB_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/mfib_io.sdc", "constraints/mfib_shift.sdc"]
vars = { MFIB_GRADE = "1100" }

# the grade's way is signed off in build/signoff/mfib_way_1100, not under
# the macro's own name
[[macro]]
name = "mfib_way"
lef = "$way_views/mfib_way.lef"
gds = "build/mfib_way_1100/final.gds"
report = "build/signoff/mfib_way_1100/report.json"
lib = { slow = "$way_views/mfib_way_ss.lib", typical = "$way_views/mfib_way_tt.lib", fast = "$way_views/mfib_way_ff.lib" }

# Each way draws the power that the grade's own whole sign-off run of the
# way measured on the workload, 69.20 mW at TT. That run is written outside
# build/signoff, where the top would otherwise look for it.
[power]
macro_mw.mfib_way = 69.20

# The spare cells' inputs are tied through their group's own tie cells and
# their outputs are left open (flow/spares.tcl). The structure check finds
# no constant output, loop or unread input on them (its run on the layout of
# release 1.4 flagged none), so no [[allow]] entry is listed: one that
# matches no finding fails.

# the reset bench of tests/ (make test-resets), a second bench of the same
# top, whose runs the coverage and mutant checks count beside the locked
# bench's twelve
[[extra_bench]]
top = "mfib_reset_tb"
files = ["tests/mfib_reset_tb.sv"]
plusargs = ["+test=counter_reset", "+test=sensor_reset", "+test=sensor_power_up", "+test=trie_clear"]
