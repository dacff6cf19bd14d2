Release 1.2
===========

Release 1.2 is commit 93e5c0f: the design of release 1.1 with the
reverse-path ECO (run record Reverse-path ECO). Its build was made from a
fresh clone of that commit, with an empty build folder, on 8 threads:

.. code-block:: text

   make signoff NUM_CORES=8
   signoff run signoff/mfib_way.toml --release -j 4 --out build/signoff/mfib_way.release
   signoff run signoff/mfib.toml --release -j 8 -D way_views=build/mfib_way/views --out build/signoff/mfib.release
   signoff run signoff/mfib_eco1.toml --release -j 8 -D way_views=build/mfib_way/views --out build/signoff/mfib_eco1.release
   make handoff NUM_CORES=8

``make signoff`` synthesized both levels and the ECO's patched copy, laid out
the way and the top of release 1.1 to GDS, ran the ECO stage and the top's
final stage on that top, ran the whole sign-off of the way, of the top of
release 1.1 and of the ECO's top, the scan shift and four-state
simulations of the placed levels and of the ECO's routed top, and ``make
checks`` on the ECO's top, and ended with exit 0 after 59 minutes. The
release runs of the way and of the top of release 1.1 then ran side by
side, and that of the ECO's top beside ``make handoff``. The whole sequence
took 98 minutes (run release-3).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mfib_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)
   SIGNOFF PASS mfib_eco1: 31 passed; not applicable: antenna, rebuilt, faults   (--release)

Excerpts of the build's logs (the whole runs' figures, way, top of release
1.1 and ECO top, then the simulations and ``make checks``):

.. code-block:: text

   figures: bench_mpps=500 bench_latency_cycles=13 synth_cells=7099 die_area_um2=29778 cell_area_um2=1836.1 wire_length_um=2.7785e+05 power_mw=63.456 setup_slack_ns=0.073755 hold_slack_ns=0.011113
   figures: bench_mpps=500 bench_latency_cycles=13 synth_cells=6991 die_area_um2=2.2404e+05 cell_area_um2=1973.7 wire_length_um=3.6087e+05 power_mw=288.29 setup_slack_ns=0.11691 hold_slack_ns=0.011858
   figures: bench_mpps=500 bench_latency_cycles=13 synth_cells=6998 die_area_um2=2.2404e+05 cell_area_um2=1974.6 wire_length_um=3.6097e+05 power_mw=288.29 setup_slack_ns=0.1159 hold_slack_ns=0.011883
   PASS  frozen       8 of 8 items passed
           note: logic: frozen.except allows 3 changes
   PASS  goals        8 of 8 items passed
   PASS  record       19 of 19 items passed
   mfib_way: 5 passed, 0 failed
   mfib: 28 passed, 0 failed
   xprop: mfib has no unknown output after reset
   check_targets: mfib meets every target
   check_sensor: the sensor meets its keep-out, supply and interface checks
   clock_report: FF keeps every boundary and port within its bound
   handoff-check: 12 hand-off SDCs reproduce their level's slacks, in build/handoff_logs/check.txt
   port_budget_table: 0 budgets exceeded, table in build/flat/port_budgets.rst

Each whole run's record check passed against ``runs/signoff.csv``: the way
and the top of release 1.1 against the rows of release 1.1, and the ECO's
top against those of run signoff-7.

Same layouts
------------

The DEF and the GDS of the way, of the top of release 1.1 and of the ECO's
top are equal, byte for byte, to those of the build in which the ECO was
developed and recorded (runs eco-1 and signoff-7), and the way's and the
top's to those of release 1.1. ``make handoff`` gave the 38 files of the
package. Their sums equal those of that build but for four of the top's
stand-alone SDCs (func and shift at TT and FF), in which the two derate lines
of the bitmap memory stand in another order among the memories' lines. The
order in which the timer lists the memories' cells is not fixed from one
session to the next, and the lines are the same.

Not run: the project's own checks on the top of release 1.1, which the ECO's
top replaces in the package, and a setup repair in the ECO stage, which
has none.
