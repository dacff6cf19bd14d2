Release 1.0
===========

Release 1.0 is commit b80e48f. Its build was made from a fresh clone of that
commit, with an empty build folder, on 8 threads:

.. code-block:: text

   make signoff NUM_CORES=8
   signoff run signoff/mfib_way.toml --release -j 4 --out build/signoff/mfib_way.release
   signoff run signoff/mfib.toml --release -j 8 -D way_views=build/mfib_way/views --out build/signoff/mfib.release
   make handoff NUM_CORES=8

``make signoff`` synthesized both levels, laid them out to GDS, ran the
whole sign-off of the way and then of the top, the scan shift and four-state
simulations and ``make checks``, and ended with exit 0 after 57 minutes. The way's release run started once the
way's whole run had passed, beside the top's.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mfib_way: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults   (--release)
   SIGNOFF PASS mfib: 30 passed; not applicable: frozen, antenna, rebuilt, faults   (--release)

The record check of every run found each of its figures in
``runs/signoff.csv``, which the recorded runs signoff-3 and signoff-4 wrote
from a clean build at 8b28065. The release build gave the same DEF and GDS
at both levels as that build and as run all-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Way, recorded
     - Way, release
     - Top, recorded
     - Top, release
   * - setup slack, func SS
     - +0.054509 ns
     - +0.054509 ns
     - +0.112791 ns
     - +0.112791 ns
   * - hold slack, FF
     - +0.015755 ns
     - +0.015755 ns
     - +0.013879 ns
     - +0.013879 ns
   * - power at TT
     - 63.4299 mW
     - 63.4299 mW
     - 288.336 mW
     - 288.336 mW
   * - die area
     - 29,778.2 um2
     - 29,778.2 um2
     - 224,042 um2
     - 224,042 um2
   * - cell area
     - 1,848.5 um2
     - 1,848.5 um2
     - 1,986.67 um2
     - 1,986.67 um2
   * - wire length
     - 278,378 um
     - 278,378 um
     - 362,269 um
     - 362,269 um
   * - synthesized cells
     - 7,099
     - 7,099
     - 6,991
     - 6,991

The release runs differ from the whole runs in that nothing may be open and
in their bars. ``signoff/pending`` is empty, and no release run found
anything to list there.

Own checks
----------

The scan shift simulations passed every chain (way 5 of 5, top 28 of 28),
and the four-state simulations found no unknown output after reset at
either level. ``make checks`` passed on the release layouts:

.. code-block:: text

   check_targets: mfib_way meets every target
   check_targets: mfib meets every target
   check_sensor: the sensor meets its keep-out, supply and interface checks
   flat_timing: pass worst setup func SS +0.048 ns from u_way2/...bucket[13]$_DFF_P_/QN to u_way2/near_res_data[24]$_DFF_P_/D
   flat_timing: pass worst hold func FF +0.015 ns from u_reset.u_sync.stage1$_DFF_P_/QN to u_reset.u_sync.stage2$_DFF_P_/D
   clock_report: SS keeps every boundary and port within its bound
   clock_report: FF keeps every boundary and port within its bound
   handoff-check: 12 hand-off SDCs reproduce their level's slacks, in build/handoff_logs/check.txt

The hold-cell count gave 577 cells in the way and 1,029 at the top, as in
run all-2 (run record Hold cells). ``make handoff`` then completed the
package of both levels and the sensor (*Hand-off package*).

Not checked
-----------

The sign-off's deck ran on 60 of the way's 300 windows and 467 of the top's
2,332, and its LVS traced the GDS to the cells' pins, because the kit has no
LVS deck. The SRAMs' and the sensor's views are typical only or estimates,
so the paths through them, the power and the drop are estimates. The
configurations plant no fault of their own, so the faults check found
nothing to judge.
