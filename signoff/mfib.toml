include = ["signoff/mfib.limits.toml", "signoff/parts/mfib_top.toml"]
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

# Each way draws the power that its own whole sign-off run measured on the
# workload: 63.46 mW at TT, release 1.1's way (run signoff-5). That run is
# written outside build/signoff, where the top would otherwise look for it.
[power]
macro_mw.mfib_way = 63.46

# the reset bench of tests/ (make test-resets), a second bench of the same
# top, whose runs the coverage and mutant checks count beside the locked
# bench's twelve
[[extra_bench]]
top = "mfib_reset_tb"
files = ["tests/mfib_reset_tb.sv"]
plusargs = ["+test=counter_reset", "+test=sensor_reset", "+test=sensor_power_up", "+test=trie_clear"]
