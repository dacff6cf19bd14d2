Way routing
===========

The way was routed from its clock tree stage on M2 to M5, with repair on the
global routes before detailed routing. Trials were judged at global route,
and detailed routing was started only on a global route with no overflow and
setup met. Figures are at SS unless a corner is named.

SRAM address nets
-----------------

The first global route after the tree missed setup by 159 ps. Each SRAM
address bit is one net from the CRC in the band to the far corners of five
SRAMs, and its wire runs up and down three channels, because the SRAMs block
M1 to M4 over the rows.

.. code-block:: text

   rebuffer2046/Y (INVx6_ASAP7_75t_SL)   fanout 5  110.1 fF   53.4 ps
   g_channel[0]...g_memory[3]...u_ram/addr_in[3]   slew 639.5  wire 282.8 ps
   -158.9   slack (VIOLATED)

Repair on the global routes split these nets, but placed its buffers along
the far ends and joined one channel to the next over the SRAMs, which again
meant a detour through the band. It ended at -179 ps.

.. code-block:: text

   Net net4591  wire 38.6 fF
    driver rebuffer4590/Y (79, 194)   loads rebuffer2297/A (40, 194), rebuffer4591/A (76, 194)

Each net whose loads lie up more than one channel is now split before the
tree into one BUFx6f feed per channel, which stands in the band below its
loads at the height of the driver, and repair keeps the feeds and their
nets as built. About 490 nets are split, mostly write data and address
bits. Setup then met at global route with 29 to 77 ps to spare.

Feeds first placed at the centre of each channel's part of the band formed
the densest spot of the die, and feeds placed where the driver's path
enters the channel lined up on the SRAM pin edge of channel B. Both were
seen in the router's congestion estimate and the detailed route, and the
placement below the loads removed them.

Layer adjustments
-----------------

The congestion report of the global route shows where the capacity goes.
Over the SRAM rows only M5 runs, so all east-west traffic of the way shares
M2 and M4 inside the 30 um band, and the first routes overflow there before
the router moves wires to the channels. With the full capacity of every
layer the final overflow was zero, at 19% use of M2, 21% of M3, 25% of M4
and 10% of M5. Every cut that was tried left overflow.

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Overflow M2
     - Overflow M3
     - Overflow M4
     - Overflow M5
   * - none
     - 0
     - 0
     - 0
     - 0
   * - 0.25 on M2 to M5
     - 2,773
     - 534
     - 3,042
     - 416
   * - M2 0.5, M3 0.3, M4 0.2, M5 0.1
     - 14,257
     - 1,595
     - 4,368
     - 641
   * - M2 0.4, M3 0.2, M4 0.1
     - 5,769
     - 262
     - 1,333
     - 0
   * - M2 0.3, M3 0.3
     - 849
     - 102
     - 0
     - 0
   * - M3 0.2
     - 0
     - 33
     - 0
     - 0
   * - M3 0.5
     - 0
     - 12
     - 0
     - 0

The cuts of M3 alone overflowed only at the mouth of channel B, where the
bucket logic of four SRAMs meets the band. The flow routes with no
adjustment.

Read-pin corners
----------------

The detailed route stalled where the read pins nearest the band leave the
SRAMs of column 2 into channel B. It left 121 violations after nine rounds,
and the router found more nets than tracks at the three worst places.

.. list-table::
   :header-rows: 1

   * - Place (um)
     - Violations
   * - (75.33, 85.43) to (76.26, 86.22)
     - 19
   * - (75.25, 112.42) to (75.93, 113.02)
     - 9
   * - (74.98, 84.08) to (75.94, 84.95)
     - 8

The window of band at that corner held 312 cells with 1,438 pins in 86 um2,
about 17 pins a square micron against 13 to 15 at the other corners. Cells
are now pushed out of a strip 6 um wide and 8 um deep at every read-pin
corner by one legalization under a placement blockage before the tree is
built.

.. list-table::
   :header-rows: 1

   * - Trial
     - Violations left
     - Route time
   * - feeds where the driver's path enters the channel
     - 121
     - 6.0 min, stalled
   * - and 3 um squares kept free at the corners
     - 64
     - 6.0 min, stalled
   * - feeds below their loads, 3 um squares
     - 0, and 41 once the scan chains were stitched
     - 2.4 min, 8.2 min stalled
   * - feeds below their loads, 6 x 8 um strips
     - 0
     - 2.2 to 2.7 min

Not checked
-----------

The global route was judged by the router's own congestion figures and its
estimate of the first detailed pass. No trial varied the seed, so the
closing of the last trial rests on one route per placement.
