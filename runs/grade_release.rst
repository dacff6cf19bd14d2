1,100 MHz grade: release build release-4
=======================================

Run release-4 built commit d78f28d from a fresh clone with an empty build
folder on 8 threads (``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8``).
An earlier start of this run was cut off by a machine shutdown and left no
result; release-4 below is the whole run on the replacement machine. The
make ran 197 minutes and stopped with exit 2 at the grade's top.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS mfib_way: 27 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS mfib: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mfib_eco1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS mfib_way_1100: 27 passed; not applicable: lock, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL mfib_1100 (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 8 pins over; worst u_way2/near_res_pass_data[6] 0.3291 ns (at most 0.32), wire6193/A 0.3291 ns (at most 0.32)
           fail slew/shift/SS: the same 8 pins

The lock was not compared in this clone (it has no lock folder beside it);
``record`` wrote the figures (``--record``). The grade's way rows are in
``runs/signoff.csv``; the grade's top rows are not, since its run failed.
A ``--release`` run of the grade's way from the same build then passed
every check but ``record``, since the commit it ran at had no grade rows
yet; it was not repeated.

Figures
-------

.. code-block:: text

   mfib_way_1100  bench_mpps=550 bench_latency_cycles=13 synth_cells=7233 cell_area_um2=1873.4 wire_length_um=2.7393e+05 power_mw=69.203 setup_slack_ns=0.046285 hold_slack_ns=0.01509
   mfib_1100      bench_mpps=550 bench_latency_cycles=13 synth_cells=7071 cell_area_um2=1921.6 wire_length_um=3.5658e+05 power_mw=314.44 setup_slack_ns=0.020211 hold_slack_ns=0.015709
   mfib_1100      ir drop/VDD 0.628 % (1.065 % at 1.0 GHz), VSS 0.643 % (0.481 %), VDD_SENS 0.244 %
   mfib_1100      port skew clk at SS 24.2 ps (at most 45.45)

The grade's top VDD drop fell from 1.065% to 0.628% with the VDD straps at
the spine's row ends beside the trie memories' clock pins.

The 1.0 GHz part of the same build: DEF and GDS of the way, the top of
release 1.1 and the ECO top have the SHA-256 of 93e5c0f's build (run record
1,100 MHz grade: the 1.0 GHz rebuild), all three sign-off runs give the
recorded figures of ``runs/signoff.csv`` (way +73.755 ps, top +116.913 ps,
ECO top +115.897 ps), scan shift (way 5 of 5, top 28 of 28), the four-state
runs and ``make checks`` on the ECO top passed.

The grade's scripts on its layouts (``make -k GRADE=1100 scan-sim xprop-sim
checks`` after the failed make):

.. code-block:: text

   mfib_way: 5 passed, 0 failed
   mfib: 28 passed, 0 failed
   xprop: mfib has no unknown output after reset
   check_targets: pass mfib_way SLVT share (11.9%, 1191 of 10021 cells, at most 28%)
   check_targets: pass utilization (54.02% of 29697 um2, planned 54%, allowed 53.5% to 54.5%)
   check_targets: pass mfib SLVT share (7.9%, 989 of 12592 cells, at most 28%)
   check_targets: pass engine SLVT share (10.9%, 5753 of 52676 cells with 4 ways, at most 28%)
   check_sensor: the sensor meets its keep-out, supply and interface checks
   flat_timing: func and shift at SS, TT and FF meet setup and hold (worst setup +27 ps func SS at req_rpf_iif[5])
   clock_report: SS keeps every boundary and port within its bound (worst -29.0 against 30)
   handoff-check: 12 hand-off SDCs reproduce their level's slacks
   hold cells: way 406, top 1010 (1.0 GHz: 204 and 998)
   port_budget_table: 4 budgets exceeded
   MISS far key func at FF/SS: hold slack -2.9 ps (u_way2/far_key_data[94] SS)
   MISS near result func at FF/SS: hold slack -0.0 ps (u_way2/near_res_data[27] FF)
   MISS far key shift, near result shift: the same two ports

Flat timing meets in both modes at every corner, so the two budget misses
are the way's early budgets being tighter than what the grade's top
presents, by up to 2.9 ps; they are open.

Cause of the slew miss
----------------------

The same output bit of all four ways, ``near_res_pass_data[6]``, is over:
the way's Liberty view at SS gives it 27.2 fF of pin capacitance and 293 ps
of transition at no load, so any top wire takes it past 320 ps. In the
routed grade way this port is driven by an ``INVx2`` at x = 67.3 um, 82 um
from its pin on the east edge, with no buffer at the pin; the way's own
sign-off passes because its SDC loads the output with 4 fF. Of the way's
341 outputs, 341 have their driver more than 40 um from the pin at
placement.

Fix under trial (not in this commit's build): a grade setting that puts a
buffer at the pin of each way output whose only sink is the port. A first
try that buffered every output (341) overflowed global routing (1,853
edges), since the far key's nets also feed the way's own logic and were
drawn to the pin and back. Limited to port-only nets (98 buffers), the way
routed to GDS (run dev-1, not signed off). The top and its sign-off on that
way were not run.
