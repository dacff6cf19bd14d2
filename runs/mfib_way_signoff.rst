Way sign-off, first layouts
===========================

The routed way was held to the sign-off command's slack, electrical, clock,
placement, macro, grid, routing and antenna checks, which read the final DEF
and extract their own parasitics. The way's configuration names the sensor
macro for the top's testbench without its LEF, which stops every layout
check before it runs, so these runs used a copy of the configuration that
gives the sensor its LEF and Liberty as the top's configuration does.

Shift hold at the scan inputs
-----------------------------

The first routed way met every functional check and missed hold in shift
mode at three corners, on the scan inputs.

.. code-block:: text

   fail hold/shift/SS: -0.043763 ns (at least 0), scan_in[2] to
     g_channel[2]...g_group[3].g_used.bucket[19]$_DFF_P_/SI; 3 of 6646 endpoints miss
   fail hold/shift/FF: -0.028519 ns (at least 0), scan_in[2] to ...bucket[19]$_DFF_P_/SI

The flow times the functional constraints, which hold the scan inputs by
case analysis, so their paths were never repaired. The shift constraints
give the scan inputs a minimum delay of zero from the mean register
arrival, and the first register of a chain can be clocked later than the
mean. The flow now frees the scan inputs after reading the constraints and
gives them that hold budget, with no late budget, and repair pads them.

Port buffers
------------

.. code-block:: text

   fail port_buffers: 6 ports meet logic with no buffer or pad between:
     scan_in[1], scan_in[2], scan_in[3], scan_in[4], way_id[0] and 1 more

Most inputs had met a hold buffer by chance, and these had not. Every input
now gets a BUFx2 at its pin before the tree, and repair keeps it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - Scan inputs and port buffers
   * - setup slack, func SS
     - +0.109 ns
     - +0.078 ns
   * - hold slack, shift SS
     - -0.044 ns
     - +0.034 ns
   * - hold slack, FF
     - -0.029 ns
     - +0.013 ns
   * - ports without a buffer
     - 6
     - 0
   * - cell area
     - 1,838.6 um2
     - 1,854.2 um2
   * - router violations
     - 0
     - 0

The other figures of the second run were 22.7 ps of clock skew, 11.5 ps of
skew at the port registers, 25 ps of clock slew at TT and 55.4% utilization.

Whole run
---------

The whole run on the second layout passed 25 checks, among them slack,
clocks, electrical, routing, lvs, equiv, rtl and gatesim, and failed three.

.. code-block:: text

   FAIL  drc   fail rule/V1.S.3: 31 of 'Min. corner-to-corner spacing between two V1
               instances—both without a 5 nm M2 end-cap : 30nm' at (79.64, 107.48) ...
   FAIL  ir    fail drop/VDD: 0.84029 % (at most 0.5), 5.88 mV at _10901_ (40.338, 0.54)
               fail drop/VSS: 0.58714 % (at most 0.5), 4.11 mV at clkbuf_leaf_5_clk (63.666, 100.71)
   ERROR record  runs/signoff.csv has no row for mfib_way

Every V1.S.3 marker pairs a cut of the power grid's via stack from an M1
rail to an M5 strap with a router via beside the rail (22 markers) or
with a V1 inside a scan flip-flop (9).
The stack's M2 pad ends 2 nm past its outer cuts, so the deck holds its cuts
to the 30 nm rule, which the router's technology LEF does not state. The
deck ran on 60 of the 300 windows, so the die holds about five times as
many. The IR drop also comes from the grid, whose rails are M1 alone, 18 nm
wide and fed from M5 every 5.4 um. The worst VDD point is a write-enable
gate in the bottom row at the far end of channel A.

A trial with M2 follow-pin rails beside the M1 rails, as the platform's own
grid has, would give each rail via an M2 end cap and lower the rail
resistance, but the rails took 13% of the M2 capacity and the global route
overflowed the band (23 on M2 and 33 on M4), so it was not taken further.
Both misses are left to the grid stage. The record check wants a committed row of this run.

Not checked
-----------

The slack of paths through the SRAMs rests on their typical-only views and
is an estimate. The antenna check had nothing to judge, because the kit has
no antenna rules.
