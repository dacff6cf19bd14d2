Release 1.1
===========

Release 1.1 is commit 60b0dbc. Its build was made from a fresh clone of that
commit, with an empty build folder, on 8 threads:

.. code-block:: text

   make signoff NUM_CORES=8
   signoff run signoff/mfib_way.toml --release -j 4 --out build/signoff/mfib_way.release
   signoff run signoff/mfib.toml --release -j 8 -D way_views=build/mfib_way/views --out build/signoff/mfib.release
   make handoff NUM_CORES=8

``make signoff`` synthesized both levels, laid them out to GDS, ran the
whole sign-off of the way and then of the top, the scan shift and
four-state simulations and ``make checks`` (now with the way's port budgets
at both ends of each net), and ended with exit 0 after 36 minutes.
The way's release run started once the way's whole run had passed, beside
the top's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

Excerpts of the release build's logs (the release runs' figures, way then top, and make checks):

.. code-block:: text

   figures: bench_mpps=500 bench_latency_cycles=13 bench_traffic_start_ns=19084 bench_traffic_end_ns=35096 synth_cells=7099 die_area_um2=29778 core_area_um2=29697 cell_area_um2=1836.1 wire_length_um=2.7785e+05 power_mw=63.456 period_ns=1 setup_slack_ns=0.073755 hold_slack_ns=0.011113 timed_endpoints=13969 exceptions=7 excepted_endpoints=400 max_delays_ns=1
   figures: bench_mpps=500 bench_latency_cycles=13 bench_traffic_start_ns=19084 bench_traffic_end_ns=35096 synth_cells=6991 die_area_um2=2.2404e+05 core_area_um2=1.4837e+05 cell_area_um2=1973.7 wire_length_um=3.6087e+05 power_mw=288.29 period_ns=1 setup_slack_ns=0.11691 hold_slack_ns=0.011858 timed_endpoints=14966 exceptions=23 excepted_endpoints=1440 max_delays_ns=11
   check_targets: mfib meets every target
   check_targets: mfib_way meets every target
   clock_report: FF keeps every boundary and port within its bound
   clock_report: SS keeps every boundary and port within its bound
   flat_timing: pass worst hold func FF +0.012 ns from u_reset.u_sync.stage2$_DFF_P_/QN to u_trie.g_level[0].live$_SDFF_PP0_/SI
   flat_timing: pass worst setup func SS +0.063 ns from u_way1/g_channel[1].u_channel.g_memory[1].u_bank.g_group[3].g_used.bucket[29]$_DFF_P_/QN to u_way1/near_res_data[25]$_DFF_P_/D
   mfib: 28 passed, 0 failed
   mfib_way: 5 passed, 0 failed
   port_budget_table: 0 budgets exceeded, table in build/flat/port_budgets.rst

The record check of every run found each of its figures in
``runs/signoff.csv``, which the recorded runs signoff-5 and signoff-6 wrote
from a clean build at ae1c1c8. The release build gave the same DEF and GDS
at both levels as that build and as build v3 (run record Way budgets from
the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - Way 1.0
     - Way 1.1
     - Top 1.0
     - Top 1.1
   * - setup slack, func SS
     - +0.054509 ns
     - +0.073755 ns
     - +0.112791 ns
     - +0.116913 ns
   * - hold slack, FF
     - +0.015755 ns
     - +0.011113 ns
     - +0.013879 ns
     - +0.011858 ns
   * - power at TT
     - 63.4299 mW
     - 63.4556 mW
     - 288.336 mW
     - 288.292 mW
   * - die area
     - 29,778.2 um2
     - 29,778.2 um2
     - 224,042 um2
     - 224,042 um2
   * - cell area
     - 1,848.5 um2
     - 1,836.15 um2
     - 1,986.67 um2
     - 1,973.74 um2
   * - wire length
     - 278,378 um
     - 277,849 um
     - 362,269 um
     - 360,868 um
   * - synthesized cells
     - 7,099
     - 7,099
     - 6,991
     - 6,991

``make handoff`` then built the package of 38 files, and its list of sums
equals that of build v3.

The release runs differ from the whole runs in that nothing may be open and
in their bars. ``signoff/pending`` is empty, and no release run found
anything to list there.
